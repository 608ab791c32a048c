=========================
Power and area recovery
=========================

Release 1.0 carried cells that a production block does without: hold buffers on the scan shift paths, a blanket hold margin, a ``scan_en`` tree built for the core period and leakage that no timing path needs. Release 1.1 recovers them on the same RTL, outline, macro placement and pin plan. The synthesized netlist is byte for byte that of release 1.0. The changes are in the layout scripts and in the constraints that the layout stages read, and each was judged on a full layout run before the next was made. The detail of three of them stands in records of their own (Scan chains ordered by the clock tree, Leakage recovery, and Power recovery: assertion start and hold figures).

Results
=======

Release 1.0 figures are those of its record and of its build. Release 1.1 figures come from the layout of commit 2dea5a6 (``make gds views``, every stage from the floorplan on rebuilt by the changes below) and its whole sign-off run with ``--record``. The release run at a13bfc6 rebuilt the same layout, byte for byte, and gave the same figures (record check 21 of 21). Hold buffers are counted by ``make netlist-figures``, leakage by ``make leakage``, the CSI hold by ``make check-port-hold`` and the power at TT by the sign-off power check (``power_mw`` less ``macro_power_mw``).

============================================ ======================= ======================= =====================
figure                                       release 1.0             release 1.1             target
============================================ ======================= ======================= =====================
sign-off                                     SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS
hold buffers on shift paths                  2,914                   96                      at most 500
hold buffers, all                            5,090                   1,582                   at most 2,000
cell area without fill and taps              7,841 um2               7,554 um2               at most 7,600 um2
placed cells without fill and taps           51,262                  47,356                  about 50,000
standard-cell leakage at SS, without SRAMs   398.2 uW                265.3 uW (-33.4%)       at least 30% lower
standard-cell power at TT on the workload    20.62 mW                20.28 mW                no higher
worst setup slack, func, SS                  +54.4 ps                +32.9 ps                at least +20 ps
hold at the CSI inputs, FF                   +6.3 ps                 +39.7 ps                at least +6.3 ps
least hold slack, FF                         +6.3 ps (CSI inputs)    +5.0 ps (ring inputs)   not negative
``scan_en`` tree                             794 cells, 14 deep      536 cells, 20 deep      electrical rules
SLVT share                                   9.4%                    4.7%                    under 28%
============================================ ======================= ======================= =====================

The hold buffers by class, release 1.0 against release 1.1: 2,807 against 78 from a flop's QN to SI pins only, 107 against 18 on nets that feed an SI and functional loads, 2,002 against 1,339 on functional paths between cells and 174 against 147 from input ports. The 1,582 are 797 delay cells (729 HB3, 68 HB4) and 785 buffers (600 BUFx2, 185 BUFx4).

Runs of this work
=================

