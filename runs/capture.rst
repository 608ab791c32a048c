==================
Scan capture mode
==================

Every level gained a third sign-off mode, ``capture``, in which both clocks come from the tester at 10 ns, ``test_mode`` is 1, and ``scan_en``, ``rst_n`` and ``ring_rst_n`` are tester inputs timed on their clocks (specification, Capture mode). The released layouts were timed in the new mode first. The ring reset synchronizer missed removal at FF on all five levels and the core synchronizer on the square derivative, so a capture ECO stage now puts one delay cell ahead of each synchronizer's clears on the routed database of every full layout, and the metal-only change runs again on the new base. Every level was then signed off and recorded with the three modes.

Paths read on the released layouts
==================================

The release 1.5 final DEFs of the five levels were timed in OpenROAD with the SS and FF parasitics of the release 1.5 sign-off runs and the first capture constraints, in a session written for this reading and not kept. The worst capture paths at FF:

==================== ============================ ============================ ===============================
level                ring clears, removal FF (SS) core clears, removal FF (SS) ``scan_en``, least hold FF (SS)
==================== ============================ ============================ ===============================
base                 -17.0 (-17.2)                +10.7 (+45.3)                +33.6 (+79.0)
metal-only change    -17.0 (-17.2)                +10.7 (+45.7)                +33.6 (+79.7)
fast grade           -16.6 (-16.2)                +2.9 (+23.1)                 +21.6 (+68.3)
square derivative    -4.6 (+6.8)                  -6.2 (+5.9)                  +20.8 (+48.2)
wide-bank derivative -16.9 (-17.3)                +36.6 (+91.2)                +33.4 (+69.9)
==================== ============================ ============================ ===============================

All figures are in ps.

