================
Leakage recovery
================

Release 1.0 of ``albion_ade`` leaks 398.2 uW in its standard cells at SS (0.63 V, 100 C), beside 902.3 uW in the seven SRAMs. The SLVT cells are 9.4% of the standard cells (4,808 of 51,262) and give 253.0 uW of it. Synthesis maps every path with all three threshold voltages and a late derate of 1.10, 5% over sign-off's, and after routing many LVT and SLVT cells have slack that they do not need. This record covers the leakage part of the power recovery for release 1.1: a measurement of the leakage, a swap of threshold voltages by slack on the routed database, and decap cells in RVT only. The RTL, the synthesized netlist, the floorplan, the placement, the clock trees and the routes are those of release 1.0.

Measurement
===========

``make leakage`` runs ``scripts/leakage.tcl`` in OpenROAD on ``CHECK_DEF`` (by default ``build/albion_ade/final.def``) and writes ``build/albion_ade/checks/leakage.log``. It reads the LEFs, the SS Liberty of the three threshold voltages and the SRAM views, and sums the Liberty leakage of every instance by flavour. Taps, fillers and decaps have no Liberty cell and are counted apart. Any other instance without one, a missing file or a DEF that does not read fails the check. ``LEAKAGE_LIMIT_UW`` sets a ceiling on the sum. The result stands in one line, here that of release 1.0::

   leakage: ss standard_cells_uw 398.2 L_uw 81.9 R_uw 63.4 SL_uw 253.0 sram_uw 902.3 cells_L 8256 cells_R 38198 cells_SL 4808

The check takes about 80 s and was seen to fail on four bad inputs:

================================================= ============================================================================
input                                             result
================================================= ============================================================================
a DEF that does not exist                         ``FAIL  read ...: no such file``, exit 1
the final DEF cut off at 30 MB                    ``FAIL  read ...: ODB-0421``, exit 1
the RVT sequential Liberty left out of the list   ``FAIL  liberty: 9849 instances without a Liberty cell``, exit 1
``LEAKAGE_LIMIT_UW=200`` on a DEF of 241.7 uW     ``FAIL  leakage: 241.7 uW of standard cells at SS, limit 200 uW``, exit 1
================================================= ============================================================================

Power at TT on the workload comes from the sign-off command alone::

   signoff run signoff/albion_ade.toml --only power --out build/signoff/power

The standard-cell power is ``power_mw`` less ``macro_power_mw`` in ``build/signoff/power/report.json``. The group simulates the workload on the final netlist and took 260 s on its own and 270 to 350 s beside another sign-off group.

Threshold voltage swap
======================

The stage ``leakage`` (``make vt-swap``) runs between route and finish. It loads the routed database with both corners, reads the constraints once the tree stands, extracts parasitics and times the design as finish does. It then moves cells to a higher threshold voltage in rounds by slack: every candidate whose worst setup slack lies above the round's floor (300 ps down to 25 ps) changes master at once, and timing is updated. A cell of the round on a path below a guard goes back and is not tried again, and so does a cell of the round that drives another input of a cell on such a path, because a slower input raises that cell's output slew. On a hold path the other loads of its nets count too, since a smaller input pin speeds the path up. The guards are +25 ps of setup at SS and, at each corner, the worst hold before the swap. A round that raises a count of slew, capacitance or fanout violations goes back whole. The first pass tries RVT, and a second pass tries LVT for the SLVT cells that had to stay.

The clock trees, clock gates, port buffers, macros and physical cells keep their masters, and so do the flops. The session writes no database, because extraction drops the router's patches. It writes ``leakage/swaps.tsv`` (instance, old master, new master) once its own checks of setup, hold and the violation counts have passed, and ``finish.tcl`` applies the list to the routed database with ``swapMaster`` and checks every master before it writes the database, the DEF and the netlist. The three flavours of a cell have the same pins and outline, so the routes stand and the cell area stays 7,841 um2 without fill and taps. The stage takes about 20 s.

Both checks were seen to fail. A version of the stage that did not yet send back the cells beside a path stopped with ``flow error: worst hold at ss fell below its value before the swap`` (24.1 against 24.2 ps), and finish stopped on a list whose first line named the wrong old master::

   flow error: .../leakage/swaps.tsv: _46863_ is not a NAND2x1_ASAP7_75t_SL in the routed database

The first run also swapped flops. It met both guards in the flow, but sign-off read hold on the CSI inputs at FF 0.6 ps lower than at release 1.0::

   finish: extracted, ss setup 25.9 ps (TNS 0.0), hold 24.2 ps (TNS 0.0); ff setup 211.1 ps (TNS 0.0), hold 9.6 ps (TNS 0.0)
   figures: period_ns=0.89286 setup_slack_ns=0.033324 hold_slack_ns=0.005733

The worst hold path runs from ``csi_tdata[20]`` to ``u_ingest.port_data[20]``. Its budget counts from the mean clock arrival, and a flop of another flavour loads its clock net differently, so the swapped flops moved the arrivals that the budget and the capture register see, by fractions of a picosecond. The flow cannot see this, because it picks another reference register. Flops now keep their masters, and sign-off reads +6.3 ps again.

Decaps and fillers
==================

