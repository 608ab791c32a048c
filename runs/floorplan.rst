======================================
Floorplan and placement, first netlist
======================================

The layout flow was taken through global placement on the first full synthesized netlist (37,734 cells, 9,309 flops after the scan swap, four lanes). The run is ``make place check-floorplan pictures early equiv-place``, with four threads. All timing is at SS, 0.63 V, 100 C with ideal clocks and placement parasitics, and every figure that involves an SRAM rests on the kit's typical-only views, so it is an estimate.

.. image:: place.png
   :alt: placed five-lane layout

The picture beside this record is the placed design of the frozen five-lane netlist, drawn from ``build/albion_ade/place/albion_ade.def`` of the release 1.4 build by ``scripts/layout_picture.tcl`` at a width of 560 pixels. Its standard cells, drawn as grey outlines, stand in rounded clusters along the top of the macro row and over the east half around the Doppler store and the map, and in narrow columns in the channels between the corner-turn macros, while the rows along the north edge and above the register file stay nearly empty. The figures of this record are from the first four-lane netlist.

Outline
=======

The core is sized from the netlist as the specification's Floorplan and clocking section asks: 5,628 um2 of cells and 8,157 um2 of macros at 53% give 26,052 um2, which at 3:2 and rounded up to 1.08 um is 197.64 x 131.76 um (52.9%). The die adds 2.16 um on each side, a common multiple of the 0.27 um rows and the 48 nm M4 pitch, so that macros flush with the core have their pins on M4 tracks.

The macro row on the south edge needs 153.29 um (register file, four corner-turn macros, two 14.04 um channels, Doppler store and map), which leaves 44.35 um for three logic gaps: ingest in front of the register file (25%), the Doppler store's registers in front of its pins (37.5%) and the power unit in front of the map (the rest). A netlist whose outline comes out below 195 um wide would leave the Doppler gap under one channel width, and the floorplan stops with an error in that case.

=============================== ================== ====== ==================== ==========================================
instance                        macro              orient lower left (um, die) note
=============================== ================== ====== ==================== ==========================================
u_ingest.u_clutter              fakeregfile_128x64 MY     2.160, 2.160         pins face ingest
u_corner_turn.u_ct_b0h0         fakeram_256x128    MY     21.644, 2.160        pair A, pins east into channel A
u_corner_turn.u_ct_b1h0         fakeram_256x128    R0     52.404, 2.160        pair A, pins west into channel A
u_corner_turn.u_ct_b0h1         fakeram_256x128    MY     69.124, 2.160        pair B, abuts b1h0
u_corner_turn.u_ct_b1h1         fakeram_256x128    R0     99.884, 2.160        pair B
u_doppler_store.u_doppler       fakeram7_64x256    MX     133.236, 39.384      top level with the bank, read pins at the top
u_power.u_map                   fakeram_256x64     R0     183.080, 2.160       flush with the south-east corner
=============================== ================== ====== ==================== ==========================================

The Doppler store is not rotated. Its 512 data pins are 48 nm apart on M4, one per M4 track. Turned by 90 degrees they would stand 48 nm apart on a horizontal edge, where M4 could reach them only the wrong way and V4 cuts would be 24 nm apart against the 34 nm cut spacing. MX keeps the pins on the west edge, facing the bank and the broadcast stage, and puts the read data at the top, next to the north band.

Every macro has a 1.08 um halo, and the tap step keeps rows out of it. The tap cell is also the endcap, so the 11.88 um rows of each channel are tapped at both ends. Sign-off's early run passes the tap rule on all 40,079 cells.

Power grid
==========

===== ============ ============ =====================================================
layer width (um)   pitch (um)   placement
===== ============ ============ =====================================================
M1    0.018        rows         rails
M2    0.018        rows         rails
M5    0.12         2.7          pairs, over the macros too, joined to their M4 pins
M6    0.288        5.4          pairs
M7    0.032        5.376        a VDD and a VSS strap on the two free tracks between reserved ones
M8    1.6          10.8         each over an M6 strap of its own net
M9    1.6          10.752       block supply pins
===== ============ ============ =====================================================

The M7 reservation is one routing blockage, 32 nm wide and the height of the die, on every third M7 track (1,052 tracks). The power grid takes 2 of every 84 M7 tracks.

M7 straps dropped beside the blockages
--------------------------------------

In the first floorplan the blockages were made before the grid. pdngen then left out every M7 strap that ran beside a blockage, without a message, and kept only two short straps of its own channel repair, so that M8 and M9 reached M6 through two places. The grid check still passed, because it looks at connection and not at strength. The blockages are now made after the grid, and the floorplan check holds every M7 shape at least one spacing away from a reserved track.

