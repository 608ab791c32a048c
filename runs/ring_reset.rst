=====================================
Commit at a ring reset, capture reset
=====================================

Two faults of the RTL were mended together, and every level was laid out again from the mended RTL and signed off. A commit taken on the first ``ring_clk`` edge of a ring reset was acknowledged and never reached the core, and the RTL assertions fired after a scan capture with ``rst_n`` low. The second testbench, ``reset_cases_tb``, fails on both before the mend and passes after it.

Commit on the first edge of a ring reset
========================================

A write of COMMAND with bit 0 set, taken on edge fall + 1 of a ring reset, left on fall + 2 with the acknowledge flag set. ``ade_ring`` registered ``cfg_start`` on that edge, and ``ade_cfg_sync`` raised the configuration request from it one edge later, on fall + 3. That is the edge on which the ring's control registers take their reset values, so the request never rose, the reset cleared ``cfg_have``, and no resend followed. The core kept the set it held, and a ``clutter_clear`` or ``status_clear`` of that commit was lost. The interface's statement that a ring reset takes effect at least one ``ring_clk`` period after a request rises did not hold for a commit answered on fall + 2.

The ring now hands the accepted commit to the synchronizer as it is decoded (``cfg_commit``), so the request rises on the edge that answers the frame. The command bits travel in the committed set, which loads on that edge, and a one-bit flag, ``send_command``, loaded at each launch, tells a commit from a resend, whose command bits are not sent. The request now stands for the busy term that ``cfg_start`` gave, so a commit is refused in the same cycles as before. The crossing list names ``send_command`` in place of the two command-bit registers, which are gone. The other paths from an answered frame to a ring register that the ring reset clears are the shadow registers, ``cfg_have`` and the output registers. A frame answered on fall + 2 loses on them only what a frame answered one edge earlier loses too, so none has the same gap.

Assertions after a capture reset
================================

With ``test_mode`` at 1, ``rst_n`` bypasses its synchronizer, so a capture with ``rst_n`` low resets the core's control registers for one ``clk`` edge. ``a_step_arrives`` in ``ade_broadcast`` compares ``bc_cmd`` with ``$past(cmd_in, BROADCAST_CYCLES)``, which then reaches back before the reset, while the stage that it checks was cleared. It fired a few edges after such a capture. In ``func`` the minimum reset of 45 ``clk`` periods covers the look-back.

``ade_check_start`` now takes each module's reset as well, and holds the module's checks off after every reset until their look-back lies wholly after its release: ``BROADCAST_CYCLES`` edges for ``ade_broadcast`` and one edge elsewhere, each plus one. The extra edge is needed because the simulator reads a disable condition after the edge's updates. In the first version of the mend it still reported ``a_step_arrives`` on capture edge + 4, where Verilator passed. The logic and the netlists do not change, because the module stands under ``ifndef SYNTHESIS``.

Tests
=====

``tb/reset_cases_tb.sv`` holds two runs (specification, Verification plan). ``commit_at_ring_reset`` commits new shifts with ``status_clear`` on edge fall + 1 of a ring reset of five periods in mid-cube, checks the ring's frames edge by edge and its registers after the reset, checks that the cube count reads 0, and compares every later cube bit for bit with the reference model's results for the new set. The case files are written by ``tests/reset_cases/gen_reset_cases.py``. No value saturates in either set, and 458 to 481 of each window's 512 cells differ between them, so a cube computed with the old set cannot pass. ``capture_reset`` runs three captures with ``rst_n`` low in test mode, between 300 and 600 shift cycles of both clocks at 10 ns, with every assertion active, then leaves test mode, resets both sides and checks the reset state and a cube.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - RTL
     - ``commit_at_ring_reset``
     - ``capture_reset``
   * - before the mend (921431b)
     - fails: ``register 0a reads 00000001, expected 00000000 (the cube count cleared by the commit's status_clear)``
     - fails on ``a_step_arrives``
   * - mended, look-back not plus one
     - passes (the run of commit 8b65681, without ``status_clear``)
     - passes in Verilator, fails in the simulator on capture edge + 4
   * - mended
     - passes
     - passes

Before the ``status_clear`` bit was added to the commit, the run failed on the old RTL with ``cube 2 (tag 33), started after the commit at the ring reset, computed with set A``. On the mended RTL both runs pass on the base, the change, the fast grade (at 0.78125 ns) and the wide-bank derivative, in the sign-off's Verilator build and in the simulator from the five start states of ``make reset-cases`` and its variants. Both runs take about 1.5 s together in Verilator.

Sign-off's bench check runs only the testbench that ``design.json`` names, whose file is locked and already holds the twelve runs that the check allows. The new testbench is therefore an extra bench in each level's configuration, which the coverage and mutants checks run and which fails them if a run fails. It does not count at ``--release``, so the release runs ``make reset-cases`` and its variants beside it.

Layouts of the mended RTL
=========================

Every level was laid out again from the mended RTL in a clean clone with an empty build folder, which started at commit 54e0549 and followed the fixes below commit by commit. A change at 84349e0 to a file that every stage reads ran every stage of every level again, and the levels whose settings it left alone came out byte for byte: the base's and the wide-bank derivative's final DEFs equal those of commit 54e0549. Each level was signed off with ``--record``, which wrote its rows of ``runs/signoff.csv``, and its project checks were run on the same build. Four faults of the flow on the new layouts were mended on the way.

The capture ECO stopped on the wide-bank derivative with ``the clears of u_core_reset lie on 2 nets``. The router's repair had split the two cleared flops' reset over two slew buffers, and the stage now puts a delay cell ahead of each net's clears (removal at FF +18.6 and +12.1 ps on the two groups, +24.7 ps at the ring's synchronizer).

