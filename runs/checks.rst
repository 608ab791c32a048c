======================
Checks beside sign-off
======================

Twelve checks cover what sign-off does not measure. Each is a make target, and ``make checks`` runs them all, together with ``check-views``, which the record Hand-off views of both modes describes. The layout checks read ``build/albion_ade/final.def`` by default, and the clock check also reads the extracted ``finish/albion_ade.spef``. The netlist figures read ``build/albion_ade/final.v``, and the port hold check reads the FF parasitics of the last sign-off run (``build/signoff/albion_ade/parasitics/FF.spef``). ``CHECK_DEF``, ``CHECK_SPEF``, ``CHECK_SITES``, ``SCAN_NETLIST``, ``SCAN_CHAINS``, ``FIGURES_NETLIST`` and ``PORT_HOLD_SPEF`` point them at other files, and an empty ``CHECK_SPEF`` makes the clock check estimate wires from placement. ``LEAKAGE_LIMIT_UW`` and ``PORT_HOLD_PS`` set the bounds of the leakage and port hold checks.

===================== ====================================================== =====================================================================
target                input                                                  rule
===================== ====================================================== =====================================================================
check-reset-x         RTL and ``synth/albion_ade.v``, four-state simulation  ``csi_tready``, ``det_tvalid``, ``det_tlast`` and ``ring_out_valid`` never X or Z after each reset has acted
check-vt              DEF or netlist                                         SLVT cells under 28% of standard cells
check-slices          DEF and ``place/slices.tsv``                           every sliced register within 1 um of its scripted site
check-m7              DEF                                                    a full-height blockage on every third M7 track, and no metal within M7 spacing of one
check-floorplan-final DEF and ``floorplan/albion_ade.def``                   the floorplan and scan targets that CI holds the placed design to (one clock a chain, equal lengths within a clock, no chain ending on a synchronizer flop among them), and no signal metal above M7
check-clocks          DEF after the clock tree, at SS and at FF              skew at most 89 ps and insertion delay at most 300 ps on both clocks
check-scan            routed netlist and ``cts/chains.tsv``                  every chain shifts a pattern through its full length, inverted where its length is odd
netlist-figures       final netlist                                          at most 500 hold buffers on shift paths and 2,000 in all, at most 7,600 um2 of cells without spares, fill and taps, with the placed cells and their area with and without the spares and the ``scan_en`` and ``test_mode`` trees reported
leakage               DEF and the SS Liberty                                 standard-cell leakage at SS with the spares at most 278.7 uW, 30% below the 398.2 uW of release 1.0, the spares reported apart
check-port-hold       DEF and sign-off's FF parasitics                       least hold slack of each input port group at FF, at least +10 ps in every group
check-spares          DEF                                                    every group holds the nine kinds, every standard cell within 30 um of a full group, spares at most 151 um2, every spare gate input on its group's tie and every output open, every spare flop on a clock, its D tied and in a chain
===================== ====================================================== =====================================================================

Method
======

The reset check starts both domains from all X, with no random start state and every input at an idle value (``det_tready`` high, the others low). Both resets fall together at 25 ns, are held for the minimum of 40 ns and released, and the run ends at 300 ns. Each domain's outputs are sampled on every falling edge of its own clock from the third rising edge after its reset falls. The data outputs are not checked, because the specification leaves them undefined in reset.

The netlist runs use the kit's cell models without timing. The kit models the RVT cells only, so the netlist copy points its LVT and SLVT instances at the RVT models, which have the same functions. On a small stitched test block, one chain flop whose clock was delayed by six extra buffers still shifted correctly, so deeper clock branches do not shorten a chain in this zero-delay simulation.

The scan check runs in shift mode (``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns in phase, resets inactive). A pseudo-random bit enters every chain each cycle. After the longest chain's length plus 64 cycles, each chain must have put out at least 64 bits, each equal to the bit sent its length earlier, inverted for an odd length because every SDFH flop drives the chain from QN. The chain table must name chains 0 to 8 and exactly as many flops as the netlist has scan flops.

