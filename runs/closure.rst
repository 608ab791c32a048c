=====================
Closure of the layout
=====================

The block had given SIGNOFF PASS at d28da77 and again from a clean checkout of 2e4c3b0. This record holds it to the limits with the frozen outline and closes the findings of a review of the landed layout (R-1 to R-7). The RTL stayed frozen. No change below alters the synthesized netlist.

Limits with the frozen outline
==============================

The locked limits now carry the frozen outline as a goal on ``die_area_um2`` (29,113 to 29,114 um2). The specification freezes a die of 207.36 x 140.40 um, which is 29,113.3 um2, so the goal states the same outline. The limits were copied into ``signoff/`` unchanged at 402fa0e.

``make signoff`` on a clean clone of 402fa0e rebuilt every stage and passed the goal::

   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=29113 core_area_um2=27630 cell_area_um2=7841.1 ...
   SIGNOFF PASS albion_ade: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

That clone had no copy of the locked limits beside it, so its lock check was not applicable. Every figure equalled the row in ``runs/signoff.csv`` (record check, 21 of 21), so no new row was needed.

Constraints of both modes in the views (R-1)
============================================

The hand-off views held the functional SDC only. ``make views`` now also writes ``albion_ade_shift.sdc``, read in a session of its own after the tree is built and written by ``write_sdc``, so that every port budget names its reference register and no helper script is needed. Both views hold the test controls at their values in the mode, as sign-off does. ``make check-views`` reads both back for their ports, budgets, clocks and test control values and times the netlist with each (shift setup +290.3 ps at SS on the 402fa0e build). The integration notes list both files. The run and the damaged views that the check was seen to fail on are in the record Hand-off views of both modes.

Floorplan check of the routed layout (R-2)
==========================================

The floorplan check stopped with an error on a routed DEF, in its check of wiring above M7. It now walks every wire as the M7 check does, passes supply metal on M8 and M9 and fails any other net's metal or pin above M7. ``make checks`` runs it on the final DEF as ``check-floorplan-final`` (29 passed on the 402fa0e build). It was seen to fail on copies of the final DEF with one signal segment moved to M8, with ``det_tvalid`` moved to the west edge, and with the pin of ``det_tvalid`` on M8. The record Checks beside sign-off has the commands and the FAIL lines.

Assertions from a random start (R-3)
====================================

Each module with assertions now counts the first edges of its clock in a two-bit register that starts at zero, under ``ifndef SYNTHESIS``, and every assertion stays off up to the fourth edge from time zero, when the synchronized reset is known. Synthesis of 1622f24 gave a netlist equal byte for byte to the one of 402fa0e, and the equivalence check proved that old netlist equal to the new RTL. ``make bench-random`` (outside CI) runs the twelve runs in the simulator from seeds 1 to 4 and from all ones. All 60 passed with every assertion active, and on the RTL of 402fa0e the target failed (``ring_reset`` from seed 1 and from all ones). The record Testbench coverage and mutants gives the runs.

Survivors called unreachable (R-4)
==================================

The ``pending_tag[6]`` survivor of draw 2 was reachable. The ``backpressure`` run now makes a finished map wait for CFAR 3,976 and then 3,977 cycles, and the mutant is caught by hand and in draw 2 (``--seed 2``, 29 of 30 and 20 of 20). The other survivors of the three draws were worked through again and each made by hand in a copy of the RTL, and no input reaches any of them: the idle map reads (two mutants), the beam-pass wait on ``map_free``, the CFAR ``!final_row`` term, the lost resets of lane 4's ``step_enable`` and of the CFAR ``beam`` counter, and the dead carry node of bit 35 in a lane adder. Each reason is in the record Testbench coverage and mutants.

Records brought up to date (R-5)
================================

The testbench record said that gate-level runs were not repeated with the new testbench. The sign-off of d28da77 had run them with it (``gatesim``, 24 of 24), and the check was run again with the testbench of 944432e on the 402fa0e netlists and passed 24 of 24. The open lists of the testbench, route and checks records were brought in line with the runs that the README cites.

Worst paths at sign-off (R-6)
=============================

