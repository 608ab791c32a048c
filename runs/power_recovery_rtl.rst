================================================
Power recovery: assertion start and hold figures
================================================

Release 1.1 recovers power and area on the frozen RTL of release 1.0. This part of its record covers two changes that leave the netlist as it is: the edge count that starts the RTL assertions now stands in one module (finding R-8), and a script reads the hold buffers and the test control trees off the final netlist, so that the layout work can be measured against its targets.

Assertion start in one module (R-8)
===================================

Nine modules (``ade_doppler_store``, ``ade_power``, ``ade_cfg_sync``, ``ade_sequencer``, ``ade_ingest``, ``ade_corner_turn``, ``ade_broadcast``, ``ade_cfar`` and ``ade_det_out``) each held their own copy of the two-bit count that keeps the RTL assertions off until reset has acted (record Testbench coverage and mutants, section Random start states). The count is now the module ``ade_check_start`` in its own file, listed in ``design.json`` and in the specification's table of units. Each of the nine modules instantiates it as ``u_check_start`` on its own clock (``ring_clk`` in ``ade_cfg_sync``, ``clk`` elsewhere), inside the ``ifndef SYNTHESIS`` block where the count stood. The count, its reset value of zero and its mark of three are those of before.

The module file itself carries no ``ifndef SYNTHESIS``. A first version wrapped the whole file in one, and the sign-off design check failed on it, because outside assertions no tool may read other code than another::

   FAIL  design       13 of 14 items passed, 19 s
           fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/ade_check_start.sv:1 `ifndef SYNTHESIS

Synthesis now reads the module and builds nothing from it, because only code under ``ifndef SYNTHESIS`` instantiates it.

Netlist and equivalence
-----------------------

Before the change, the synthesized netlist and the final netlist of the release 1.0 build were copied aside. ``make synth`` at 3eb9125 wrote a netlist that ``cmp`` finds equal, byte for byte, to the copy (42,652 cells, 10,154 registers, area 14,343.4, as before). ``make equiv`` with ``EQUIV_NETLIST`` set to the copy of the release final netlist proved it equal to the new RTL, and so did ``make equiv`` on the new synthesized netlist::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

No layout stage ran again, since the synthesized netlist, the first stage's input, did not change.

Testbench
---------

``signoff run signoff/albion_ade.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/rtl`` at 3eb9125 gave SIGNOFF PARTIAL with all five checks passing::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 330 s

The default draw of mutants is that of 944432e, with the same three control survivors (``map_ce``, ``tone == 0`` in ``map_wait`` and ``!final_row`` in CFAR). No mutant falls in the new module. The line and branch counts fall by the eight copies of the count that are gone, four lines and two branches each.

=================================== ================================ ================================
figure                              944432e (nine copies)            3eb9125 (one module)
=================================== ================================ ================================
lines                               940 of 940 (100%)                908 of 908 (100%)
branches                            376 of 376 (100%)                360 of 360 (100%)
mutants, default draw, all modules  30 of 30                         30 of 30
mutants, default draw, control      17 of 20                         17 of 20
twelve runs (``rtl_simulation_s``)  11.3 s                           9.5 s
``make -j 4 bench-random``          60 of 60                         60 of 60, about 9 minutes
=================================== ================================ ================================

The count was seen to do its job. Copies of the RTL of 3eb9125 in the build folder, each with one change to ``checks_on``, ran ``make -j 4 bench-random BENCH_STARTS="1 2 3 4 ones" BENCH_TESTS="ring_reset core_reset"``:

======================================== ================ ==============================================================
``checks_on``                            runs that failed first failure
======================================== ================ ==============================================================
``1'b1`` (assertions on at once)         10 of 10         BENCH PASS, then exit status 1 from the assertions
``check_edges >= 2'd1``                  10 of 10         the same assertions, at the first ``clk`` edge (447 ps)
``check_edges >= 2'd2`` (one edge early) 0 of 10          none
======================================== ================ ==============================================================

The failing runs end as described in the record Testbench coverage and mutants (section Random start states). From seed 1 both runs give::

   ERROR: rtl/ade_broadcast.sv:68: [ProcAssertFail] concurrent assertion failed
   ERROR: rtl/ade_cfar.sv:459: [ProcAssertFail] concurrent assertion failed
   bench-random: FAIL ring_reset.1

Across the ten runs the assertions that fired were ``a_stall_arrives``, ``map_done_when_free``, ``load_row_free``, ``a_pending_overwrite``, ``a_map_shared``, ``a_queue_drained`` and ``start_when_idle``. The copy that releases the assertions one edge early passes, because the testbench drives ``rst_n`` low before the first edge. The last edge of margin is kept for a reset that is already low at time zero, which no run applies.

Hold buffer figures of the netlist
==================================

``scripts/netlist_figures.py`` reads a flat netlist, with the pin directions of the kit's LEF views, and counts the hold buffers that the hold repair inserted (instances named ``hold*``). Each one is traced back through other hold buffers and the port buffers of the scan stitch (``*_buffer``) to its driver, and forward through hold buffers to its loads. It then falls in one of four classes.

=============== ====================================================================================
class           hold buffers
=============== ====================================================================================
shift, QN to SI driven by a flop's QN, and every load is a scan input (SI)
shift, shared   every other one with an SI among its loads
functional      no SI load, driven by a cell
input port      no SI load, driven by an input port
=============== ====================================================================================

The first two classes are the hold buffers on shift paths. In the release 1.0 netlist the shared class holds 72 buffers whose net also feeds logic, 22 behind a buffer or inverter that the resizer added (``rebuffer*``), and 13 on the paths from the ``scan_in`` ports. The script also counts the hold buffers by cell, and the buffers and inverters of the ``scan_en`` and ``test_mode`` trees with the pins they reach and the most of them between the port and a pin. It prints one ``figure NAME VALUE`` line per figure and fails (exit status 1) above 500 hold buffers on shift paths or 2,000 in all, or on a netlist that it cannot read. ``make netlist-figures`` runs it on ``build/albion_ade/final.v`` and is part of ``make checks``.

On the final netlist of the release 1.0 build (``make netlist-figures`` at 42b0fba, before any layout change of release 1.1) it gives the figures below and fails on both targets. This is the expected first failing input, and ``signoff/pending`` lists the miss.

================================== ================================================ ==========
figure                             release 1.0                                      target
================================== ================================================ ==========
hold buffers, shift, QN to SI      2,807
hold buffers, shift, shared        107
hold buffers, functional           2,002
hold buffers, input port           174
hold buffers on shift paths        2,914                                            500
hold buffers in all                5,090 (4,215 BUFx2, 875 BUFx4)                   2,000
``scan_en`` tree                   794 buffers and inverters, 10,191 pins, 14 deep
``test_mode`` tree                 4 buffers and inverters, 4 pins, 3 deep
================================== ================================================ ==========

::

   FAIL  netlist-figures: hold buffers on shift paths 2914, at most 500
   FAIL  netlist-figures: hold buffers 5090, at most 2000

The script was also seen to fail, each time with one FAIL line and exit status 1, on copies of that netlist that were cut short, that named a cell in no LEF, that held an ``assign``, that left the input of a hold buffer unconnected, or that held a character outside Verilog. A copy in which all but 508 hold buffers were renamed passed both targets (288 on shift paths) with exit status 0.

Open and not checked
====================

* The testbench cannot tell the mark of three from a mark of two, as shown above. The edge it keeps in reserve covers a reset that is low from time zero, which no run applies, and the testbench is locked.
* The gate-level check (``gatesim``) was not run, because neither netlist changed.
* ``netlist-figures`` relies on the names that the flow gives (``hold*`` for the hold repair and ``*_buffer`` for the port buffers). A hold buffer under another name would not be counted.
* The targets of the figures are not met. They stand until the layout work of release 1.1 lands.
