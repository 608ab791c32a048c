========
Releases
========

Release 1.1
===========

Release 1.1 of ``albion_ade`` was made from commit a13bfc6 on a clean checkout beside the locked limits, with an empty build folder. It holds the power and area recovery of the run record Power and area recovery on the RTL and netlist of release 1.0. ``make signoff`` rebuilt every stage from the RTL to the GDS and the hand-off views, ran the sign-off command and then every project check, ``signoff run signoff/albion_ade.toml --release --out build/signoff/release`` then applied the release bars, and ``make -j 4 bench-random`` ran the twelve testbench runs from random start states. All passed. The final DEF is byte for byte that of the recording run at 2dea5a6 in the working build.

Rebuild
-------

Release 1.1 is rebuilt from a clean clone with the commands of the release run::

   git clone REPOSITORY albion_ade
   cd albion_ade
   git checkout a13bfc661019aea93e6ea8618e389a437c829775
   ln -s SCRATCH build
   make signoff
   signoff run signoff/albion_ade.toml --release --out build/signoff/release
   make -j 4 bench-random

REPOSITORY stands for the project's repository and SCRATCH for an empty scratch folder. The link is optional, and the release run used it to keep the build folder, 4.3 GB after the three commands, outside the checkout. Beside the repository, a rebuild needs the installed ``signoff`` command and the team's synthesis, layout, simulation and equivalence tools in the versions that ``tools/README.rst`` of that commit lists, together with Verilator, OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (``$FLOW_HOME``) and Python 3 with NumPy and pytest. A copy of the locked limits must stand beside the checkout, where the lock check of the sign-off command compares them with the project's own.

Verdicts
--------

