=============================
Hand-off views of both modes
=============================

The hand-off views held the functional constraints only, so chip integration could not time the block in scan shift. The views are now written with the constraints of both modes, and ``make check-views`` reads back every view against the block's pins, outline, clocks and M7 reservation.

Cause and fix
=============

``make views`` wrote one constraints file, from the functional SDC, in the session that also writes the abstract and the M7 reservation. That session cannot read a second SDC, because the timer keeps the constraints it has read. The shift constraints are therefore read in a session of their own, in the same way: both corners loaded, the database of the final stage, the clock tree marked as built, the clocks propagated, and then ``write_sdc``. The port budgets of both files name the register nearest the mean clock arrival, so neither needs the helper script that the project's SDCs source.

Both sessions now set the mode as sign-off sets it. The functional view therefore holds ``scan_en`` and ``test_mode`` at 0 by case analysis, as sign-off's ``func`` mode does, and the shift view holds them at 1. Before this change the functional view left them free, as the layout stages do.

The check of the views stopped at the first missing file and judged neither the outline, nor the GDS, nor the clocks. It now reports every missing or empty view, holds the LEF's SIZE, the reservation's die area and the GDS outline to the frozen 207.36 x 140.40 um, reads the GDS pin labels against the LEF pin shapes, checks each mode's constraints for their ports, budgets, clocks and test control values, reads the clock pins of both models, and times the netlist with each mode's constraints. The GDS is read by a short reader in the check itself, because OpenROAD has none.

Run
===

The database is that of the base build, ``make signoff`` on main at commit 402fa0e, which gave ``SIGNOFF PASS albion_ade: 28 passed`` and passed every project check. Its build folder was copied and ``make views`` and ``make check-views`` were run with the scripts of commit 3dca43c. Writing the views took 13 s and the check 11 s, each tool run at four threads. The GDS, netlist, parasitics, abstract, reservation and both timing models came out identical to the base build's, and the functional constraints differ from them only by the two lines of case analysis::

   views: func constraints from albion_ade.sdc, 2 clocks
   views: 1080 reserved M7 tracks, 1080 M7 obstructions between them
   views: shift constraints from albion_ade_shift.sdc, 2 clocks
   views: ss model written
   views: ff model written

The lines of the check that are new with this change::

   pass  views present: 9 of 9 files with content
   pass  abstract outline: LEF SIZE 207.360 x 140.400 um, block 207.36 x 140.40 um
   pass  M7 reservation outline: DIEAREA 0.000 0.000 to 207.360 140.400 um against the LEF's SIZE
   pass  GDS outline: DIEAREA 0.000 0.000 to 207.360 140.400 um against the LEF's SIZE
   pass  GDS pin labels: 226 of 226 LEF pins labelled on their shapes
   pass  func constraints ports: 224 ports for 224 in the netlist
   pass  func port budgets: 224 of 224 ports with a minimum and maximum delay or a clock or reset bound
   pass  func clocks: clk 892.857 ps on clk, ring_clk 10000.000 ps on ring_clk
   pass  func test controls: case analysis scan_en 0, test_mode 0
   pass  shift constraints ports: 224 ports for 224 in the netlist
   pass  shift port budgets: 224 of 224 ports with a minimum and maximum delay or a clock or reset bound
   pass  shift clocks: clk 10000.000 ps on clk, ring_clk 10000.000 ps on ring_clk
   pass  shift test controls: case analysis scan_en 1, test_mode 1
   pass  ss model clocks: clock pins clk, ring_clk
   pass  ff model clocks: clock pins clk, ring_clk
   pass  netlist timing: SS setup 41.4 ps and hold 24.2 ps from the netlist, constraints and parasitics, finish stage 41.4 and 24.2 ps, limit 1 ps
   pass  functional timing: SS setup 41.4 ps and hold 24.2 ps with the test controls at 0
   pass  shift timing: SS setup 290.3 ps and hold 24.2 ps from the netlist, shift constraints and parasitics

The checks that were there before passed with the same figures as in the base build. The five sessions gave 11, 9, 9, 3 and 2 passed, none failed.