Each row is a full layout from the floorplan or the stage that changed, with four threads and eight in the detailed route. Hold buffers after routing, cell area with taps (the flow's own figure), and the flow's own extracted timing.

================================================= ========= ============= =========== =========== ==================
run                                               commit    hold buffers  shift paths cell area   setup SS / hold FF
================================================= ========= ============= =========== =========== ==================
release 1.0                                       ad6b901   5,090         2,914       7,965 um2   +41.4 / +9.6 ps
constraints and hold margin                       551c0c0   4,139         1,958       7,897 um2   +42.0 / +5.0 ps
chains ordered by the tree, all four delay cells  564fde9*  2,077         116         7,683 um2   +46.7 / +5.1 ps
chains ordered by the tree, HB3 and HB4 alone     a7b4c0b   1,582         96          7,678 um2   +48.4 / +5.0 ps
threshold voltage swap and RVT decaps             d211e03   1,582         96          7,678 um2   +25.8 / +5.0 ps
================================================= ========= ============= =========== =========== ==================

The second run changed the constraints and the repair margin alone. The third added the chain order of ``flow/chains.tcl`` and freed all four delay cells, in a working tree on 564fde9 that was not committed (marked \*), and the fourth kept only the two slowest. The fifth is the candidate that was signed off.

Hold margin at its cause
========================

Cause. Repair kept 10 ps of hold margin on every path, because the CSI inputs lost slack between the flow and sign-off. Their budgets count from the register nearest the mean clock arrival (``at_mean_arrival``). The layout stages read the constraints before any wire was estimated, so they picked that register from a tree without wires, with both corners loaded. Sign-off picks it from extracted wires, one corner at a time. On the release 1.0 layout the finish stage read +9.6 ps at FF and sign-off +6.3 ps. A session that read the same parasitics first and the constraints after them read +5.7 ps.

Fix. Every stage that reads the constraints after the tree now estimates or extracts the wires first (``flow/cts.tcl``, ``flow/route.tcl``, ``flow/leakage.tcl``, ``flow/finish.tcl``). In the layout stages the inputs on ``clk`` (CSI, ``det_tready`` and ``scan_in[0]`` to ``[7]``) have a minimum input delay of -10 ps, their own hold margin, and sign-off reads 0 ps as before. The blanket margin fell from 10 to 4 ps. The 4 ps cover the change from the router's wire estimate to extraction, which took up to 2.6 ps from the internal hold paths of release 1.0 (+10 ps aimed at, +7.4 ps least at sign-off). The ring inputs were left without a margin of their own. They end at +5.0 ps, the least hold slack of the block, with a minimum delay of 0 ps outside.

The CSI inputs end at +39.7 ps. Their repair now uses a delay cell, which overshoots the 10 ps that it aims at.

A trial with no blanket margin at all (0 ps, on a working copy of 0f727ad, not committed) gave 1,636 hold cells, 7,682 um2 of cells with taps in the flow's figure and 254.6 uW of leakage, and sign-off read +31.0 ps of setup and +4.1 ps of hold at FF, again on the ring inputs. The internal hold paths end at +10.2 ps either way, with or without the 4 ps, so the margin decides little here, and it was kept for the reason above.

Delay cells for the SRAM inputs
-------------------------------

Cause. The SRAM views ask for 50 ps of hold on every input at both corners. A write-data flop drives its macro pins over a short wire, so the repair strung four or five small buffers behind each write-data flop of the corner-turn bank and the Doppler store. In the run of 551c0c0, 1,967 of the 4,139 hold buffers were on functional paths, and the write-data flops that carried the most had four to six each.

Fix. The kit's delay cells, which the platform bars with its other fractional sizes, are freed for hold repair alone (``flow/albion_ade/eco.tcl``). With all four offered, the repair chose the smallest and again strung several (HB1 1,294, HB2 540, HB3 169, HB4 35, 2,077 hold cells in all, 77 over the target). With HB3 and HB4 alone it placed 1,582 hold cells, 1,339 of them functional. The 512 write-data flops of the corner-turn bank and the Doppler store now reach their pins through 658 hold cells: one for 394 flops, two for 94 and three to five for 24. The router reported no violation with them, and sign-off's DRC found none.

Test controls timed at the shift budget
=======================================

Cause. The layout stages timed ``scan_en`` and ``test_mode`` at the core period, with 357 ps outside, so placement and setup repair built a fast tree to 10,191 pins: 794 buffers and inverters, 14 deep, in release 1.0. Sign-off holds both constant in each mode.

Fix. In the layout stages the paths from both ports get seven core periods (``set_multicycle_path -setup 7``, with ``-hold 6`` to keep hold on the launch edge). After the 357 ps outside that leaves 5.89 ns, no more than the 6 ns that the shift mode's 4 ns budget leaves at 10 ns. The exception holds inside ``clk``. Its proof is the test protocol in the specification (Clocks, modes and resets): both controls change only while the clocks are stopped or run at the shift period, and each change arrives within 4 ns of a clock edge. Sign-off reads the constraints with ``SIGNOFF_MODE`` set and sees no such exception. Its ``sdc``, ``exceptions`` and ``constrained`` checks passed on them (3 of 3, 21 of 21 and 19 of 19 items).

Synthesis reads the same file. With the exception visible there, it wrote another netlist (43,275 cells against 42,652, met with 6 ps to spare against 0 ps), so the exception is limited to the layout stages by a variable that ``flow::read_constraints`` sets, and synthesis keeps the core period on the test controls and its netlist of the RTL freeze.

The tree is now built by placement's ``repair_design`` for slew and capacitance alone (neither Liberty nor the constraints limit fanout): 525 cells, 16 deep, after placement, and 536 cells, 20 deep, in the final netlist, where the clock-tree stage's repair added eleven. Its depth follows from the buffering of one net of 10,191 pins under the slew limit. The paths have 5.89 ns. The SS timing model's setup arc of ``scan_en`` is 1,323.6 ps, more than one core period, so a top level must keep to the same protocol (integration notes, Modes and test controls).

Scan chains ordered by the clock tree
=====================================

The clock-tree stage now orders every chain again once the tree stands, so that neighbours share the buffer that drives their clock pins. Seams between leaf groups fell from 5,680 to 357 (354 in the candidate), and the hold buffers on shift paths from 2,914 to 105 on the release 1.0 constraints, 96 in the candidate. The chain rules of the stitch are kept, and the floorplan and scan check now holds them on the DEF that it reads. The record Scan chains ordered by the clock tree gives the method, the stage lines and the failing inputs of the new check items.

Leakage
=======

A stage between route and finish swaps cells to a higher threshold voltage by slack on the routed database, keeping +25 ps of setup at SS and the hold of before the swap at both corners in the flow's own extracted timing, and adding no slew, capacitance or fanout violation. Clock trees, clock gates, flops and port buffers keep their masters. The route stage offers decaps in RVT only. The record Leakage recovery gives the method and its trials on the release 1.0 layout.

On the candidate the repair had left more SLVT cells than in release 1.0, and the leakage before the swap was 435.4 uW. The stage lines::

   leakage: before the swap, ss setup 48.4 ps (TNS 0.0), hold 26.2 ps (TNS 0.0); ff setup 226.9 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)
   leakage: 11692 candidates, 833 kept (clock trees, clock gates, flops, port buffers)
   leakage: after the swap, ss setup 25.8 ps (TNS 0.0), hold 26.2 ps (TNS 0.0); ff setup 215.0 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)
   leakage: 6146 cells swapped (SL->R 842, L->R 2140, SL->L 3164), worst setup ss 25.8 ps, hold ff 5.0 ps, leakage estimate 435.4 uW before, 265.3 uW after at SS