``make signoff`` (18 minutes)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albion_ade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/albion_ade.toml --release --out build/signoff/release`` (11 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 153 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  slack        42 of 42 items passed, 157 s
   PASS  corners      11 of 11 items passed, 158 s
   PASS  macros       19 of 19 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 356 s
   PASS  clocks       16 of 16 items passed, 356 s
   PASS  exceptions   3 of 3 items passed, 357 s
   PASS  sdc          21 of 21 items passed, 357 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  rtl          7 of 7 items passed, 498 s
   PASS  power        4 of 4 items passed, 561 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  ir           2 of 2 items passed, 647 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albion_ade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` then ran the project checks (``make -k checks``), and all passed. Each check below lists every verdict, figure and summary line of its logs in the build folder of the release run (``build/albion_ade/checks/``, and ``build/albion_ade/views/work/`` for the views), in the order in which ``make checks`` runs them. The tools' own messages on reading their inputs and the timing reports of the model session are left out.

``check-reset-x``, on the RTL and then on the synthesized netlist::

   reset-x: before reset csi_tready x det_tvalid x det_tlast x ring_out_valid 0
   reset-x: core reset acted at 27.206 ns
   reset-x: ring reset acted at 48.100 ns
   reset-x: 306 core and 25 ring samples, csi_tready 1 det_tvalid 0 det_tlast 0 ring_out_valid 0 at the end
   reset-x: pass, no control output unknown after reset

   reset-x: before reset csi_tready x det_tvalid x det_tlast x ring_out_valid 0
   reset-x: core reset acted at 27.206 ns
   reset-x: ring reset acted at 48.100 ns
   reset-x: 306 core and 25 ring samples, csi_tready 1 det_tvalid 0 det_tlast 0 ring_out_valid 0 at the end
   reset-x: pass, no control output unknown after reset

``check-vt`` prints its line to the make output alone and writes no log, and the make output of the release run was not kept. The line below is the one that this record gave for the run when it was first written, and the README gives the same figures as those of the release 1.1 run. No log of the run holds it::

   pass  vt: SLVT 4.7% of 47356 cells, limit under 28% (LVT 7338, RVT 37813, SLVT 2205)

``check-slices``::

   pass  sites: 872 scripted sites in build/albion_ade/place/slices.tsv
   pass  sliced registers present: 0 of 872 not in the layout
   pass  sliced registers on site: 0 beyond 1.0 um, worst 0.000 um
   3 passed, 0 failed

``check-m7``::

   pass  M7 blockages: 1080 of 1080 reserved tracks (every third of 3240) carry a blockage over the die height
   pass  M7 reservation kept: no metal on or beside 1080 reserved tracks, 9082 M7 shapes seen
   2 passed, 0 failed

``check-clocks``, at SS and then at FF::

   pass  clk skew ss: 27.9 ps over 9960 pins, limit 89 ps (earliest u_power.square_q[19]$_DFF_P_/CLK, latest g_lane[0].u_lane.tag_out[8]$_DFF_P_/CLK)
   pass  clk insertion ss: 234.3 to 262.2 ps, limit 300 ps
   pass  ring_clk skew ss: 2.3 ps over 209 pins, limit 89 ps (earliest u_ring.cfg_committed[18]$_DFFE_PP_/CLK, latest u_ring.in_frame[12]$_DFF_P_/CLK)
   pass  ring_clk insertion ss: 71.9 to 74.2 ps, limit 300 ps
   4 passed, 0 failed

   pass  clk skew ff: 19.1 ps over 9960 pins, limit 89 ps (earliest g_lane[4].u_lane.res_data[1]$_DFF_P_/CLK, latest g_lane[0].u_lane.tag_out[8]$_DFF_P_/CLK)
   pass  clk insertion ff: 139.4 to 158.5 ps, limit 300 ps
   pass  ring_clk skew ff: 1.6 ps over 209 pins, limit 89 ps (earliest u_ring.in_frame[8]$_DFF_P_/CLK, latest u_ring.in_frame[20]$_DFF_P_/CLK)
   pass  ring_clk insertion ff: 42.1 to 43.7 ps, limit 300 ps
   4 passed, 0 failed

``check-scan``::

   scan: chain 0, 1242 flops, 66 bits compared, 0 wrong
   scan: chain 1, 1243 flops inverting, 65 bits compared, 0 wrong
   scan: chain 2, 1243 flops inverting, 65 bits compared, 0 wrong
   scan: chain 3, 1243 flops inverting, 65 bits compared, 0 wrong
   scan: chain 4, 1243 flops inverting, 65 bits compared, 0 wrong
   scan: chain 5, 1243 flops inverting, 65 bits compared, 0 wrong
   scan: chain 6, 1243 flops inverting, 65 bits compared, 0 wrong
   scan: chain 7, 1243 flops inverting, 65 bits compared, 0 wrong
   scan: chain 8, 207 flops inverting, 1101 bits compared, 0 wrong
   scan: pass, every chain shifts its full length

``check-floorplan-final``::

   pass  aspect: core 203.04 x 136.08 um, 1.492 against 1.50
   pass  utilization: cells 6359 um2 and macros 8157 um2 fill 52.5% of the core, target 53%
   pass  orientation clutter: MY, expected MY
   pass  orientation b0h0: MY, expected MY
   pass  orientation b1h0: R0, expected R0
   pass  orientation b0h1: MY, expected MY
   pass  orientation b1h1: R0, expected R0
   pass  orientation doppler: MX, expected MX
   pass  orientation map: R0, expected R0
   pass  place clutter: lower left at 2.16 2.16, flush with the south-west corner of the core
   pass  place bank: four corner-turn macros on the south edge, west to east b0h0 b1h0 b0h1 b1h1
   pass  channel A: 14.040 um between b0h0 and b1h0, at one height: yes
   pass  channel B: 14.040 um between b0h1 and b1h1, at one height: yes
   pass  place doppler: east of the bank with its top level with the bank's
   pass  place map: flush with the south-east corner of the core
   pass  keep-out b1h1: halo of at least 1.08 um, 0 rows inside it
   pass  keep-out map: halo of at least 1.08 um, 0 rows inside it
   pass  keep-out doppler: halo of at least 1.08 um, 0 rows inside it
   pass  keep-out b0h0: halo of at least 1.08 um, 0 rows inside it
   pass  keep-out b0h1: halo of at least 1.08 um, 0 rows inside it
   pass  keep-out b1h0: halo of at least 1.08 um, 0 rows inside it
   pass  keep-out clutter: halo of at least 1.08 um, 0 rows inside it
   pass  pin sides: 224 signal pins on their edges
   pass  supply pins: on M9
   pass  routing layers: signals M2-M7, clocks M4-M7
   pass  upper layers: 860489 signal shapes on M7 and below, 1546 supply shapes above it
   pass  scan flops: 10150 scan flops, 0 plain flops outside the reset synchronizers
   pass  scan enables: 10150 of 10150 SE pins driven from scan_en
   pass  scan chains: 9 chains hold 10150 of 10150 scan flops, broken: none
   pass  chain clocks: clk: chains 0, 1, 2, 3, 4, 5, 6, 7; ring_clk: chains 8
   pass  chain lengths: flops a chain, at most one apart on each clock: clk 1242 to 1243, ring_clk 207 to 207
   pass  chain ends: 9 chains end on no synchronizer flop
   32 passed, 0 failed

``check-views``, in its five sessions (layout, constraints, models, netlist and shift)::

   pass  views present: 9 of 9 files with content
   pass  abstract outline: LEF SIZE 207.360 x 140.400 um, block 207.36 x 140.40 um
   pass  abstract ports: 224 ports for 224 in the netlist
   pass  pin sides: 0 pins off their edge or layer
   pass  supply pins: supplies VDD VSS on M9
   pass  M7 reservation outline: DIEAREA 0.000 0.000 to 207.360 140.400 um against the LEF's SIZE
   pass  M7 reservation: 1080 blockages for 1080 reserved tracks (every third of 3240), 0 off a reserved track or short of the block height
   pass  M7 abstract: 1080 of 1080 reserved tracks open with M7 spacing to the obstructions, 0 of 1080 openings without exactly one reserved track
   pass  other layers: obstructed over the whole block: M1 M2 M3 M4 M5 M6 M8 M9
   pass  GDS outline: DIEAREA 0.000 0.000 to 207.360 140.400 um against the LEF's SIZE
   pass  GDS pin labels: 226 of 226 LEF pins labelled on their shapes
   11 passed, 0 failed

   pass  views present: 9 of 9 files with content
   pass  func constraints ports: 224 ports for 224 in the netlist
   pass  func port budgets: 224 of 224 ports with a minimum and maximum delay or a clock or reset bound
   pass  func clocks: clk 892.857 ps on clk, ring_clk 10000.000 ps on ring_clk
   pass  func test controls: case analysis scan_en 0, test_mode 0
   pass  shift constraints ports: 224 ports for 224 in the netlist
   pass  shift port budgets: 224 of 224 ports with a minimum and maximum delay or a clock or reset bound
   pass  shift clocks: clk 10000.000 ps on clk, ring_clk 10000.000 ps on ring_clk
   pass  shift test controls: case analysis scan_en 1, test_mode 1
   9 passed, 0 failed

   pass  views present: 9 of 9 files with content
   pass  ss model ports: 224 ports for 224 in the netlist
   pass  ff model ports: 224 ports for 224 in the netlist
   pass  ss model clocks: clock pins clk, ring_clk
   pass  ff model clocks: clock pins clk, ring_clk
   note  ss csi_tdata[0]   setup model   494.08 ps, flat   494.08 ps
   note  ss csi_tdata[0]   hold  model   -99.64 ps, flat   -99.64 ps
   note  ss csi_tvalid     setup model   500.54 ps, flat   503.76 ps
   note  ss csi_tvalid     hold  model   -95.07 ps, flat   -95.07 ps
   note  ss det_tready     setup model   290.88 ps, flat   293.45 ps
   note  ss det_tready     hold  model  -135.39 ps, flat  -135.39 ps
   note  ss ring_in_valid  setup model  5428.59 ps, flat  5428.59 ps
   note  ss ring_in_valid  hold  model   -16.85 ps, flat   -16.85 ps
   note  ss scan_in[0]     setup model   477.76 ps, flat   477.76 ps
   note  ss scan_in[0]     hold  model   -65.06 ps, flat   -65.06 ps
   note  ss det_tvalid     setup model    40.61 ps, flat    40.63 ps
   note  ss det_tvalid     hold  model   308.45 ps, flat   308.61 ps
   note  ss det_tdata[0]   setup model     8.96 ps, flat     8.95 ps
   note  ss det_tdata[0]   hold  model   330.16 ps, flat   331.15 ps
   note  ss csi_tready     setup model    91.94 ps, flat    91.98 ps
   note  ss csi_tready     hold  model   333.08 ps, flat   334.07 ps
   note  ss ring_out_valid setup model  5223.41 ps, flat  5223.53 ps
   note  ss ring_out_valid hold  model   201.01 ps, flat   201.04 ps
   note  ss scan_out[0]    setup model    27.58 ps, flat    28.27 ps
   note  ss scan_out[0]    hold  model   400.91 ps, flat   401.29 ps
   note  ss scan_out[8]    setup model  5617.69 ps, flat  5617.74 ps
   note  ss scan_out[8]    hold  model   301.19 ps, flat   301.22 ps
   pass  ss model timing: 22 port slacks compared, largest difference -3.22 ps
   note  ff csi_tdata[0]   setup model   534.85 ps, flat   534.85 ps
   note  ff csi_tdata[0]   hold  model   -84.89 ps, flat   -84.89 ps
   note  ff csi_tvalid     setup model   532.07 ps, flat   533.25 ps
   note  ff csi_tvalid     hold  model   -88.79 ps, flat   -88.79 ps
   note  ff det_tready     setup model   369.23 ps, flat   369.86 ps
   note  ff det_tready     hold  model   -98.38 ps, flat   -98.38 ps
   note  ff ring_in_valid  setup model  5457.02 ps, flat  5457.02 ps
   note  ff ring_in_valid  hold  model   -22.58 ps, flat   -22.58 ps
   note  ff scan_in[0]     setup model   526.30 ps, flat   526.31 ps
   note  ff scan_in[0]     hold  model   -76.38 ps, flat   -76.38 ps
   note  ff det_tvalid     setup model   206.88 ps, flat   206.91 ps
   note  ff det_tvalid     hold  model   175.75 ps, flat   175.82 ps
   note  ff det_tdata[0]   setup model   197.62 ps, flat   197.63 ps
   note  ff det_tdata[0]   hold  model   182.97 ps, flat   183.36 ps
   note  ff csi_tready     setup model   279.86 ps, flat   279.90 ps
   note  ff csi_tready     hold  model   185.10 ps, flat   185.51 ps
   note  ff ring_out_valid setup model  5351.09 ps, flat  5351.15 ps
   note  ff ring_out_valid hold  model    96.44 ps, flat    96.44 ps
   note  ff scan_out[0]    setup model   247.30 ps, flat   247.61 ps
   note  ff scan_out[0]    hold  model   217.72 ps, flat   217.91 ps
   note  ff scan_out[8]    setup model  5795.14 ps, flat  5795.27 ps
   note  ff scan_out[8]    hold  model   146.78 ps, flat   146.89 ps
   pass  ff model timing: 22 port slacks compared, largest difference -1.18 ps
   pass  clk minimum period: SS 867.04340 ps, FF 550.30591 ps, period 892.857 ps
   pass  ring_clk minimum period: SS 781.71094 ps, FF 384.53223 ps, period 10000.000 ps
   9 passed, 0 failed

   pass  views present: 9 of 9 files with content
   pass  netlist timing: SS setup 25.8 ps and hold 26.2 ps from the netlist, constraints and parasitics, finish stage 25.8 and 26.2 ps, limit 1 ps
   pass  functional timing: SS setup 25.8 ps and hold 26.2 ps with the test controls at 0
   3 passed, 0 failed

   pass  views present: 9 of 9 files with content
   pass  shift timing: SS setup 84.5 ps and hold 26.2 ps from the netlist, shift constraints and parasitics
   2 passed, 0 failed

``netlist-figures``::

   figure hold_shift_qn_si 78
   figure hold_shift_shared 18
   figure hold_functional 1339
   figure hold_input_port 147
   figure hold_shift 96
   figure hold_all 1582
   figure hold_cell_BUFx2 600
   figure hold_cell_BUFx4 185
   figure hold_cell_HB3xp67 729
   figure hold_cell_HB4xp67 68
   figure scan_en_cells 536
   figure scan_en_pins 10191
   figure scan_en_depth 20
   figure test_mode_cells 5
   figure test_mode_pins 4
   figure test_mode_depth 4
   pass  netlist-figures: hold buffers on shift paths 96, at most 500
   pass  netlist-figures: hold buffers 1582, at most 2000

``leakage``::

   pass  liberty: 0 instances without a Liberty cell
   pass  cells: 47356 standard cells, 7 macros, 241884 taps, fillers and decaps
   leakage: ss standard_cells_uw 265.3 L_uw 72.9 R_uw 63.1 SL_uw 129.3 sram_uw 902.3 cells_L 7338 cells_R 37813 cells_SL 2205
   pass  leakage: 265.3 uW of standard cells at SS, limit 278.7 uW
   3 passed, 0 failed

``check-port-hold``::

   port-hold: FF csi 39.7 ps from csi_tdata[12]
   pass  csi hold: 39.7 ps at FF, at least 6.3 ps
   port-hold: FF det 31.0 ps from det_tready
   port-hold: FF ring 5.0 ps from ring_in_data[43]
   port-hold: FF scan 28.2 ps from scan_in[2]
   passed

On the same checkout, ``make -j 4 bench-random`` ran the twelve testbench runs from seeds 1 to 4 and from all ones with every assertion active, and all 60 passed (8 minutes). CI (``.ci/run`` on a clean clone of 6c328f4, with an empty home folder) passed beside the release run in 5.6 minutes.

Figures
-------

Every figure equals the row of ``runs/signoff.csv`` (record check, 21 of 21).

===================================== ==============================================
figure                                value
===================================== ==============================================
setup slack, func, SS                 +32.9 ps
hold slack, func, FF and SS           +5.0 ps and +25.8 ps
hold slack at the CSI inputs, FF      +39.7 ps
setup slack, shift, SS                +88.3 ps
clock skew and insertion of clk, SS   27.9 ps, 234.3 to 262.2 ps
die                                   207.36 x 140.40 um (29,113 um2)
synthesized / placed cells            42,645 / 47,356
cell area without fill and taps       7,554 um2
hold buffers, on shift paths          1,582, 96
standard-cell leakage at SS           265.3 uW
power at TT on the workload           69.34 mW, 20.28 mW without the SRAMs (estimate)
static IR drop                        VDD 1.38%, VSS 1.18% (estimate)
coverage, lines and branches          100%, 100% (908 and 360)
mutants caught                        30 of 30, 17 of 20 in control logic
cube cycles times lanes               57,632 x 5 = 288,160
===================================== ==============================================

The five worst setup paths at SS run through the power unit's squarer (+32.9 ps) and the lanes' products and result stage (+36.2 to +37.9 ps). The five worst hold paths at FF inside ``clk`` are short register-to-register paths in ingest and the lanes (+10.2 to +11.4 ps), as ``scripts/worst_paths.py`` reads them from this run's reports. The least hold of the block, +5.0 ps, is on the ring inputs (``ring_in_data[43]``).

Not checked
-----------

The limits of release 1.0 below still hold, with 41,002 unjudged DRC markers in 12 rules in place of 41,709 in 14, and the rtl check resting 598 of 31,620 compare points (lane products) on 20,000 random cycles. The layout stages' exception on the test controls rests on the test protocol of the specification, which no simulation exercises. The decap area is less than half that of release 1.0, and no check judges decoupling. The ring inputs keep no hold margin of their own in the layout stages.

Release 1.0
===========

Release 1.0 of ``albion_ade`` was made from commit ad6b901 on a clean checkout with an empty build folder. ``make signoff`` rebuilt every stage from the RTL to the GDS and the hand-off views, ran the sign-off command and then every project check, and ``signoff run signoff/albion_ade.toml --release --out build/signoff/release`` then applied the release bars, under which no item may stay open. Both gave SIGNOFF PASS, and every project check passed. The checkout stood beside the locked limits, so the lock check compared them and passed.

Rebuild
-------

Release 1.0 is rebuilt from a clean clone with the commands of the release run::

   git clone REPOSITORY albion_ade
   cd albion_ade
   git checkout ad6b90101be671b0ba03d1d83e3c8d769fa063ad
   ln -s SCRATCH build
   make signoff
   signoff run signoff/albion_ade.toml --release --out build/signoff/release
   make -j 4 bench-random

The placeholders, the optional link and what a rebuild needs beside the repository are those of release 1.1, with the tool versions that ``tools/README.rst`` of commit ad6b901 lists.

Verdicts
--------

``make signoff`` (about 17 minutes, with CI running beside it)::

   SIGNOFF PASS albion_ade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/albion_ade.toml --release`` (about 13 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  crossings    8 of 8 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  electrical   13 of 13 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  macros       19 of 19 items passed, 178 s
   PASS  slack        42 of 42 items passed, 179 s
   PASS  corners      11 of 11 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  routing      6 of 6 items passed, 361 s
   PASS  constrained  19 of 19 items passed, 456 s
   PASS  exceptions   3 of 3 items passed, 456 s
   PASS  rtl          7 of 7 items passed, 456 s
   PASS  sdc          21 of 21 items passed, 456 s
   PASS  clocks       16 of 16 items passed, 456 s
   PASS  power        4 of 4 items passed, 530 s
   PASS  gatesim      24 of 24 items passed, 685 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  mutants      2 of 2 items passed, 745 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albion_ade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks of ``make signoff`` (``make -k checks``), all passed::

   reset-x: pass, no control output unknown after reset            (RTL and synthesized netlist)
   pass  vt: SLVT 9.4% of 51262 cells, limit under 28% (LVT 8256, RVT 38198, SLVT 4808)
   pass  sliced registers on site: 0 beyond 1.0 um, worst 0.000 um
   pass  M7 reservation kept: no metal on or beside 1080 reserved tracks, 9551 M7 shapes seen
   pass  clk skew ss: 18.5 ps over 9960 pins, limit 89 ps
   pass  clk insertion ss: 242.1 to 260.6 ps, limit 300 ps
   scan: pass, every chain shifts its full length
   pass  upper layers: 891407 signal shapes on M7 and below, 1546 supply shapes above it
   pass  views present: 9 of 9 files with content
   pass  shift timing: SS setup 290.3 ps and hold 24.2 ps from the netlist, shift constraints and parasitics

The floorplan check on the final DEF passed 29 items and the read-back of the views 34 in five sessions. On the same checkout, ``make -j 4 bench-random`` ran the twelve testbench runs from seeds 1 to 4 and from all ones with every assertion active, and all 60 passed. CI (``.ci/run`` on a clean clone, with an empty home folder) passed beside it in 7.4 minutes.

Figures
-------

Every figure equals the row of ``runs/signoff.csv`` (record check, 21 of 21). The layout is the one signed off at d28da77, because nothing since has changed the synthesized netlist or the layout scripts' output.

===================================== ==============================================
figure                                value
===================================== ==============================================
setup slack, func, SS                 +54.4 ps
hold slack, func, FF and SS           +6.3 ps and +22.1 ps
setup slack, shift, SS                +294.3 ps
clock skew and insertion of clk, SS   18.5 ps, 242.1 to 260.6 ps
die                                   207.36 x 140.40 um (29,113 um2)
synthesized / placed cells            42,645 / 51,262
cell area without fill and taps       7,841 um2
power at TT on the workload           69.7 mW (estimate)
static IR drop                        VDD 1.38%, VSS 1.18% (estimate)
coverage, lines and branches          100%, 100% (940 and 376)
mutants caught                        30 of 30, 17 of 20 in control logic
cube cycles times lanes               57,632 x 5 = 288,160
===================================== ==============================================

The five worst setup and hold paths are those of the closure record. The script ``scripts/worst_paths.py`` gave the same ten paths from this run's reports.

Not checked
-----------

The SRAMs are the kit's abstract views, with typical-only timing, no layout and power only as Liberty states it, so every path through an SRAM, the macro power and the IR drop are estimates, DRC and LVS take the SRAMs as black boxes, and the GDS holds them as empty cells. The kit has one set of RC rules, so SS and FF share parasitics. It has no antenna rules and no LVS deck: LVS traced metal and vias to the cells' pins and extracted no device. DRC ran the flow's deck on 63 of the die's 315 windows and did not judge 41,709 markers in 14 rules that stock blocks also break. The rtl check rests 597 of 31,620 compare points (lane products) on 20,000 random cycles. Scan capture mode has no constraints and was not timed, and the scan check covers shift only. Power leaves out glitches. The sign-off bench check starts from zeros, and the random starts of ``make bench-random`` run outside CI. The listed misses and survivors are those of the testbench record: no window detects cell 509, and three control mutants of the default draw change no output.
