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