The netlist figures (``scripts/netlist_figures.py``) count the instances that hold repair inserted (``hold*``) in four classes, tracing each through other hold buffers and the scan stitch's port buffers (``*_buffer``). A hold buffer that reaches an SI pin is on a shift path. The script also counts the buffers and inverters of the ``scan_en`` and ``test_mode`` trees, with the pins they reach and their depth. The record Power recovery: assertion start and hold figures gives the classes.

The leakage check (``scripts/leakage.tcl``) sums the SS Liberty leakage of every instance by threshold voltage. Taps, fillers and decaps have no Liberty cell and are counted apart, and any other instance without one fails the check (record Leakage recovery).

The port hold check (``scripts/port_hold.tcl``) reads the DEF with the parasitics that sign-off extracted for FF and the functional constraints as sign-off reads them. It reports the least hold slack from each group of input ports (CSI, ``det_tready``, ring and ``scan_in``) and holds every group to +10 ps, the hold margin that the layout stages give the inputs of both clocks. Until release 1.1 it held the CSI group alone, to its +6.3 ps of release 1.0, and the ring inputs ended at +5.0 ps unchecked (finding R-9, record Spare cells).

The spare check (``scripts/check_spares.tcl``) finds the spares by their names (``spare_NN_KIND_K``) and holds each group to the specification's table of kinds, counts and masters. A group that lacks a kind does not count for the reach. The reach is measured from each standard cell's centre to the nearest point of a full group's outline, over every instance that is not a macro, a spare, a tap, a filler or a decap. A gate input passes when the group's own ``TIELOx1`` drives its net, and an output when it has no net or a net without other pins. A flop passes when its clock pin traces back through the tree's buffers and clock gates to ``clk`` or ``ring_clk``, its D is on the group's tie, and a walk from the ``scan_in`` ports along the SI pins reaches it.

The VT share counts standard cells by their threshold suffix and leaves taps, fillers and decaps out, which can only raise it. The M7 check reads signal wires and vias, special wires and vias, pins, and any cell or macro whose view has M7 shapes (none in this kit), the last by its whole outline. Wires on the tracks beside a reserved one pass, because the track pitch already gives them M7 spacing.

Clock limits
------------

The specification sets the bounds of the clock trees. Skew may reach 10% of the core period (89 ps). At 300 ps of insertion delay the 5% late and early derates on two branches cost at most 30 ps, about the 27 ps setup uncertainty. Both limits apply to both clocks at both corners. The figures are taken without derates, from the rising-edge arrival at every register clock pin and every SRAM clock pin (which ``all_registers`` misses).

Results
=======

The figures below are from the build of release 1.1, whose layout is that of commit a13bfc6, the same byte for byte as those of 2dea5a6 and 28f9a3c (record Power and area recovery). Every check ran on the final layout with the flow and scripts of a13bfc6 and passed, and its log stands in ``build/albion_ade/checks/`` or, for the views, in ``build/albion_ade/views/work/``. ``check-vt`` writes no log, so its figure was read again by running ``scripts/check_vt.py`` on the same final DEF. The port hold check read the FF parasitics of the whole sign-off run on that layout.

===================== ===================================================== ==============================================================================
check                 database                                              result
===================== ===================================================== ==============================================================================
check-reset-x         RTL                                                   pass, 306 core and 25 ring samples, the core outputs X before reset
check-reset-x         synthesized netlist                                   pass, the same samples
check-vt              final DEF                                             pass, SLVT 4.7% of 47,356 cells (LVT 7,338, RVT 37,813, SLVT 2,205)
check-slices          final DEF                                             pass, 872 sites, worst 0.000 um
check-m7              final DEF                                             pass, 1,080 blocked tracks, 9,082 M7 shapes clear
check-floorplan-final final DEF                                             pass, 32 checks, chains of 10,150 scan flops unbroken, 10,150 of 10,150 SE pins on ``scan_en``
check-clocks          final DEF with extracted parasitics                   pass, figures below
check-scan            final netlist                                         pass, chains of 1,242 or 1,243 flops (0 to 7) and 207 (8)
check-views           views of the final database                           pass, 34 checks in five sessions
netlist-figures       final netlist                                         pass, 96 hold buffers on shift paths and 1,582 in all, ``scan_en`` tree 536 cells, 20 deep
leakage               final DEF                                             pass, 265.3 uW at SS (LVT 72.9, RVT 63.1, SLVT 129.3 uW), SRAMs not counted
check-port-hold       final DEF with sign-off's FF parasitics               pass, CSI +39.7 ps, ``det_tready`` +31.0 ps, ring +5.0 ps, ``scan_in`` +28.2 ps
===================== ===================================================== ==============================================================================

