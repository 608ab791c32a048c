=====================================
Scan chains ordered by the clock tree
=====================================

Cause
=====

The stitch stage orders the chains by location after placement, before the clock tree exists. Neighbours in a chain therefore often hang on different leaf buffers or clock gates. The hold check at FF takes the launch branch below the last shared buffer early and the capture branch late, with the 5% derates, so a bare QN-to-SI wire between two leaves often had less than the repair's 10 ps of hold margin. The repair after the tree then buffered those shift paths. In release 1.0, 2,914 of the 5,090 hold buffers sat on shift paths: 2,842 reach only SI pins and 72 sit on nets that also reach functional pins.

Fix
===

The location stitch still runs after placement, so that placement and the tree see realistic SI loads. Once the tree stands, the clock-tree stage orders every chain again (``flow/chains.tcl``, sourced by ``flow/cts.tcl`` before detailed placement and the repair). Each clock's scan flops are grouped by the cell that drives their clock pins, which is a leaf buffer in this tree, also below the clock gates. The groups are cut into vertical stripes of equal flop count by their centres, one stripe a chain, and a group on a cut is split by x. Within a chain whole groups follow one another, and the flops of a group form a short path from the flop nearest the previous group towards the next one.

The order of the groups is a path from the ``scan_in`` buffer to the ``scan_out`` buffer that minimizes wire plus a hold cost for each seam. The cost uses the timer's earliest clock arrivals after ``set_propagated_clock`` and ``estimate_parasitics -placement``. Below the last buffer that both groups share, the capture branch is taken 1.05/0.95 times late and the launch branch as it is, as the derates of the constraints do, and every ps by which the capture side can come later costs as much as 5 um of wire. A seam thus prefers to run from a group clocked later to one clocked earlier, or between two leaves of one parent. The rules of the stitch are kept: chains 0 to 7 on ``clk`` and 8 on ``ring_clk``, lengths within one flop on each clock, no chain ending on a synchronizer flop, and the port buffers as the stitch made them. Buffers that drove only an old SI are removed (3 here).

The new order is written to ``cts/chains.tsv``, which the scan check now reads. The floorplan and scan check (``scripts/check_floorplan.tcl``) also holds the chain rules on the DEF it reads: one clock a chain, equal lengths within a clock, and no chain ending on a synchronizer flop.

Results
=======

The run is ``make route``, then ``make finish gds check-scan check-floorplan-final``, on commit b159297 from the build of release 1.0, with four threads in every stage and in the detailed route. Release 1.0 figures are those of its build (commit ad6b901). Its seams and SI wire are the first ``chains`` line below, measured on the stitch order, and its hold buffers after the tree's repair come from a rerun of its clock-tree and route stages in a scratch folder, which gave its log lines exactly. The stage log of this run::

   chains: from the stitch, 5680 seams between leaf groups, 2841 of them from an earlier to a later arrival, SI wire estimate 21028 um
   chains: 357 seams between leaf groups, 181 of them from an earlier to a later arrival, SI wire estimate 20211 um, 3 buffers removed
   chains: lengths 0=1242, 1=1243, 2=1243, 3=1243, 4=1243, 5=1243, 6=1243, 7=1243, 8=207
   cts: on the tree, ss setup -53.1 ps (TNS -3591.9), hold -35.0 ps (TNS -1086.1); ff setup 167.3 ps (TNS 0.0), hold -30.1 ps (TNS -4500.5)
   cts: after repair, ss setup 12.1 ps (TNS 0.0), hold 26.9 ps (TNS 0.0); ff setup 197.3 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
   route: at global route, ss setup -7.0 ps (TNS -9.1), hold 26.8 ps (TNS 0.0); ff setup 185.6 ps (TNS 0.0), hold -1.0 ps (TNS -1.0)
   route: after repair, ss setup 17.8 ps (TNS 0.0), hold 26.8 ps (TNS 0.0); ff setup 213.3 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
   finish: extracted, ss setup 47.7 ps (TNS 0.0), hold 26.5 ps (TNS 0.0); ff setup 228.3 ps (TNS 0.0), hold 8.3 ps (TNS 0.0)

A seam is a pair of neighbours on different clock drivers, and the SI wire estimate sums the distances between the centres of each driver and its SI load, the port buffers included. Hold buffers are the instances named ``hold*``. One is on a shift path when, through other hold buffers, it reaches an SI pin. The sign-off figures come from ``signoff run --only slack,electrical`` and ``--only power`` on the final DEF (all three groups passed). The standard-cell power is the sum over the power check's instance table without the SRAMs (16.85 mW of logic and 3.93 mW of clock buffers and gates), and the cell area is that of the final DEF without fill, decaps and taps.

