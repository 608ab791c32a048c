================================
Testbench coverage and mutants
================================

The top-level testbench already met the coverage and mutant bars at commit 0b2dd25. It left two coverage points unreached and four mutants alive, and one of those mutants showed a real gap, because no run ever stalled CFAR at the end of a cube. The testbench was changed to close both coverage points and that gap, and the other survivors were shown to change no output.

Every figure comes from ``signoff run signoff/albion_ade.toml --only design,bench,coverage,mutants`` on four cores. The RTL changed twice during this work. The CFAR pipeline grew from five to six stages (ace0871), and ``LANES`` went from 4 to 5 (53df577). The before figures are from the RTL and testbench of 0b2dd25, and the after figures from the RTL of 53df577 with the new testbench.

Results
=======

========================================= ===================== =====================
figure                                    before                after
========================================= ===================== =====================
lines                                     893 of 895 (99.78%)   904 of 904 (100%)
branches                                  358 of 360 (99.44%)   358 of 358 (100%)
mutants, all modules                      29 of 30              30 of 30
mutants, control logic                    17 of 20              17 of 20
twelve runs (``rtl_simulation_s``)        11.7 s                10.0 s
========================================= ===================== =====================

Before::

   pass lines: 99.777 % (at least 90), 893 of 895 covered; not rtl/ade_sequencer.sv:134, rtl/ade_sequencer.sv:135
   pass branches: 99.444 % (at least 90), 358 of 360 covered; not rtl/ade_reset_sync.sv:26 (cond_then), rtl/ade_sequencer.sv:134 (if)
   note: survivor 30 (all): rtl/ade_cfar.sv:341: u_cfar.enable stuck at 1 as the condition of 'end else if (enable) begin', in the logic of u_cfar.s3_end
   note: survivor 91 (control): rtl/ade_power.sv:219: u_power.map_ce stuck at 1
   note: survivor 97 (control): rtl/ade_sequencer.sv:79: 'tone == '0' stuck at 1 in 'beam && tone == '0', in the logic of u_sequencer.map_wait
   note: survivor 107 (control): rtl/ade_cfar.sv:176: '!final_row' stuck at 1, in the logic of u_cfar.advance

After::

   pass lines: 100 % (at least 90), 904 of 904 covered
   pass branches: 100 % (at least 90), 358 of 358 covered
   pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: survivor 91 (control): rtl/ade_power.sv:219: u_power.map_ce stuck at 1
   note: survivor 98 (control): rtl/ade_sequencer.sv:79: 'tone == '0' stuck at 1 in 'beam && tone == '0', in the logic of u_sequencer.map_wait
   note: survivor 108 (control): rtl/ade_cfar.sv:177: '!final_row' stuck at 1, in the logic of u_cfar.advance

No ``[[coverage.exclude]]`` or ``[[mutants.keep]]`` entry was needed.

CFAR stall at the end of a cube
===============================

CFAR stalls only when it must push a detection and the four-entry FIFO is full. While stalled, the end flag of the cube stands somewhere in the pipeline behind the detection being pushed. With the load enable stuck on the end bit of stage 3, a stall with the end flag in stage 3 loses it, so ``det_tlast`` never comes and the next cube never starts. A stall with the end flag in stage 2 repeats it instead, which sends one beat too many. No run filled the FIFO near the end of a cube. The random sink is ready in 60% of cycles, which is faster than CFAR finds detections, and the long hold of the ``backpressure`` run stops CFAR at its first detections.

The random sink is now held for 1,000 cycles when nine, eight and seven detections of a cube remain, and takes one beat between the holds. The output register, the FIFO and the detection that CFAR holds back take six beats, so the holds stop CFAR on each of the last three detections in turn. The ``random`` run uses this on every cube, and the ``backpressure`` run on its second cube. The windows of ``random`` at tags 34 to 38 also detect cell 510, which puts the end flag closer to the output. The run therefore commits configuration 1 only after the second cube has started and pauses the stream before snapshot 39 until then, so the second cube is one of these windows (tag 37 or 38 in every run so far). The actions file places that commit before snapshot 34, but its timing is free.

The CFAR change moved the draw, so this mutant is no longer drawn. The same fault was made by hand in a copy of the six-stage CFAR (stage 3 end bit loaded in every cycle). The ``random`` run fails on it, and every run of the old testbench passes::

   BENCH FAIL random: segment 0 cube 1 (tag 32) matches no configuration: configuration 0: detection of cell 511 missing (235 beats). ...

Coverage
========

The two points missed were a ``cube_hop`` above 32 and the ``test_mode`` arm of the reset synchronizer. The ``hop32`` run now commits ``cube_hop`` = 63 once the first cube has started, and the tags of the first two cubes must still be 32 apart. At the end of the ``min_reset`` run, both resets are applied with ``test_mode`` high under traffic on both ports. In that mode the ports must be in reset from the first edge after the fall up to the rise, ``csi_tready`` must be high on the first edge after the rise with a beat waiting, and the beat must be taken on the second edge.

