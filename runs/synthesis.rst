=====================================
First full synthesis and lane count
=====================================

The first synthesis of the complete RTL was run to fix the lane count ``LANES`` before the floorplan is sized. The RTL was not yet committed at the time, so the run is identified by the commit it stood on and by a hash of its sources.

======================= ===================================================================================
item                    value
======================= ===================================================================================
commit                  47218a8, with the unit RTL in the working tree
RTL                     ``sha256sum rtl/*.sv | sha256sum`` gives 9e86559bfbe5964a4dec044dcd5d59bfb8f69adcad13f601f419546b61844bb5
command                 ``make synth``, at 4 threads, for ``LANES`` = 4; the same script on copies of ``rtl/`` with ``LANES`` set to 5 and 6
corner                  SS, 0.63 V, 100 C, LVT, SLVT and RVT libraries, SRAM views typical only
constraints             the functional SDC, with synthesis's own late cell derate of 1.10
======================= ===================================================================================

Results
=======

Cells include the seven SRAM macros. Slack is synthesis's own estimate of the layout (wires, clock tree and port buffers, no scan), so it only shows that the netlist is built for the period, not what placement will give. The SRAM area rests on the typical-only views and is an estimate.

============================== =========== =========== ===========
figure                         LANES = 4   LANES = 5   LANES = 6
============================== =========== =========== ===========
cells                          37,734      43,156      45,633
registers                      9,313       9,803       10,233
standard-cell area (um2)       5,628       6,335       6,735
SRAM area (um2)                7,984       7,984       7,984
SLVT share of cells            8.1%        10.7%       10.1%
LVT share of cells             13.1%       16.6%       16.9%
RVT share of cells             78.8%       72.6%       73.0%
estimated worst slack (ps)     +2          +1          0
placed cells at +15%           43,400      49,600      52,500
placed cells at +30%           49,100      56,100      59,300
cube cycles                    69,888      57,600      46,848
cube cycles times lanes        279,552     288,000     281,088
============================== =========== =========== ===========

Cube cycles are taken from the formula of the specification (Cube length) with 16 corner-turn writes, one snapshot at ``cube_hop`` = 1. The few dozen cycles of pipeline start and cube hand-over come on top. All three counts meet the bound of 290,000, but ``LANES`` = 5 keeps only 2,000 (400 cycles a cube) for those cycles and for anything the formula leaves out, against 10,400 at ``LANES`` = 4.

The worst paths at ``LANES`` = 4, by the estimate, are the lane multipliers (``g_lane[*].u_lane.sample_i`` or ``weight_i`` to ``product_ii`` and ``product_qi``) at 2 to 5 ps of slack, then the detection stream outputs from ``u_det_out.det_tdata`` at 5 ps. A plain timing of the netlist with ideal clocks and no buffering shows ``test_mode`` to the control registers of CFAR and the sequencer at -168 ps. That path runs through the reset bypass of ``ade_reset_sync`` into a fan-out of some two thousand registers, which the flow must buffer, because the flow SDC leaves ``test_mode`` free at 40% of the core period. Sign-off holds it at 0 in functional mode, where the path does not exist.

Choice
======

``LANES`` was first kept at 4, on the expectation that placement would add 25 to 30% of cells. The first layout runs measured the growth instead, and the choice was made again from them.

=============================================== ================== ==================================
figure                                          LANES = 4          LANES = 5
=============================================== ================== ==================================
synthesized cells (commit)                      38,456 (0b2dd25)   42,652 (ace0871, ``LANES`` = 5)
standard cells after placement, without taps    40,720             45,213
placed cells at sign-off, without fill or taps  45,813             about 50,900 at the same growth
growth from synthesis to sign-off               19.1%              not yet measured
worst setup slack after placement (ps)          +19.6              +16.0
cube cycles (testbench workload)                69,920             57,632
cube cycles times lanes (bound 290,000)         279,680            288,160
=============================================== ================== ==================================

The four-lane figures at sign-off come from a whole sign-off run on the routed design of commit 0b2dd25 (``placed_cells`` 45,813). The five-lane figures come from ``make place`` and ``signoff run --only design,bench,goals`` on a copy of commit ace0871 with ``LANES`` = 5. At the measured growth of 19%, four lanes end about 4,300 cells short of 50,000 and five lanes about 900 over it, so ``LANES`` is set to 5, which is nearest. Six lanes would give about 54,000.

Five lanes meet the throughput bound by 1,840 cycles (0.6%). The testbench measures the interval exactly on every run, and the goal in the sign-off limits holds it, so a change that costs cycles per cube is seen at once.

Registers
=========

The registers keep their RTL names. The sliced registers come out as ``u_corner_turn.rd_stage[N]``, ``u_broadcast.bc_word[N]`` and ``g_lane[L].u_lane.acc_i[N]`` and ``acc_q[N]``, each followed by the cell kind after a dollar sign (``u_broadcast.bc_word[0]$_DFF_P_``), 256, 256 and 36 a lane. The only flops without a scan twin are the four asynchronously cleared flops of the two reset synchronizers, as the specification requires. Every clock gate of ``ade_clock_gate`` is kept (35 at 4 lanes).

Checks
======

The synthesized netlist at ``LANES`` = 4 was proved equal to the RTL with ``make equiv`` in about 15 seconds. The same rule was run once on a copy of the netlist with one XOR gate of lane 3 changed to XNOR. The check pointed at that gate and ended without a proof, and the rule failed. The early sign-off run on the netlist passed the SDC, constraint and exception checks in both modes, and the crossing check, run on a database linked from the netlist, found every crossing listed.

Not checked
===========

The placement growth is an estimate until the first placed database. The throughput figures come from the formula, not from the testbench's workload. At 5 lanes one word-level step of synthesis was only simulated, not proved, which does not matter for the choice. The SLVT share is measured on the synthesized netlist only and must be measured again after repair. Both were measured later on the routed design (record Sign-off of the frozen RTL): 51,262 placed cells against 42,645 synthesized, and an SLVT share of 9.4%. The throughput of five lanes was measured by the testbench's workload run at 57,632 cycles a cube.