The kit sets one rule on the threshold implants (VT.AUX.2 in the ASAP7 design rule manual, table 3.7.1): LVT, SLVT and SRAMVT may not overlap. RVT has no implant layer. Any flavour may therefore abut any other. The filler placement gives each gap fill of the implant of the cell on its left. In the release 1.0 layout every one of the 71,687 fill cells had its left neighbour's flavour. Offered RVT fill alone, it stops::

   [ERROR DPL-0050] No fillers found for LVTN.

The route stage now offers decaps in RVT only and fillers of all three flavours, so a gap beside an LVT or SLVT cell (or an LVT tap) takes fillers alone. Liberty gives fill and decaps no leakage, so the change does not show in the figures below. It removes the LVT and SLVT decaps, whose transistors leak more than RVT ones. The decap area falls from 9,977 to 4,402 um2 and the fill cells grow from 71,687 to 241,621. The detailed route of the new fill reached 0 violations with 274,254 um of wire, as before.

Results
=======

Each column is a layout built by ``make finish gds`` with four threads. The first is the release 1.0 layout (that of ad6b901), whose sign-off slack figures are those of its record and whose power was measured again here. The second is the first swap, with flops, at 69b801d, and the third the swap without flops and the new fill at c2772f0. The other sign-off figures are from ``signoff run --only`` with the groups named.

======================================== ===================== ===================== =====================
figure                                   release 1.0           swap with flops       swap and RVT decaps
======================================== ===================== ===================== =====================
leakage at SS, standard cells            398.2 uW              241.7 uW              238.4 uW
LVT, RVT, SLVT                           81.9, 63.4, 253.0 uW  84.0, 66.8, 90.9 uW   81.5, 67.2, 89.7 uW
cells LVT, RVT, SLVT                     8,256, 38,198, 4,808  8,497, 41,141, 1,624  8,362, 41,486, 1,414
cells swapped                            none                  5,226                 5,636
flow setup at SS, extracted              +41.4 ps              +25.9 ps              +25.0 ps
flow hold at FF, extracted               +9.6 ps               +9.6 ps               +9.6 ps
sign-off setup at SS (slack)             +54.4 ps              +33.3 ps              +30.9 ps
sign-off hold at FF (slack)              +6.3 ps               +5.7 ps               +6.3 ps
slew, capacitance, fanout (electrical)   13 of 13              13 of 13              13 of 13
standard-cell power at TT (power)        20.62 mW              20.45 mW              20.44 mW
cell area without fill and taps          7,841 um2             7,841 um2             7,841 um2
decap area                               9,977 um2             9,977 um2             4,402 um2
======================================== ===================== ===================== =====================

Standard-cell leakage at SS is 40.1% below release 1.0 and the SLVT share is 2.8%. The power at TT falls by 0.18 mW, because RVT cells have smaller pins and draw less internal energy. The stage's own lines of the last run::

   leakage: before the swap, ss setup 41.5 ps (TNS 0.0), hold 24.2 ps (TNS 0.0); ff setup 216.2 ps (TNS 0.0), hold 9.6 ps (TNS 0.0)
   leakage: 12218 candidates, 846 kept (clock trees, clock gates, flops, port buffers)
   leakage: 5636 cells swapped (SL->R 1046, L->R 2242, SL->L 2348), worst setup ss 25.0 ps, hold ff 9.6 ps, leakage estimate 398.3 uW before, 238.4 uW after at SS

Not checked
===========

No whole sign-off run was made on these layouts. On the third, the groups slack, electrical, power, placement, grid, routing, lvs, drc, equiv, structure, ir, clocks, rtl and gatesim passed, each run with ``--only``. DRC judged 63 of the 315 windows with no violation and left 41,709 markers of the rules that stock blocks also break, as at release 1.0, and IR drop was 1.38%. The groups lock, design, bench, coverage, mutants, size, crossings, macros, corners, parasitics, sdc, constrained, exceptions, goals and record were not run. The record check will fail until a row of the new figures is recorded, because setup and power have moved. Of the project's own checks, check-vt (SLVT 2.8%), check-scan, check-clocks (the same skew and insertion as release 1.0 at both corners), check-slices, check-m7 and check-floorplan-final passed on the third layout. check-reset-x and the hand-off views were not run.

Leakage is Liberty's at SS alone. Fill and decaps have no leakage there, so the gain of RVT decaps is argued, not measured, and the loss of 5,574 um2 of decaps is not judged by any check, because sign-off analyses static IR drop only. The SRAM leakage rests on the kit's abstract views and is an estimate. The stage's own estimate weighs state-dependent leakage by the activity of its session, and differs from the check by 0.1 uW.

The fill is placed in the route stage, before the swap, so it follows the flavours of release 1.0. Gaps beside a cell that later moved to RVT keep fillers in its old flavour, and the LVT taps give fillers to every gap on their right. The flow's hold guard sees its own reference registers, not sign-off's, which is why the flops stay out of the swap. The setup guard keeps +25 ps in the flow, and sign-off has read 6 to 13 ps more. The SLVT cells that stay (1,414 of them, 89.7 uW) either had less than 25 ps of slack or took a path below a guard when moved, even to LVT.
