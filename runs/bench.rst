================================
Testbench coverage and mutants
================================

The top-level testbench met the coverage and mutant bars at commit 0b2dd25, with two coverage points unreached and four mutants alive. Commit 4024102 closed both points and the one real gap among those survivors, because no run had stalled CFAR at the end of a cube. Commit 1622f24 keeps the RTL assertions quiet until reset has acted, so that the testbench runs from random start states with every assertion active. Commit 944432e closed a second gap, found in another draw of mutants, because no finished map had waited for CFAR an odd number of cycles.

Every coverage and mutant figure comes from ``signoff run signoff/albion_ade.toml --only design,bench,coverage,mutants -j 4``, with ``--seed 2`` or ``--seed 3`` for the other draws, at the commit named in the column. The RTL changed between the columns. The CFAR pipeline grew from five to six stages (ace0871), ``LANES`` went from 4 to 5 (53df577), and the simulation-only edge count of the assertions (1622f24) adds 36 lines and 18 branches.

Results
=======

==================================== =================== =================== ===================
figure                               0b2dd25             4024102             944432e
==================================== =================== =================== ===================
RTL                                  0b2dd25             53df577             1622f24
lines                                893 of 895 (99.78%) 904 of 904 (100%)   940 of 940 (100%)
branches                             358 of 360 (99.44%) 358 of 358 (100%)   376 of 376 (100%)
mutants, default draw, all modules   29 of 30            30 of 30            30 of 30
mutants, default draw, control logic 17 of 20            17 of 20            17 of 20
mutants, draw 2, all and control     not run             28 of 30, 20 of 20  29 of 30, 20 of 20
mutants, draw 3, all and control     not run             30 of 30, 17 of 20  30 of 30, 17 of 20
twelve runs (``rtl_simulation_s``)   11.7 s              10.0 s              11.3 s
==================================== =================== =================== ===================

``make signoff`` on a clean clone of 402fa0e, whose RTL and testbench are those of 4024102, gave the same coverage and default draw as the 4024102 column. The default draw at 944432e (``--out build/signoff/bench``)::

   pass lines: 100 % (at least 90), 940 of 940 covered
   pass branches: 100 % (at least 90), 376 of 376 covered
   pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: survivor 91 (control): rtl/ade_power.sv:219: u_power.map_ce stuck at 1
   note: survivor 98 (control): rtl/ade_sequencer.sv:79: 'tone == '0' stuck at 1 in 'beam && tone == '0', in the logic of u_sequencer.map_wait
   note: survivor 108 (control): rtl/ade_cfar.sv:177: '!final_row' stuck at 1, in the logic of u_cfar.advance

At 0b2dd25 the two points missed were ``rtl/ade_sequencer.sv:134`` and 135 (a ``cube_hop`` above 32) and the ``test_mode`` arm of ``rtl/ade_reset_sync.sv:26``, and survivor 30 was the CFAR stage 3 end flag described below. No ``[[coverage.exclude]]`` or ``[[mutants.keep]]`` entry has been needed.

CFAR stall at the end of a cube
===============================

CFAR stalls only when it must push a detection and the four-entry FIFO is full. While stalled, the end flag of the cube stands somewhere in the pipeline behind the detection being pushed. With the load enable stuck on the end bit of stage 3, a stall with the end flag in stage 3 loses it, so ``det_tlast`` never comes and the next cube never starts. A stall with the end flag in stage 2 repeats it instead, which sends one beat too many. Up to 0b2dd25 no run filled the FIFO near the end of a cube, because the random sink is ready in 60% of cycles, faster than CFAR finds detections, and the long hold of the ``backpressure`` run stops CFAR at its first detections.

From 4024102 on, the random sink is held for 1,000 cycles when nine, eight and seven detections of a cube remain, and takes one beat between the holds. The output register, the FIFO and the detection that CFAR holds back take six beats, so the holds stop CFAR on each of the last three detections in turn. The ``random`` run uses this on every cube. Its windows at tags 34 to 38 also detect cell 510, which puts the end flag closer to the output, so the run commits configuration 1 only after the second cube has started and pauses the stream before snapshot 39 until then. The second cube is then one of these windows (tag 37 or 38 in every run so far).

