======================================
Scan stitching, clock tree and routing
======================================

The back end of the layout flow takes the placed database to the hand-off views in four stages, each with its own database under ``build/albion_ade``:

========= ============================================================================================================
stage     work
========= ============================================================================================================
stitch    scan chains by location, buffers at the scan ports and at every other port that meets logic or a flop
cts       clock trees of ``clk`` and ``ring_clk``, SRAM clock pins on the register tree, constraints read again, repair
route     global route, repair on global routes, fill, detailed route, antenna check, supply connection
finish    ``final.odb``, ``final.def`` and ``final.v``, extraction to ``finish/albion_ade.spef``, timing at SS and FF
========= ============================================================================================================

``make gds`` then merges the GDS with KLayout, leaving the four SRAM cells empty because the kit has no layout for them. Every stage ran with four threads, and the detailed route with eight. Timing is at SS (0.63 V, 100 C) and FF. Both corners take the same extracted parasitics, because the kit's extraction rules have one corner. Every path that touches an SRAM rests on the typical-only views, so its slack is an estimate.

The run recorded here is ``make finish gds pictures checks`` on the RTL and constraints of commit 53df577, with five lanes. Synthesis gave 42,652 cells and 10,154 registers, and the core is 203.04 x 136.08 um. After routing the design has 51,262 cells, fill and taps not counted. The picture of the routed design, drawn from ``build/albion_ade/route/albion_ade.def`` of the same five-lane layout rebuilt at commit d28da77, is kept beside this record.

.. image:: ../doc/layout.png
   :alt: routed five-lane layout

Scan chains
===========

The scan flops are sorted by the clock that reaches their clock pin, through buffers and clock gates. The flops of ``clk`` are cut into eight vertical stripes of equal count, one a chain, and those of ``ring_clk`` form chain 8. Within a stripe a chain runs up the west half in rows two cell rows high, alternating in direction, and comes down the east half, so that it starts and ends near the scan pins on the south edge. The last flop of a chain is never a synchronizer flop (``*.meta`` of ``ade_sync`` or any stage of the reset synchronizers). The tie that held each ``scan_out`` low is removed, and a buffer drives the port from the last flop's QN. The order is written to ``stitch/chains.tsv`` (chain, position from ``scan_in``, instance, clock).

===== ======== ======
chain clock    flops
===== ======== ======
0     clk      1,242
1-7   clk      1,243
8     ring_clk 207
===== ======== ======

``scan_en`` reaches 10,191 pins (10,150 scan flops and 41 clock gates) through a tree of 794 buffers and inverters, 14 deep, which placement and the later repairs built because the flow times it at the core period. ``test_mode`` drives the two reset bypasses through four inverters, the first of them at the port.

Clock trees
===========

The tree is built from LVT buffers (BUFx4 to BUFx12f, BUFx16f at the root) with clock wires estimated as M5, and its skew is bounded at 30 ps so that the tree builder spends none on data paths. The SRAM clock pins are taken off ``clk`` before the tree is built, and afterwards each gets a BUFx12f of its own beside the nearest leaf buffer, on that buffer's input. The constraints are read again with the tree in place, so that the port budgets count from its mean arrival, and timing is repaired at both corners with 10 ps of setup and 10 ps of hold margin.

The tree builder reported a skew of 13.3 ps on ``clk`` at 259.3 to 272.6 ps of latency (471 buffers), and 1.9 ps on ``ring_clk`` (11 buffers). On the routed database, without derates, the project's clock check gives the figures below, and the SRAM clock pins arrive 0.1 to 6.5 ps after the mean of the registers of ``clk``.

======== ====== ===================== ======
clock    corner insertion (ps)        skew
======== ====== ===================== ======
clk      SS     242.1 to 260.6        18.5
clk      FF     140.1 to 159.2        19.1
ring_clk SS     70.9 to 74.3          3.4
ring_clk FF     41.7 to 44.2          2.5
======== ====== ===================== ======

Timing and routing
==================

