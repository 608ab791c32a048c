===========
Release 1.0
===========

Release 1.0 of ``albion_ade`` was made from commit ad6b901 on a clean checkout with an empty build folder. ``make signoff`` rebuilt every stage from the RTL to the GDS and the hand-off views, ran the sign-off command and then every project check, and ``signoff run signoff/albion_ade.toml --release --out build/signoff/release`` then applied the release bars, under which no item may stay open. Both gave SIGNOFF PASS, and every project check passed. The checkout stood beside the locked limits, so the lock check compared them and passed.

Verdicts
========

``make signoff`` (about 17 minutes, with CI running beside it)::

   SIGNOFF PASS albion_ade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/albion_ade.toml --release`` (about 13 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  crossings    8 of 8 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  electrical   13 of 13 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  macros       19 of 19 items passed, 178 s
   PASS  slack        42 of 42 items passed, 179 s
   PASS  corners      11 of 11 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  routing      6 of 6 items passed, 361 s
   PASS  constrained  19 of 19 items passed, 456 s
   PASS  exceptions   3 of 3 items passed, 456 s
   PASS  rtl          7 of 7 items passed, 456 s
   PASS  sdc          21 of 21 items passed, 456 s
   PASS  clocks       16 of 16 items passed, 456 s
   PASS  power        4 of 4 items passed, 530 s
   PASS  gatesim      24 of 24 items passed, 685 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  mutants      2 of 2 items passed, 745 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albion_ade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks of ``make signoff`` (``make -k checks``), all passed::

   reset-x: pass, no control output unknown after reset            (RTL and synthesized netlist)
   pass  vt: SLVT 9.4% of 51262 cells, limit under 28% (LVT 8256, RVT 38198, SLVT 4808)
   pass  sliced registers on site: 0 beyond 1.0 um, worst 0.000 um
   pass  M7 reservation kept: no metal on or beside 1080 reserved tracks, 9551 M7 shapes seen
   pass  clk skew ss: 18.5 ps over 9960 pins, limit 89 ps
   pass  clk insertion ss: 242.1 to 260.6 ps, limit 300 ps
   scan: pass, every chain shifts its full length
   pass  upper layers: 891407 signal shapes on M7 and below, 1546 supply shapes above it
   pass  views present: 9 of 9 files with content
   pass  shift timing: SS setup 290.3 ps and hold 24.2 ps from the netlist, shift constraints and parasitics

The floorplan check on the final DEF passed 29 items and the read-back of the views 34 in five sessions. On the same checkout, ``make -j 4 bench-random`` ran the twelve testbench runs from seeds 1 to 4 and from all ones with every assertion active, and all 60 passed. CI (``.ci/run`` on a clean clone, with an empty home folder) passed beside it in 7.4 minutes.

Figures
=======

Every figure equals the row of ``runs/signoff.csv`` (record check, 21 of 21). The layout is the one signed off at d28da77, because nothing since has changed the synthesized netlist or the layout scripts' output.

===================================== ==============================================
figure                                value
===================================== ==============================================
setup slack, func, SS                 +54.4 ps
hold slack, func, FF and SS           +6.3 ps and +22.1 ps
setup slack, shift, SS                +294.3 ps
clock skew and insertion of clk, SS   18.5 ps, 242.1 to 260.6 ps
die                                   207.36 x 140.40 um (29,113 um2)
synthesized / placed cells            42,645 / 51,262
cell area without fill and taps       7,841 um2
power at TT on the workload           69.7 mW (estimate)
static IR drop                        VDD 1.38%, VSS 1.18% (estimate)
coverage, lines and branches          100%, 100% (940 and 376)
mutants caught                        30 of 30, 17 of 20 in control logic
cube cycles times lanes               57,632 x 5 = 288,160
===================================== ==============================================

The five worst setup and hold paths are those of the closure record. The script ``scripts/worst_paths.py`` gave the same ten paths from this run's reports.

Not checked
===========

The SRAMs are the kit's abstract views, with typical-only timing, no layout and power only as Liberty states it, so every path through an SRAM, the macro power and the IR drop are estimates, DRC and LVS take the SRAMs as black boxes, and the GDS holds them as empty cells. The kit has one set of RC rules, so SS and FF share parasitics. It has no antenna rules and no LVS deck: LVS traced metal and vias to the cells' pins and extracted no device. DRC ran the flow's deck on 63 of the die's 315 windows and did not judge 41,709 markers in 14 rules that stock blocks also break. The rtl check rests 597 of 31,620 compare points (lane products) on 20,000 random cycles. Scan capture mode has no constraints and was not timed, and the scan check covers shift only. Power leaves out glitches. The sign-off bench check starts from zeros, and the random starts of ``make bench-random`` run outside CI. The listed misses and survivors are those of the testbench record: no window detects cell 509, and three control mutants of the default draw change no output.