The metal-only change's first sign-off failed slack and electrical::

   fail slew/func/SS: 4 pins over; worst spare_44_orand_1/B 0.3479 ns (at most 0.32), spare_13_orand_0/B 0.3425 ns (at most 0.32)
   fail setup/func/SS: -0.044199 ns (at least 0), u_core_reset.hold_stage[1]$_DFF_P_/QN to u_ingest.framing_sticky$_DFF_P_/D; 2 of 21395 endpoints miss, by 0.04447 ns in all

The mapping had taken the core reset for the sticky bit's two OR-AND gates from the root of its tree, the bypass gate (an AO22x1) in the south-east corner, and placed the gates between it and their other inputs, one of them 108 um from its farthest input. The taps loaded the root with about 130 um of wire. The cone file now marks the core reset as taken from the nearest of the 44 placed nets of its tree at each gate, and the two gates stand 31.2 and 25.9 um from their farthest input or load. The stage's timing then showed one path at -10.1 ps at SS: the beam sum's carry, late from its adder, ran through the power-sum flag's three spare gates at y = 56, 83 and 56 um back to the flag's flop at y = 30 um. Those gates now stand by the flag's flop, and the change's own paths keep at least +31.8 ps at SS in the stage. The second sign-off of the change passed, with the frozen check and 0 cells added, removed, resized and moved.

Two project checks failed on the first layouts::

   FAIL  netlist-figures: hold buffers 2045, at most 2000                                  (fast grade)
   FAIL  netlist-figures: cell area without spares, fill and taps 7636.1 um2, at most 7600 um2  (square derivative)

In both, the hold repair on global routes started with two or three ends under its 4 ps margin and inserted 969 and 688 hold buffers, because the layout tool's repair also pads ends that already meet the margin. The base's repair script now takes a level setting, and the fast grade and the square derivative repair on global routes only the ends under a margin of 12 ps. A margin of 4 ps with that repair left a scan input of the square derivative 0.1 ps over its port margin at FF after extraction, and 8 ps left it 0.1 ps under, because the input lost 8.3 ps from its estimate on global routes to extraction. At 12 ps the repair inserted 208 and 111 hold buffers. The base, the metal-only change and the wide-bank derivative repair as before.

The floorplan stage places the pins from the netlist, within their groups, sides and layers. With the mended netlist the base's pins moved: the CSI group's centres lie at y 38.99 to 42.83 um against 38.89 to 48.59 um before, ``rst_n`` at 38.89 um against 89.77 um, the detection group at 74.41 to 100.43 um against 89.48 to 115.31 um, and the ring group at 47.24 to 64.14 um against 89.77 to 120.30 um. The fast grade and the wide-bank derivative copy the base's new pins, and their drop-in checks pass against it. The square derivative's pin reference, the floorplan built from release 1.6's frozen settings, places its pins from the netlist too, so it moved with the netlist, and the derivative's drop-in check passes against that moved reference only. No level of release 1.8 therefore keeps the pin places of release 1.7, and a top level must take its pins from the new LEF.