============================== ======== ======== ========= ========== ========== ================
stage                          WNS SS   TNS SS   hold FF   overflow   violations cell area (um2)
============================== ======== ======== ========= ========== ========== ================
place, ideal clocks            +16.0    0        not run   not run    not run    7,416
cts, on the tree               -54.2    -3,716.4 -25.4     not run    not run
cts, after repair              +12.6    0        +7.2      not run    not run    7,819
route, at global route         +3.2     0        -1.5      none       not run
route, after repair            +24.8    0        +10.1     none       not run
finish, extracted              +41.4    0        +9.6      none       0          7,965
sign-off                       +54.4    0        +6.3      none       0          7,841
============================== ======== ======== ========= ========== ========== ================

Slack is in ps. Hold at SS stayed above +12 ps from the repair after the tree on. The cell area counts taps and no fill (sign-off leaves the taps out), and with the macros it fills 58.4% of the core. Repair after the tree removed 691 buffers and added 810, and hold repair added about 3,560 buffers after the tree and 1,530 on global routes, most of them on the shift paths from one QN to the next SI. The SLVT share after routing is 9.4% of cells.

The global route had no overflow against the real track count. With the platform's adjustment of 0.25, 18 gcell edges first ran up to 18 tracks over the reduced capacity, and 4 edges after repair. The detailed route on M2 to M7 reached zero violations in its sixth iteration, with 274,254 um of wire (13,270 um on M7) and 479,483 vias. The kit's technology LEF has no antenna rules, so the antenna check finds nothing by construction. Fill (71,687 decap and filler cells of all three threshold voltages) is placed before the detailed route, because the decap cells carry M1 shapes that wires laid earlier could touch.

The last lines of the stage logs::

   cts: after repair, ss setup 12.6 ps (TNS 0.0), hold 25.0 ps (TNS 0.0); ff setup 202.6 ps (TNS 0.0), hold 7.2 ps (TNS 0.0)
   route: after repair, ss setup 24.8 ps (TNS 0.0), hold 27.3 ps (TNS 0.0); ff setup 213.1 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
   route: 0 routing violations, 0 antenna violations
   finish: extracted, ss setup 41.4 ps (TNS 0.0), hold 24.2 ps (TNS 0.0); ff setup 216.2 ps (TNS 0.0), hold 9.6 ps (TNS 0.0)
   finish: 55505 cells, 7965 um2 without fill, utilization 58.4%

The router's own lines behind these figures are kept with the tool logs.

Runs that changed the flow
==========================

Bare ports
----------

The first routed run, at four lanes, passed slack at sign-off (+58.9 ps setup, +2.1 ps hold) but failed the electrical check::

   FAIL  electrical   12 of 13 items passed, 96 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: csi_tvalid, det_tready

Both inputs went straight into gates. The stitch stage now puts a buffer on every input that reaches anything but a buffer or an inverter, and on every output driven by anything else, 84 ports besides the 18 scan ports. The check then passed, but a later run failed it on ``ring_rst_n``::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

That port had a buffer at the stitch stage, which setup repair after the tree removed. The stitch stage now marks every port buffer, new or found, so that the repairs keep it, and the check has passed since.

SRAM clock slew
---------------

The next run passed the electrical check but failed the clock check at the typical corner::

   fail slew/func/TT: 93.028 ps (at most 60), u_ingest.estimate_q[23]$_DFF_P_/CLK; 21 of 9453 pins over

At that time each SRAM clock pin was joined directly to the nearest leaf of the register tree. Both pins of the clutter register file (``wclk`` and ``rclk``) landed on one BUFx6f leaf that already drove 21 flops of ingest. An SRAM clock pin loads 25 fF, many times a flop's clock pin, so the edge at those flops slowed to 93 ps and the register file's own clock arrived last on the tree. Each SRAM clock pin now has a BUFx12f of its own, placed beside the nearest leaf buffer and driven from that buffer's input, so the macro sits at the same depth of the tree without loading the leaf. The figures below are from the four-lane netlist of commit 2a490b8, on which the change was made.

=================================================== ============== =============
figure                                              pin on a leaf  own buffer
=================================================== ============== =============
clock slew at TT, worst register pin                93.0 ps        within 60 ps
register pins over the 60 ps limit at TT            21             0
``clk`` skew at SS, project clock check             52.2 ps        22.6 ps
latest ``clk`` arrival at SS                        292.2 ps       264.1 ps
=================================================== ============== =============