Clock figures, in ps, without derates:

======== ====== =============================== ==============================
clock    corner insertion                       skew
======== ====== =============================== ==============================
clk      SS     234.3 to 262.2                  27.9
clk      FF     139.4 to 158.5                  19.1
ring_clk SS     71.9 to 74.2                    2.3
ring_clk FF     42.1 to 43.7                    1.6
======== ====== =============================== ==============================

::

   pass  clk skew ss: 27.9 ps over 9960 pins, limit 89 ps (earliest u_power.square_q[19]$_DFF_P_/CLK, latest g_lane[0].u_lane.tag_out[8]$_DFF_P_/CLK)
   pass  clk insertion ss: 234.3 to 262.2 ps, limit 300 ps

The lines of the three new checks::

   pass  netlist-figures: hold buffers on shift paths 96, at most 500
   pass  netlist-figures: hold buffers 1582, at most 2000
   leakage: ss standard_cells_uw 265.3 L_uw 72.9 R_uw 63.1 SL_uw 129.3 sram_uw 902.3 cells_L 7338 cells_R 37813 cells_SL 2205
   pass  leakage: 265.3 uW of standard cells at SS, limit 278.7 uW
   port-hold: FF csi 39.7 ps from csi_tdata[12]
   pass  csi hold: 39.7 ps at FF, at least 6.3 ps
   port-hold: FF det 31.0 ps from det_tready
   port-hold: FF ring 5.0 ps from ring_in_data[43]
   port-hold: FF scan 28.2 ps from scan_in[2]

The routed tree keeps 37.8 ps of the insertion limit at SS, and its skew at SS is 27.9 ps against 18.5 ps in release 1.0. Before the layout was committed, a trial run of the stitch, clock-tree, route and finish stages on a slightly larger netlist (46,245 cells) had 240.0 to 292.2 ps and 52.2 ps of skew at SS, with an SRAM clock pin latest, and the placement estimate at the tree stage of that trial was 57.8 ps over the insertion limit, so the check is meant for the routed database.

Base layout of release 1.2
--------------------------

``make checks`` passed every check on the base layout of release 1.2 (commit 610ffe1, record Spare cells), with ``PORT_HOLD_SPEF`` on the FF parasitics of its own sign-off slack run. The lines of the new and changed checks::

   pass  netlist-figures: cell area without spares, fill and taps 7536.6 um2, at most 7600 um2
   leakage: ss spares_uw 3.6 spare_cells 571 with_spares_uw 243.0
   pass  leakage: 243.0 uW of standard cells with the spares at SS (3.6 uW of spares), limit 278.7 uW
   pass  ring hold: 21.2 ps at FF, at least 10 ps
   pass  spare kinds: 27 groups, each with all 9 kinds
   pass  spare reach: 47367 standard cells, farthest 24.6 um from a full group (_67600_), limit 30.0 um
   pass  spare area: 571 cells of 62.48 um2, limit 151 um2
   pass  spare gates: 486 gates, every input on its group's tie, every output open
   pass  spare flops: 58 flops (54 on clk, 4 on ring_clk), D on the tie, each in a chain

Bad inputs
==========

Each check was seen to fail once on a bad input, made by editing a copy of the named file. The rows of the netlist figures, the leakage check, the port hold check and the chain rules of the floorplan check come from the records Power recovery: assertion start and hold figures, Leakage recovery, Power and area recovery and Scan chains ordered by the clock tree, which give how each input was made.

