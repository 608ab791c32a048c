========
Releases
========

Release 1.1
===========

Release 1.1 of ``albion_ade`` was made from commit a13bfc6 on a clean checkout beside the locked limits, with an empty build folder. It holds the power and area recovery of the run record Power and area recovery on the RTL and netlist of release 1.0. ``make signoff`` rebuilt every stage from the RTL to the GDS and the hand-off views, ran the sign-off command and then every project check, ``signoff run signoff/albion_ade.toml --release --out build/signoff/release`` then applied the release bars, and ``make -j 4 bench-random`` ran the twelve testbench runs from random start states. All passed. The final DEF is byte for byte that of the recording run at 2dea5a6 in the working build.

Rebuild
-------

Release 1.1 is rebuilt from a clean clone with the commands of the release run::

   git clone REPOSITORY albion_ade
   cd albion_ade
   git checkout a13bfc661019aea93e6ea8618e389a437c829775
   ln -s SCRATCH build
   make signoff
   signoff run signoff/albion_ade.toml --release --out build/signoff/release
   make -j 4 bench-random

REPOSITORY stands for the project's repository and SCRATCH for an empty scratch folder. The link is optional, and the release run used it to keep the build folder, 4.3 GB after the three commands, outside the checkout. Beside the repository, a rebuild needs the installed ``signoff`` command and the team's synthesis, layout, simulation and equivalence tools in the versions that ``tools/README.rst`` of that commit lists, together with Verilator, OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (``$FLOW_HOME``) and Python 3 with NumPy and pytest. A copy of the locked limits must stand beside the checkout, where the lock check of the sign-off command compares them with the project's own.

Verdicts
--------

