====================
Wide-bank derivative
====================

The wide-bank derivative ``albion_ade_wide`` is the 1.12 GHz metal-only change with its corner-turn buffer in two ``fakeram7_256x256`` macros, one for each bank, on the base's outline, pins and M7 reservation (specification, Wide-bank derivative). Its sources are the change's patched copy with ``ADE_WIDE_BANKS``, the bank wrapper and the macro list of the level (``make wide-sources``). Its stages are the base's, run on ``build/albion_ade_wide`` with the settings, floorplan, slice and spare scripts of ``flow/albion_ade_wide`` (``make wide-gds``). The maps come from ``make wide-maps`` on the place stage, drawn as for the square derivative (run record Square derivative), and the path groups from ``make wide-path-groups`` and ``make path-groups`` on the placed databases.

Sources and released levels
===========================

The sources step applied the saturation patch with no fuzz, generated the cases again with 53 base files unchanged, and wrote a design description with 23 RTL files, the define and ``fakeram7_256x256`` in place of ``fakeram_256x128``. With the define unset, the corner turn's new branch changes nothing: the base's synthesized netlist came out byte for byte that of the working build before the change (``cmp``), and after the synthesis script gained its effort setting the synthesized netlists of the base, the change and the fast grade were byte for byte those of the release 1.4 build on this machine. ``make gds eco-gds fast-gds square-gds`` then redid no layout stage, and the final DEFs of the four released levels are byte for byte the release 1.4 build's.

The derivative's RTL passed sign-off's lock, design, bench, coverage and mutant checks before any layout (``signoff run signoff/albion_ade_wide.toml --only lock,design,bench,coverage,mutants``): 100% of 948 lines and 376 branches, 30 of 30 mutants and 17 of 20 in control logic. The survivors are the change's control mutants 91, 98 and 108, listed misses of the testbench (run record Testbench coverage and mutants). ``make wide-bench-random`` passed 60 of 60 runs from random start states on the derivative's RTL and testbench.

First trial, default synthesis effort
=====================================

Synthesis at the default effort gave 43,336 cells and an estimated area of 14,394.4 um2, 50 um2 more than the change's 14,344.2 um2. The corner turn's own logic is the same size in both: the cones of its 534 registers (554 in the change) hold 607 and 605 cells of 50.1 um2. The difference lies in the lanes, which the build mapped with other adder and multiplier cells, because its result depends on the order in which it meets the gates and any change of the text draws that order anew.

The floorplan read 52.6% of starting utilization with 6,410.0 um2 of cells, gaps of 12.582 um (ingest), 18.846 um (Doppler store) and 18.702 um (power unit), the channel at 28.080 um, 1,080 M7 tracks reserved and 224 pins placed as in the base's floorplan. Placement gave +22.1 ps at SS with no failing path, against +21.2 ps for the base. The density map peaked at 75.1% in one bin with 32.5% of the free area above 60%, the base's 78.8% and 30.6%. The congestion map had no bin over capacity, with 30.8% of its bins above 80%, the base's 31.0%. The route stage ended with no router violation, and the flow's own timing gave +25.1 ps at SS and +7.4 ps of hold at FF.

Sign-off of this trial passed every check but the record check, whose rows did not exist yet: setup +32.4 ps, hold +8.0 ps at FF, IR drop 1.38% and 1.18%, 63.49 mW. The project's checks passed except one:

.. code-block:: text

   FAIL  netlist-figures: cell area without spares, fill and taps 7626.1 um2, at most 7600 um2

============================== ============ ============ ============
cell area by kind (um2)        base         first trial  second trial
============================== ============ ============ ============
logic                          3,412.7      3,459.9      3,412.8
flops                          3,713.8      3,709.6      3,709.3
repair buffers                 211.4        209.9        208.5
clock tree                     98.3         102.4        93.8
hold buffers                   128.8        144.3        99.5
total without spares           7,565.1      7,626.1      7,523.9
============================== ============ ============ ============