===================== ========================================================================================== ==================================================================
check                 bad input                                                                                  result
===================== ========================================================================================== ==================================================================
check-reset-x         ``ade_ingest.sv`` with ``csi_tready`` keeping its own value in reset                        ``csi_tready is x at 27.652 ns, core domain``, ``reset-x: FAIL, 47 unknown samples``
check-reset-x         synthesized netlist with D of ``u_ingest.csi_tready`` tied to its own QN                     ``reset-x: FAIL, 306 unknown samples``
check-vt              placed DEF with every RVT cell renamed to its SLVT twin                                    ``FAIL  vt: SLVT 82.5% of 40079 cells, limit under 28%``
check-slices          placed DEF with ``u_corner_turn.rd_stage[0]`` moved 1.108 um east                          ``FAIL  sliced registers on site: 1 beyond 1.0 um, worst 1.108 um``
check-m7              placed and trial routed DEF, an M7 segment added on the track at x = 0.400 um              ``FAIL  M7 reservation kept: signal wire 1 on or beside 1052 reserved tracks``
check-m7              trial routed DEF without the blockage of that track                                        ``FAIL  M7 blockages: 1057 of 1058 reserved tracks``
check-clocks          placed DEF, which has no clock tree                                                        ``FAIL  clk skew ss: 14970.4 ps over 9119 pins, limit 89 ps``
check-scan            trial routed netlist with SI of chain 3, position 500 tied to its own QN                   ``scan: chain 3, 1156 flops, 65 bits compared, 65 wrong``
check-scan            chain table with the last flop of chain 0 listed in chain 1                                chains 0 and 1 fail with 40 and 31 of their bits wrong
check-floorplan-final final DEF with CLK of chain 0, position 600, moved to the ``ring_clk`` leaf net of chain 8  ``FAIL  chain clocks: chain 0 on clk and ring_clk``
check-floorplan-final final DEF with the tails of chains 0 and 1 swapped after positions 600 and 610              ``FAIL  chain lengths: flops a chain, at most one apart on each clock: clk 1233 to 1252, ring_clk 207 to 207``
check-floorplan-final final DEF with ``u_cfg_sync.u_cfg_req.meta`` taken out of chain 5 and put at its end        ``FAIL  chain ends: ending on a synchronizer flop: chain 5 on u_cfg_sync.u_cfg_req.meta$_DFF_P_``
netlist-figures       final netlist of release 1.0                                                               ``FAIL  netlist-figures: hold buffers on shift paths 2914, at most 500`` and ``FAIL  netlist-figures: hold buffers 5090, at most 2000``
netlist-figures       copies of that netlist cut short, naming a cell in no LEF, holding an ``assign``,          one ``FAIL`` line and exit status 1 on each copy
                      leaving the input of a hold buffer unconnected, or holding a character outside Verilog
leakage               a DEF that does not exist                                                                  ``FAIL  read ...: no such file``, exit 1
leakage               the final DEF cut off at 30 MB                                                             ``FAIL  read ...: ODB-0421``, exit 1
leakage               the RVT sequential Liberty left out of the list                                            ``FAIL  liberty: 9849 instances without a Liberty cell``, exit 1
leakage               ``LEAKAGE_LIMIT_UW=200`` on a DEF of 241.7 uW                                              ``FAIL  leakage: 241.7 uW of standard cells at SS, limit 200 uW``, exit 1
check-port-hold       ``CSI_HOLD_PS=50`` on the layout of d211e03, whose CSI inputs have +39.7 ps                the CSI item of release 1.1 fails, exit status 1
check-port-hold       a parasitics file that does not exist                                                      ``FAIL  read``, no such file, exit status 1
check-port-hold       final DEF of release 1.1 with the FF parasitics of its sign-off run                        ``FAIL  ring hold: 5.0 ps at FF, at least 10 ps``, exit status 1
netlist-figures       final netlist of 610ffe1 with 1,000 unconnected ``BUFx2`` instances added                  ``FAIL  netlist-figures: cell area without spares, fill and taps 7609.5 um2, at most 7600 um2``
leakage               ``LEAKAGE_LIMIT_UW=241`` on the final DEF of 610ffe1, 239.4 uW without the spares          ``FAIL  leakage: 243.0 uW of standard cells with the spares at SS (3.6 uW of spares), limit 241 uW``
check-spares          final DEF of 610ffe1 without group 13 (the chain joined across its two flops)              ``FAIL  spare reach: 47367 standard cells, farthest 36.6 um from a full group (_57018_), limit 30.0 um``
check-spares          final DEF of 610ffe1 without the four NAND2 of group 05                                    ``FAIL  spare kinds: 27 groups; group 05: nand2 0 of 4``
check-spares          final DEF of 610ffe1 with A of ``spare_08_nand2_1`` moved from the tie to net ``_00001_``  ``FAIL  spare gates: 1 faults: spare_08_nand2_1/A not on the tie of group 08``
===================== ========================================================================================== ==================================================================

