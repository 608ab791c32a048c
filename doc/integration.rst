======================
Albion-ADE integration
======================

``albion_ade`` is delivered to the chip's top level as a hard macro of 207.36 x 140.40 um in ASAP7. It uses M1 to M7 for signals and M8 and M9 for power, and it keeps every third M7 track free across the whole block for the top level's radio-control routes. Its function is given in the Albion-ADE specification and its ports in the Albion-ADE interface document. The figures below come from the five-lane run recorded in the routing run record (Scan stitching, clock tree and routing), the one with 10 ps of hold repair margin.

Views
=====

``make views`` writes the hand-off views from the final database into ``build/albion_ade/views``, and ``make check-views`` reads them back without the database (see Checks of the views).

================================= ===================================================================================
file                              content
================================= ===================================================================================
``albion_ade.gds``                the merged layout, top cell ``albion_ade``, a copy of the file that sign-off judged
``albion_ade.lef``                abstract with the pins on their own layers and obstructions on every metal layer
``albion_ade.v``                  the final netlist, without taps, fill and decap cells
``albion_ade.spef``               parasitics extracted from the routed database
``albion_ade.sdc``                the functional constraints that the block was closed with
``albion_ade_ss.lib``             timing model at SS (0.63 V, 100 C)
``albion_ade_ff.lib``             timing model at FF
``albion_ade_m7_reservation.def`` the block's M7 track grid and a blockage on every reserved track
================================= ===================================================================================

The seven SRAMs are empty cells in the GDS, because the kit has no layout for them. The constraints file is written out from a session that reads the constraints as the finish stage does, so every port budget names the register that the mean clock arrival picked, and the file needs no helper script. The reasons for the timing exceptions stand in the project's own constraints.

Outline and pins
================

The die is 207.36 x 140.40 um, with the core 2.16 um inside it on every side. Signal pins lie at the die edge, 0.084 um deep and 0.024 um wide. The LEF gives the exact place of each pin.

============================================================ ============== ===== ==================
pins                                                         edge           layer span (um)
============================================================ ============== ===== ==================
``csi_tdata``, ``csi_tvalid``, ``csi_tlast``, ``csi_tready`` west           M4    y 38.88 to 48.60
``clk``                                                      west           M4    y 68.45
``rst_n``                                                    west           M4    y 89.76
``det_tdata``, ``det_tvalid``, ``det_tlast``, ``det_tready`` east           M4    y 89.47 to 115.32
``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``  east           M4    y 89.76 to 120.31
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``        south          M5    x 117.98 to 188.47
``VDD``, ``VSS``                                             over the block M9    19 straps each
============================================================ ============== ===== ==================

The block must be placed in R0 or MX so that its M7 tracks fall on the top level's. With the top level's M7 tracks at the platform's offset of 0.016 um, that holds when the block's lower-left x is a multiple of 0.064 um. A mirror about the y axis moves the block's M7 tracks half a pitch off that grid.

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

The block's M7 tracks are vertical, at x = 0.016 + 0.064 n um for n = 0 to 3239. Every third one (n = 3k) is reserved, which gives 1,080 tracks at x = 0.016 + 0.192 k um for k = 0 to 1079, the last at 207.184 um. Inside the block each reserved track carries a routing blockage of the M7 width (0.032 um) over the full die height, and all metal keeps one M7 spacing (0.032 um) from it.

The reservation is delivered in two forms. ``albion_ade_m7_reservation.def`` holds the block's M7 track grid and the 1,080 blockages in the block's own coordinates, for the top level to check against its own reservation. ``albion_ade.lef`` blocks M7 only between the reserved tracks, from 0.064 + 0.192 k to 0.160 + 0.192 k um and from 207.232 um to the east edge, so that a top-level wire on a reserved track keeps M7 spacing to every obstruction. The reserved tracks themselves are left open in the LEF, because they are the top level's to use. A top-level route crosses the block on M7 alone, since M6 and M8 are blocked.

