========================
Saturation status tests
========================

STATUS bit 5 is a sticky saturation bit, added to the frozen design as a metal-only change (specification, Saturation status and Metal-only change). The RTL side of the change is ``eco/saturation.patch``. The same patch now also carries the test side: the reference model, the case generator, the testbench, the bench list of ``design.json`` and the description of the cases. ``make eco-sources`` applies it to a copy in ``build/albion_ade_sat/src``, and ``scripts/eco_sources.py`` then runs the patched generator there, because the patch carries no generated case files. The RTL hunks of the patch are those of the change as written, byte for byte. The tests were written from the specification and the interface document.

Model
=====

A window of the model records how many roundings and power sums saturate, and its ``saturation`` property gives the sources that set bit 5 in that cube (bit 0 a Doppler rounding, bit 1 a beam rounding, bit 2 a subarray or map power sum). The window also keeps the subarray powers of every tone, which the generator uses to show that a case reaches the conditions it was built for. ``SaturationStatus`` holds the sticky bit: a saturation sets it, ``status_clear`` clears it, a saturation in the cycle of a clear sets it again, and a core reset clears it. The generator writes ``saturated.hex`` into every case, one digit for every window that can occur.

Three self-tests were added, 14 in all, and all pass in the copy (``python3 -m pytest -q -p no:cacheprovider build/albion_ade_sat/src/model``). They build cubes whose outputs follow by hand, for example 32 x 2047 x 2000 / 2^11 = 63,969 in I alone, and check each source alone, a map cell at exactly ``2^32 - 1`` (not saturated) and one more, and the sticky bit through a set, a clear, a clear with a saturation in its cycle and a reset.

Runs
====

The sign-off command allows twelve bench runs, and the frozen design already has twelve. A run of the patched testbench can therefore name several cases, separated by commas, and each case after the first starts from both resets held together. The new cases run behind ``saturation`` and ``ring``, so no run was added or removed.

The testbench judges bit 5 in every STATUS read of every run. It must read 1 from 18 ``ring_clk`` cycles after the last beat of a cube whose window saturates, and 0 from 18 cycles after a core reset or a ``status_clear`` for as long as no saturating cube can have started. In between it may read either. The 18 cycles are the 17 of the interface document's age rule and one for the edge count at the time of the change. The rule is written out in the case description (``tests/cases/README.rst``, Saturation status).

============================================== ============ =========================================================================================================
run                                            wall time    what bit 5 must show
============================================== ============ =========================================================================================================
``saturation``                                 0.67 s       1 after the first cube, as every window saturates, and at the end
``sat_doppler``                                about 0.35 s 1, set by 8 Doppler outputs that saturate in I alone
``sat_beam``                                   about 0.35 s 1, set by 3 beam outputs that saturate in Q alone
``sat_map``                                    about 0.7 s  1 after segment 0 (the sum over tones of an even beam), 0 after the core reset, 1 after segment 1 (a subarray sum on tone 0 alone)
``sat_quiet``                                  about 1.0 s  0 throughout, with STATUS read every 20 ring cycles, over the cases of review finding S-1 and two more of the same kind
``sat_partial``                                about 0.35 s 0 throughout, although 15 partial Doppler sums of the lanes pass the 16-bit range
``ring``                                       0.73 s       0 in every read
``sat_ring``                                   about 0.36 s 1 in an answered read of STATUS, while frames for other nodes at 0x08, acknowledged frames and STATUS writes pass unchanged (review finding S-2)
``sat_clear``                                  about 1.0 s  1, then 0 after ``status_clear``, 1 after the next cube, 0 after a core reset, 1 after the next cube, and 1 again after a ring reset alone
other runs                                     as before    0 in every read, or 1 after the first cube of ``random``, whose windows saturate
============================================== ============ =========================================================================================================

The wall times of the new cases are their simulated times at the measured rate of about 160 us of simulation a second. The two runs take 3.42 s and 1.95 s. ``workload`` still gives FIGURE cube_cycles 57632.