The CFAR change of ace0871 moved the draw, so this mutant is no longer drawn. The same fault was made by hand in a copy of the six-stage CFAR (stage 3 end bit loaded in every cycle). The ``random`` run fails on it, and every run of the testbench of 0b2dd25 passes::

   BENCH FAIL random: segment 0 cube 1 (tag 32) matches no configuration: configuration 0: detection of cell 511 missing (235 beats). ...

Map finished while CFAR holds the previous cube
===============================================

Draw 2 at 4024102 left ``pending_tag[6]`` of CFAR inverted in every cycle without ``map_done``. The tag of a finished map is then wrong whenever the map waits an odd number of cycles for CFAR to start it. The wait ends when CFAR has pushed the last beat of the cube before, which ``det_tready`` decides, so a test can choose its length. The record of 4024102 called the mutant untestable, which was wrong. In its ``random`` run the last hold of the first two cubes lasts a whole cube and the case happens twice, but both waits were even.

From 944432e on, the ``backpressure`` run keeps its last three snapshots back. Once the second cube is out, it sends them one at a time to an idle engine, and with no write in between each map is finished a fixed number of cycles after its snapshot. The sink stops when six beats of a cube are left. The output register and the FIFO take five, so CFAR stalls on the last one with the end of the cube in its last stage, after it has read the whole map. The sink lets go a fixed time after the next snapshot, ``cube_cycles()`` plus 4,000 edges, and one edge later the second time. A print of the edges from ``map_done`` to the start of CFAR, in a copy of the testbench in the build folder, gave 3,976 and 3,977. The run now takes 276 us of simulated time instead of 113 us.

The fault was made by hand in a copy of ``ade_cfar.sv`` in the build folder. The ``backpressure`` run fails on it (103 is tag 39 with bit 6 inverted), and passes on the RTL::

   BENCH FAIL backpressure: segment 0 cube 4 (tag 103) matches no configuration: configuration 0: window 103 of variant 0 was not computed. ...

Draw 2 at 944432e (``--seed 2 --out build/signoff/seed2``) now catches it in the ``backpressure`` run. Its one survivor is the adder node listed below::

   3,all,caught,test=backpressure,"rtl/ade_cfar.sv:66: u_cfar.pending_tag[6] inverted in 'if (map_done) begin', in the logic of u_cfar.pending_tag (Yosys's $mux, pin A, bit 6 of 8)"
   pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Random start states
===================

Every RTL assertion was disabled by the synchronized reset of its clock, which comes from the last of the four flops of ``ade_reset_sync``. From a random start that flop is random on the first two edges, so assertions fired before reset had acted. With the RTL and testbench of 4024102, built by Verilator with ``--x-initial unique`` and run with ``+verilator+rand+reset+2`` and seeds 1 to 30, and once with ``+verilator+rand+reset+1`` (all ones), all 372 runs passed the testbench's own checks, but ``a_stall_arrives``, ``a_map_shared``, ``a_queue_drained``, ``load_row_free`` and ``map_done_when_free`` fired on the first two ``clk`` edges and ``start_when_idle`` on the first ``ring_clk`` edge. All ones added ``a_pending_overwrite``. The sign-off bench check starts from zeros, and the mutant and gate-level runs have no RTL assertions, so none of them showed this.

Each module with assertions now counts the first edges of its clock in a two-bit register that starts at zero, and every assertion is also disabled until the count reaches three, that is up to the fourth edge from time zero. The synchronized reset is known from the third edge when ``rst_n`` falls before the first edge, as the testbench drives it, and from the fourth when it is low from time zero. The count and the assertions stand under ``ifndef SYNTHESIS``, which synthesis defines. The mutant check reads the RTL without that macro, drops the count because nothing reads it, and draws the same mutants as before. The ``mutants.csv`` of the default draw at 944432e lists the same changes and verdicts as that of the sign-off run of 402fa0e. The submodules see only the synchronized reset, so a term derived from the reset port was not used.