The excess over the base was the synthesized logic (+47.2 um2) and the hold buffers (+15.5 um2, 1,744 against 1,522). The hold buffers went mostly to ingest's ``pending_word`` and CFAR's row registers, register-to-register paths whose skew differed, and not to the corner turn, whose macro pins took 284 against the base's 296. No layout setting addresses a netlist that is larger where the define does not reach, so the second trial changed the synthesis.

Second trial, high synthesis effort
===================================

At high effort synthesis also builds at the default effort and keeps the better by its estimate. It kept the high-effort build (FLOW-047, the default rated 0.2% worse) with 43,166 cells and 14,359.0 um2. The build warns that in runs from power-up its cells can give an unknown at the corner-turn macros' pins where the RTL has a value (FLOW-064). The reset check, the scan check and sign-off's gate-level simulation passed on this netlist, and the equivalence check proved it. The channel's spare groups now stand 3.5 um east of the east staging column itself (design review, WR-5), and nothing else changed.

The floorplan read 52.5% with 6,374.7 um2 of cells. Placement gave +17.0 ps at SS with no failing path, 56.6% utilization, and 42 spare groups of 890 cells and 97.83 um2, 39 on the grid and three in the channel, with the farthest cell 22.5 um from a group.

.. image:: wide_place.png
   :alt: placed second trial of albion_ade_wide, two corner-turn banks facing one channel on the south edge

The placed picture is drawn from ``build/albion_ade_wide/place/albion_ade.def`` of the second trial by ``scripts/layout_picture.tcl`` at a width of 560 pixels. The cells fill the north band over the whole width and the gaps of the south band. The channel between the banks holds the two columns of read staging in its lower part and thinner columns over the write band, and the north-west corner above the register file stays nearly empty.

.. image:: wide_density.png
   :alt: placement density map of the second trial, bins of 5.4 um, grey over the macros

The density peaked at 73.2% in one bin, 30.0% of the free area lay above 60% and none above 80%. The channel's bins averaged 27.6% and reached 65.2%.

.. image:: wide_congestion.png
   :alt: congestion map of a global route on the placed second trial

The congestion map shows no bin over its capacity, and 31.1% of the bins lie above 80%, as in the base. Over the channel, with its pin bands and the banks' pins counted, the bins average 57.7% and reach 91.7%, and 1.8% lie above 80%. The hot band runs along the top of the banks under the broadcast stage, as in the base, and the channel's mouth at the banks' centre carries the read staging's outputs up to it. The route stage's global route passed, its incremental pass after repair rerouted a local overflow of 8 as the base's did (7), and detailed routing ended with no violation.

Placed timing by path group, both on the placed databases of this build:

======================================= ============ ============
worst setup slack by group (placed)     base         derivative
======================================= ============ ============
read staging to broadcast               +326.9 ps    +477.2 ps
corner-turn read staging                +253.1 ps    +494.2 ps
broadcast                               +217.2 ps    +203.1 ps
lane products (stage 5)                 +31.3 ps     +28.1 ps
lane sums                               +91.8 ps     +36.7 ps
CFAR window sums                        +102.6 ps    +17.0 ps
SRAM reads                              +40.1 ps     +100.3 ps
worst of the block                      +21.2 ps     +17.0 ps
======================================= ============ ============

The paths from read staging to the broadcast stage gained 150 ps, as the shorter route from one channel at the banks' centre led the design review to expect (W-4, WR-4). The worst of them runs from ``rd_stage[24]`` to ``bc_word[24]``. The read staging's own paths, from the bank select to the staging flops, gained too. The lanes' sums and CFAR's window sums lost slack, both in logic that the high-effort build mapped anew, and stayed positive.

The flow then gave +25.7 ps at SS and +9.7 ps of hold at FF in the finish stage, 5,412 threshold voltage swaps and 57.4% utilization.