``make signoff`` (18 minutes)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albion_ade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/albion_ade.toml --release --out build/signoff/release`` (11 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 153 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  slack        42 of 42 items passed, 157 s
   PASS  corners      11 of 11 items passed, 158 s
   PASS  macros       19 of 19 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 356 s
   PASS  clocks       16 of 16 items passed, 356 s
   PASS  exceptions   3 of 3 items passed, 357 s
   PASS  sdc          21 of 21 items passed, 357 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  rtl          7 of 7 items passed, 498 s
   PASS  power        4 of 4 items passed, 561 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  ir           2 of 2 items passed, 647 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albion_ade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks of ``make signoff`` (``make -k checks``), all passed::

   reset-x: pass, no control output unknown after reset            (RTL and synthesized netlist)
   pass  vt: SLVT 4.7% of 47356 cells, limit under 28% (LVT 7338, RVT 37813, SLVT 2205)
   pass  sliced registers on site: 0 beyond 1.0 um, worst 0.000 um
   pass  clk skew ss: 27.9 ps over 9960 pins, limit 89 ps
   pass  clk insertion ss: 234.3 to 262.2 ps, limit 300 ps
   scan: pass, every chain shifts its full length
   pass  upper layers: 860489 signal shapes on M7 and below, 1546 supply shapes above it
   pass  netlist timing: SS setup 25.8 ps and hold 26.2 ps from the netlist, constraints and parasitics, finish stage 25.8 and 26.2 ps, limit 1 ps
   pass  netlist-figures: hold buffers on shift paths 96, at most 500
   pass  netlist-figures: hold buffers 1582, at most 2000
   pass  leakage: 265.3 uW of standard cells at SS, limit 278.7 uW
   pass  csi hold: 39.7 ps at FF, at least 6.3 ps

The floorplan check on the final DEF passed 32 items and the read-back of the views passed in all five sessions. On the same checkout, ``make -j 4 bench-random`` ran the twelve testbench runs from seeds 1 to 4 and from all ones with every assertion active, and all 60 passed (8 minutes). CI (``.ci/run`` on a clean clone of 6c328f4, with an empty home folder) passed beside the release run in 5.6 minutes.

Figures
-------

Every figure equals the row of ``runs/signoff.csv`` (record check, 21 of 21).

===================================== ==============================================
figure                                value
===================================== ==============================================
setup slack, func, SS                 +32.9 ps
hold slack, func, FF and SS           +5.0 ps and +25.8 ps
hold slack at the CSI inputs, FF      +39.7 ps
setup slack, shift, SS                +88.3 ps
clock skew and insertion of clk, SS   27.9 ps, 234.3 to 262.2 ps
die                                   207.36 x 140.40 um (29,113 um2)
synthesized / placed cells            42,645 / 47,356
cell area without fill and taps       7,554 um2
hold buffers, on shift paths          1,582, 96
standard-cell leakage at SS           265.3 uW
power at TT on the workload           69.34 mW, 20.28 mW without the SRAMs (estimate)
static IR drop                        VDD 1.38%, VSS 1.18% (estimate)
coverage, lines and branches          100%, 100% (908 and 360)
mutants caught                        30 of 30, 17 of 20 in control logic
cube cycles times lanes               57,632 x 5 = 288,160
===================================== ==============================================

The five worst setup paths at SS run through the power unit's squarer (+32.9 ps) and the lanes' products and result stage (+36.2 to +37.9 ps). The five worst hold paths at FF inside ``clk`` are short register-to-register paths in ingest and the lanes (+10.2 to +11.4 ps), as ``scripts/worst_paths.py`` reads them from this run's reports. The least hold of the block, +5.0 ps, is on the ring inputs (``ring_in_data[43]``).

Not checked
-----------

The limits of release 1.0 below still hold, with 41,002 unjudged DRC markers in 12 rules in place of 41,709 in 14, and the rtl check resting 598 of 31,620 compare points (lane products) on 20,000 random cycles. The layout stages' exception on the test controls rests on the test protocol of the specification, which no simulation exercises. The decap area is less than half that of release 1.0, and no check judges decoupling. The ring inputs keep no hold margin of their own in the layout stages.

Release 1.0
===========

Release 1.0 of ``albion_ade`` was made from commit ad6b901 on a clean checkout with an empty build folder. ``make signoff`` rebuilt every stage from the RTL to the GDS and the hand-off views, ran the sign-off command and then every project check, and ``signoff run signoff/albion_ade.toml --release --out build/signoff/release`` then applied the release bars, under which no item may stay open. Both gave SIGNOFF PASS, and every project check passed. The checkout stood beside the locked limits, so the lock check compared them and passed.

Rebuild
-------

Release 1.0 is rebuilt from a clean clone with the commands of the release run::

   git clone REPOSITORY albion_ade
   cd albion_ade
   git checkout ad6b90101be671b0ba03d1d83e3c8d769fa063ad
   ln -s SCRATCH build
   make signoff
   signoff run signoff/albion_ade.toml --release --out build/signoff/release
   make -j 4 bench-random

The placeholders, the optional link and what a rebuild needs beside the repository are those of release 1.1, with the tool versions that ``tools/README.rst`` of commit ad6b901 lists.

Verdicts
--------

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
-------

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
-----------

The SRAMs are the kit's abstract views, with typical-only timing, no layout and power only as Liberty states it, so every path through an SRAM, the macro power and the IR drop are estimates, DRC and LVS take the SRAMs as black boxes, and the GDS holds them as empty cells. The kit has one set of RC rules, so SS and FF share parasitics. It has no antenna rules and no LVS deck: LVS traced metal and vias to the cells' pins and extracted no device. DRC ran the flow's deck on 63 of the die's 315 windows and did not judge 41,709 markers in 14 rules that stock blocks also break. The rtl check rests 597 of 31,620 compare points (lane products) on 20,000 random cycles. Scan capture mode has no constraints and was not timed, and the scan check covers shift only. Power leaves out glitches. The sign-off bench check starts from zeros, and the random starts of ``make bench-random`` run outside CI. The listed misses and survivors are those of the testbench record: no window detects cell 509, and three control mutants of the default draw change no output.