Checks seen to fail
===================

Each new check was run once against a copy of the RTL with the fault below, with the final testbench.

================================================== ============ =======================================================================
fault                                              run          first failure
================================================== ============ =======================================================================
CFAR stage 3 end bit loaded in every cycle         random       detection of cell 511 missing, cube 1 matches no configuration
``test_mode`` ignored by the reset synchronizer    min_reset    ``csi_tready`` high during core reset
``cube_hop`` above 32 not limited                  hop32        cube tags 32 and 95 are not 32 commits apart
================================================== ============ =======================================================================

Survivors that no input reaches
===============================

The three survivors of the default draw change no output under any input. Each was also made by hand in a copy of the RTL, and all twelve runs still pass, as expected.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reason
   * - power unit ``map_ce`` stuck at 1
     - The map macro also reads in idle cycles. Its read data is taken only by ``map_stage`` in the read-modify-write cycle and by the CFAR load row when ``fill`` is high, so the extra reads are never used.
   * - sequencer ``tone == 0`` in ``map_wait`` stuck at 1
     - Every beam pass then waits for ``map_free`` at its first step. ``map_free`` falls only at ``map_done``, after B(15), and B(0) of the next cube waits for it to rise again, so it is high at the start of every later beam pass of that cube.
   * - CFAR ``!final_row`` in ``advance`` stuck at 1
     - The last cell of the final row then also advances. ``row_count`` goes from 36 to 37, and ``read_word`` and ``fill_count`` are set to 0, which they already are. Nothing reads them again before ``start`` clears them, so the term is redundant.

Two more draws (``--seed 2`` and ``--seed 3``) were run with the final testbench to look for other gaps. Draw 3 caught 30 of 30 and 17 of 20, and its three survivors change no output either: ``rd_req`` stuck at 1 in ``map_ce`` (idle map reads), and a lost reset of lane 4's ``step_enable`` and of the CFAR ``beam`` counter, both of which are loaded before use. Draw 2 caught 28 of 30 and 20 of 20:

* ``generate_row[1]`` inverted in lane 4's Q adder, at the node of bit 35. A copy of the adder with each row-2 input inverted in turn failed the testbench for every bit except this one. The prefix of bit 35 feeds no carry, because the sum drops the carry out, so this node is dead logic.
* ``pending_tag[6]`` inverted whenever ``map_done`` is low. This matters only when a map is finished while CFAR still sends the previous cube. The last hold of the first two cubes of ``random`` now lasts a whole cube, so that case happens twice in that run. The mutant flips the tag only when the finished map waits an odd number of cycles, and both waits were even, so it survives. A test cannot choose the parity of that wait.

Random start states
===================

The testbench was built with ``--x-initial unique`` and run with ``+verilator+rand+reset+2`` and seeds 1 to 30, and once with ``+verilator+rand+reset+1`` (all ones). All 372 runs passed the testbench's own checks. RTL assertions still fire before the reset synchronizers have acted, because their ``disable iff`` uses the synchronized reset, which is random for the first two edges of each clock. With seed 11, ``a_queue_drained`` (ade_power.sv) fails at 0 ns and ``a_stall_arrives`` (ade_broadcast.sv) at 1 ns, and the run stops there. Across the 30 seeds, ``a_stall_arrives``, ``a_map_shared``, ``a_queue_drained``, ``load_row_free`` and ``map_done_when_free`` fire on the first two ``clk`` edges, and ``start_when_idle`` (ade_cfg_sync.sv) on the first ``ring_clk`` edge. All ones adds ``a_pending_overwrite`` (ade_ingest.sv). Seeds 4, 5, 6, 8, 10, 13, 14, 17, 21, 22, 24, 25, 26, 27 and 29 fire none. The sign-off bench check starts from zeros, and the mutant and gate-level runs have no assertions, so none of them shows this.

Run times
=========

============== ==================== =============================
run            simulated time (us)  wall time in sign-off (s)
============== ==================== =============================
workload       181                  1.4
random         179                  1.4
clutter        108                  0.8
config         108                  0.7
framing        108                  1.1
saturation     108                  0.6
hop32          151                  0.8
core_reset     160                  1.2
ring_reset     56                   0.4
min_reset      257                  2.5
backpressure   113                  0.7
ring           60                   0.6
============== ==================== =============================

Every run keeps the watchdog of 600 us of simulated time.

Open
====

* The RTL assertions that fire before reset has acted need a disable term that is defined from time zero. The RTL was not changed here.
* ``pending_tag`` of draw 2 survives, as described above.
* No window detects cell 509, so no run stalls CFAR with the end flag in stage 3 of its six. The holds in ``random`` stop it with the end flag in stages 1, 2, 4 and 5.
* Gate-level runs were not repeated with the new testbench.