.. image:: wide_layout.png
   :alt: routed layout of albion_ade_wide

The final layout is drawn from ``build/albion_ade_wide/final.def`` by ``scripts/layout_picture.tcl`` at a width of 560 pixels.

Sign-off
========

``signoff run signoff/albion_ade_wide.toml --record`` at commit c92398a in the working build wrote the level's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albion_ade_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ======================================================================
figure                           sign-off
================================ ======================================================================
setup at SS                      +32.4 ps, ``u_power.queue_data[2]`` to ``u_power.square_i[30]``
hold at FF and SS                +9.3 ps and +26.6 ps, scan inputs inside lane 1 and lane 4
shift mode setup at SS           +48.3 ps, ``rst_n`` to ``u_cfg_sync.status_holding[16]``
static IR drop                   VDD 9.65 mV (1.38%), VSS 8.22 mV (1.17%), at the clutter register file
power at TT on the workload      63.16 mW, 42.79 mW of it in the SRAMs as Liberty states it
die and core                     29,113.3 um2 and 27,629.7 um2, the die area goal
throughput                       57,632 x 5 = 288,160
================================ ======================================================================

The rtl check rests 598 of 31,610 compare points on 20,000 random cycles (lane products), as in the base and the change. The DRC deck ran on 63 of the 315 windows and left 41,061 markers in 15 rules that stock blocks also break unjudged.

Project checks
==============

The project's checks, the targets of ``make wide-checks``, ran on the recorded layout and passed, apart from the port hold check in its first run, which stopped on the unknown 256x256 cell until the script read its views (design review, WR-1). After that fix it passed on the derivative, and ``make square-check-port-hold`` gave the square derivative's released figures.

=========================================== ===================================================================
check                                        result
=========================================== ===================================================================
floorplan and drop-in                        52.5% at the start, at most 53%; banks MY and R0 on the south edge, one channel of 28.080 um; the base's outline, 226 pins and 1,080 M7 blockages
sliced registers                             872 of 872 on site, worst 0.000 um, none in a macro or keep-out
M7 reservation                               1,080 of 1,080 tracks clear
threshold voltages                           SLVT 4.0% (1,939 of 48,309 cells)
leakage at SS                                250.3 uW of standard cells and 5.7 uW of spares, at most 278.7 uW; SRAMs 644.5 uW (Liberty)
``clk`` skew and insertion                   24.7 ps, 235.4 to 260.1 ps at SS; 16.4 ps, 140.9 to 157.2 ps at FF
port hold at FF                              CSI +42.0 ps, detections +36.4 ps, ring +23.0 ps, scan +27.7 ps
netlist figures                              7,523.9 um2 without spares, 1,189 hold buffers and 97 on shift paths
spares                                       42 full groups, 890 cells of 97.83 um2, farthest cell 21.1 um
scan shift                                   9 chains of 1,251 or 1,252 flops on ``clk`` and 216 on ``ring_clk``, every chain shifts its full length
reset X                                      no control output unknown after reset, in the RTL and the synthesized netlist
views                                        every part of the read-back passed; the models within 3.4 ps at SS and 1.2 ps at FF
equivalence                                  placed and final netlists proven equal to the RTL (``make wide-equiv-place``, ``make wide-equiv`` on the final netlist)
=========================================== ===================================================================

The floorplan check was seen to fail on a copy of the placed DEF with ``u_ct_b1`` mirrored:

.. code-block:: text

   FAIL  orientation b1: MY, expected R0
   23 passed, 1 failed

Not checked
===========

The write data flops are not scripted to sites, and no check holds them to the rows of their pins. The congestion over the channel was judged at global route and by the router's result, not by a check of its own. The SRAMs are the kit's abstract views, with typical-only timing, so the paths through the banks, their power and the IR drop are estimates. Only the windows that the DRC deck drew were judged.