Setup held everywhere. The worst capture setup at SS was a configuration crossing from ``ring_clk`` to ``clk`` under the bound of one core period (+379.1 ps in the fast grade, +460.9 to +573.0 ps on the other levels), and the ``scan_en`` paths and the resets' recovery kept more than 4.4 ns. Every failing path ended on a clear pin of a synchronizer::

   Startpoint: ring_rst_n (input port clocked by ring_clk)
   Endpoint: u_ring_reset.clear_stage[1]$_DFF_PN0_ (removal check against rising-edge clock ring_clk)
      0.0   40.6 ^ input external delay
      2.3   42.9 ^ ring_rst_n (in)
     16.3   59.2 ^ load_slew3373/Y (BUFx3_ASAP7_75t_R)
      3.0   62.2 ^ u_ring_reset.clear_stage[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
      8.0   56.2   clock uncertainty
     23.0   79.2   library removal time
            -17.0   slack (VIOLATED)

The input delay counts from the mean arrival of ``ring_clk`` at the block's registers (40.6 ps at FF), and the clear's own clock arrived 7.6 ps later. One buffer on the reset gave 21.6 ps against 23.0 ps of removal time, 8 ps of uncertainty and that lateness. No layout stage had ever repaired these paths, because ``func`` and ``shift`` bound the resets and cut their hold. The core synchronizer's reset passed four buffers in the base and met with +10.7 ps. In the square derivative its clears' clock arrived 25.6 ps after the mean, and it missed by 6.2 ps. ``scan_en`` kept at least +20.8 ps of hold at FF on every level, through the tree that the layout stages built for its seven-period bound. Through the bypass, ``rst_n`` reached the synchronous resets of the core's control registers with at least +68.3 ps of hold at FF in the base (``g_lane[2].u_lane.step_enable[6]``), and the ring's reset paths other than the clears were not read one by one. The ports met their budgets of 4 ns at both corners.

First sign-off runs of the mode
===============================

The first ``signoff run --only timing,crossings`` of the base failed two checks, with every slack item passing:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
           fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 27 exceptions match no path in any mode: set_max_delay at constraints/albion_ade_capture.sdc:74, set_max_delay at constraints/albion_ade_capture.sdc:76

The configuration had a crossing entry of scheme other for ``scan_en`` in ``capture``, as the architecture's review asked (C-1). The crossings check takes an input that the constraints time against a clock as synchronous and does not search scan paths, so it found no crossing from ``scan_en`` and failed the entry. The entry was dropped, and its reason stands with the bound in the constraints. The two bounds on ``scan_en``'s cross-clock launches were written ``-from`` the launching clock ``-through`` the port ``-to`` the other clock. OpenROAD's own path search found 214 paths through that filter on the base at FF, but sign-off's exceptions check found none. The bounds were written again ``-from`` the port ``-to`` each clock, which also bounds the launch on the flops' own clock by the same 10 ns in place of its setup check, and the second run passed both checks.

Capture ECO stage
=================

``flow/capture_eco.tcl`` runs between the route stage and the threshold voltage swaps, so the swaps and the finish stage see its cells. For each synchronizer named in the level's settings (``flow/albion_ade/capture_eco.tcl``) it finds the clear pins (``RESETN``) of its flops, takes the fill out of a window of 2 um about them, puts one ``HB4xp67`` ahead of the clears with ``insert_buffer``, legalizes it with every other cell locked, fills the gaps again and routes the changed nets incrementally. It then writes the database, extracts, reads the capture constraints and fails if either synchronizer's removal at FF or SS is under 10 ps. Every level took both cells, the core's too where it met, so the rule is the same on every level.

The stage's figures, on its own extraction, in ps:

==================== ======================= ======================= ============== ============================ ============================
level                core delay cell at (um) ring delay cell at (um) fill taken out core clears, removal FF (SS) ring clears, removal FF (SS)
==================== ======================= ======================= ============== ============================ ============================
base                 106.33, 90.18           159.84, 88.56           289            +49.4 (+115.0)               +26.6 (+69.9)
fast grade           113.83, 90.72           162.54, 90.18           194            +36.7 (+78.6)                +21.6 (+60.8)
square derivative    22.79, 92.61            28.78, 135.81           341            +30.5 (+80.6)                +33.7 (+80.9)
wide-bank derivative 135.92, 93.42           164.27, 94.23           162            +68.7 (+150.2)               +25.4 (+67.2)
==================== ======================= ======================= ============== ============================ ============================

Each level gained two cells and four routed nets and lost no timing elsewhere. The finish stage gave the same functional slacks as in release 1.5 on every level (SS setup +25.6, +25.2, +26.9 and +25.7 ps and FF hold +3.6, +10.6, +2.6 and +9.7 ps on the base, fast grade, square and wide-bank derivatives, before sign-off's extraction), and two cells more. The metal-only change ran again on the new base with the same spare edits and the same 89 routed nets. In its layout stage the path from ``test_mode`` to the ring copy of bit 5, which sign-off holds constant, moved from -28.2 ps to -31.6 ps under the crossing bound of the layout constraints.

Every floorplan, placed and routed DEF before the new stage is byte for byte that of release 1.5 on all four full layouts, with the spare and slice scripts that now serve every level.

Sign-off
========

``signoff run --record`` of each level, one at a time on the working build of commit 57d275a, wrote the rows of ``runs/signoff.csv`` committed at 155534a. Each passed every check that applies, the record check aside, which a recording run does not compare. The three modes' exceptions number 27 on every level (20 before), and the timed and excepted endpoints grew with the third mode (43,040 and 1,556 before, 74,847 and 32,560 now on the base). The reset clears and the ``scan_en`` tree are the only new paths with a hold or removal check. Slack in ps, hold and removal from the project's capture hold check (``make check-capture-hold``) on each run's parasitics:

==================== ======== ================ ==================== ======================== ================= ======================
level                sign-off capture setup SS capture hold FF (SS) ``scan_en`` hold FF (SS) ``rst_n`` FF (SS) ``ring_rst_n`` FF (SS)
==================== ======== ================ ==================== ======================== ================= ======================
base                 PASS, 28 +492.7           +10.2 (+27.6)        +33.6 (+79.0)            +51.8 (+127.4)    +25.5 (+67.7)
metal-only change    PASS, 29 +492.1           +10.2 (+27.6)        +33.6 (+79.4)            +51.7 (+127.3)    +25.5 (+67.7)
fast grade           PASS, 28 +379.1           +10.4 (+27.7)        +21.6 (+68.3)            +46.3 (+111.5)    +22.2 (+61.8)
square derivative    PASS, 28 +573.0           +9.4 (+27.8)         +10.9 (+33.7)            +33.1 (+84.2)     +35.4 (+87.6)
wide-bank derivative PASS, 28 +460.9           +9.3 (+26.6)         +33.4 (+69.9)            +76.2 (+169.7)    +24.8 (+66.3)
==================== ======== ================ ==================== ======================== ================= ======================

The least capture hold on every level is the functional one, between two registers of one unit (the lanes, and the detection output in the fast grade). The worst capture setup is a crossing of the configuration from ``ring_clk`` to ``clk`` under the bound of one core period (``u_ring.cfg_committed`` into ``u_cfg_sync.clutter_shift`` on four levels). The square derivative's ``scan_en`` keeps +10.9 ps at FF into the SE pin of a ring-side spare flop (``spare_15_flop_2``), its least margin in the mode. The functional and shift figures moved only where the new cells took load off the reset nets: the shift mode's worst setup, on the bound from ``rst_n``, is +121.9 ps in the base (+119.8 ps before), +61.9 ps in the change (+59.2 ps), +135.7 ps in the fast grade, +152.5 ps in the square derivative and +49.7 ps in the wide-bank derivative.

The capture check (``make check-capture``, part of each level's checks) passed on all five routed netlists with ten patterns, eight on ``clk`` and two on ``ring_clk``:

==================== ============= =================== ============= ================ ==============
level                bits compared flops never clocked memory shadow spares predicted no counterpart
==================== ============= =================== ============= ================ ==============
base                 95,250        412                 722           97               0
metal-only change    95,240        412                 722           88               1
fast grade           109,260       229                 722           98               0
square derivative    95,070        324                 722           71               0
wide-bank derivative 95,080        128                 722           92               0
==================== ============= =================== ============= ================ ==============

A flop that no pattern clocks, behind a clock gate that stayed closed, is only seen to hold its value. The memory shadow is the same 722 flops on every level. The flop without a counterpart is ``u_doppler_store.assembly[224]`` of the change, which the patched synthesis drops and the frozen layout keeps. It is held to capture a known value. The check was seen to fail when the D input of ``u_power.beam_sum[4]`` was moved onto the D net of ``beam_sum[5]`` in a copy of the base's netlist (``CAPTURE_FAULT=4:449``)::

   capture: chain 4 position 449 (u_power.beam_sum[4]$_DFFE_PP_) came out 0, expected 1
   capture: chain 4 on clk, 1254 flops, 1249 compared (78 never clocked), 0 masked (0 bits unknown), 5 spares, 0 unreferenced, 2 wrong, 0 unknown, 1254 flushed
   capture: FAIL, 1 chains wrong

A first fault, on ``u_cfar.load_row[197]``, passed with three patterns on ``clk``, because no pattern opened that register's clock gate, which is why ``clk`` now takes eight. The capture hold check failed on the release 1.5 base (``ring_rst_n hold: -17.0 ps at FF``). Every other project check passed on all five layouts, with the read-back of the change's views, whose new capture part found SS setup +479.7 ps and removal +69.9 ps and FF hold +10.6 ps and removal +26.6 ps at the four clears, and failed on a copy of the views with 300 ps of hold uncertainty (removal -265.4 ps at FF).

The layouts of ``make signoff`` in the release run are byte for byte these (run record Releases, section Release 1.6).

Unchecked
=========

The ``test_mode`` changes are timed by no sign-off mode. They rest on the protocol's stopped clocks and on the layout stages' bound of seven core periods. The capture check runs without delays and with the clocks in phase, so it checks the capture logic and not the protocol. No simulation of test exit was written. The capture of the SRAMs' read data is masked, not tested.