The figures of release 1.7 beside those of the new layouts, from the recording sign-off runs and the project checks:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - figure, release 1.7 then the new layout
     - base
     - metal-only change
     - fast grade
     - square derivative
     - wide-bank derivative
   * - setup at SS (ps)
     - +32.0, +34.4
     - +32.0, +34.3
     - +28.9, +27.2
     - +28.5, +31.2
     - +32.4, +36.0
   * - hold at FF (ps)
     - +10.2, +10.3
     - +10.2, +10.3
     - +10.4, +8.7
     - +8.1, +1.3
     - +9.3, +9.0
   * - setup in shift mode at SS (ps)
     - +121.9, +91.7
     - +61.9, +85.1
     - +135.7, +115.2
     - +92.0, +166.9
     - +49.7, +138.3
   * - capture removal at FF, core and ring (ps)
     - +51.8 and +25.5, +76.1 and +19.6
     - +51.7 and +25.5, +76.1 and +19.6
     - +46.3 and +22.2, +67.1 and +35.1
     - +42.3 and +36.7, +22.0 and +33.0
     - +76.2 and +24.8, +10.6 and +23.8
   * - least port hold at FF (ps)
     - scan +14.0, scan +16.7
     - scan +14.0, scan +16.7
     - ring +23.2, scan +16.7
     - ring +18.9, scan +19.4
     - ring +23.0, ring +24.0
   * - synthesized cells
     - 42,645, 42,761
     - 42,652, 43,232
     - 46,739, 46,770
     - 42,652, 43,232
     - 43,161, 41,578
   * - placed cells
     - 48,293, 48,662
     - 48,293, 48,662
     - 52,598, 52,310
     - 48,307, 48,520
     - 48,311, 47,129
   * - cell area without spares (um2)
     - 7,565.3, 7,576.6
     - 7,565.3, 7,576.6
     - 8,476.1, 8,443.8
     - 7,575.5, 7,590.5
     - 7,524.1, 7,443.6
   * - hold buffers
     - 1,522, 1,540
     - 1,522, 1,540
     - 1,639, 1,284
     - 1,516, 1,150
     - 1,189, 1,432
   * - SLVT cells
     - 1,773, 2,253
     - 1,773, 2,253
     - 758, 914
     - 816, 597
     - 1,939, 2,246
   * - leakage at SS with the spares (uW)
     - 256.5, 265.6
     - 256.3, 265.6
     - 194.4, 208.0
     - 221.2, 202.7
     - 256.0, 272.5
   * - power at TT (mW)
     - 69.65, 69.71
     - 69.66, 69.72
     - 83.40, 83.48
     - 69.68, 69.87
     - 63.16, 63.18
   * - wire (um)
     - 280,749, 290,849
     - 282,297, 292,115
     - 296,836, 302,224
     - 294,109, 304,331
     - 285,894, 284,060

Synthesis of the mended RTL gives the base 116 more cells than release 1.7 and the change's patched RTL 580 more, of which the ring node and the synchronizer account for a few; the rest is synthesis taking other choices on a changed input. The layouts moved with their new placements. The SLVT cells and the leakage of the base, the change and the wide-bank derivative rose with them and stay under the ceiling of 278.7 uW, the wide-bank derivative with 6.2 uW to spare. The fast grade and the square derivative lost hold buffers to the repair that mends only missing ends, and with them hold margin: the square derivative's least hold at FF is +1.3 ps, from ``u_corner_turn.macro_wdata[160]`` to a write data pin of the corner-turn macro ``u_ct_b1h1``, which needs about 50 ps of hold. The shift-mode and removal figures moved both ways with the new trees.

Not checked
===========

The reset-case testbench commits only new shifts with ``status_clear`` at the ring reset. ``clutter_clear`` in such a commit, other alignments of the reset against the frame, and other ring resets than five periods long are not run. Only the first of its three captures hits a running pipeline, the detection sink is always ready, and ``ring_out``, the detection stream and the scan outputs are not checked in test mode. In RTL simulation the chains do not exist, so shifting is functional clocking with the clock gates open. Sign-off's bench and gatesim checks do not run the testbench, and at a release it counts only in ``make reset-cases`` and its variants. The pins of release 1.7 are not held by any committed file, so no check compares release 1.8's pins with them; the figures above come from the integration notes of the earlier releases. No proof covers the claim that the other paths from an answered frame to a cleared ring register lose nothing; it rests on reading the RTL and on the ``ring_reset`` and ``min_reset`` runs of the main testbench.
