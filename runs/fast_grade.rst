================
Fast speed grade
================

The fast speed grade ``albion_ade_fast`` is the block at 1.28 GHz (781.25 ps) on the outline, pins and M7 reservation of the 1.12 GHz macro (specification, Fast speed grade). Its sources are the saturation patch applied to a copy of the RTL with the define ``ADE_FAST`` and a ``clk`` period of 0.78125 ns (``make fast-sources``). Its constraints are the base's, written by ``scripts/grade_sdc.py`` into the grade's build folder with the core period (892.857 to 781.25 ps) and the scan budgets at 40% of it (357.143 to 312.5 ps) replaced, and with ``constraints/albion_ade_fast_additions.sdc`` appended. Its layout runs the base's stage scripts on the grade's folder, with the pins copied from the base's floorplan (``flow/albion_ade_fast/floorplan.tcl``).

Placed trial on the released RTL
================================

The first run took the RTL of release 1.2 with the saturation patch and the define, before any stage was added, at commit bc8dde6. Synthesis at 781.25 ps and placement on the base's floorplan gave the figures below, beside the base run through the same stages. Placed timing is the place stage's own, at SS with scan flops, clock gates, 5% OCV and 27 ps of uncertainty, ideal clocks and placement parasitics. The groups are those of ``make fast-path-groups`` (``scripts/path_groups.tcl``).

====================================== ===================== =====================
figure                                 base at 892.857 ps    grade at 781.25 ps
====================================== ===================== =====================
synthesized cells                      42,652                44,765
registers                              10,154                10,163
SLVT cells in the netlist              3,742                 8,225
starting utilization                   52.5%                 53.3%
placed cells without spares and taps   45,258                47,097
WNS at placement                       +21.2 ps              -7.1 ps (5 endpoints, lane 2 products)
====================================== ===================== =====================

====================================== ============= =============
worst setup slack by group (placed)    base          grade
====================================== ============= =============
``det_tready`` to the output register  +97.6 ps      +31.0 ps
lane products (stage 5)                +31.3 ps      -7.1 ps
lane sums                              +91.8 ps      +47.6 ps
lane accumulators                      +100.4 ps     +65.1 ps
lane results                           +88.3 ps      +61.1 ps
power unit squares                     +56.2 ps      +6.7 ps
power unit sums                        +58.3 ps      +11.5 ps
CFAR window sums                       +102.6 ps     +13.7 ps
CFAR, other                            +42.9 ps      +22.2 ps
SRAM reads                             +40.1 ps      +1.4 ps
====================================== ============= =============

The ``det_tready`` path ran to the FIFO's count through the pop term, 237.9 ps of the 309 ps that the port budget leaves. Through the clock tree it kept +9.0 ps and carried a hold buffer, as the plan's review expected (FG-1). The lane products were the only group below zero. The CFAR sums and the clutter read (SRAM reads) met after the tree, at +67.7 and +93.7 ps, so neither took a stage.

After the tree the trial showed -68.3 ps from ``test_mode`` into the ring domain and -38.9 ps from ``scan_en`` to the ring's scan pins. These paths fall under the crossing bound of one core period with ``-ignore_clock_latency``, but their input delay counts from the mean arrival of the ``clk`` tree, which that option does not remove, so less than 200 ps remained at 781.25 ps. The grade's constraints give them, in the layout stages only, the seven core periods that the test controls' other paths have (``constraints/albion_ade_fast_additions.sdc``). Sign-off holds both controls constant and does not time these paths, and the grade's synthesized netlist was byte for byte the same with and without the addition.

Added stages
============

The RTL then took the stages of the plan under the define (commit 333c636):

* Lane products in carry-save form over two stages. The coefficient is recoded into radix-4 digits beside the operand registers, stage 5 holds the digit selects and four levels of full adders, and stage 6 adds sum and carry into the product registers. A split at the coefficient's halves, timed alone, left 448 to 465 ps of logic in stage 5 against 378 ps for the carry-save form and 557 ps unsplit, so the carry-save form was taken. It costs about 543 um2 and 1,220 registers at five lanes.
* Power unit squares over two stages, the square of a value split into its upper and lower bytes, with the cross product added in the second stage.
* The detection output's holding entry, with the output register on a clock gate that ``det_tready`` opens through one gate.
* No CFAR stage, no registered rounding term and no fifth broadcast cycle. Synthesis timed the accumulator alone at +3 ps without the registered term and +6 ps with it, and the term cost 31 flops a lane.