Clocks
======

Both clocks enter at single pins and are buffered inside the block, and the SRAMs hang on the register tree of ``clk``. The insertion delay and skew below come from the project's clock check (Checks beside sign-off), taken on the routed database with extracted parasitics and without derates. The mean arrival is sign-off's.

======== =========== ====== ==================== ========= =============================
clock    period (ps) corner insertion delay (ps) skew (ps) mean arrival at sign-off (ps)
======== =========== ====== ==================== ========= =============================
clk      892.857     SS     242.1 to 260.6       18.5      240.3
clk                  FF     140.1 to 159.2       19.1      145.7
ring_clk 10,000      SS     70.9 to 74.3         3.4       69.2
ring_clk             FF     41.7 to 44.2         2.5       41.3
======== =========== ====== ==================== ========= =============================

The specification holds every tree within 89 ps of skew and 300 ps of insertion delay at SS and FF. The block's port budgets count from the mean arrival at its registers, so the top level must clock the block's ``clk`` pin early by the block's insertion delay, which puts the block's registers in step with the top-level registers that talk to them. The timing models carry that delay as clock-tree-path arcs on each clock pin. At zero input slew these give 214.0 to 251.3 ps for ``clk`` at SS and 127.4 to 154.7 ps at FF, and 53.2 to 61.0 ps and 33.3 to 38.0 ps for ``ring_clk``. ``clk`` and ``ring_clk`` are asynchronous. Inside the block every crossing between them passes a synchronizer or carries data that a four-phase handshake holds stable.

Port budgets
============

The budgets are those of the interface document and the block's constraints. Each delay is the time that the top level may use outside the block, counted from the mean clock arrival at the block's registers, with 27 ps of setup and 8 ps of hold uncertainty on both clocks. The constraints drive every input with ``BUFx4_ASAP7_75t_L`` and load every output with 5 fF.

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

``rst_n`` must reach the core reset synchronizer within one ``clk`` period and ``ring_rst_n`` the ring reset synchronizer within one ``ring_clk`` period, with no hold requirement. In shift mode both clocks run at 10 ns and every port has 4 ns each way.

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Each is asserted asynchronously and released through a reset synchronizer on its own clock. Each must be held low for at least four ``ring_clk`` periods (40 ns, 45 ``clk`` periods), alone or together with the other. The sequence at the ports is given edge by edge in the interface document (Where requests meet, Reset sequence). ``test_mode`` bypasses both synchronizers, and it must be held at 0 in functional mode, as must ``scan_en``.

Scan
====

Full scan uses the kit's SDFH flops, which drive the chain from their inverted output, so a chain of odd length returns its input inverted. In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns, and each chain shifts on the rising edge of its own clock. The four asynchronously cleared flops of the reset synchronizers are the only flops outside the chains.

====== ======== ========== ====================
chain  clock    flops      ``scan_out`` gives
====== ======== ========== ====================
0      clk      1,242      ``scan_in`` as sent
1 to 7 clk      1,243 each ``scan_in`` inverted
8      ring_clk 207        ``scan_in`` inverted
====== ======== ========== ====================

The chains are stitched by location, and chains 0 to 7 start and end near the scan pins on the south edge. No chain ends on a synchronizer flop.

Timing models
=============

Each model is written from the routed database and the extracted parasitics, in a session that has only its own corner's cell libraries loaded, because a fast model written with both corners loaded took the slow corner's minimum period. The constraints are the block's functional constraints without the ``set_driving_cell`` lines, with the port budgets counted from the clock pin, and with ``scan_en`` and ``test_mode`` left free, so the shift paths are in the models at the core period. Some timers count the clock port's driving cell into every arc. A model written from the full constraints came out identical here, but the lines are still left out.

The models' delay arcs (clock to output) carry no derate, while their setup and hold arcs include the block's own 5% on cells and nets. The top level therefore applies its usual 5% early and late derate on cell and net delays, which falls on the block's delay arcs as in the block's own timing, and no check derate on the block.

