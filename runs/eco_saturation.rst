=======================================
Metal-only change: STATUS bit 5
=======================================

STATUS bit 5, the sticky saturation bit of the specification (Saturation status), was added to the frozen base of release 1.2 as a metal-only ECO on its spare cells. The base's RTL and scripts are untouched. The change is ``eco/saturation.patch`` (RTL, model, testbench and case generator), ``eco/saturation_cones.py`` (the new logic as spare gates) and the stage ``flow/metal_eco.tcl``, run by ``make eco-gds``. Every figure below comes from the working build of commit 9a76a49 unless a line names another.

Patch and synthesis
===================

``make eco-sources`` copies the RTL, testbench, cases and model into ``build/albion_ade_sat/src``, applies the patch and generates the cases again. ``make eco-synth`` synthesizes the patched RTL with the base's script: 42,659 cells and 10,162 registers, against 42,652 and 10,154 for the base. The nine new registers are the five lane flags ``g_lane[*].u_lane.res_clipped``, ``u_power.sum_clipped``, ``u_power.saturated``, ``u_cfg_sync.status_holding[35]`` and ``u_cfg_sync.ring_status[35]``. The patch's tests are recorded in ``saturation_tests.rst``.

Cones and spares
================

``scripts/eco_map.py`` simulates the base's final netlist and the patched synthesized netlist with the same 1,024 random register values and finds, for each of 24 signals of the cone file, a base net with that function (with a care set where the gates qualify it). Each lane's clip of I and of Q exists as the select of its result stage's saturation, the three adder carries as the selects of their saturating adders, and the reset, status load, ring load and answered-read conditions as nets of the base. It then picks the nearest free spare of each kind, checks every new register's next state and the rewired pin against the patched netlist on all patterns, and writes the edit list::

   eco-map: 24 signals found, 33 gates and 9 flops on spares, 1 pins rewired, every new register equal to the patched netlist on 1024 patterns

The 33 gates are 5 buffers, 5 OR-AND gates for the lane flags, 6 gates for the power flag, 8 for the sticky bit, 2 for the holding copy, 3 for the shown copy, 2 for the read of bit 5 and 2 inverters. The flops keep their output nets, so they stay in their scan chains. Bit 5 of the ring's output data register is the one base pin that is rewired. A cone with one gate of the wrong kind stops the mapper before any routing (``flop saturated: next state differs from u_power.saturated of the patched netlist``).

======================================= ===================== ===============================
new register                            spare                 distance to what it samples
======================================= ===================== ===============================
``g_lane[0].u_lane.res_clipped``        ``spare_24_flop_1``   11.9 um
``g_lane[1].u_lane.res_clipped``        ``spare_17_flop_1``   7.6 um
``g_lane[2].u_lane.res_clipped``        ``spare_18_flop_0``   5.5 um
``g_lane[3].u_lane.res_clipped``        ``spare_19_flop_1``   8.2 um
``g_lane[4].u_lane.res_clipped``        ``spare_20_flop_0``   7.4 um
``u_power.sum_clipped``                 ``spare_07_flop_1``   3.5 um
``u_power.saturated``                   ``spare_07_flop_0``   7.8 um
``u_cfg_sync.status_holding[35]``       ``spare_29_flop_0``   8.9 um
``u_cfg_sync.ring_status[35]``          ``spare_29_flop_2``   3.9 um (on ``ring_clk``)
======================================= ===================== ===============================

The holding copy's spare is named in the cone file, because the change's sign-off configuration names it as the source of the status crossing.

Routing
=======

The stage reads the base's final database, connects the spares, destroys the wires of every net that gained or lost a pin (89, the tie nets included), and routes them incrementally. The filler placement after it found no gap, and every instance, master, place and orientation equals the base's::

   eco: 89 nets to route
   eco: 0 routing violations, 0 antenna violations, instances and places as in the base
   eco: functional, ss setup 25.6 ps, hold 24.5 ps

The whole stage takes about 15 seconds. Its own paths, all paths through a pin of the change with the test controls at 0, in the stage's timing on extracted parasitics:

======= ================ ================
corner  worst setup (ps) worst hold (ps)
======= ================ ================
SS      +28.7            +130.4
FF      +426.7           +53.6
======= ================ ================

Failures on the way
===================

The first run stopped on ``ODB-0370``, because the spares and tie nets are ``dont_touch``. The stage now releases each for its edit and marks it again. The first mapping reconnected each spare flop's output to a new net, which cut the flop out of its scan chain, and it was changed to keep the flop's own output net. The first placement of lane 0's flag followed the load enable's driver at x = 119 um, and the path from lane 0's clip missed setup by 7.6 ps. Each lane flag now sits by its clip net. The first sign-off of the change then failed one item::

   fail slew/func/SS: 2 pins over; worst spare_16_orand_1/B 0.324 ns (at most 0.32), g_lane[0].u_lane.g_gate[8].u_gate.u_icg/ENA 0.3203 ns (at most 0.32)

The lane's load enable ran from its driver to the far OR-AND gate. A spare buffer beside each load enable's driver now carries it, and the second sign-off run of the change gave SIGNOFF PASS, the frozen check and the goals of 0 cells added, removed, resized and moved included, and was recorded in ``runs/signoff.csv``.

The stage's timing with the test controls free shows -28.2 ps on ``spare_29_flop_2/D`` from ``test_mode`` through the ring reset's bypass multiplexer, under the crossing's maximum delay. Sign-off holds ``test_mode`` constant in both modes, so that path does not exist there, and the base's own ring status flops share it with less load.

Project checks and release
==========================

``make eco-checks`` runs the base's project checks on the change's layout, with the patched RTL for the reset check and the edit list for the spare check, and reads back the hand-off views, which are written from this layout. On the working build of 78bff0f and again in the release 1.2 run every one passed (record Releases, Release 1.2). The scan check shifted through all nine chains, so the taken spare flops kept their chain places. A few lines of the release run::

   scan: pass, every chain shifts its full length
   pass  spare reach: 47339 standard cells, farthest 17.4 um from a full group (_64620_), limit 30.0 um
   spares: 42 taken by the metal-only change, 777 gates left unused
   port-hold: FF ring 21.1 ps from ring_in_valid
   pass  netlist timing: SS setup 25.6 ps and hold 28.0 ps from the netlist, constraints and parasitics, finish stage 25.6 and 24.5 ps, limit 1 ps
   pass  shift timing: SS setup 48.8 ps and hold 28.0 ps from the netlist, shift constraints and parasitics

In the release run's sign-off, the bound from ``rst_n`` in shift mode, where ``test_mode`` bypasses the core reset synchronizer, fell from +119.8 ps on the base to +59.2 ps on the change. The path runs through the core's reset-release net (``_12401_``, signal ``core_ok`` of the cone file), which the change taps with two OR-AND spares 39 um and 52 um from its driver, and the net's slew at SS is 170 ps there::

   9   26.7608    0.1703    0.0943    0.3293 ^ _47465_/Y (INVx2_ASAP7_75t_L)
                                        0.0592   slack (MET)

The functional paths from the synchronizer through that net stay above the block's worst setup slack. A repeater on that tap, from the spare buffers of groups 12 and 17, would restore the margin and was not tried.

Not checked
===========

Only the change's sign-off and project checks judge the ECO layout. The frozen table compares cells, places, pins and the supply layers M8 and M9 with their vias. The router also rewired the tie nets that the spares left, which the table counts among the rerouted nets.