The same register moved 0.882 um passed. An M7 segment 40 nm beside the reserved track, within spacing, failed, and one on the next track (x = 0.464 um) passed.

Floorplan check on the routed layout
====================================

The floorplan and scan check (``scripts/check_floorplan.tcl``) was written for the placed design, which CI holds to it with ``check-floorplan``. On a routed DEF it passed its first 25 checks and then stopped in the check of wiring above M7, which asked each net's wire for a list of shapes that the database does not give in Tcl::

   Error: check_floorplan.tcl, 247 Invalid method. Must be one of: ... getShape getSegment ...

A placed DEF has no routed nets, so CI never reached that call, and the layout that is handed over was not held to the pin sides, macro places and orientations, keep-outs, utilization and routing layers. The make target's filter also looked for ``error`` in lower case and would not have shown the message.

The check now walks every wire with the database's path iterator, as ``check_m7.tcl`` does, and takes a via by its top layer. Shapes of the supply nets above M7 are the grid on M8 and M9 and pass. Any shape of another net above M7, routed or special, fails, and so does a signal pin above M7. The two M7 reservation checks were taken out of the script, because ``check_m7.tcl`` makes them more fully (vias, pins and cell views included). ``check-floorplan`` now runs both scripts on the placed design. ``check-floorplan-final`` runs the floorplan script on ``CHECK_DEF``, the final DEF by default, as part of ``make checks``, where ``check-m7`` already holds the final DEF to the reservation. The utilization is still the floorplan DEF's cell and macro area over the checked DEF's core, so on the final DEF it holds the routed core to the starting utilization.

The runs below are on the layout of a clean ``make signoff`` of commit 402fa0e, which gave SIGNOFF PASS, each in under 15 seconds.

==================================== ================================================ ================================================
check                                before                                           after
==================================== ================================================ ================================================
floorplan check, placed DEF          30 passed, chains not stitched                   28 passed, chains not stitched
M7 reservation, placed DEF           in the floorplan check                           ``check_m7.tcl``, 2 passed, 3,040 M7 shapes
floorplan check, final DEF           25 passed, then the error above                  29 passed, 0 failed
M7 reservation, final DEF            ``check-m7``, 2 passed                           unchanged, 9,551 M7 shapes
==================================== ================================================ ================================================

On the final DEF::

   pass  pin sides: 224 signal pins on their edges
   pass  upper layers: 891407 signal shapes on M7 and below, 1546 supply shapes above it
   pass  scan chains: 9 chains hold 10150 of 10150 scan flops, broken: none
   29 passed, 0 failed

Each bad input below is a copy of ``final.def`` in the build folder, checked with ``make check-floorplan-final CHECK_DEF=COPY``. Each gave 28 passed, 1 failed and a failing make.

======================================================================== ================================================================
bad input                                                                result
======================================================================== ================================================================
first M7 segment of the ``NETS`` section (net ``_00633_``) put on M8      ``FAIL  upper layers: signal metal above M7: net _00633_ 1``
``det_tvalid`` placed at x = 0.042 um on the west edge, not 207.318 um   ``FAIL  pin sides: det_tvalid on west, expected east``
pin shape of ``det_tvalid`` on M8 instead of M4                           ``FAIL  upper layers: signal metal above M7: pin det_tvalid 1``
======================================================================== ================================================================

The copies were made with::

   awk '/^NETS /{n=1} /^END NETS/{n=0} n && !done && /NEW M7 \(/ {sub(/NEW M7/, "NEW M8"); done=1} {print}' final.def > m8_wire.def
   sed '/^    - det_tvalid + NET/,/PLACED/ s/PLACED ( 207318 94956 ) N/PLACED ( 42 94956 ) N/' final.def > west_pin.def
   sed '/^    - det_tvalid + NET/,/PLACED/ s/LAYER M4 /LAYER M8 /' final.def > m8_pin.def