The skew and arrival before the change come from the clock check's own trial of these stages on a slightly larger netlist. Its latest pin was ``u_ingest.u_clutter.u_macro/wclk``.

Hold margin at the input ports
------------------------------

With 5 ps of hold margin, the full sign-off of the five-lane design passed every timing item, but hold at FF had no slack left on the input ports::

   hold/func/FF 1e-06 ns (at least 0), csi_tdata[27] to u_ingest.port_data[27]$_DFF_P_/D

In the flow no hold path at FF had less than +6.4 ps. An input's budget counts from the clock arrival at a reference register near the mean, and the flow and sign-off pick different registers. Sign-off's was ``g_lane[2].u_lane.product_qi[4]`` at 134.0 ps, while ``u_ingest.port_data[27]`` is clocked at 161.8 ps. The repair now keeps 10 ps of hold margin. That cost about 1,100 hold buffers and 94 um2, and the worst hold at sign-off came back to +6.3 ps.

========================== =========== ============
figure                     5 ps margin 10 ps margin
========================== =========== ============
hold at sign-off, FF       0.0 ps      +6.3 ps
setup at sign-off, SS      +46.1 ps    +54.4 ps
hold buffers               3,966       5,090
cell area                  7,871 um2   7,965 um2
========================== =========== ============

RTL newer than the netlist
--------------------------

Two full sign-off runs, on the four-lane routed netlists, failed the check ``rtl`` because the RTL had changed after the netlist was synthesized (CFAR and ingest timing, then the lane count)::

   fail registers: 3499 of 9222 registers' next states differ from the RTL: u_cfar.s1_carry[10], u_cfar.s1_carry[11], u_cfar.s1_carry[12], u_cfar.s1_carry[13], u_cfar.s1_carry[14] and 3494 more

The whole flow was run again from synthesis at commit 53df577, which is the run recorded above. Both runs also stopped at the check ``record``, which needs a committed row of sign-off figures for the block.

Checks
======

=========================================== ================================================================================
check                                       result
=========================================== ================================================================================
project checks (``make checks``)            all pass: no control output unknown after reset (RTL and netlist), SLVT
                                            9.4%, 872 sliced registers on site (worst 0.000 um), 1,080 reserved M7
                                            tracks clear of 9,551 M7 shapes, clock figures above, every chain shifts
                                            its full length in the routed netlist
sign-off, full run                          FAIL, 28 checks passed and ``record`` failed (below)
=========================================== ================================================================================

The full sign-off (``signoff run signoff/albion_ade.toml --out build/signoff/full``) ended::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for albion_ade: run once with --record, and commit it
   SIGNOFF FAIL albion_ade (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every design, timing, layout and deck check passed. ``record`` asks for a row of sign-off figures, written by a run with ``--record`` and committed with the design. Some of its figures:

=============================== ==========================================
figure                          value
=============================== ==========================================
setup slack, func, SS           +54.4 ps
hold slack, func, FF and SS     +6.3 ps and +22.1 ps
clock latency and skew          240.3 ps and 20.0 ps, port skew 8.0 ps
clock slew at TT                32.2 ps, limit 60 ps
IR drop                         1.38% on VDD and 1.18% on VSS, limit 2%
power, workload at TT           69.7 mW
DRC and router violations       0 and 0
placed cells                    51,262, utilization 58.4%
=============================== ==========================================

Not checked
===========

The fast corner uses the same parasitics as the slow one. The SRAM timing is from typical views, and the 50 ps hold at their inputs rests on those views. Power and IR drop take the SRAM power from those views and the limits file, so both are estimates. The antenna check cannot find anything in this kit. Sign-off's DRC ran on 63 of the die's 315 windows and did not judge 41,939 markers in the 14 rules that stock blocks also break. The SRAM cells are empty in the GDS, so DRC and LVS see only their LEF pins and obstructions. At this run the floorplan check of the placed design (``check-floorplan``) stopped with an error on a routed DEF, in its check of wires above M7, so the routed design was held to the M7 reservation and the scan chains by the other project checks. The check has since been mended and judges the final DEF too (``check-floorplan-final``, see the record of checks beside sign-off).
