======================
Albion-ADE integration
======================

``albion_ade`` is delivered to the chip's top level as a hard macro of 207.36 x 140.40 um in ASAP7. It uses M1 to M7 for signals and M8 and M9 for power, and it keeps every third M7 track free across the whole block for the top level's radio-control routes. Its function is given in the Albion-ADE specification and its ports in the Albion-ADE interface document.

Every figure below comes from the release 1.8 build of commit 3346afb (run record Releases, section Release 1.8), whose recording sign-off runs wrote ``runs/signoff.csv`` (run record Commit at a ring reset, capture reset), and each derivative section names its own level's runs on that build. The block's layout is that of the metal-only change (see Saturation status and spare cells) on a base laid out again from the mended RTL, which carries the spare cells. The sign-off run of that layout was recorded and gave SIGNOFF PASS with 29 checks passed, and the worst slack, mean clock arrival, IR drop and power figures are its own. The other figures come from the project's checks and the read-back of the views on the same layout.

Views
=====

``make views`` writes the hand-off views from the final database of the metal-only change into ``build/albion_ade_sat/views``, and ``make check-views`` reads them back without the database (see Checks of the views).

================================= ===================================================================================
file                              content
================================= ===================================================================================
``albion_ade.gds``                the merged layout, top cell ``albion_ade``, a copy of the file that sign-off judged
``albion_ade.lef``                abstract with the pins on their own layers and obstructions on every metal layer
``albion_ade.v``                  the final netlist, without taps, fill and decap cells
``albion_ade.spef``               parasitics extracted from the routed database
``albion_ade.sdc``                constraints of the functional mode (``func``)
``albion_ade_shift.sdc``          constraints of the scan shift mode (``shift``)
``albion_ade_capture.sdc``        constraints of the scan capture mode (``capture``)
``albion_ade_ss.lib``             timing model at SS (0.63 V, 100 C)
``albion_ade_ff.lib``             timing model at FF
``albion_ade_m7_reservation.def`` the block's outline, its M7 track grid and a blockage on every reserved track
================================= ===================================================================================

The seven SRAMs are empty cells in the GDS, because the kit has no layout for them.

Each constraints file is written from a session that reads the mode's constraints as the finish stage reads them, after the clock tree is built and the parasitics are read, with the mode set as sign-off sets it. Every port budget therefore names the register whose clock arrival is nearest the mean, and the files need no helper script. They hold the test controls at their values in the mode by case analysis, except ``scan_en`` in ``capture``, which is timed (see Modes and test controls). The layout stages read the same constraints with two additions, which the views, synthesis and sign-off do not see. The inputs of both clocks, except ``scan_en`` and ``test_mode``, get a minimum input delay of -10 ps as their own hold margin, and the paths from ``scan_en`` and ``test_mode`` get seven core periods (see Modes and test controls). The reasons for the timing exceptions stand in the project's own constraints.

Outline and placement
=====================

The die is 207.36 x 140.40 um, with the core 2.16 um inside it on every side. The block's origin is its lower-left corner.

The block must be placed in R0 or MX, so that its M7 tracks fall on the top level's. With the top level's M7 tracks at the platform's offset of 0.016 um and pitch of 0.064 um, that holds when the block's lower-left x is a multiple of 0.064 um. A mirror about the y axis (MY or R180) moves the block's M7 tracks half a pitch off that grid. The block's reserved tracks then line up with every third track of the top level, counted from the block's own west edge (see M7 reservation).

Pins
====

Signal pins lie at the die edge, 0.084 um deep and 0.024 um wide. The LEF gives the exact place of each pin, and the spans below are those of the pin centres. The pins were placed again with the mended netlist, so those of the west and east edges lie elsewhere than in earlier releases.

============================================================ ============== ===== ==================
pins                                                         edge           layer span (um)
============================================================ ============== ===== ==================
``csi_tdata``, ``csi_tvalid``, ``csi_tlast``, ``csi_tready`` west           M4    y 38.99 to 42.83
``clk``                                                      west           M4    y 65.48
``rst_n``                                                    west           M4    y 38.89
``det_tdata``, ``det_tvalid``, ``det_tlast``, ``det_tready`` east           M4    y 74.41 to 100.43
``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``  east           M4    y 47.24 to 64.14
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``        south          M5    x 118.00 to 188.46
``VDD``, ``VSS``                                             over the block M9    19 straps each
============================================================ ============== ===== ==================

Supplies and grid
=================

``VDD`` and ``VSS`` are the only supplies. Their pins are vertical M9 straps, 1.6 um wide at a pitch of 10.752 um. The ``VSS`` straps start at x = 3.360 um and run from y = 1.860 to 138.249 um, and the ``VDD`` straps start at x = 8.736 um and run from y = 2.151 to 138.844 um. The top level joins them from above.

===== ==============================================================================================================
layer use in the block
===== ==============================================================================================================
M1    cell pins and rails
M2    rails and signals
M3    signals
M4    signals, the SRAM pins and the signal pins of the west and east edges
M5    signals, the signal pins of the south edge, and a mesh of 0.12 um straps at 2.7 um over the core and the SRAMs
M6    signals and a mesh of 0.288 um straps at 5.4 um
M7    signals, and one ``VSS`` and one ``VDD`` strap every 5.376 um, all on unreserved tracks
M8    power only, horizontal straps 1.6 um wide, one of each net every 10.8 um
M9    power only, the supply pins
===== ==============================================================================================================