A missing DEF gives ``FAIL  read ...: no such file``. Signal wiring on M1 is not judged, because the target allows M1 to M7.

Three items on the chain rules came later (one clock a chain, equal lengths within a clock, no chain ending on a synchronizer flop), so the check now makes 32 items on the final DEF. On the placed DEF the chains are not stitched yet, and it passes 28.

Scan enables through clock inverters
------------------------------------

On the candidate layout of release 1.1 the scan enable item failed, because it found only 9,708 of the 10,150 SE pins driven from ``scan_en``. The check traced each SE pin back through buffers, inverters and delay cells but not through the kit's clock inverters, and the ``scan_en`` tree that placement's repair built for that layout holds 18 CKINVDC cells. Both of the script's back traces, the one to a net's source and the one to a flop's clock, now pass CKINV cells too. The first also serves the chain items and the second the chain clock item. The final DEF of the release 1.1 build reads 10,150 of 10,150 and passes all 32 items. No record shows the scan enable item failing on a damaged ``scan_en`` tree since the fix.

Open
====

The reset check applies both resets together from all X and does not repeat each reset alone, which the testbench's reset runs cover with known values. The scan check proves shift only, and the capture check below proves capture.

The netlist figures rely on the names that the flow gives (``hold*`` for the hold repair and ``*_buffer`` for the port buffers), so a hold buffer under another name would not be counted. The leakage check takes Liberty's leakage at SS alone, in which fill and decaps have none, and the SRAM leakage that it prints rests on the kit's abstract views and is an estimate. The port hold check runs only after a sign-off run, whose FF parasitics it reads, and it does not check that these were extracted from the DEF that it reads. It times FF alone.

Fast speed grade
================

``make fast-checks`` runs every check above on the fast grade's layout, with the grade's RTL, netlist, parasitics and views, and adds the drop-in check. Three checks take the grade's own figures: the clock check holds skew to 10% of the ``clk`` period that the constraints give (89 ps in the base, 78 ps in the grade), the floorplan check holds the grade's starting utilization under a ceiling of 56% in place of the base's 53% target (``UTILIZATION_MAX``), and the read-back of the views expects the grade's period (``CLK_PERIOD_PS``). The cell area ceiling of the netlist figures and the leakage ceiling are the 1.12 GHz grade's targets, so the grade's area and leakage are reported without them.

===================== ====================================================== ===========================================
target                input                                                  rule
===================== ====================================================== ===========================================
check-drop-in         DEF and the base's ``final.def``                       units, die area, every pin (net, direction, use, layer shapes, status, place and orientation, supply pins included) and every M7 blockage equal to the base's
===================== ====================================================== ===========================================

The drop-in check (``scripts/check_drop_in.py``) compares the two DEFs as text. It was seen to fail on copies of the grade's floorplan DEF with one pin moved by 288 nm (``csi_tdata[16]``), one pin on M6 in place of M4 (``det_tvalid``), one pin removed (``ring_in_valid``), one pin turned to FS, and the die 1.08 um taller with one reservation blockage moved, and it stops with a FAIL line on a missing file. The floorplan check failed on the grade with the ceiling set to 53%, and the read-back of the views failed on the grade's views with the base's period of 892.857 ps.

On the grade's layout at commit 1bc9fdd the drop-in check gave ``pass units``, ``pass outline: DIEAREA ( 0 0 ) ( 207360 140400 )``, ``pass pins: 226 pins against 226`` and ``pass M7 blockages: 1080 against 1080 in the reference, every one the same``. The other results are in the run record Fast speed grade.

Scan capture mode
=================

Two checks join every level's checks with the capture mode, and the read-back of the views gains a capture part (run record Scan capture mode).