In ``sat_quiet`` the adjacent beams of segment 0 (beam 4 ends at 4.02e9 and 4.28e9, subarray 0 of beam 5 adds 0.84e9 and 0.89e9) and the tone 0 writes after CFAR read a map of up to 0xff6385b6 are the failing case of S-1. Its second reflector makes the two values that the power unit holds after each bin (beam 15's sum and, at five lanes, beam 14 subarray 2 in lane 4) pass ``2^32 - 1``, and segment 1 does the same for the last pair of a cube beside the words that CFAR reads. In ``sat_clear`` the shown bit read 1 again in the read answered 11 ring edges after the ring reset rose.

Sign-off
========

``signoff run signoff/albion_ade_sat.toml --only lock,design,bench,coverage,mutants -j 6`` on the sources of 479e48c::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  mutants      2 of 2 items passed, 238 s
   lines 100 % (at least 90), 925 of 925 covered
   branches 100 % (at least 90), 362 of 362 covered
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

================================== ============================= =============================
figure                             base (run record Testbench    with the change and its tests
                                   coverage and mutants)
================================== ============================= =============================
bench runs                         12                            12
lines                              100%                          100% (925 of 925)
branches                           100%                          100% (362 of 362)
mutants, default draw, all         30 of 30                      30 of 30
mutants, default draw, control     17 of 20                      17 of 20
mutants, draw 2, all and control   29 of 30, 20 of 20            29 of 30, 20 of 20
mutants, draw 3, all and control   30 of 30, 17 of 20            30 of 30, 17 of 20
twelve runs (``rtl_simulation_s``) 11.3 s                        15.0 s
================================== ============================= =============================

No coverage exclusion was added. The survivors are those of the base draws (map_ce stuck at 1, the tone test of ``map_wait``, the ``final_row`` test of CFAR's advance, one adder node in draw 2, and in draw 3 a read request on ``map_ce`` and two lost resets), each explained in the base record. Draws 2 and 3 ran on the sources before ``sat_partial`` and the second segment of ``sat_quiet`` were added. Of the 50 mutants of each draw, one falls on the new logic, in the default draw (a constant bit of the lane's clip test), and it is caught.

Failures on bad inputs
======================

Because the draws reach the new logic so rarely, each of its terms was also broken by hand in a scratch copy of the patched RTL outside the repository, and the testbench was built and run on each copy with the sign-off command's own build line. Every fault below fails at least one run. The first line of each failure:

================================================ ===================================================================================================================================
fault                                            first failing line
================================================ ===================================================================================================================================
unpatched RTL (the patch without its RTL hunks)  ``BENCH FAIL sat_doppler: STATUS bit 5 reads 0, 28 ring cycles after a saturating cube ended``, and likewise in ``saturation``, ``sat_beam``, ``sat_map``, ``sat_clear`` and ``sat_ring``. ``sat_quiet`` passes, as it should.
clear ignored (hold term without the clear)      ``BENCH FAIL sat_clear: STATUS bit 5 reads 1 after status_clear, expected 0``
clear inverted (hold only while clearing)        ``BENCH FAIL sat_clear: STATUS bit 5 reads 0, 18 ring cycles after a saturating cube ended``
reset of the sticky bit lost                     ``BENCH FAIL sat_clear: STATUS bit 5 reads 1 with no saturating cube since the last clear``
subarray carry without ``power_subarray != 0``   ``BENCH FAIL sat_quiet: STATUS bit 5 reads 1 with no saturating cube since the last clear (at 8258.1 ns)``
map carry without ``!pair_first_tone``           ``BENCH FAIL sat_quiet: STATUS bit 5 reads 1 with no saturating cube since the last clear (at 8258.1 ns)``
subarray carry without ``power_valid``           ``BENCH FAIL sat_quiet: STATUS bit 5 reads 1 with no saturating cube since the last clear (at 8028.1 ns)``
map carry without ``rmw_stage``                  ``BENCH FAIL sat_quiet: STATUS bit 5 reads 1 with no saturating cube since the last clear (at 163638.1 ns)``
lane flag without the result load                ``BENCH FAIL sat_partial: STATUS bit 5 reads 1 with no saturating cube since the last clear``
lane flag stuck at 0, or lane flags not ORed     ``BENCH FAIL sat_clear: STATUS bit 5 reads 0, 18 ring cycles after a saturating cube ended``
clip of I not flagged                            ``BENCH FAIL sat_doppler: STATUS bit 5 reads 0, 28 ring cycles after a saturating cube ended``
clip of Q not flagged                            ``BENCH FAIL sat_beam: STATUS bit 5 reads 0, 28 ring cycles after a saturating cube ended``
subarray carry stuck at 0                        ``BENCH FAIL sat_map: STATUS bit 5 reads 0, 28 ring cycles after a saturating cube ended`` (segment 1)
carry of the even map half stuck at 0            ``BENCH FAIL sat_map: STATUS bit 5 reads 0, 28 ring cycles after a saturating cube ended`` (segment 0)
carry of the odd map half stuck at 0             ``BENCH FAIL sat_ring: STATUS bit 5 reads 0, 29 ring cycles after a saturating cube ended``
power unit's flag not ORed                       ``BENCH FAIL sat_ring: STATUS bit 5 reads 0, 29 ring cycles after a saturating cube ended``
hold term stuck at 0                             ``BENCH FAIL random: STATUS bit 5 reads 0, 5759 ring cycles after a saturating cube ended``, and in both new runs
bit 5 of the STATUS read stuck at 0              the same line in ``random``, and in both new runs
bit 5 forced in every frame at 0x08              ``BENCH FAIL sat_ring: ring frame 14083e6a5fcb passed on as 14083e6a5feb``
================================================ ===================================================================================================================================

The first round of these faults showed three gaps, and each got a better test, not a change of the design. Without ``power_valid``, without ``rmw_stage`` and without the result load in the lane flag, every run passed. ``sat_partial`` was added for the lane flag, and ``sat_quiet`` got its second reflector for ``power_valid`` and its second segment for ``rmw_stage``. Those three faults, the unpatched RTL and the ignored clear were run again on the cases of this commit. The others were run on the cases before ``sat_partial`` and the second reflector and segment of ``sat_quiet``, which the later changes do not touch.

With the clear made to win over a saturation in the same cycle, in a copy of the model, the self-test failed::

   FAILED test_model.py::test_saturation_status_is_sticky - assert False

``scripts/eco_sources.py`` was run once on a patch whose generator draws the workload from seed 102 instead of 101, and failed as it should::

   eco_sources: the patched generator changes base cases: workload/expect.hex, workload/stream0.hex

Not checked
===========

* A saturation in the very cycle of a clear is checked by the model's self-test only. The testbench cannot place a clear on a chosen ``clk`` cycle, so it applies ``status_clear`` with the engine idle.
* The testbench cannot see the setting edge, so it bounds it by the end of the cube, which detects a missing bit but not one that comes late within a cube.
* Verilator simulates two states, so the check that bit 5 never reads unknown is void in these runs. The four-state reset check (``check-reset-x``) on the change's RTL and the gate-level runs (``gatesim``) were not run here.
* The hand-made faults were built outside the sign-off command and are not part of any draw.