The LEF blocks M1 to M6, M8 and M9 over the whole block, so the top level routes nothing over the block except on the reserved M7 tracks.

M7 reservation
==============

The block's M7 tracks are vertical, at x = 0.016 + 0.064 n um for n = 0 to 3239. Every third one (n = 3k) is reserved, which gives 1,080 tracks at x = 0.016 + 0.192 k um for k = 0 to 1079, the last at 207.184 um. Inside the block each reserved track carries a routing blockage of the M7 width (0.032 um) over the full die height, and all metal keeps one M7 spacing (0.032 um) from it. The project's M7 check found no metal on or beside any of the 1,080 tracks among 9,269 M7 shapes.

The reservation is delivered in two forms. ``albion_ade_m7_reservation.def`` holds the block's outline, its M7 track grid and the 1,080 blockages in the block's own coordinates, for the top level to check against its own reservation. ``albion_ade.lef`` blocks M7 only between the reserved tracks, from 0.064 + 0.192 k to 0.160 + 0.192 k um and from 207.232 um to the east edge, so that a top-level wire on a reserved track keeps M7 spacing to every obstruction. The reserved tracks themselves are left open in the LEF, because they are the top level's to use. A top-level route crosses the block on M7 alone, since M6 and M8 are blocked.

Clocks
======

Both clocks enter at single pins and are buffered inside the block, and the SRAMs hang on the register tree of ``clk``. The insertion delay and skew below come from the project's clock check, taken on the routed database with extracted parasitics and without derates, and count the spare flops, which hang on the trees. The mean arrival is sign-off's, over the registers that it counts.

======== =========== ====== ==================== ========= =============================
clock    period (ps) corner insertion delay (ps) skew (ps) mean arrival at sign-off (ps)
======== =========== ====== ==================== ========= =============================
clk      892.857     SS     231.1 to 260.4       29.3      234.1
clk                  FF     138.1 to 154.2       16.1      142.4
ring_clk 10,000      SS     62.5 to 66.6         4.1       61.6
ring_clk             FF     37.4 to 40.4         3.0       37.4
======== =========== ====== ==================== ========= =============================

The specification holds every tree within 89 ps of skew and 300 ps of insertion delay at SS and FF. The block's port budgets count from the mean arrival at its registers, so the top level must clock the block's ``clk`` pin early by the block's insertion delay, which puts the block's registers in step with the top-level registers that talk to them. The same holds for ``ring_clk``. The registers on port paths lie within 7.4 ps (``clk``) and 1.0 ps (``ring_clk``) of the mean at SS, and within 3.7 ps and 1.5 ps at FF (sign-off's clock check).

``clk`` and ``ring_clk`` are asynchronous. Inside the block every crossing between them passes a synchronizer or carries data that a four-phase handshake holds stable, and each is bounded to one ``clk`` period in every mode. The top level needs no constraint of its own for them.

Modes and test controls
=======================

The block has three modes.

======= ================== =========== ============= ============================================================
mode    clock periods (ns) ``scan_en`` ``test_mode`` use
======= ================== =========== ============= ============================================================
func    0.892857 and 10    0           0             normal operation, reset synchronizers in use
shift   10 and 10          1           1             scan shift, clock gates opened, reset synchronizers bypassed
capture 10 and 10          0, timed    1             one capture pulse on one clock, reset synchronizers bypassed
======= ================== =========== ============= ============================================================

The constraints of ``func`` and ``shift`` fix the test controls by case analysis, and sign-off holds them constant in those modes. In ``capture`` only ``test_mode`` is fixed, and ``scan_en`` and both resets are timed as tester inputs (see Scan capture). The specification (Clocks, modes and resets, and Capture mode) states when they may change: ``test_mode`` only while both clocks are stopped, and ``scan_en`` within 4 ns after an edge of a running clock while the other is stopped. The layout stages time the paths from both over seven core periods, which leaves 5.89 ns inside the block after the 357 ps outside. The ``scan_en`` tree is therefore built for slew and capacitance alone, and at SS its paths are longer than the core period (see Timing models). A top level must keep to the same protocol and either hold both controls constant in each mode or give their paths the same seven core periods.

At sign-off the worst slack was as follows.

====== ====================== ======================
mode   setup at SS (ps)       hold at FF (ps)
====== ====================== ======================
func   +34.3                  +10.3
shift  +85.1                  +10.3
====== ====================== ======================

The least hold slack of the block is +10.3 ps at FF, away from the ports, on a scan path between two registers of lane 4 (``g_lane[4].u_lane.sample_q[5]`` to ``g_lane[4].u_lane.sample_i[10]``). The least at each group of input ports is given below, all under a minimum budget of 0 ps outside. The figures come from the project's port hold check, which times the final layout at FF on the parasitics of the sign-off run.

=================================================== ===================== ====================
inputs                                              least hold at FF (ps) worst port
=================================================== ===================== ====================
``csi_tvalid``, ``csi_tdata``, ``csi_tlast``        +33.2                 ``csi_tdata[8]``
``det_tready``                                      +47.4                 ``det_tready``
``ring_in_valid``, ``ring_in_data``                 +17.6                 ``ring_in_valid``
``scan_in``                                         +16.7                 ``scan_in[8]``
=================================================== ===================== ====================

In the layout stages the ring inputs have a hold margin of their own, as the inputs on ``clk`` have (see Views), and the port hold check fails any group below +10 ps at FF. A top level that times the block flat, with its own extraction, should check these paths again, ``scan_in[8]`` first, since it keeps the least margin.

Port budgets
============

Each delay is the time that the top level may use outside the block, counted from the mean clock arrival at the block's registers, with 27 ps of setup and 8 ps of hold uncertainty on both clocks. The constraints of every mode drive every input with ``BUFx4_ASAP7_75t_L`` and load every output with 5 fF.

Functional mode:

================================================== ======== ================= =================
ports                                              clock    outside, max (ps) outside, min (ps)
================================================== ======== ================= =================
``csi_tvalid``, ``csi_tdata``, ``csi_tlast`` (in)  clk      360               0
``csi_tready`` (out)                               clk      360               0
``det_tready`` (in)                                clk      445               0
``det_tvalid``, ``det_tdata``, ``det_tlast`` (out) clk      445               0
``ring_in_valid``, ``ring_in_data`` (in)           ring_clk 4,500             0
``ring_out_valid``, ``ring_out_data`` (out)        ring_clk 4,500             0
``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)     clk      357.143           0
``scan_in[8]`` (in), ``scan_out[8]`` (out)         ring_clk 4,000             0
``scan_en``, ``test_mode`` (in)                    clk      357.143           0
================================================== ======== ================= =================