==================== ================ ======= =======
arc                  pin              SS (ps) FF (ps)
==================== ================ ======= =======
clock to output, max ``det_tvalid``   386.6   220.2
clock to output, min ``det_tvalid``   323.9   189.4
setup                ``csi_tdata[0]`` -75.3   -67.3
hold                 ``csi_tdata[0]`` 151.9   114.7
minimum period       ``clk``          849.3   535.1
minimum period       ``ring_clk``     775.8   382.0
==================== ================ ======= =======

The clock-to-output rows are taken at a 5 fF load and include the top level's 5% derate. All arcs are taken at zero input slew. The negative setup and the long hold at ``csi_tdata[0]`` follow from the insertion delay of ``clk`` inside the block.

The same ports were timed three ways. The model column is a one-instance top level with the block's budgets counted from the ``clk`` pin, and the flat block column is the routed block under the same constraints. The finish stage counts the budgets from the mean clock arrival and drives the inputs with their driving cells, so it differs from the other two by about the mean arrival. The negative hold slack of ``csi_tdata[0]`` in the first two columns belongs to a budget counted from the ``clk`` pin, and it is gone once the top level clocks that pin early by the insertion delay.

================ ===== ====== ========== =============== =================
port             check corner model (ps) flat block (ps) finish stage (ps)
================ ===== ====== ========== =============== =================
``det_tvalid``   setup SS     34.3       34.3            259.8
``det_tvalid``   hold  SS     315.9      316.1           67.2
``csi_tdata[0]`` setup SS     581.1      581.1           316.9
``csi_tdata[0]`` hold  SS     -159.9     -159.9          60.9
``det_tvalid``   setup FF     200.7      200.7           341.7
``det_tvalid``   hold  FF     181.4      181.4           28.1
``csi_tdata[0]`` setup FF     573.2      573.2           411.5
``csi_tdata[0]`` hold  FF     -122.7     -122.7          14.9
================ ===== ====== ========== =============== =================

Over 22 port checks at each corner the model's slack stays within 1 ps of the flat block's, except at ``csi_tvalid`` (setup 5.3 ps less at SS and 1.4 ps less at FF) and ``det_tready`` (setup 2.6 ps less at SS), where the model is pessimistic.

The models leave out the timing exceptions given with ``-to`` or ``-through``, which here are the bounds between the two clocks. The arcs of ``scan_en`` and ``test_mode`` against ``ring_clk`` therefore take credit for the ring clock's insertion delay, which the block's bound on that crossing (one ``clk`` period, clock latency ignored) does not, and their setup slack at SS comes out 51 ps above the flat block's. These two inputs must get the same bound at the top level and be judged by flat timing. The arcs of ``rst_n`` and ``ring_rst_n`` are setup arcs made from the block's bounds on the resets.

The kit's extraction rules have one corner, so both models rest on the same parasitics, and the fast model is not taken at minimum RC. Read with the router's timer, the netlist, constraints and parasitics give the finish stage's slack exactly (+41.4 ps setup and +24.2 ps hold at SS). OpenSTA reads the same three files at +49.3 ps setup, because the two timers compute some cell delays differently. On one path near the worst, an OA331x1 takes 77.3 ps in the router's timer and 71.6 ps in OpenSTA. Sign-off, which extracts again, reported +54.4 ps.

Estimates
=========

The SRAM views are typical only, and they serve at both corners with a 10% derate. Every figure that depends on them is an estimate. These are the SRAM access and the setup and hold at the SRAM pins inside the block, the minimum period of ``clk`` in the models, the load of the SRAM clock pins on the tree, and the block's power and IR drop. No port arc passes through an SRAM, because every port is registered.

IR drop and power
=================

