==========================
Sign-off of the frozen RTL
==========================

The frozen five-lane RTL was taken through the whole flow with ``make gds pictures`` at commit d28da77 (outline fixed at 203.04 x 136.08 um of core, every stage rebuilt from synthesis), and sign-off was run on the result with ``signoff run signoff/albion_ade.toml --record``. It wrote ``runs/signoff.csv``, against which later runs are held within 2% by the record check. The run ended in SIGNOFF PASS. ``make checks`` on the same build passed every one of the project's own checks (reset X, SLVT share, sliced register sites, M7 reservation, clocks, scan shift).

``make signoff`` was then run on a clean checkout of commit 2e4c3b0, which rebuilt every stage from the RTL to the GDS and the hand-off views in about 15 minutes, ran the sign-off command and then every project check, including the read-back of the views. It gave SIGNOFF PASS with 29 checks passed, the record check among them (21 of 21 figures within 2% of ``runs/signoff.csv``, every figure equal), and every project check passed.

The verdict lines of the recording run::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  crossings    8 of 8 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  macros       19 of 19 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  electrical   13 of 13 items passed, 120 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  corners      11 of 11 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 179 s
   PASS  clocks       16 of 16 items passed, 352 s
   PASS  constrained  19 of 19 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 352 s
   PASS  sdc          21 of 21 items passed, 353 s
   PASS  rtl          7 of 7 items passed, 372 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 482 s
   PASS  drc          3 of 3 items passed, 505 s
   PASS  power        4 of 4 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 547 s
   PASS  ir           2 of 2 items passed, 606 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albion_ade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

===================================== ==============================================
figure                                value
===================================== ==============================================
setup slack, func, SS / TT / FF       +54.4 / +172.8 / +229.6 ps
hold slack, func, SS / TT / FF        +22.1 / +15.2 / +6.3 ps
setup slack, shift, SS                +294.3 ps
clock latency and skew of clk at SS   240 ps mean, 20.0 ps
clock slew at TT, worst register pin  32.2 ps (limit 60)
port skew                             8.0 ps (limit 44.6)
synthesized / placed cells            42,645 / 51,262
registers                             10,154
cell area without fill and taps       7,841 um2
utilization with macros and taps      58.4%
wire length, vias                     274,255 um, 479,483
power at TT on the workload           69.7 mW, of which the SRAMs 49.1 mW (estimate)
static IR drop                        VDD 1.38% (9.7 mV), VSS 1.18%
DRC markers judged, router violations 0, 0
coverage, lines and branches          100%, 100%
mutants caught                        30 of 30, 17 of 20 in control logic
cube cycles times lanes               57,632 x 5 = 288,160
===================================== ==============================================

What the run did not judge
==========================

The kit has no antenna rules, so the antenna check had nothing to judge. The SRAM views are typical only, so every path through an SRAM, the macro power and the IR drop are estimates. DRC ran the flow's deck on 63 of the die's 315 windows, and 41,709 markers in 14 rules that stock blocks also break were not judged. LVS traced metal and vias to the cells' pins, with the SRAMs as black boxes, and extracted no device. The rtl check proved 31,023 of 31,620 compare points, and the rest (lane products) rest on 20,000 random cycles. The mutant run left three control survivors that change no output, as ``runs/bench.rst`` explains.