The netlist did not change. Synthesis of 1622f24 (``make synth``) wrote a netlist that ``cmp`` finds equal, byte for byte, to the one of the 402fa0e build, and ``make equiv`` with ``EQUIV_NETLIST`` set to a copy of that old netlist proved it equal to the new RTL::

   Note: [FLOW-040] 42652 cells, 10154 of them registers, area 14343.4; ...
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

``make bench-random`` runs the twelve runs in the simulator from seeds 1 to 4 and from all ones, with the design's state drawn at time zero and every assertion active, and fails unless each run ends in BENCH PASS with exit status 0. It is not part of CI. At 944432e (``make -j 4 bench-random``, about 8 minutes) all 60 runs passed and no assertion fired. The Verilator build of 1622f24 with the testbench of 4024102, run as above with seeds 1 to 12 and all ones, passed all 156 runs with no assertion either.

===================================== ================================================== =====================================================
runs from random start states         before, RTL of 402fa0e                             after
===================================== ================================================== =====================================================
simulator (``make bench-random``)     ``ring_reset`` from seed 1 and all ones, both fail 60 of 60 pass at 944432e
Verilator, seeds 1 to 30 and all ones assertions fire from 16 of 31 starts               not repeated
Verilator, seeds 1 to 12 and all ones not run                                            156 of 156 pass, RTL of 1622f24, testbench of 4024102
===================================== ================================================== =====================================================

The target was seen to fail on the RTL of 402fa0e, in a copy in the build folder, with ``BENCH_STARTS="1 ones" BENCH_TESTS=ring_reset``. Both runs end in BENCH PASS but exit with status 1::

   ERROR: rtl/ade_broadcast.sv:59: [ProcAssertFail] concurrent assertion failed
   ERROR: rtl/ade_cfar.sv:450: [ProcAssertFail] concurrent assertion failed
   bench-random: FAIL ring_reset.1
   bench-random: FAIL ring_reset.ones

Gate-level runs
===============

The record of 4024102 said that the gate-level runs were not repeated with its testbench. That was wrong. The testbench of 4024102 was in place at d28da77, and the ``gatesim`` check of that sign-off (``signoff run signoff/albion_ade.toml --record``) ran all twelve runs on the synthesized and the final netlist, from three random starts and from all ones, and passed 24 of 24 items. ``make signoff`` at 2e4c3b0 and at 402fa0e passed the same check.

After the change of ``backpressure`` the check was run again at 944432e on the netlists of the 402fa0e build, copied into the build folder (``signoff run signoff/albion_ade.toml --only gatesim -j 4 --out build/signoff/gatesim``). Both netlists are unchanged by 1622f24, as shown above. The new end-of-cube holds ran on both, and every item passed::

   PASS  gatesim      24 of 24 items passed, 454 s

Each item reads "passes from seed1, seed2, seed3, ones", for the twelve runs on the synthesized and on the final netlist. The netlists hold no RTL assertion, so these runs check only the testbench's own checks.

Checks seen to fail
===================

Each new check was run once against a copy with the fault below, with the testbench of the commit named.

================================================ ===================== ==============================================================
fault                                            run                   first failure
================================================ ===================== ==============================================================
CFAR stage 3 end bit loaded in every cycle       random, 4024102       detection of cell 511 missing, cube 1 matches no configuration
``test_mode`` ignored by the reset synchronizer  min_reset, 4024102    ``csi_tready`` high during core reset
``cube_hop`` above 32 not limited                hop32, 4024102        cube tags 32 and 95 are not 32 commits apart
``pending_tag[6]`` inverted without ``map_done`` backpressure, 944432e cube 4 (tag 103) matches no configuration
assertions without the edge count (402fa0e)      ``make bench-random`` assertions fire, exit status 1
================================================ ===================== ==============================================================

Survivors that no input reaches
===============================