=========================================== ============================ ============================
figure                                      release 1.0                  ordered by the tree
=========================================== ============================ ============================
seams between leaf groups                   5,680                        357
seams towards a later arrival               2,841                        181
SI wire estimate                            21,028 um                    20,211 um
hold buffers after the tree's repair        3,563                        1,869
of them on shift paths                      1,786                        57
hold buffers after routing                  5,090                        2,739
of them on shift paths                      2,914 (2,842 only SI)        105 (103 only SI)
of them reaching no SI pin                  2,176                        2,634
cells without fill, decaps and taps         51,262                       48,950
cell area without fill, decaps and taps     7,841 um2                    7,690 um2
SLVT share                                  9.4% (4,808 cells)           12.6% (6,176 cells)
routed wire                                 274,254 um                   285,305 um
setup at sign-off, SS                       +54.4 ps                     +79.6 ps
hold at sign-off, FF                        +6.3 ps                      +6.0 ps
hold at sign-off, SS                        +22.1 ps                     +27.4 ps
setup at sign-off, shift mode, SS           +294.3 ps                    +314.7 ps
power at TT on the workload, whole block    69.7 mW                      69.84 mW
standard-cell power at TT on the workload   about 20.6 mW                20.78 mW
=========================================== ============================ ============================

Of the 57 shift-path hold buffers after the tree's repair, 41 sit at seams (one each), 3 inside a group and 13 between the ``scan_in`` buffers and the first flops, whose input budget has a minimum delay of 0 (release 1.0: 12). The weight of 5 um per ps was chosen from three trial runs of the clock-tree stage at 0, 2 and 10 um per ps, which left 101, 60 and 41 hold buffers on shift paths for SI wire estimates of 20,194, 20,108 and 20,665 um.

Side effects
------------

The setup repair after the tree took another course. In release 1.0 it removed 691 buffers and inserted 810, and the ``scan_en`` tree, whose SE pins were among its worst endpoints, grew from 554 buffers and inverters to 716 (794 after routing). Here it removed 118 and inserted 298, and the tree has 669. The nets that reach SE pins grew from 8,843 um to 14,614 um of routed wire, and the functional nets present in both layouts by 8,099 um. Setup at global route was then 7.0 ps short (release 1.0: +3.2 ps), and the repair after it raised the SLVT count by 2,662 cells, against 706 in release 1.0. Hold buffers that reach no SI pin rose by 458. Trials at 2 and 10 um per ps gave the same picture (2,621 and 2,612 such hold buffers, 12.0% SLVT at 10 um per ps), which points to the missing shift-path buffers rather than to one particular order. The flow still times ``scan_en`` at the core period, which makes its tree part of the setup repair.

Sign-off's worst hold at FF is on ``csi_tdata[20]`` into ``u_ingest.port_data[20]``, at +6.0 ps against the +6.3 ps of release 1.0. Its input budget counts from the reference register ``g_lane[0].u_lane.product_qq[13]``, clocked at 133.6 ps, where release 1.0 had one at 134.0 ps. The ordering does not touch that path, and the flow's hold margin was left as it was.

Bad inputs
==========

Each new item was seen to fail on a copy of the final DEF of this run, broken by an odb script (``read_def``, pin moves with ``disconnect`` and ``connect``, ``write_def``) that took positions from ``cts/chains.tsv``, and checked with ``make check-floorplan-final CHECK_DEF=COPY``. Each copy gave 31 passed, 1 failed and a failing make.

==================================================================================== ==========================================================================================================
bad input                                                                            result
==================================================================================== ==========================================================================================================
CLK of chain 0, position 600, moved to the ``ring_clk`` leaf net of chain 8           ``FAIL  chain clocks: chain 0 on clk and ring_clk``
tails of chains 0 and 1 swapped after positions 600 and 610                           ``FAIL  chain lengths: flops a chain, at most one apart on each clock: clk 1233 to 1252, ring_clk 207 to 207``
``u_cfg_sync.u_cfg_req.meta`` taken out of chain 5 and put at its end                 ``FAIL  chain ends: ending on a synchronizer flop: chain 5 on u_cfg_sync.u_cfg_req.meta$_DFF_P_``
==================================================================================== ==========================================================================================================

The swap of tails moved two SI pins and the inputs of the two ``scan_out`` buffers. The final DEF of this run passed all 32 items, and so did the final DEF of release 1.0. On the placed DEF the chains are not stitched yet, and the check notes that and passes 28 items, as before.

Not checked
===========

No whole sign-off run was made, only the groups slack, electrical and power. The repair's margins, the constraints and the ``scan_en`` timing were left as in release 1.0, so the figures above isolate the ordering. The scan check proves shift through every chain of the final netlist (``make check-scan`` passed), not capture. The arrival estimate rests on placement parasitics. The standard-cell power of release 1.0 was not summed from its own instance table here, so the comparison rests on the rounded figure. Leakage at SS was not measured.

Two targets of release 1.1 are missed by this run on its own. The standard-cell power is 0.2 mW above release 1.0 and hold at FF is 0.3 ps below it, both through the course of the repairs and the routing described above rather than through the chain order.