Shift mode:

====================================================================== ======== ================= =================
ports                                                                  clock    outside, max (ps) outside, min (ps)
====================================================================== ======== ================= =================
``csi_*``, ``det_*``, ``scan_in[7:0]``, ``scan_out[7:0]``              clk      4,000             0
``ring_in_*``, ``ring_out_*``, ``scan_in[8]``, ``scan_out[8]``         ring_clk 4,000             0
``scan_en``, ``test_mode`` (in)                                        clk      4,000             0
====================================================================== ======== ================= =================

Capture mode:

============================================================== ================ ================= =================
ports                                                          clock            outside, max (ps) outside, min (ps)
============================================================== ================ ================= =================
``csi_*``, ``det_*``, ``scan_in[7:0]``, ``scan_out[7:0]``      clk              4,000             0
``ring_in_*``, ``ring_out_*``, ``scan_in[8]``, ``scan_out[8]`` ring_clk         4,000             0
``test_mode``, ``rst_n`` (in)                                  clk              4,000             0
``ring_rst_n`` (in)                                            ring_clk         4,000             0
``scan_en`` (in)                                               clk and ring_clk 4,000             0
============================================================== ================ ================= =================

In ``func`` and ``shift`` ``rst_n`` must reach the core reset synchronizer within 892.857 ps and ``ring_rst_n`` the ring reset synchronizer within 10 ns, with no hold requirement. In ``capture`` both are timed as the table gives, and ``scan_en`` into either clock's flops is bounded by 10 ns from either clock's delay (see Scan capture).

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Each is asserted asynchronously and released through a reset synchronizer on its own clock, and the control registers behind it reset synchronously. Each must be held low for at least four ``ring_clk`` periods (40 ns, 45 ``clk`` periods), alone or together with the other. Both clocks must run during that time, because the length also covers the other domain's synchronizers of the core-ready level and the acknowledges. No order is required between the two resets, in assertion or in release. The sequence at the ports is given edge by edge in the interface document (Where requests meet, Reset sequence).

After a core reset alone the ring resends the last committed configuration, so software does nothing. After a ring reset alone the core keeps its configuration. After both, the core holds no configuration and starts no cube until software commits one over the ring. In shift mode ``test_mode`` bypasses both synchronizers, and the resets must be held high while the chains shift.

Scan
====

Full scan uses the kit's SDFH flops, which drive the chain from their inverted output, so a chain of odd length returns its input inverted. In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns, and each chain shifts on the rising edge of its own clock. The four asynchronously cleared flops of the reset synchronizers are the only flops outside the chains.

====== ======== ========== ====================
chain  clock    flops      ``scan_out`` gives
====== ======== ========== ====================
0 to 6 clk      1,254 each ``scan_in`` as sent
7      clk      1,255      ``scan_in`` inverted
8      ring_clk 210        ``scan_in`` as sent
====== ======== ========== ====================