================================== ===================== =====================
figure                             released RTL          with the added stages
================================== ===================== =====================
synthesized cells                  44,765                46,746
registers                          10,163                11,554
starting utilization               53.3%                 55.4%
WNS at placement                   -7.1 ps               -7.3 ps
``det_tready`` group at placement  +31.0 ps              +218.0 ps
lane products, stage 5 and 6       -7.1 ps               -7.3 ps and +67.3 ps
power unit squares                 +6.7 ps               +20.1 ps
================================== ===================== =====================

With the added stages the worst placed path is the first product stage of lane 4 (``sample_i[5]`` to ``g_product.partial_iq_sum[9]``, -7.3 ps), which the repair after the clock tree closed (+31.1 ps at SS). The ``det_tready`` path now ends at the output gate's enable with 218.0 ps in hand.

Routed grade and its sign-off
=============================

The stages from the tree to the finish ran once on the netlist with the added stages, with 4 threads (8 in the router), and the layout took no other change.

============================================ ==================================
stage                                        flow timing (SS setup, FF hold)
============================================ ==================================
placement                                    -7.3 ps, TNS -7.3 ps
clock tree, after repair                     +31.1 ps, +6.7 ps
global route                                 +11.9 ps, -20.9 ps
route, after repair                          +21.6 ps, +10.2 ps, 0 router violations
threshold voltage swap (3,553 cells)         +25.2 ps, +10.6 ps
finish, extracted                            +25.2 ps, +10.6 ps, 61.0% utilization
============================================ ==================================

``signoff run signoff/albion_ade_fast.toml`` on that layout gave SIGNOFF PASS with 28 checks passed, after a first run failed only the record check, because ``runs/signoff.csv`` had no row for the new level yet. A run with ``--record`` then wrote its 19 figures and passed as well, at commit 1bc9fdd (figures at fdf96f3). Its figures:

======================================== =======================================
figure                                   sign-off of the grade
======================================== =======================================
setup, func, SS                          +28.9 ps (TT +128.7, FF +173.7)
hold, func, FF and SS                    +10.4 ps and +27.7 ps
setup, shift, SS                         +133.5 ps
``clk`` skew and insertion at SS         28.0 ps, 243.1 ps mean arrival
port register skew at SS                 11.7 ps (at most 39.1 ps)
power at TT on the workload              83.40 mW (macros 56.00 mW, leakage 0.92 mW)
static IR drop                           VDD 1.58% (11.1 mV), VSS 1.34% (9.41 mV)
cells (synthesized, placed)              46,739 and 52,596
cell area, utilization                   8,580.5 um2, 61.0%
wire length                              296,834 um, 0 router violations
DRC                                      0 judged markers, 43,412 in 12 stock rules
coverage                                 100% of 1,014 lines and 380 branches
mutants                                  29 of 30, and 17 of 20 in control logic
cube_lane_cycles                         288,160 (57,632 x 5), 45.0 us a cube
======================================== =======================================

The five worst setup paths at SS all lie in the lane products' two stages (``scripts/worst_paths.py`` on the sign-off run), the worst from ``g_lane[1].u_lane.g_product.partial_ii_carry[1]`` to ``product_ii[27]`` at +28.9 ps. The five worst hold paths at FF are shift paths between the detection output register's bits (``det_tdata[6]`` to ``det_tdata[7]``, +10.4 ps) and one from ``u_cfg_sync.clutter_clear`` into lane 0 (+10.8 ps). The ``det_tready`` path is not among the 15 worst setup paths of the sign-off report. The sign-off equivalence of the RTL (rtl check) passed with 55 of 35,944 compare points, the power unit's split square terms, resting on 20,000 random cycles and not on a proof. The equivalence of the synthesized and placed netlists (equiv check and ``make fast-equiv-place``) is a full proof.

.. image:: fast_grade_layout.png
   :alt: routed layout of albion_ade_fast on the base's outline, with the corner-turn SRAMs along the south edge

The picture is the grade's final layout, ``build/albion_ade_fast/final.def``, drawn by ``make fast-pictures FLOW_IMAGE_WIDTH=560`` from a build whose final DEF is byte for byte the one signed off in release 1.3 (run record Releases, section Release 1.3).

Project checks
==============

``make fast-checks`` ran on the grade's layout at commit 1bc9fdd. Every check passed except the four-state reset check, whose RTL run stopped on the new result-latency assertion: the check starts from unknown state, and the assertion looked back across the first reset. The assertion now starts once a core reset has been released for the whole latency (commit 6e40261), and the check then passed on the grade and on the base. The assertion was seen to fail with the latency off by one. The figures:

=============================================== =====================================================
check                                           grade
=============================================== =====================================================
threshold voltage share                         SLVT 1.4% (758 of 52,596 cells)
sliced registers                                872 of 872 within 1 um, worst 0.000 um
M7 reservation                                  1,080 of 1,080 tracks clear
``clk`` skew and insertion, SS                  28.9 ps (limit 78 ps), 238.0 to 266.9 ps
``clk`` skew and insertion, FF                  19.1 ps, 144.8 to 163.9 ps
scan shift                                      9 chains (8 x 1,429 and 216 flops), 0 wrong bits
floorplan                                       32 passed, starting utilization 55.4% (ceiling 56%)
hold buffers, all and on shift paths            1,639 and 101 (at most 2,000 and 500)
cell area without spares, fill and taps         8,475.9 um2, reported
standard-cell leakage at SS                     188.3 uW, spares 6.1 uW, reported
hold at the input ports, FF                     CSI +51.6, detections +37.7, ring +23.2, scan +26.8 ps
spares                                          953 cells of 104.61 um2, farthest cell 17.2 um
drop-in against the base                        units, outline, 226 pins and 1,080 M7 blockages equal
hand-off views                                  34 read-back items passed
=============================================== =====================================================

The threshold voltage swap left fewer SLVT cells than in the base (758 against 1,773), because the swap stage's guard of +25 ps let it take most of the SLVT cells that synthesis had placed at 781.25 ps back to LVT and RVT, and the leakage fell below the base's for that reason.

Result register hold
====================

The grade's sign-off runs, in the working build at 1bc9fdd and in the release 1.3 run, left one mutant of the default draw alive outside the control logic: survivor 14, the enable of lane 2's result-stage clock gate (``g_lane[2].u_lane.g_gate[9].u_gate``) stuck at 1 at the gate cell's ``ENA`` pin. The result register then loads in every cycle, but the Doppler store and the power unit take the lanes' results only in the cycles that the result valid flag marks, so no output of the block changes. No test at the ports can reach it, and the sign-off command's proof that a mutant changes no output did not decide it (its help says that on a large design that analysis may not finish). The testbench of the grade is the released one and stays unchanged. The check of the clock gate's purpose is therefore an RTL assertion, in ``rtl/ade_lane.sv`` under ``ifndef SYNTHESIS`` like the others: ``a_result_held`` requires that the result data and tag keep their values in every functional cycle after one in which the result stage's load (``stage_load[RESULT_STAGE]``) was low, which is what the clock gate is there for. It holds in both grades.

The saturation patch's lane hunks moved down by the 18 added lines, and their text is unchanged. ``scripts/eco_sources.py`` stops on any offset, so the patch now carries the new line numbers, and its copy of the lane equals the released patched lane with the same block added.

The assertion was seen to fail on a bad input: with every lane's result-stage gate enabled in all cycles (a copy of the grade's patched lane), the grade's ``workload`` run from random start state 1 ran to its end with ``BENCH PASS`` but exited with status 1, because ``a_result_held`` had failed in all five lanes (752,382 failures, the first at simulation time 26,093,014). Unchanged, the twelve runs from start state 1 passed 12 of 12 on each level (``make -j 6 fast-bench-random BENCH_STARTS=1``, and ``bench-random`` and ``eco-bench-random`` alike), and the four-state reset check passed on the RTL of each level. The synthesized netlists and final DEFs of the base, the change and the grade are byte for byte those of the release 1.3 run (``cmp``).

The sign-off command's mutant check reads the RTL as Yosys reads it, without assertions, so the assertion cannot catch a mutant there. ``make signoff`` on the working build of this change (commit ed8b6b0, with the sign-off runs side by side as at f65a397) gave SIGNOFF PASS on all three levels (29, 30 and 29 passed) with the same draws and survivors as the release 1.3 run: survivor 14 of the grade stays, 29 of 30 and 17 of 20 caught, and the base's and the change's draws keep their three control survivors. Every project check passed on the three layouts. The assertion guards the clock gate's purpose in the project's own simulations (the testbench runs, the random start states and the four-state reset check), and survivor 14 stays a listed miss of the sign-off check.

Not done
========

The grade took one routed layout; no second attempt was needed. The fifth broadcast cycle, a CFAR stage and a registered rounding term were not needed. The grade's random start states (``make fast-bench-random``) ran in the release 1.3 run only, where they passed 60 of 60 (run record Releases, section Release 1.3). The finish-stage groups of ``scripts/path_groups.tcl`` are not used here, because that script times a stage's database with its own estimate and is meant for placement.