========================================= ================================== ==================================================
item                                      base build                         this run
========================================= ================================== ==================================================
constraints views                         ``func``, test controls free       ``func`` with both at 0, ``shift`` with both at 1
checks passed                             13                                 34 (every session also checks presence)
outline checked in                        none                               LEF, reservation DEF, GDS
GDS read back                             no                                 outline and 226 pin labels
shift timing from the views at SS         not possible                       +290.3 ps setup, +24.2 ps hold
functional timing from the views at SS    +41.4 ps setup, +24.2 ps hold      the same
========================================= ================================== ==================================================

Damaged views
=============

Each kind of damage was made on a copy of the views under ``build/albion_ade/damaged/`` and checked with ``make check-views CHECK_VIEWS=`` the copy. Every case ended with exit status 2 from make.

=================================================== ================================================================================================================================
damage                                              FAIL lines
=================================================== ================================================================================================================================
FF model removed                                    ``FAIL  views present: 8 of 9 files with content, albion_ade_ff.lib missing`` (in each of the five sessions)
parasitics emptied                                  ``FAIL  views present: 8 of 9 files with content, albion_ade.spef empty`` (in each session)
shift constraints removed                           ``FAIL  views present: 8 of 9 files with content, albion_ade_shift.sdc missing`` (in each session)
pin ``det_tlast`` removed from the LEF              ``FAIL  abstract ports: 223 ports for 224 in the netlist, missing det_tlast``
                                                    ``FAIL  GDS pin labels: 225 of 225 LEF pins labelled on their shapes, astray det_tlast (no pin)``
``det_tready`` made an output in the LEF            ``FAIL  abstract ports: 224 ports for 224 in the netlist, wrong or extra det_tready (output)``
LEF SIZE 207.36 x 141.48 um                         ``FAIL  abstract outline: LEF SIZE 207.360 x 141.480 um, block 207.36 x 140.40 um``, and four more lines
reservation DIEAREA 1.08 um wider                   ``FAIL  M7 reservation outline: DIEAREA 0.000 0.000 to 208.440 140.400 um against the LEF's SIZE``
GDS DIEAREA shape 1.08 um taller                    ``FAIL  GDS outline: DIEAREA 0.000 0.000 to 207.360 141.480 um against the LEF's SIZE``
GDS label ``det_tvalid`` renamed                    ``FAIL  GDS pin labels: 225 of 226 LEF pins labelled on their shapes, no label for det_tvalid, astray det_tvalix (no pin)``
``create_clock`` of ``ring_clk`` dropped (``func``) ``FAIL  func clocks: clk 892.857 ps on clk, ring_clk missing``
                                                    ``FAIL  func port budgets: 223 of 224 ports with a minimum and maximum delay or a clock or reset bound, none for ring_clk``
                                                    ``flow error: 205 patterns in the constraints match nothing``
``clk`` at the functional period (``shift``)        ``FAIL  shift clocks: clk 892.857 ps on clk, ring_clk 10000.000 ps on ring_clk, clk expected at 10000 ps on its own port``
                                                    ``FAIL  shift timing: SS setup -3513.6 ps and hold 24.2 ps from the netlist, shift constraints and parasitics``
reserved blockage at x = 0.192 um moved one track   ``FAIL  M7 reservation: 1080 blockages for 1080 reserved tracks (every third of 3240), 1 off a reserved track or short of the block height``
                                                    ``FAIL  M7 abstract: 1079 of 1080 reserved tracks open with M7 spacing to the obstructions, 1 of 1080 openings without exactly one reserved track``
=================================================== ================================================================================================================================

Not checked
===========

The GDS is read for its outline and pin labels only. Its shapes are not compared with the DEF, and the SRAM cells in it are empty. Pin directions cannot be seen in the GDS. The shift view is timed at SS in the router's timer and only has to be met, because no stage times the shift mode to compare with. The timing models are of the functional constraints with the test controls free, and no shift model is written. Capture (``scan_en`` at 0 with ``test_mode`` at 1) has no constraints and was not timed. The models' area (15,825 um2) is that of the cells and macros, not the outline, and is not checked. The parasitics are read back only through the netlist timing.
