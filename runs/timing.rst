=============================
Placed timing, RTL long paths
=============================

The placement of commit 0b2dd25 missed setup by 91 ps at SS. Three groups of paths were at fault: the first carry-save stage of the CFAR training sum, the clutter subtraction in ingest, and the lane multipliers, which met setup with little left for the clock tree. The RTL of CFAR and ingest was changed and the lanes were left as they were.

Every figure comes from ``make place`` at four threads on that commit, with the changed RTL in the working tree for the figures after the change. Timing is at SS, 0.63 V, 100 C with 5% derate and 27 ps setup uncertainty, after the scan swap and detailed placement, with ideal clocks and placement parasitics. Paths that start at an SRAM rest on the kit's typical-only views and are estimates.

Failing paths
=============

From ``endpoints.rpt`` before the change::

   u_cfar.s1_sum[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  823.6  914.7  -91.1 (VIOLATED)
   u_cfar.s1_carry[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  823.4  903.9  -80.6 (VIOLATED)
   u_ingest.g_pack[4].slice[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  806.6  814.5   -7.9 (VIOLATED)
   u_ingest.pending_word[244]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  808.2  812.3   -4.1 (VIOLATED)
   g_lane[2].u_lane.product_qq[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  823.6  818.3    5.4 (MET)
   u_cfar.s2_training[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  823.6  818.1    5.5 (MET)

CFAR
====

The worst path runs from a window row register (``g_row[4].row_data``) through all three 4:2 levels of the training-sum tree, which is six full adders in series, and through the load-enable multiplexer of ``s1_sum``. The full adders alone take about 730 ps, and single ones reach 125 to 155 ps at slews near 200 ps. The stage after it, the 36-bit carry-propagate add into ``s2_training``, kept 5.5 ps, and about 55 ps of its path was the load-enable multiplexer.

The tree is now registered after its second level, in ``s1_sum`` and ``s1_carry`` (two vectors each, 132 bits). The third level feeds ``s2_sum`` and ``s2_carry`` in the next stage. The CFAR pipeline grows from five to six stages, so a detection leaves one cycle later, and the specification sets no CFAR latency. The data stages now stall on one clock gate (``u_stage_gate``), which is enabled by the stall condition, in place of a load enable on each register. This removes the multiplexer from every data path of CFAR. The valid and end bits keep their reset and load enable, so the stall covers the new stage as it covers the others.

Ingest
======

The clutter subtraction (``x - (c >>> 8)`` in 17 bits), its saturation and the prime multiplexer ran in one cycle from ``estimate_data`` and ``estimate_i`` into the eight 32-bit word-packing registers, which stand near the corner-turn write pins. Four inverters of fan-out buffering took the last 130 ps. The register file's read data, on the other hand, reaches the estimate registers at 240 ps with 586 ps to spare.

The subtraction now takes the read data directly and is registered in ``difference_i`` and ``difference_q``, beside ``estimate_i`` and ``estimate_q``. The cycle after it only saturates, applies the prime and drives the packing registers. The latency of ingest and every port cycle are unchanged.

Lanes
=====

The lane multipliers (16 by 12 bits, ``weight_*`` and ``sample_*`` into ``product_*``) are unchanged. A split that keeps the latency was built and placed three times beside the unsplit lane, each pair with the same CFAR and ingest RTL. It formed half-products in stage 5 (the sample times the low six coefficient bits, unsigned, and times the high six, signed) and added the four terms of each output in stage 6. With either form, synthesis names a lane multiplier path as its latest path, 1 to 2 ps inside its own layout estimate, so the time that the split frees is taken back by smaller and slower half-products. The placed slack then follows how well placement bears out that estimate, and it moved as much between pairs as between the two forms.

===================================================== ====================== ======================
CFAR and ingest RTL in the pair                       unsplit, lanes 0 to 3  split, lanes 0 to 3
===================================================== ====================== ======================
both as changed                                       29.6, 28.1, 38.4, 20.6 23.0, 33.9, 3.6, 10.9
CFAR as changed, ingest as before                     17.1, 16.6, 23.5, 30.0 48.2, 18.0, 26.9, 30.0
CFAR with four 36-bit partial sums, ingest as changed 43.0, 28.4, 17.3, 18.3 48.1, 23.8, 40.2, 46.7
===================================================== ====================== ======================

The figures are the worst setup slack (ps) of each lane's multiplier stages, stage 5 alone for the unsplit lane and stages 5 and 6 for the split one. The split costs 1,300 cells and 256 registers and its worst lane was 3.6 ps, against 16.6 ps for the unsplit form. With the RTL before the change, the unsplit lanes gave 7.0, 23.0, 5.4 and 12.9 ps.

Results
=======

========================================= ============ ============
figure                                    before       after
========================================= ============ ============
worst setup slack (ps)                    -91.1        +19.6
total negative slack (ps)                 -336.2       0.0
failing endpoints                         8            0
synthesized cells, with the seven SRAMs   38,463       37,531
registers                                 9,453        9,662
placed standard cells, without taps       40,720       39,767
standard-cell area after placement (um2)  6,710        6,689
utilization with macros                   56.3%        56.2%
========================================= ============ ============

The outline stays 198.72 x 132.84 um. The 209 new registers are the CFAR partial sums (132), the power, bin and beam fields of the new stage (41), two valid and end bits, and the ingest difference (34).

======================================================== =========== ==========
path group, worst endpoint                               before (ps) after (ps)
======================================================== =========== ==========
CFAR first stage (``s1_sum``, ``s1_carry``)              -91.1       134.8
CFAR third level (``s2_sum``, ``s2_carry``)                          458.4
CFAR training sum (``s2_training``, now ``s3_training``) 5.5         98.5
CFAR scale products (``s3_low``, now ``s4_low``)         17.3        37.1
ingest difference (``difference_q``)                                 19.6
ingest word packing (``g_pack[*].slice``)                -7.9        187.3
ingest pending word (``pending_word``)                   -4.1        189.7
lane products (``product_*``)                            5.4         20.6
lane sums (``sum_*``)                                    65.6        85.8
lane accumulators (``acc_*``)                            87.3        74.6
power unit                                               30.9        27.5
======================================================== =========== ==========

After the change the worst paths are the ingest difference (+19.6 ps, from the register file's read pins), a lane product (+20.6 ps) and the power unit's squares (+27.5 ps). All three are paths that synthesis builds to its own estimate. Between the netlists of the lane table, with no change to their RTL, their placed slack moved by about 25 ps (lane products, power unit) and 95 ps (ingest difference). The place stage repairs slew, capacitance and fanout but not timing.

========== ========= ========= ======== ======== ========= ==========================
stage      WNS (ps)  TNS (ps)  hold     overflow DRC count cell area (um2)
========== ========= ========= ======== ======== ========= ==========================
place      +19.6     0.0       not run  not run  not run   6,689 (56.2% with macros)
========== ========= ========= ======== ======== ========= ==========================

Checks
======

The testbench's twelve runs pass (``signoff run signoff/albion_ade.toml --only design,bench``), with FIGURE cube_cycles at 69,920 as before. The synthesized netlist is equivalent to the changed RTL (``make equiv``, exit 0), and the four-state reset check passes on the RTL and on the netlist.

The testbench was run once on each of two faulty copies of the changed RTL. With the second carry vector of CFAR's third level fed unshifted, all twelve runs failed on the first cube's detections. With the saturation removed from the ingest subtraction, the ``random`` and ``saturation`` runs failed.

Not checked
===========

Only placement was run. The clock tree, hold, routing and sign-off timing were not. The margin of about 20 ps on the three worst groups is therefore the margin left for clock skew and insertion delay. The ingest difference path starts at the register file's typical-only timing view, so its slack is an estimate. The routed design has since been timed at sign-off (records Scan stitching, clock tree and routing, and Sign-off of the frozen RTL), with +54.4 ps of setup at SS and +6.3 ps of hold at FF. The worst paths at sign-off are in the closure record.