================== ============================================================================= ========================================================================================================================================================================================================================================================================
target             input                                                                         rule
================== ============================================================================= ========================================================================================================================================================================================================================================================================
check-capture      routed netlist, chain table, synthesized netlist (and the change's spare map) ten patterns through all nine chains, eight captures on ``clk`` and two on ``ring_clk``, each clock's reset asserted in one; every compared bit equal to the synthesized netlist's next state, no unknown outside the memory shadow, every chain unloaded at full length
check-capture-hold DEF, sign-off's FF and SS parasitics, capture constraints                     least hold or removal slack from ``scan_en``, ``rst_n`` and ``ring_rst_n`` at FF and SS, none below 0 ps
================== ============================================================================= ========================================================================================================================================================================================================================================================================

The capture check (``scripts/capture_inputs.py`` with ``tb/scan_capture_tb.sv``) was seen to fail with one flop's D input moved onto its neighbour's D net in a copy of the base's routed netlist (``CAPTURE_FAULT=4:449``: ``capture: FAIL, 1 chains wrong``). A first fault of that kind, on a flop whose clock gate no pattern opened, was not caught with three captures on ``clk``, and the check then took eight. It stops with a FAIL line when the memory shadow found in the two netlists differs, when a flop of the synthesized netlist has no place in a chain, or when a spare flop is neither tied nor mapped. The capture hold check is the port hold check with the capture constraints, both corners and the three inputs as its groups. It failed on the release 1.5 base, whose ring synchronizer had no delay cell (``FAIL  ring_rst_n hold: -17.0 ps at FF, at least 0 ps``). The capture part of the views' read-back failed on a copy of the change's views whose capture constraints had 300 ps of hold uncertainty (``FAIL  ff capture timing``, removal -265.4 ps at FF), and on views of the release 1.5 layout with the capture constraints added (removal -16.5 ps).

The capture check runs without delays and with both clocks in phase, so it checks the capture logic and not the protocol's windows. A flop behind a clock gate that no pattern opens is only seen to hold its value (128 to 412 flops by level). Primary outputs are not compared, and the four asynchronously cleared flops of the synchronizers, which are outside the chains, are not checked.

Square derivative, second revision
==================================

The revision adds three checks to the derivative's and changes one for every level (run record Square derivative, section Second revision). The leakage check applies the base's ceiling of 278.7 uW to the derivative, and failed release 1.6's final layout of it (``FAIL  leakage: 284.9 uW of standard cells with the spares at SS (4.3 uW of spares), limit 278.7 uW``). The drop-in check compares the derivative's placed layout in CI and its final layout in ``make square-checks`` with the floorplan rebuilt from release 1.6's frozen settings. It failed a copy of the derivative's floorplan with ``det_tdata[0]`` moved by one M5 track (``changed 1: det_tdata[0]``) and a floorplan built with the Doppler store 1.08 um west and the pins placed again (``changed 200``), and it passed the same store move with the pins copied. The slice check's new part holds every scripted lane register, the accumulators and the upper lanes' operand registers, inside its lane's tile and tier (``scripts/lane_tiles.tcl``). It failed an accumulator moved from lane 1 into lane 2, the same accumulator moved up into lane 3, a base accumulator moved from lane 2 into lane 3, and settings without ``design(upper_lane_gap)`` or a layout without the Doppler store (``no lane tiles``), and it passed on release 1.6's five layouts, where each lane is one column of the band. The lane density report (``make square-lane-density``) gives each tile's cell area and judges nothing.

The lane part holds only the scripted registers, so the lower lanes' operand registers and the units around the ring pins are not held to a tile. Each tier's bottom edge is taken at the bottom of the row that holds it, because the slice script fixes a register in the row that holds its target.

Reset-case testbench
====================

``make reset-cases`` and its ``eco-``, ``fast-`` and ``wide-`` variants run the two runs of the reset-case testbench in the simulator from the five start states of ``bench-random``, and pass a run only when its last line but one is ``BENCH PASS``, its exit status is 0 and no ``BENCH FAIL`` appears, because the simulator goes on after a failed assertion. On a copy of the tree with the RTL of commit 921431b, before the mend of the ring and of the assertions, ``make reset-cases BENCH_STARTS=1`` failed both runs (``reset-cases: FAIL commit_at_ring_reset.1``, ``reset-cases: FAIL capture_reset.1``), the first on the cube count that the lost commit's ``status_clear`` left standing and the second on ``a_step_arrives`` (run record Commit at a ring reset, capture reset).