The sign-off record gave the worst slacks but no path. The five worst setup paths at SS and hold paths at FF of the functional mode, from the same run of 402fa0e, are below. They were taken from the sign-off timing reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` in its output folder) by ``python3 scripts/worst_paths.py``. All ten are in the path group of ``clk``. The worst setup path of ``ring_clk`` has +5,283 ps and the worst crossing under ``set_max_delay`` +496 ps. The cells column counts the logic cells between the two registers, buffers included and the clock tree left out.

======== ============================ =============================== ========== ===== ==========================
check    start                        end                             slack (ps) cells unit
======== ============================ =============================== ========== ===== ==========================
setup SS u_power.queue_data[19]       u_power.square_q[29]            +54.4      14    u_power
setup SS g_lane[4].u_lane.weight_i[1] g_lane[4].u_lane.product_qi[18] +56.0      22    g_lane[4].u_lane
setup SS g_lane[4].u_lane.weight_i[1] g_lane[4].u_lane.product_qi[24] +58.1      23    g_lane[4].u_lane
setup SS u_power.queue_data[19]       u_power.square_q[30]            +58.7      14    u_power
setup SS g_lane[2].u_lane.weight_i[2] g_lane[2].u_lane.product_qi[26] +59.7      22    g_lane[2].u_lane
hold FF  csi_tdata[20]                u_ingest.port_data[20]          +6.3       3     port csi_tdata to u_ingest
hold FF  csi_tdata[27]                u_ingest.port_data[27]          +6.3       3     port csi_tdata to u_ingest
hold FF  csi_tdata[25]                u_ingest.port_data[25]          +6.6       3     port csi_tdata to u_ingest
hold FF  csi_tdata[1]                 u_ingest.port_data[1]           +6.6       4     port csi_tdata to u_ingest
hold FF  csi_tdata[6]                 u_ingest.port_data[6]           +6.6       4     port csi_tdata to u_ingest
======== ============================ =============================== ========== ===== ==========================

Setup is limited by two single-cycle multiplies. In the power unit, the squarer takes the head of the result queue (``queue_data``) to ``square_q``, a 16 x 16-bit square in one stage, with 772 ps from the launching clock pin to the data pin. In the lanes, the product stage (lane stage 5) multiplies the 16-bit sample by the 12-bit coefficient held in ``weight_i``. Every lane has the same multiply, and which lane comes first depends on placement within a few picoseconds. The launching and capturing registers sit behind different clock gates of the lane. Both groups are arithmetic depth, not wire, so the slack is set by synthesis of the multipliers and would move only with a change to the RTL.

Hold is limited by the input budget of the CSI stream. Its minimum input delay is 0 ps from the mean clock arrival at the port registers, while ``port_data`` is clocked 27 ps after the reference register at FF. The hold repair after the clock tree (``flow/albion_ade/eco.tcl``, margin 10 ps) put two or three buffers behind each input buffer, which left 6.3 to 6.6 ps with extracted parasitics at sign-off. Chip integration must keep the CSI source's minimum clock-to-output above the 0 ps that the budget assumes (see the integration notes).

The specification stands alone (R-7)
====================================

The specification said that its figures follow from the architecture plan, a document that the repository does not hold. Every figure in it is now either cited from the block owner's requirements by section or derived in the text (sizes, widths, overflow bounds, cycle counts, outline and channels), from the kit's views or from a named run record. The Targets table gives the source of each target. Working through the figures found seven places where the text and the RTL or floorplan had drifted apart, all fixed in the text with no RTL change:

* a corner-turn write costs an issue cycle only when it falls in one, so the cube formula gives the measured 57,632 cycles at five lanes (it gave 57,648)
* the Doppler store is 33.25 um wide, with its 46.8 um pin edge facing west
* the channels are 14.04 um, not 14 um
* the outline is the frozen one, not the estimate before synthesis
* the accumulator is loaded with the rounding term on a group's first step, not cleared
* the broadcast cycle is not the path with the least margin (placed slack 319.7 ps from read staging to broadcast)
* the ``cube_hop`` estimate counted one wait too many (81,504 against 81,444 measured at 32)

The design review table speaks of the block's first written description, which the repository does not hold, only as the thing that was reviewed. No figure rests on it.

Figures that the specification states but no run measures: the 16-cycle bound on the age of status, the CFAR time of about 600 cycles, and the cube interval at six lanes.