The requirements share the 2% static IR-drop limit between the levels, because their drops add. Sign-off measured the block at TT (0.70 V) with the power of the workload run and every M9 strap held at the ideal supply along its whole length. The drop from the top level's supply to the block's M9 straps therefore comes on top of the block's own.

============================== =============== ===============
figure                         VDD             VSS
============================== =============== ===============
static drop of the block       9.68 mV (1.38%) 8.25 mV (1.18%)
limit for both levels together 14.0 mV (2%)    14.0 mV (2%)
left for the top level         4.32 mV (0.62%) 5.75 mV (0.82%)
============================== =============== ===============

The worst drop of both rails is at the clutter register file (``u_ingest.u_clutter.u_macro``) near the west edge. The block takes 69.7 mW at TT in the workload run, about 99.5 mA at 0.70 V. Of this, 49.1 mW is in the seven SRAMs, 4.1 mW in the clock network and 0.97 mW is leakage. The run with 5 ps of hold repair margin gave the same drop and the same power.

Checks of the views
===================

``make check-views`` reads the views in three sessions. The layout and model sessions run in OpenROAD without the design database. The netlist session runs in the router, whose timer gave the finish stage's figures.

============== ==========================================================================================================================
check          rule
============== ==========================================================================================================================
abstract ports the LEF has exactly the netlist's ports, with the same directions
pin sides      every signal pin on its edge and layer as in Outline and pins, the supplies on M9 only
supply pins    the supplies are exactly ``VDD`` and ``VSS``
M7 reservation one blockage of M7 width over the full height on every third track of the DEF's grid, and no other
M7 abstract    every reserved track lies in an opening of the LEF's M7 obstructions with M7 spacing on each side, one track to an opening
other layers   M1 to M6, M8 and M9 blocked over the whole block
model ports    each model has exactly the netlist's ports
model timing   at a one-instance top level, each port slack at most 2 ps above and 10 ps below the flat block's
minimum period for both clocks, the SS minimum period within the clock period and the FF one below the SS one
netlist timing the netlist, constraints and parasitics give the finish stage's SS setup and hold slack within 1 ps
============== ==========================================================================================================================

Each check was seen to fail on a copy of the recorded run's views with one file changed.

================================================ =========================================================================================
bad input                                        first failing line
================================================ =========================================================================================
LEF without the pin ``csi_tdata[0]``             ``FAIL  abstract ports: 223 ports for 224 in the netlist, missing csi_tdata[0]``
LEF with ``det_tvalid`` moved to the west edge   ``FAIL  pin sides: 1 pins off their edge or layer det_tvalid on M4 at west``
LEF without the pin ``VSS``                      ``FAIL  supply pins: supplies VDD on M9``
LEF with M7 blocked over the whole block         ``FAIL  M7 abstract: 0 of 1080 reserved tracks open with M7 spacing to the obstructions``
reservation without the blockage at x = 0.192 um ``FAIL  M7 reservation: 1079 blockages for 1080 reserved tracks (every third of 3240)``
LEF without the M3 obstruction                   ``FAIL  other layers: obstructed over the whole block: M1 M2 M4 M5 M6 M8 M9``
SS model without the pin ``det_tvalid``          ``FAIL  ss model ports: 223 ports for 224 in the netlist, missing det_tvalid``
FF model in place of the SS model                ``FAIL  ss model timing: 22 port slacks compared, largest difference +193.76 ps``
FF model written with both corners loaded        ``FAIL  clk minimum period: SS 849.30524 ps, FF 849.30524 ps, period 892.857 ps``
constraints without the setup uncertainty        ``FAIL  netlist timing: SS setup 51.5 ps and hold 24.2 ps``
netlist with ``det_tlast`` made a wire           ``FAIL  abstract ports: 224 ports for 223 in the netlist, wrong or extra det_tlast``
================================================ =========================================================================================

The GDS is only copied, and these checks do not read it back. Read once with KLayout's Python module, it showed the top cell ``albion_ade`` at 207.36 x 140.40 um with the cells of the four SRAM types empty.