The chains are ordered by the clock tree, whole groups of flops on one leaf buffer after another, and chains 0 to 7 start and end near the scan pins on the south edge. No chain ends on a synchronizer flop. The lengths include the spare flops, 90 on ``clk`` and 5 on ``ring_clk``. Hold repair left 95 buffers on shift paths, and the ``scan_en`` tree has 561 buffers and inverters, 18 deep, to 10,284 pins (the project's netlist figures of the final netlist). The project's scan check shifted a pattern through every chain of the routed netlist, and its capture check captured on each clock (see Scan capture).

Scan capture
============

A scan test loads the chains in shift mode, pulses one clock once in capture mode and unloads the chains in shift mode while the next pattern loads. Capture runs at the tester's period of 10 ns. The block has no on-chip clock controller, so it offers no capture at 1.12 GHz, and a transition-fault test of the block needs a clock controller at the top level, which is outside this delivery.

In ``capture`` the constraints fix ``test_mode`` at 1 and time ``scan_en``, ``rst_n`` and ``ring_rst_n`` as tester inputs (see Port budgets). With ``test_mode`` at 1 the resets bypass their synchronizers and reach the control registers as synchronous resets and the synchronizers' clears directly. Each synchronizer's clears take the reset through one delay cell on every net that they lie on (``capture_delay_u_core_reset*`` and ``capture_delay_u_ring_reset*``), which the capture mode's removal check at FF needed. The clears lie on one net a synchronizer, except in the wide-bank derivative, where those of ``u_core_reset`` lie on two nets and take two delay cells.

Every change of ``scan_en``, ``rst_n`` or ``ring_rst_n`` must fall between 0 and 4 ns after a rising edge of the clock that times it, counted from the clock's mean arrival at the block's registers (see Clocks), while the other clock is stopped or at that same edge. ``test_mode`` changes only while both clocks are stopped, at least one tester period before the next edge, because no mode of sign-off times its changes. Both clocks have a duty cycle of 50% and rest low when stopped. For a capture on ``clk``:

#. With both clocks stopped, ``test_mode`` and ``scan_en`` rise, and the resets are high.
#. Both clocks run at 10 ns and the chains load, with the resets steady.
#. ``ring_clk`` stops, with its last shift edge no later than the last shift edge of ``clk``.
#. Within 4 ns after the last shift edge of ``clk``, ``scan_en`` falls and ``rst_n`` takes its capture value.
#. One rising edge of ``clk``, 10 ns after the last, captures.
#. Within 4 ns after the capture edge, ``scan_en`` rises and ``rst_n`` returns high.
#. ``ring_clk`` starts again, its first edge no earlier than 10 ns after the capture edge, and both clocks unload the chains.

A capture on ``ring_clk`` is the same with the clocks and resets exchanged. The crossings inside the block keep their bound of one core period and no hold relation in ``capture``, which the order above makes safe.

During the test every output register is in a chain, so ``det_*``, ``csi_tready`` and ``ring_out_*`` toggle with chain data, and the SRAMs are written from loaded addresses. The top level must keep the ring's next node and the detection consumer from taking transfers from test entry until the block leaves its functional reset. To leave test, with both clocks stopped, both resets fall, then ``scan_en`` and ``test_mode`` fall, and both clocks run at their functional periods with the resets held low for at least the minimum reset length (see Resets).

The asynchronously cleared flops of the synchronizers are not in the chains. They hold 1 after two shift edges of their clock since their reset was last low, and a reset asserted in a capture clears them. The SRAMs have no test bypass, so a flop whose next-state logic or clock-gate enable reads SRAM read data captures unknown data. The test program must mask these flops, the memory shadow:

===================================================== ===== =========================
registers                                             flops read data of
===================================================== ===== =========================
``u_corner_turn.rd_stage``                            256   the corner-turn banks
``u_doppler_store.read_stage``                        256   the Doppler store
``u_power.map_stage``                                 64    the map
``u_cfar.load_row``, the bits that take the read word 64    the map
``u_ingest.estimate_i``, ``estimate_q``               48    the clutter register file
``u_ingest.difference_i``, ``difference_q``           34    the clutter register file
total                                                 722
===================================================== ===== =========================

The count is the same on every level (run record Scan capture mode).

The recorded sign-off runs of the capture mode gave these worst slacks in ps, with the reset and ``scan_en`` figures from the project's capture hold check on their parasitics:

==================== =========== ========== ========== =================================== ============================
level                setup at SS hold at FF hold at SS removal at FF, core and ring clears least ``scan_en`` hold at FF
==================== =========== ========== ========== =================================== ============================
1.12 GHz (change)    +379.5      +10.3      +25.4      +76.1 and +19.6                     +26.1
1.28 GHz             +390.0      +8.7       +28.5      +67.1 and +35.1                     +15.4
square derivative    +581.8      +1.3       +29.4      +22.0 and +33.0                     +18.5
wide-bank derivative +389.3      +9.0       +25.1      +10.6 and +23.8                     +35.5
==================== =========== ========== ========== =================================== ============================

Timing models
=============

Each model is written from the routed database and the extracted parasitics, in a session that has only its own corner's cell libraries loaded, because a fast model written with both corners loaded took the slow corner's minimum period. The constraints are the block's functional constraints without the ``set_driving_cell`` lines and without the additions of the layout stages, with the port budgets counted from the clock pin, and with ``scan_en`` and ``test_mode`` left free, so the shift paths are in the models at the core period. Some timers count the clock port's driving cell into every arc, which is why those lines are left out.

The models' delay arcs (clock to output) carry no derate, while their setup and hold arcs include the block's own 5% on cells and nets. The top level therefore applies its usual 5% early and late derate on cell and net delays, which falls on the block's delay arcs as in the block's own timing, and no check derate on the block.

==================== ================ ======= =======
arc                  pin              SS (ps) FF (ps)
==================== ================ ======= =======
clock to output, max ``det_tvalid``   377.9   213.3
clock to output, min ``det_tvalid``   315.5   183.6
setup                ``csi_tdata[0]`` -4.0    -34.6
hold                 ``csi_tdata[0]`` 93.9    80.8
setup                ``scan_en``      1,200.2 581.8
setup                ``test_mode``    542.5   255.9
minimum period       ``clk``          872.2   541.4
minimum period       ``ring_clk``     876.3   436.8
==================== ================ ======= =======

The clock-to-output rows are taken at a 5 fF load on the port, beside the pin's own 1.03 fF, and include the top level's 5% derate. All arcs are taken at zero input slew, and the setup and hold rows give the larger of the rising and falling values. The setup and the long hold at ``csi_tdata[0]`` follow from the insertion delay of ``clk`` inside the block, which the top level takes back by clocking the block's pin early, and from the delay cells that hold repair placed on the CSI inputs. The setup arcs of ``scan_en`` and ``test_mode`` against ``clk``, added to the 357 ps budget outside, exceed the core period at SS, because the layout stages time these paths over seven core periods. They are met only under the protocol of Modes and test controls.

At a one-instance top level with the block's budgets counted from the ``clk`` pin, the model's slack at 22 port checks of each corner stays within 1 ps of the flat block's under the same constraints, except at ``csi_tvalid`` (setup 5.7 ps less at SS and 1.3 ps less at FF) and ``det_tready`` (setup 2.7 ps less at SS and 1.1 ps less at FF), where the model is pessimistic.

The models leave out the timing exceptions given with ``-to`` or ``-through``, which here are the bounds between the two clocks. The arcs of ``scan_en`` and ``test_mode`` against ``ring_clk`` therefore take credit for the ring clock's insertion delay, which the block's bound on that crossing (one ``clk`` period, clock latency ignored) does not. In the five-lane run with 10 ps of hold repair margin (run record Scan stitching, clock tree and routing), an earlier layout, their setup slack at SS came out 51 ps above the flat block's. That comparison was not repeated on a later layout. These two inputs must get the same bound at the top level and be judged by flat timing. The arcs of ``rst_n`` and ``ring_rst_n`` are setup arcs made from the block's bounds on the resets. The models' area (15,664.5 um2) is the area of the cells and macros, not of the outline, which the LEF gives.

The kit's extraction rules have one corner, so both models rest on the same parasitics, and the fast model is not taken at minimum RC. Read with the router's timer and the test controls at 0, the netlist, functional constraints and parasitics give the functional setup slack of the metal-only change's stage exactly (+20.7 ps at SS) and +25.6 ps of hold at SS. The stage reported the same hold, on a path inside lane 1, where the layout stages' own hold margin at the inputs plays no part. The shift constraints give +90.8 ps and +25.6 ps. Sign-off, which extracts again and uses another timer, reported +34.3 ps and +85.1 ps of setup at SS.

Estimates
=========

The SRAM views are typical only, and they serve at both corners with a 10% derate. Every figure that depends on them is an estimate. These are the SRAM access and the setup and hold at the SRAM pins inside the block, the minimum period of ``clk`` in the models, the load of the SRAM clock pins on the tree, and the block's power and IR drop. No port arc passes through an SRAM, because every port is registered, so the port budgets and the models' port arcs do not rest on the SRAM views.

IR drop and power
=================

The requirements share the 2% static IR-drop limit between the levels, because their drops add. Sign-off measured the block at TT (0.70 V) with the power of the workload run and every M9 strap held at the ideal supply along its whole length. The drop from the top level's supply to the block's M9 straps therefore comes on top of the block's own.

============================== =============== ===============
figure                         VDD             VSS
============================== =============== ===============
static drop of the block       9.69 mV (1.38%) 8.25 mV (1.18%)
limit for both levels together 14.0 mV (2%)    14.0 mV (2%)
left for the top level         4.31 mV (0.62%) 5.75 mV (0.82%)
============================== =============== ===============

The worst drop of both rails is at the clutter register file (``u_ingest.u_clutter.u_macro``) near the west edge. The block takes 69.72 mW at TT in the workload run, about 99.6 mA at 0.70 V. Of this, 49.06 mW is in the seven SRAMs, 4.15 mW in the clock network and 0.94 mW is leakage.

Checks of the views
===================

``make check-views`` reads the views in six sessions, none of which opens the design database. The layout, constraints and model sessions run in OpenROAD. The netlist, shift and capture sessions run in the router, whose timer gave the layout stages' figures. ``CHECK_VIEWS`` points the target at a copy of the views, which is then checked as it stands.

====================== ======================================================================================================================
check                  rule
====================== ======================================================================================================================
views present          every view exists and has content, checked first in every session
abstract outline       the LEF's SIZE is 207.36 x 140.40 um, the frozen core and its margin
abstract ports         the LEF has exactly the netlist's ports, with the same directions
pin sides              every signal pin on its edge and layer as in Pins, the supplies on M9 only
supply pins            the supplies are exactly ``VDD`` and ``VSS``
M7 reservation outline the reservation's die area equals the LEF's SIZE
M7 reservation         one blockage of M7 width over the full height on every third track of the reservation's grid, and no other
M7 abstract            every reserved track lies in an opening of the LEF's M7 obstructions with M7 spacing on each side, one track to an opening
other layers           M1 to M6, M8 and M9 blocked over the whole block
GDS outline            the top cell has one DIEAREA shape, equal to the LEF's SIZE
GDS pin labels         every LEF pin, supplies included, has a label on one of its own shapes, and no label names anything else
constraints ports      each mode's constraints name exactly the netlist's ports, inputs only as inputs and outputs only as outputs
port budgets           every port of each mode has a minimum and a maximum delay, except the clocks and the resets, which have their bounds
clocks                 ``clk`` at 892.857 ps and ``ring_clk`` at 10 ns in ``func``, both at 10 ns in ``shift`` and ``capture``, each on its own port
test controls          ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``, ``test_mode`` alone at 1 in ``capture``
model ports            each model has exactly the netlist's ports
model clocks           each model has ``clk`` and ``ring_clk`` as its clock pins
model timing           at a one-instance top level, each port slack at most 2 ps above and 10 ps below the flat block's
minimum period         for both clocks, the SS minimum period within the clock period and the FF one below the SS one
netlist timing         with the test controls at 0, the netlist, functional constraints and parasitics give the last layout stage's functional SS setup slack within 1 ps and a hold slack at most 1 ps below that stage's
functional timing      the same files are met at SS
shift timing           the netlist, shift constraints and parasitics are met at SS
capture timing         the netlist, capture constraints and parasitics are met at SS and FF, the recovery and removal at the clears included
====================== ======================================================================================================================

Each kind of damage to a view was seen to make the target fail, as recorded in the run record Hand-off views of both modes. The check does not compare the GDS's shapes with the DEF, and it cannot see pin directions in the GDS.

Saturation status and spare cells
=================================

The hand-off views are written from the layout of the metal-only change (``make views`` into ``build/albion_ade_sat/views/``), which adds STATUS bit 5, the sticky saturation bit of the interface document, to the frozen base. The base is laid out again from the mended RTL, on the outline of earlier releases with its macros placed by the same rules, and carries the spare cells and the ring inputs' hold margin. The change keeps the base's cells, places, ports, pins, supply layers and clock tree, and adds only metal and vias. The figures of the other sections are those of this layout.

The base holds 45 groups of spare cells, 950 cells of 103.52 um2, on a grid of 27 um over the core and three groups in each channel between the corner-turn macros. Each group has two inverters, two buffers, four NAND2, four NOR2, two AND-OR and two OR-AND gates (LVT), two scan flops on ``clk`` and two HB3 delay cells (RVT), and a tie cell that holds every spare input low. The five groups near the ring node have a third flop, on ``ring_clk``. The spare flops hang on their clock trees and sit in the scan chains. Every standard cell of the core lies within 17.4 um of a group (``make check-spares``).

The change took 33 gates and 9 flops, in the groups beside the lanes' result stages, the power unit, the configuration crossing and the ring node, and in three groups among the CFAR's cells (run record Metal-only change: STATUS bit 5). 777 spare gates and 86 spare flops remain for later changes, every group still holds a tie, and the groups of the channels and the ingest end are untouched.

The change's copy of bit 5 in the core's status copy (``u_cfg_sync.status_holding[35]``, on ``clk``), from which the ring side takes the crossing, is the spare flop ``spare_29_flop_0``, and the change's cone file and its sign-off configuration name it. A new base layout must keep that spare's name, or the change must name its new place. The ring side's copy is ``spare_14_flop_2``. The core's reset release reaches the die through a buffer tree of 44 placed nets from ``_12387_``, and each of the change's two gates that take it (``spare_17_orand_1`` and ``spare_21_orand_0``) takes it from the tree's nearest net (``net2403`` and ``net2388``), so that neither loads the tree's root. In the shift mode the change's path from ``rst_n`` through ``spare_17_orand_1`` into ``spare_21_flop_1`` keeps +112.1 ps. The mode's bound from ``rst_n`` is +85.1 ps, on the base's own path into ``u_ingest.framing_sticky`` (+91.7 ps on the base), and in the functional mode the path starts at the synchronizer.

Fast speed grade
================

The fast speed grade ``albion_ade_fast`` is the same block closed at 1.28 GHz (specification, Fast speed grade). Its views are written by ``make fast-views`` into ``build/albion_ade_fast/views/``, with the same files and names as those of the 1.12 GHz macro, and the figures below come from its recorded sign-off and project checks on the release 1.8 build (run record Commit at a ring reset, capture reset).

The outline, the LEF's pins with their layers and places, the supply pins on M9 and the M7 reservation equal those of the 1.12 GHz macro, as the drop-in check holds them, so the grade takes the macro's place at the top level unchanged. The ports, their functions and the reset sequence are the same. A port sees two differences. ``clk`` runs at 781.25 ps, and ``det_tready`` reaches only the clock gate of the detection output register, which holds the stream's behaviour at the pins as it was.

======== =========== ====== ==================== ========= =============================
clock    period (ps) corner insertion delay (ps) skew (ps) mean arrival at sign-off (ps)
======== =========== ====== ==================== ========= =============================
clk      781.25      SS     248.8 to 272.6       23.9      249.8
clk                  FF     146.6 to 166.2       19.7      150.0
======== =========== ====== ==================== ========= =============================

The port budgets outside the block keep their values in ps (CSI 360, detections 445, ring 4,500), so the block's inside takes what they leave of the shorter cycle. The scan and test inputs on ``clk`` keep 40% of the period outside, 312.5 ps. The registers on port paths lie within 6.4 ps of the mean arrival at SS and 6.6 ps at FF. The least hold at FF is +21.4 ps at the CSI inputs, +31.8 ps at ``det_tready``, +23.3 ps at the ring inputs and +16.7 ps at ``scan_in``, and the block's least hold at FF is +8.7 ps.

The timing models are written as for the 1.12 GHz macro. Their minimum period of ``clk`` is 758.0 ps at SS and 523.4 ps at FF, and their slacks at 22 port checks stay within 5.7 ps (SS) and 1.3 ps (FF) of the flat block's (read-back of the views). Their other arcs are in the models and are not repeated here.

The grade takes 83.48 mW at TT in its workload run, about 119.3 mA at 0.70 V, against 69.72 mW for the 1.12 GHz macro. Of this, 56.01 mW is in the SRAMs, with 4.58 mW per 256x128 or 64x256 macro and 2.29 mW per smaller one added for the IR check, and 0.93 mW is leakage. These are estimates, for the reasons under Estimates.

============================== =============== ===============
figure                         VDD             VSS
============================== =============== ===============
static drop of the block       11.1 mV (1.58%) 9.42 mV (1.35%)
limit for both levels together 14.0 mV (2%)    14.0 mV (2%)
left for the top level         2.9 mV (0.42%)  4.58 mV (0.65%)
============================== =============== ===============

A top level whose supply network used the 1.12 GHz macro's share (4.31 and 5.75 mV at 99.6 mA) would drop about 5.2 and 6.9 mV at the grade's current, more than the grade leaves it, so the grade is a drop-in at the pins and not for such a network, which must be checked again (design review, FG-8).

Square derivative
=================

The square derivative ``albion_ade_square`` is the 1.12 GHz macro with STATUS bit 5 on a square outline for a second SoC, with the PHY to its south and the host interconnect to its north (specification, Square derivative). Its netlist is the metal-only change's synthesized netlist, so its ports, function, constraints, port budgets, modes, test protocol and reset sequence are those given above. Its views are written by ``make square-views`` into ``build/albion_ade_square/views/``, with the same files and names as those of the 1.12 GHz macro, and ``make square-checks`` reads them back. The figures below come from its recorded sign-off and its project checks on the release 1.8 build (run record Commit at a ring reset, capture reset), with its lanes in two tiers as in the second revision (run record Square derivative, section Second revision). Its die, supply pins and M7 reservation are those of release 1.6's derivative, but its signal pins were placed again with the mended netlist and lie as the table below gives.

The top level sees four differences: the outline, the pin places, the M7 reservation's track count and the supply current. The die is 159.84 x 159.84 um, with the core 2.16 um inside it on every side and the origin at the lower-left corner. The block must be placed in R0 or MX, as the 1.12 GHz macro, because its reserved tracks are counted from its west edge.

================================================= ========== ===== ==================
pins                                              edge       layer span (um)
================================================= ========== ===== ==================
``csi_tdata``, ``csi_tvalid``, ``csi_tlast``,     south      M5    x 12.68 to 17.58
``csi_tready``
``rst_n``                                         south      M5    x 19.31
``clk``                                           south      M5    x 19.40
``ring_clk``, ``ring_rst_n``, ``ring_in_*``,      north      M5    x 56.36 to 69.42
``ring_out_*``
``det_tdata``, ``det_tvalid``, ``det_tlast``,     north      M5    x 110.41 to 116.75
``det_tready``
``scan_in``, ``scan_out``, ``scan_en``,           west       M4    y 38.89 to 122.60
``test_mode``
``VDD``, ``VSS``                                  over block M9    14 and 15 straps
================================================= ========== ===== ==================

The signal pins have the macro's shape, 0.084 um deep and 0.024 um wide, and the spans are those of their centres. The supply pins are vertical M9 straps 1.6 um wide at a pitch of 10.752 um, ``VSS`` from x = 3.360 um and ``VDD`` from x = 8.736 um, running from the core's bottom to y = 157.689 um. The layers are used as in the 1.12 GHz macro, except that the pins of the south and north edges are on M5 and those of the west edge on M4, and that the grid's straps on M5 to M8 run to the core's edges.

The M7 tracks lie at x = 0.016 + 0.064 n um for n = 0 to 2497. Every third one is reserved, 833 tracks at x = 0.016 + 0.192 k um for k = 0 to 832, the last at 159.760 um. The LEF blocks M7 from 0.064 + 0.192 k to 0.160 + 0.192 k um and from 159.808 um to the east edge. The project's M7 check found no metal on or beside any reserved track among 10,533 M7 shapes.

======== =========== ====== ==================== ========= =============================
clock    period (ps) corner insertion delay (ps) skew (ps) mean arrival at sign-off (ps)
======== =========== ====== ==================== ========= =============================
clk      892.857     SS     246.4 to 265.7       19.3      246.0
clk                  FF     142.1 to 161.8       19.7      148.3
ring_clk 10,000      SS     70.2 to 72.8         2.6       69.0
ring_clk             FF     41.4 to 44.0         2.6       41.5
======== =========== ====== ==================== ========= =============================

The least hold at FF is +26.0 ps at the CSI inputs, +32.4 ps at ``det_tready``, +22.4 ps at the ring inputs and +19.4 ps at ``scan_in``. The block's least hold at FF is +1.3 ps, on the write data into the corner-turn macro ``u_corner_turn.u_ct_b1h1.u_macro`` (from ``u_corner_turn.macro_wdata[160]``), which rests on the SRAM views (see Estimates). Its worst setup at SS is +31.2 ps, inside lane 0 from a weight register into a product register. The timing models give a minimum period of ``clk`` of 867.8 ps at SS and 532.7 ps at FF, and of ``ring_clk`` of 795.2 ps and 395.8 ps, and their slacks at 22 port checks stay within 2.4 ps (SS) and 1.2 ps (FF) of the flat block's.

The derivative takes 69.87 mW at TT in its workload run, about 99.8 mA at 0.70 V, of which 49.06 mW is in the SRAMs, 4.28 mW in the clock network and 0.93 mW is leakage. Its standard-cell leakage at SS with the spares is 202.7 uW. These are estimates, for the reasons under Estimates. The worst static drop of both rails lies at the clutter register file in the south-west corner, as in the 1.12 GHz macro.

============================== =============== ===============
figure                         VDD             VSS
============================== =============== ===============
static drop of the block       9.74 mV (1.39%) 8.28 mV (1.18%)
limit for both levels together 14.0 mV (2%)    14.0 mV (2%)
left for the top level         4.26 mV (0.61%) 5.72 mV (0.82%)
============================== =============== ===============

The share left for the top level is 0.05 mV less on VDD and 0.03 mV less on VSS than the 1.12 GHz macro's, at about the same current (design review, SR-2).

For the test program, chain 0 holds 1,251 flops and returns ``scan_in`` inverted, chains 1 to 7 hold 1,252 flops each, and chain 8 on ``ring_clk`` holds 210 flops with 4 spare flops. The order of the flops in every chain follows the new placement, so the patterns of earlier releases' derivative must be generated again from this netlist (``build/albion_ade_square/final.v``) and chain list (``build/albion_ade_square/cts/chains.tsv``). The derivative keeps 64 spare flops on ``clk`` and 4 on ``ring_clk`` for later metal changes.

Wide-bank derivative
====================

The wide-bank derivative ``albion_ade_wide`` is the 1.12 GHz macro with STATUS bit 5 whose corner-turn buffer stands in two 256x256 SRAMs, one for each bank, in place of four 256x128 halves (specification, Wide-bank derivative). Its function, ports, constraints, port budgets, modes, test protocol and reset sequence are those given above. Its views are written by ``make wide-views`` into ``build/albion_ade_wide/views/``, with the same files and names as those of the 1.12 GHz macro, and ``make wide-checks`` reads them back and compares the final layout's outline, pins and M7 reservation with those of the 1.12 GHz macro.

The derivative takes the place of the 1.12 GHz macro at the top level unchanged. The die, the LEF's pins with their layers and places, the supply pins on M9 and the M7 reservation are those of the 1.12 GHz macro, as the drop-in check holds them, and the block must be placed in R0 or MX as that macro is. Its figures below come from its recorded sign-off and project checks on the release 1.8 build (run record Commit at a ring reset, capture reset). ``clk`` has 242.1 to 267.3 ps of insertion and 25.2 ps of skew at SS, and 141.8 to 159.6 ps and 17.8 ps at FF. The least hold at the input ports at FF is +28.1 ps for CSI, +40.1 ps for the detections, +24.0 ps for the ring and +26.9 ps for scan. The timing models agree with the block's own timing within 3.2 ps at SS and 1.2 ps at FF at the 22 ports compared.

The block holds five SRAMs, which are empty cells in the GDS as in the 1.12 GHz macro. A top level that reads the block's netlist flat needs the kit's views of ``fakeram7_256x256`` in place of those of ``fakeram_256x128``.

====================================================== ================== =====
instances                                              macro              count
====================================================== ================== =====
``u_ingest.u_clutter.u_macro``                         fakeregfile_128x64 1
``u_corner_turn.u_ct_b0.u_macro``, ``u_ct_b1.u_macro`` fakeram7_256x256   2
``u_doppler_store.u_doppler.u_macro``                  fakeram7_64x256    1
``u_power.u_map.u_macro``                              fakeram_256x64     1
====================================================== ================== =====

The sign-off IR check adds 8 mW to each 256x256 macro, 4 mW to the 64x256 and 2 mW to each smaller one, 24 mW in all as in the 1.12 GHz macro. The 8 mW are those of the two 256x128 halves that each 256x256 replaces, and they are the derivative's own target, held in its locked limits. The SRAMs' leakage in the kit's views is 644.5 uW against the 1.12 GHz macro's 902.3 uW. The block's power at TT in its workload run is 63.18 mW, of which 42.79 mW is the SRAMs' as Liberty states it, against 69.72 mW for the 1.12 GHz macro. These figures are estimates, for the reasons under Estimates.

The specification estimates the block's drop at about that of the 1.12 GHz macro, so the top level's supply share is estimated as that macro's, 4.31 mV on VDD and 5.75 mV on VSS. Sign-off measured 9.67 mV on VDD and 8.24 mV on VSS, so the block leaves the top level slightly more than the 1.12 GHz macro does.

============================== =============== ===============
figure                         VDD             VSS
============================== =============== ===============
static drop of the block       9.67 mV (1.38%) 8.24 mV (1.18%)
limit for both levels together 14.0 mV (2%)    14.0 mV (2%)
left for the top level         4.33 mV         5.76 mV
============================== =============== ===============
