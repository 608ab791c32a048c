=========================
Albion-ADE build and test
=========================

Every level of ``albion_ade`` is built by make from the checkout and the installed tools. The project needs the installed ``signoff`` command, which is the project's sign-off, and the team's synthesis, layout, simulation and equivalence tools, listed with their versions and the steps that each runs in the README of ``tools/``. It also uses Verilator, OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (``$FLOW_HOME``, default ``/opt/orfs/flow``), and Python 3 with NumPy and pytest.

Stages are redone when their inputs change in content. ``build/`` may be a link to a scratch folder.

Repository
==========

================ ===============================================================================
folder           contents
================ ===============================================================================
``doc/``         specification, interface, design review table, integration notes, build and test
``rtl/``         SystemVerilog RTL, one module per file, under ``albion_ade``
``tb/``          self-checking testbench, the SRAM simulation models, the reset and scan benches
``model/``       bit-exact reference model, case generator and its self-test
``tests/``       generated cases (``tests/cases/``), written by ``model/gen_cases.py``
``eco/``         the saturation patch to the RTL, testbench, model and case generator, applied by the metal-only change and the fast grade, and the change's cones as spare gates
``constraints/`` SDC by mode (``func``, ``shift`` and ``capture``), and the fast grade's layout-only addition
``flow/``        layout flow library and stage scripts, in OpenROAD's commands
``scripts/``     the project's own checks, the layout picture and the density and congestion maps
``signoff/``     sign-off configuration and locked limits of each level
``runs/``        table of runs and a record of each run that decided something
``tools/``       everything that names the team's own tools
================ ===============================================================================

Continuous integration
======================

CI calls the README's test command, ``make ci``. It runs the reference model's self-test, the sign-off command's lock, design, testbench, coverage and mutant checks, synthesis, floorplan, scan swap and global placement, the floorplan and scan check, the early sign-off run on the placed design, and the equivalence check of the placed netlist against the RTL.

It also runs the lock, design and testbench checks of the metal-only change and of the fast grade, and the fast grade's flow through global placement with its floorplan and drop-in checks, early run and equivalence. For the square derivative it runs the lock and design checks (its design and testbench are the change's, whose checks run above), its flow through global placement with the floorplan check, the early run and the equivalence of its placed netlist. For the wide-bank derivative it runs the lock, design and testbench checks on its own sources, its synthesis and flow through global placement with the floorplan and drop-in checks, the early run and the equivalence of its placed netlist.

Make targets
============

===================== =======================================================================================================================================================
target                what it builds or checks
===================== =======================================================================================================================================================
``synth``             synthesized netlist, ``build/albion_ade/synth/albion_ade.v``
``place``             floorplan, scan swap, placement and spare cells, each stage saved under ``build/albion_ade/``
``gds``               scan stitching, clock trees and chain order, routing, fill, the capture ECO, threshold swaps, ``final.def``, ``final.v`` and ``final.gds``
``eco``               the metal-only change: patched copy of the sources, its synthesis, the spare mapping and the metal-only stage, ``build/albion_ade_sat/final.def``
``eco-gds``           the change's ``final.gds``
``views``             hand-off views of the change's layout in ``build/albion_ade_sat/views/``: GDS, LEF, netlist, SPEF, SDC of the three modes, SS and FF models, M7 reservation
``pictures``          pictures of the base's floorplan, placement and routing, and of the change's final layout
``vt-swap``           threshold voltage swaps by slack on the routed database, ``build/albion_ade/leakage/swaps.tsv``
``checks``            the project's own checks on the base: reset X, threshold share, sliced registers, M7, floorplan, clocks, scan shift and capture, hold buffers, leakage, port hold, capture hold, spares
``eco-checks``        the same checks on the change's layout, with its RTL and the spares that it took, and the read-back of the views
``signoff``           the five levels to GDS, the views, the five sign-off configurations one after the other and the project's checks on each layout
``equiv``             equivalence of a netlist with the RTL
``bench-random``      the twelve testbench runs from random start states (seeds 1 to 4 and all ones), outside CI
``eco-bench-random``  the same runs on the change's patched RTL and testbench, outside CI
``reset-cases``       the two runs of the reset-case testbench from the same start states, outside CI, also ``eco-``, ``fast-`` and ``wide-reset-cases``
``fast-sources``      the fast grade's sources: the patched copy with ``ADE_FAST`` and ``clk`` at 0.78125 ns, ``build/albion_ade_fast/design.json``
``fast-gds``          the fast grade from synthesis to ``build/albion_ade_fast/final.gds``, on the base's floorplan and pins (``fast-synth``, ``fast-place`` and the other stages alike)
``fast-views``        the fast grade's hand-off views in ``build/albion_ade_fast/views/``
``fast-checks``       the project's checks on the fast grade's layout, the drop-in check of its pins, outline and M7 reservation against the base, and the read-back of its views
``fast-bench-random`` the twelve testbench runs from random start states on the fast grade's RTL and testbench, outside CI
``square-gds``        the square derivative from the change's synthesized netlist to ``build/albion_ade_square/final.gds``, on its own floorplan (``square-place`` and the other stages alike)
``square-views``      the derivative's hand-off views in ``build/albion_ade_square/views/``
``square-checks``     the project's checks on the derivative's layout and the read-back of its views
``square-maps``       placement density and routing congestion maps of a saved stage (``MAPS_STAGE``, default ``place``), also ``maps`` for the base
``wide-sources``      the wide-bank derivative's sources: the patched copy with ``ADE_WIDE_BANKS``, the 256x256 wrapper and macro, ``build/albion_ade_wide/design.json``
``wide-gds``          the wide-bank derivative from its synthesis to ``build/albion_ade_wide/final.gds``, on its own floorplan with the base's pins (``wide-place`` and the other stages alike)
``wide-views``        the wide-bank derivative's hand-off views in ``build/albion_ade_wide/views/``
``wide-checks``       the project's checks on the wide-bank derivative's layout, the drop-in check against the base and the read-back of its views
``wide-bench-random`` the twelve testbench runs from random start states on the wide-bank derivative's RTL and testbench, outside CI
===================== =======================================================================================================================================================

Pictures
========

The picture in the README is the final layout of the metal-only change, the one that the hand-off views give (``build/albion_ade_sat/final.def`` of the release 1.8 run at commit 3346afb). It is drawn by ``scripts/layout_picture.tcl`` at a width of 560 pixels, as ``make pictures FLOW_IMAGE_WIDTH=560`` draws it into ``build/albion_ade_sat/finish/albion_ade.png``. Spare cells are too small to tell apart at this scale.