========================= ====== =====
M7 straps                 before after
========================= ====== =====
VDD and VSS, whole height 0      74
channel repair pieces     25     0
========================= ====== =====

IR drop estimate
----------------

A trial analysis of the placed design, fed over the whole M9 straps at 0.63 V, with an activity of 0.2 and 46.1 mW in all (25.3 mW of it in the macros), gave these drops. The worst was at five clock gates of CFAR that stand together on one rail at (157, 88.8) um, where the rail current has to run 2.7 um to the next M5 via stack. Halving the M5 pitch brought it down.

========= ============== ============== =======
M5 pitch  worst on VDD   worst on VSS   average
========= ============== ============== =======
5.4 um    26.1 mV, 4.15% 21.3 mV, 3.37% 1.2 mV
2.7 um    15.0 mV, 2.38% 10.0 mV, 1.58% 0.9 mV
========= ============== ============== =======

VDD is still over the 2% limit at that one cluster. The figure comes from an assumed activity and typical SRAM power, and sign-off measures the drop with the workload's activity. It is open until then.

Placement
=========

The sliced registers are fixed before global placement, and their sites are written to ``slices.tsv`` for the later check that they stay within 1 um.

============================= ===== =========================================================================
registers                     count sites
============================= ===== =========================================================================
u_corner_turn.rd_stage        256   in channel A (bits 127:0) and B, each in the row of its rd_out pin
u_broadcast.bc_word           256   32 columns 2.16 um apart over the bank centre, column j holds bits j, 32 + j .. 224 + j
g_lane[*].u_lane.acc_i, acc_q 288   two columns per lane, 41.1 um lanes from the west edge, bit 0 at the bottom, two rows per bit
============================= ===== =========================================================================

Before the chains are stitched, each scan flop's SI is tied to its own QN. Left open, the 9,309 SI pins were unconstrained endpoints and the place stage failed on them.

Timing at SS after detailed placement, from ``timing.rpt`` and ``endpoints.rpt``::

   u_cfar.s1_sum[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  833.3  872.8  -39.5 (VIOLATED)
   u_cfar.s1_carry[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  823.6  843.2  -19.6 (VIOLATED)
   g_lane[0].u_lane.product_ii[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  824.0  834.6  -10.6 (VIOLATED)

The five failing endpoints are all logic depth, not wire: the CFAR path is a chain of seven full adders with loads of 1 to 4 fF, and the lane path is the product's partial sums. The floorplan's own paths have room:

============================================= =============
path                                          worst slack
============================================= =============
read staging to broadcast stage               319.7 ps
Doppler store to broadcast stage              331.0 ps
broadcast stage to lane operand register      432.1 ps
accumulator to accumulator                    128.9 ps
============================================= =============

A trial global route of the placed design (not part of the flow) used 10.0% of the tracks on M2 to M7 with no overflow left, its tightest spot 120% at (110.6, 85.5) um over the top of b1h1, and 0.9% of the die above 100%.

========== ========= ========= ======== ======== ========= ==========================
stage      WNS (ps)  TNS (ps)  hold     overflow DRC count cell area (um2)
========== ========= ========= ======== ======== ========= ==========================
place      -39.5     -76.7     not run  not run  not run   6,603 (56.7% with macros)
========== ========= ========= ======== ======== ========= ==========================

Checks
======

================================== ===========================================================================
check                              result
================================== ===========================================================================
floorplan and scan targets         30 passed, 0 failed; scan chains not checked, as they are not stitched
sign-off early run                 PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passed
equivalence of the placed netlist  EQUIVALENT, with scan_en held at 0
================================== ===========================================================================

Each check of the flow was seen to fail once on a bad input:

======================================= ===================================================================
bad input                               result
======================================= ===================================================================
placed DEF with csi_tvalid on the east  ``FAIL  pin sides: csi_tvalid on east, expected west``
SDC with ``csi_data[*]``                ``flow: matches nothing: get_ports csi_data[*]``
SDC without the csi_tready delays       ``flow error: unconstrained endpoints``, naming csi_tready
b1h0 moved onto b0h0                    ``flow error: macros u_corner_turn.u_ct_b1h0.u_macro and u_corner_turn.u_ct_b0h0.u_macro overlap``
one flop's VDD pin disconnected         ``flow error: 1 supply pins are not connected``
chains stitched with chain 4 open       ``FAIL  scan chains: 9 chains hold 9309 of 9309 scan flops, broken: 4``
======================================= ===================================================================

Not done here: scan stitching, the clock tree, hold, routing and the IR drop at sign-off. Nothing was tuned for the two failing logic paths, which belong to the RTL and synthesis.