The survivors of the three draws at 944432e are those of 4024102 without ``pending_tag``. Each was worked through against the RTL for an input sequence that reaches an output, and none exists. Each was also made by hand in a copy of the RTL of 1622f24 in the build folder, in every lane for the lane and adder faults, and all twelve runs of 944432e still pass on every copy. The two lost resets also pass ``ring_reset``, ``core_reset``, ``min_reset`` and ``workload`` from Verilator's random seeds 1 to 3 and from all ones. Draw 3 at 944432e (``--seed 3 --out build/signoff/seed3``)::

   pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: survivor 96 (control): rtl/ade_power.sv:226: u_cfar.rd_req stuck at 1 in 'rmw_stage || pair_read || rd_req', in the logic of u_power.map_ce
   note: survivor 104 (control): rtl/ade_lane.sv:31: g_lane[0].u_lane.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of g_lane[4].u_lane.step_enable
   note: survivor 109 (control): rtl/ade_cfar.sv:182: g_lane[0].u_lane.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_cfar.beam

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant (draw)
     - reason
   * - power unit ``map_ce`` stuck at 1 (default), and ``rd_req`` stuck at 1 in ``map_ce`` (3)
     - The map macro then also reads in idle cycles, with ``we`` as before, so no write changes. Its read data is taken only by ``map_stage`` in the read-modify-write cycle, three cycles after the pair read, and by the CFAR load row when ``fill`` is high, three cycles after a CFAR read. Both take the same word as before, so the extra reads are never used.
   * - sequencer ``tone == 0`` in ``map_wait`` stuck at 1 (default)
     - Every beam pass then waits for ``map_free`` at its first step. ``map_free`` falls only at ``map_done``, which comes after B(15), and B(0) of the next cube starts only with ``map_free`` high. The D passes in between are far longer than the power pipeline, so ``map_free`` stays high from B(0) to the end of the cube, also when CFAR is held.
   * - CFAR ``!final_row`` in ``advance`` stuck at 1 (default)
     - The last cell of the final row then also advances. ``row_count`` goes from 36 to 37, ``read_word`` from 8 to 0 and ``fill_count`` to 0. ``computing`` falls in the same step and ``read_row`` already stands at 36, so no step, read or fill uses them before ``start`` loads all three.
   * - lane 4 ``step_enable`` with its reset stuck inactive (3)
     - ``step_enable`` only qualifies ``step_valid``, which is reset, and ``res_en``, which the power unit and the Doppler store use only with ``res_valid``. Its four bits are refilled from ``enable`` in the four cycles after reset, long before the sequencer can issue a step.
   * - CFAR ``beam`` with its reset stuck inactive (3)
     - ``start`` loads ``beam`` before any step. Until then it reaches only the data stages, whose word is taken into ``held_word`` only with ``s6_detect``, and the valid flags are reset.
   * - ``generate_row[1]`` inverted in lane 4's Q adder where the node of bit 35 reads it (2)
     - The prefix of bit 35 would be the carry out of the 36-bit sum, which is dropped, and no higher bit reads it, so the node is dead logic. A copy of the adder with each row-2 input inverted in turn failed the testbench for every bit except this one.

Run times
=========

From the bench check of 944432e (``--out build/signoff/bench``).

============== ==================== =============================
run            simulated time (us)  wall time in sign-off (s)
============== ==================== =============================
workload       181                  1.4
random         179                  1.1
clutter        108                  0.6
config         108                  0.7
framing        108                  1.0
saturation     108                  0.8
hop32          151                  0.9
core_reset     160                  1.0
ring_reset     56                   0.3
min_reset      257                  1.5
backpressure   276                  1.7
ring           60                   0.3
============== ==================== =============================

Every run keeps the watchdog of 600 us of simulated time.

Open and not checked
====================

* No window detects cell 509, so no run stalls CFAR with the end flag in stage 3 of its six. The holds in ``random`` stop it with the end flag in stages 1, 2, 4 and 5.
* The survivors above stay, because no input reaches them.
* ``make bench-random`` runs outside CI and only in the simulator. The sign-off bench check still starts from zeros. A random start covers the design's registers and memories. The testbench's own variables start as written.
* The RTL assertions are off up to the fourth edge after time zero, and gate-level and mutant runs have none.
* The end-of-cube holds of ``backpressure`` rest on the map being finished a fixed time after its snapshot. The testbench cannot see ``map_done``, so it does not check the length of the wait itself. The hold outlasts the map by about 3,980 cycles. A change of the array's timing that took that margin away would leave both waits at zero without a failure.