``make leakage`` on the final DEF::

   leakage: ss standard_cells_uw 265.3 L_uw 72.9 R_uw 63.1 SL_uw 129.3 sram_uw 902.3 cells_L 7338 cells_R 37813 cells_SL 2205
   pass  leakage: 265.3 uW of standard cells at SS, limit 278.7 uW

Sign-off read the worst setup at SS as +32.9 ps, 7 ps more than the flow.

Stage lines of the candidate
============================

::

   chains: 354 seams between leaf groups, 172 of them from an earlier to a later arrival, SI wire estimate 20387 um, 3 buffers removed
   cts: after repair, ss setup 8.8 ps (TNS 0.0), hold 24.2 ps (TNS 0.0); ff setup 215.2 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)
   route: after repair, ss setup 24.3 ps (TNS 0.0), hold 25.9 ps (TNS 0.0); ff setup 219.7 ps (TNS 0.0), hold 4.3 ps (TNS 0.0)
   route: 0 routing violations, 0 antenna violations
   finish: 6146 threshold voltage swaps from build/albion_ade/leakage/swaps.tsv
   finish: extracted, ss setup 25.8 ps (TNS 0.0), hold 26.2 ps (TNS 0.0); ff setup 215.0 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)

``make netlist-figures`` and ``make check-port-hold`` on the final layout::

   pass  netlist-figures: hold buffers on shift paths 96, at most 500
   pass  netlist-figures: hold buffers 1582, at most 2000
   port-hold: FF csi 39.7 ps from csi_tdata[12]
   pass  csi hold: 39.7 ps at FF, at least 6.3 ps
   port-hold: FF ring 5.0 ps from ring_in_data[43]

The port hold check was seen to fail with its bound raised to 50 ps and on a missing parasitics file.

Failed or not checked
=====================

The first delay-cell run missed the target of 2,000 hold buffers (2,077). The order of the chains alone, on the release 1.0 constraints, raised the power at TT by 0.16 mW and lowered the CSI hold at FF by 0.3 ps (record Scan chains ordered by the clock tree), and a swap that moved flops lowered it by 0.6 ps (record Leakage recovery). Neither is in the release.

The proof of the test controls' exception rests on the test protocol, which no testbench run exercises: the scan check simulates shift with both controls held, and capture mode is neither constrained nor simulated. The ring inputs keep no hold margin of their own and end at +5.0 ps, the least hold slack of the block. The decap area fell by more than half, since gaps beside LVT and SLVT cells take fillers, and no check judges decoupling. Liberty gives fill and decaps no leakage, so that gain is argued, not measured. The leakage and power figures leave out the SRAMs, whose views are typical-only estimates.
