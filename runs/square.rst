=================
Square derivative
=================

The square derivative ``albion_ade_square`` lays out the metal-only change's synthesized netlist again on a die of 159.84 x 159.84 um, with the CSI pins on the south edge, the detection and ring pins on the north edge and the scan pins on the west edge (specification, Square derivative). Its stages are the base's, run on ``build/albion_ade_square`` with the settings and floorplan script of ``flow/albion_ade_square`` (``make square-gds``). The maps below come from ``make square-maps``, which draws the placement density in bins of 5.4 um (standard cells over the free area outside the macros and their keep-outs) and the congestion of a global route made with the route stage's layers and layer adjustment, in which the macros' and the reservation's blockages count as used.

Unit areas
==========

The regions of the floorplan were sized from the change's final layout of release 1.3, by ``python3 scripts/unit_areas.py build/albion_ade_sat/final.v``, which gives every unnamed cell to the unit of the nearest named cell in its fan-out. The run below is on the build of that layout at commit 106a6a3, whose final DEF is byte for byte the release's.

================= ============ ================= ============
unit              area (um2)   unit              area (um2)
================= ============ ================= ============
five lanes        2,614.2      broadcast stage   283.0
CFAR              2,203.3      detection output  201.9
ingest            565.9        sequencer         181.4
Doppler store     526.0        ring node         92.7
power unit        440.5        configuration     75.1
corner turn       285.2        spares, other     200.2
================= ============ ================= ============

First trial
===========

The first trial ran the floorplan of ``flow/albion_ade_square/floorplan.tcl`` as committed, with the base's grid, through every stage to sign-off. The floorplan read 60.0% of starting utilization, an ingest gap of 8.91 um, a power gap of 26.57 um, the Doppler store at 122.27, 86.16 um and the lanes ending at 108.23 um, with 833 M7 tracks reserved.

.. image:: square_place.png
   :alt: placed trial of albion_ade_square, the corner-turn SRAMs along the south edge, the Doppler store on the east edge above the map

The placed picture is drawn from ``build/albion_ade_square/place/albion_ade.def`` of the release 1.4 build, whose placement is the trial's, by ``scripts/layout_picture.tcl`` at a width of 560 pixels. Its standard cells, drawn as grey outlines, cover most of the free area, with columns of cells and dark gaps in the channels between the banks and small empty patches above the banks and in the north-west corner. A row of cells is less than a pixel high at this width, so the picture tells occupied rows from empty ones but not one density from another, which the density map below shows.

.. image:: square_density.png
   :alt: placement density map of the first trial, bins of 5.4 um, grey over the macros

The placed density peaked at 78.9% in one bin, 38.3% of the free area lay above 60% and none above 80%. The densest rows are those of the broadcast stage and the lanes' products just north of the banks. The channels and the west column stay below 50%, and the north-west corner above the scan pins is nearly empty. CFAR spread as the design review's SR-1 foresaw: 54% of its named cells stayed in the south-east region, and the rest went through the mouth beside the store's pin channel into that channel, over the store and into the middle band's east end. On the placement, cell area by region was 45% of the free area in the west column, 38% in the channels, 52% in the south-east, 50% in the middle band and 52% in the north-east.

.. image:: square_congestion.png
   :alt: congestion map of a global route on the clock tree stage of the trial

The congestion map, on the clock tree stage, shows no global-routing cell over its capacity. Its hot band runs along the top of the banks under the broadcast stage, where the read staging's outputs climb out of the channels and the broadcast stage fans out to the lanes, as in the base. The route stage's own global route passed without overflow, its congestion reports list single cells at x 69 to 78 um and y 87 to 88 um during its passes, and detailed routing ended with no violation.

Placed timing at SS, with scan flops, clock gates, 5% OCV and 27 ps of uncertainty, was +9.8 ps with no failing path (``make square-path-groups``), against +21.2 ps for the base. The groups moved as follows.

======================================= ============ ============
worst setup slack by group (placed)     base         derivative
======================================= ============ ============
``det_tready`` to the output register   +97.6 ps     +55.6 ps
lane products (stage 5)                 +31.3 ps     +9.8 ps
lane sums                               +91.8 ps     +48.6 ps
lane accumulators                       +100.4 ps    +80.7 ps
power unit squares                      +56.2 ps     +43.7 ps
power unit sums                         +58.3 ps     +45.2 ps
CFAR window sums                        +102.6 ps    +96.4 ps
CFAR, other                             +42.9 ps     +54.2 ps
SRAM reads                              +40.1 ps     +48.8 ps
sequencer                               +21.2 ps     +74.5 ps
======================================= ============ ============

The lanes lost most, because each is 21.65 um wide against 33.5 um in the base, so a lane's products stand in a taller, narrower column. CFAR and the store's read paths held their slack. The tree, repair and routing then gave +25.2 ps at SS and +3.4 ps of hold at FF in the finish stage.

Sign-off of the first trial failed one check. DRC found six markers of rule V7.M7.EN.1 (enclosure of V7 by M7) at y = 154.64 um, on the M7 straps at x 12.9, 18.3, 50.6, 55.9, 131.2 and 136.6 um. The grid's trim step had cut every M7 strap back to the top edge of the last M8 strap, which on this outline ends 3.0 um below the core's edge, so the top V7 cut of each strap had 4 nm of M7 beyond it. In the base the last M8 strap crosses the core's edge and the straps are cut at the core edge instead. Every other check passed: setup +38.0 ps at SS, hold +9.7 ps at FF, IR drop 9.75 mV (1.39%) on VDD and 8.29 mV (1.18%) on VSS, 70.01 mW.

Second trial
============

The only change was to build the derivative's grid without the trim step (``design(pdngen_options)``), so that every strap runs to the core's edges and no M7 strap ends at a V7 cut. The base keeps its trimmed grid, and its final DEF and those of the change and the grade stayed byte for byte as released. The placement was the same as the first trial's, with the same place stage figures and maps. The finish stage gave +26.9 ps at SS and +2.6 ps of hold at FF, with no routing violation. Sign-off then passed every check but the record, which has no row for a new level, and the ``--record`` run at commit 447a625 (working tree with the record rows) gave SIGNOFF PASS with 28 checks, recorded in ``runs/signoff.csv`` at commit 106a6a3.

.. image:: square_layout.png
   :alt: routed layout of albion_ade_square

The picture is the final layout, ``build/albion_ade_square/final.def`` of that run, drawn at a width of 560 pixels with ``scripts/layout_picture.tcl``.

Sign-off and project checks
===========================

============================================ ===================================== =================================
figure                                       1.12 GHz change (release 1.3)         derivative
============================================ ===================================== =================================
sign-off                                     SIGNOFF PASS, 30 checks               SIGNOFF PASS, 28 checks
``clk`` setup at SS                          +32.0 ps                              +35.6 ps
hold at FF                                   +10.2 ps                              +9.4 ps
hold at the input ports, FF                  CSI +40.8, det +39.2, ring +21.1,     CSI +24.9, det +36.5, ring +12.3,
                                             scan +14.0 ps                         scan +22.8 ps
outline                                      207.36 x 140.40 um, 52.5%             159.84 x 159.84 um, 60.02%
routing                                      no overflow, no violation             no overflow, no violation, 301,865 um of wire
final utilization                            57.7%                                 65.8%
M7 reservation                               1,080 of 1,080 tracks clear           833 of 833 tracks clear
SLVT share                                   3.7%                                  5.2% (2,518 of 48,498)
static IR drop, VDD and VSS                  1.38% and 1.18%                       1.39% and 1.18% (9.75 and 8.29 mV)
sliced registers                             872 of 872 within 1 um                872 of 872, worst 0.000 um, none in a macro, keep-out or pin channel
``clk`` skew and insertion, SS               23.7 ps, 236 to 260 ps                19.7 ps, 253.0 to 272.7 ps
``clk`` skew and insertion, FF               18.0 ps, 140 to 158 ps                14.9 ps, 149.8 to 164.6 ps
hold buffers, all and on shift paths         1,522 and 94                          1,447 and 95
spares                                       104.25 um2, 17.4 um                   74.87 um2 in 32 groups, 17.9 um
cell area without spares                     7,565.1 um2                           7,585.7 um2
power at TT                                  69.66 mW                              70.00 mW
standard-cell leakage at SS, with spares     256.3 uW                              284.8 uW (280.4 and 4.3 uW of spares)
throughput                                   288,160                               288,160 (the change's bench)
equivalence                                  placed and final netlists proven      placed and final netlists proven
============================================ ===================================== =================================

The worst setup paths at SS run from CFAR's training sums to its high threshold (+35.6 ps) and through lane 1's and lane 4's products (+36.3 and +39.2 ps). The worst hold paths at FF are lane shift paths between sample registers (+9.4 ps in lane 3). The project checks (``make square-checks``) passed on the final layout: floorplan (35 checks, among them the square within 0.5%, the starting utilization within 59.5 to 60.5%, the pin sides and layers, the macro places and the store's pin channel), slices, M7, clocks, scan shift through all nine chains, reset, SLVT share, hold buffers and cell area, port hold, spares, and the read-back of the views (34 items). The placed and final netlists were proven equal to the change's patched RTL by ``make square-equiv-place`` and ``make square-equiv EQUIV_NETLIST=build/albion_ade_square/final.v``.

The leakage check runs without the base's ceiling of 278.7 uW on the derivative, whose target is to report it. The derivative leaks 28.5 uW more than the change, because its routed paths leave 2,518 cells in SLVT against 1,773, most of them in the narrower lanes, which the swap by slack may not raise. The rtl check of sign-off rests 600 of 31,688 compare points (lane products) on 20,000 random cycles, as for the change, and the mutant check leaves the change's three control survivors (91, 98 and 108). DRC judged 52 of the die's 256 windows and left 36,058 markers in 12 rules that stock blocks also break unjudged. A second DRC run on the same layout with ``--only drc --seed 2`` drew 52 windows by another seed and passed, with 35,631 markers unjudged, so up to 104 of the 256 windows have been judged.

Checks seen to fail
===================

Each new or changed check was run on a damaged copy of the derivative's DEF or sites file outside the repository and failed as below. A die stretched to 181.44 x 159.84 um failed the aspect, square and utilization checks. ``csi_tdata[0]`` moved to the north edge failed the pin sides check, ``csi_tdata[1]`` on M4 failed the pin layers check, and ``csi_tdata[2]`` on M7 failed it too. The store mirrored failed its orientation and place checks, the store moved 2.16 um down failed its place and pin channel checks, and ``u_ct_b1h1`` raised 2.16 um failed the pin channel check. A lane 4 accumulator moved under the store failed the slice check's sites-clear check ("in the keep-out of u_doppler_store.u_doppler.u_macro"). The derivative's views read back with the base's settings failed the outline and pin sides checks on all 224 pins.

Second revision
===============

The second revision plans the lanes again to bring the derivative's standard-cell leakage at SS with its spares within the base's ceiling of 278.7 uW, as a drop-in for release 1.6's derivative (specification, Lane tiers of the derivative). Every figure below was made on this machine. The release 1.6 figures come from that release's build (commit 155534a), the trials from scratch builds of the working tree, and the kept layout from the working build of commit dcb2344, on which the recording sign-off and the project checks ran.

SLVT cells by unit
------------------

``make square-vt-units`` writes every standard cell's threshold voltage, its leakage at SS and the worst setup slack through its pins, timed on the finish stage's own extraction (``scripts/vt_cells.tcl``), and counts them by unit as ``scripts/unit_areas.py`` does, each lane apart (``scripts/vt_units.py``). The leakage columns count every cell of the unit, of all three threshold voltages, and the change is the metal-only change with the same netlist.

================ =========== ========= ================ ============== ============= ===========
unit             change SLVT change uW release 1.6 SLVT release 1.6 uW revision SLVT revision uW
================ =========== ========= ================ ============== ============= ===========
lane 0           302         33.3      481              41.4           124           27.3
lane 1           289         32.2      494              41.6           105           25.6
lane 2           345         33.5      387              33.5           94            23.6
lane 3           377         35.2      410              36.8           124           26.2
lane 4           226         29.6      414              36.8           177           29.7
CFAR             67          35.5      57               35.4           18            34.4
power unit       36          11.0      64               11.1           7             8.7
ingest           50          11.8      84               13.6           18            11.1
sequencer        1           3.2       1                2.9            0             3.1
corner turn      0           3.9       0                3.4            0             3.6
broadcast stage  0           3.7       2                4.3            0             3.8
Doppler store    0           6.1       0                5.8            0             5.8
detection output 19          4.1       4                3.7            41            5.1
ring node        15          2.1       62               4.0            52            3.5
configuration    46          4.2       65               5.0            56            4.5
other            0           0.8       0                1.0            0             1.0
spares           0           6.0       0                4.3            0             4.3
total            1773        256.3     2525             284.8          816           221.2
================ =========== ========= ================ ============== ============= ===========

================================== =========== ================ =============
worst setup slack through the cell change SLVT release 1.6 SLVT revision SLVT
================================== =========== ================ =============
below 25 ps                        8           0                101
25 to 32 ps                        39          80               586
32 to 45 ps                        223         325              37
45 to 65 ps                        482         686              36
65 to 100 ps                       701         940              44
100 ps and above                   320         494              12
untimed                            0           0                0
total                              1773        2525             816
================================== =========== ================ =============

In release 1.6 the derivative had 752 SLVT cells more than the change, 647 of them in the lanes and most of those in the cones of the product registers, and 617 of the 752 had 45 ps or more of slack through them after the swap. The swap had left them because a round moves every cell of a deep path at once, the path falls below the 25 ps guard, and all the round's cells on it go back for good. The release 1.4 record gave the extra cells as 640. That figure was wrong, and the release 1.4 count was 2,518 - 1,773 = 745 (runs of release 1.4, corrected with a note).

Trials
------

Each trial ran from the floorplan to the finish stage in a scratch folder of its own, with the path groups (``make square-path-groups``, on the placed database with placement parasitics), the maps (``make square-maps``) and the lane density (``make square-lane-density``) on its placement.

Trial 1 put three lanes of 36.08 um in a lower tier of 34.83 um, the upper lanes from the west edge to 54 um and from 66 um to the pin channel, and left the sequencer free. Lane 4's tile was 1,298 um2, under release 1.6's 1,420 um2, and the placer drew the sequencer's logic into the upper tier (y 124.7 to 150.1 um for the middle 80% of its cells). Its placed picture was overwritten by a later run and is not kept.

Trial 2 made the lower tier 146 rows tall (39.42 um), took lane 4 to the Doppler store over the top of its pin channel, fixed the sequencer's 44 loop registers above the first bank, and gave lane 4 its tile's middle as centre line. Its capture ECO stage left the core synchronizer's removal at +3.2 ps at FF with one delay cell, and ran with two. The slice check then failed it: lane 4's operand bits 15 of ``sample_i`` and ``sample_q`` stood 0.20 um inside the store's pin channel. Trial 3 was trial 2 with the sequencer's 155 control and status registers fixed, not only the loop's. Its products fell to +6.4 ps in lane 4 at placement, hold at FF to +5.6 ps in the finish stage, and it gained nothing in leakage.

Trial 4 is the kept placement: lane 4's registers stand on the middle of its part west of the channel. One delay cell gave +40.7 ps of removal at FF there, so the capture ECO stage is release 1.6's. A variant with lane 4 on its tile's middle and the operand bits 1.458 um apart also kept the channel clear.

================================== ====== =========== ======= ======= ===========
placed group at SS (ps)            base   release 1.6 trial 1 trial 2 kept layout
================================== ====== =========== ======= ======= ===========
``det_tready`` to the output stage +97.6  +55.6       +76.5   +88.2   +56.7
broadcast to lane operands         +191.3 +281.0      +189.7  +182.6  +209.3
lane operands (stage 4)            +205.9 +267.5      +228.9  +235.6  +233.2
lane products (stage 5)            +31.3  +9.8        +12.3   +26.6   +10.0
lane sums (stage 6)                +91.8  +48.6       +49.5   +75.1   +54.8
lane accumulators                  +100.4 +80.7       +87.5   +91.8   +91.0
lane results                       +88.3  +78.2       +74.6   +65.2   +53.7
power unit squares                 +56.2  +43.7       +27.7   +32.8   +46.6
CFAR window sums                   +102.6 +96.4       +101.4  +44.5   +75.3
CFAR, other                        +42.9  +54.2       +41.1   +70.1   +26.2
sequencer                          +21.2  +74.5       +138.5  +130.7  +63.3
ingest to corner turn              +213.5 +234.3      not run +185.7  +213.0
worst                              +21.2  +9.8        +12.3   +26.6   +10.0
================================== ====== =========== ======= ======= ===========

======================== ============= ============= ============= ============= =============
lane products, sums (ps) base          release 1.6   trial 1       trial 2       kept layout
======================== ============= ============= ============= ============= =============
lane 0                   +46.9, +111.1 +14.8, +74.5  +23.0, +93.5  +26.6, +102.3 +10.0, +83.5
lane 1                   +31.3, +91.8  +9.8, +48.6   +26.1, +49.5  +31.4, +75.1  +25.8, +54.8
lane 2                   +42.3, +106.4 +13.5, +83.9  +12.3, +101.2 +48.0, +87.2  +18.4, +106.5
lane 3                   +49.1, +106.6 +18.5, +103.8 +18.4, +82.2  +47.5, +108.9 +21.3, +86.2
lane 4                   +50.7, +124.1 +14.3, +75.6  +13.2, +80.6  +55.6, +105.2 +20.5, +72.1
======================== ============= ============= ============= ============= =============

The products are logic-bound paths of about 810 ps of 866 ps through the Booth recoding, the partial product select and the carry-save tree. Between trials their placed slack moved by 30 ps or more in one lane with no change near it (lane 4's +55.6 ps in trial 2 and +6.4 ps in trial 3), which is the placement's own variation. The broadcast-to-operand paths kept more than +180 ps in every trial, so the 39 um to the upper tier costs nothing there, and the worst path from ingest's slot flags to the corner-turn pin registers kept +185.7 to +213.0 ps against +234.3 ps in release 1.6. The sequencer group's worst path in the kept placement is the cube counter's own increment (+63.3 ps), not the loop.

=================================== ========================= ======== =================== =========== ==================================================
layout                              setup SS, finish stage    hold FF  leakage with spares SLVT cells  verdict
=================================== ========================= ======== =================== =========== ==================================================
release 1.6                         +26.9 ps                  +2.6 ps  284.8 uW            2,525       over the ceiling
trial 1                             +16.7 ps (``det_tready``) +9.4 ps  271.2 uW            2,237       lane 4 tile 1,298 um2, sequencer in the upper tier
trial 2                             +25.7 ps                  +10.1 ps 273.6 uW            2,246       two lane 4 operand sites in the pin channel
trial 3                             +25.4 ps                  +5.6 ps  275.0 uW            2,291       hold lost, same sites in the channel
trial 4, kept placement             +12.8 ps (``det_tready``) +8.4 ps  287.6 uW            not counted over the ceiling
trial 4 with 1.458 um operand pitch +21.2 ps (``det_tready``) +8.5 ps  287.3 uW            2,403       over the ceiling
kept layout, second pass            +12.8 ps (``det_tready``) +8.4 ps  221.3 uW            816         kept
=================================== ========================= ======== =================== =========== ==================================================

The trials left 271.2 to 287.6 uW, and the same plan moved by 14 uW with one lane's register centre moved by 7 um. The extra SLVT cells sit on deep paths with room for some of them but not all, so the swap's rounds give them back, and the plan of the lanes decides little of it. The rest therefore needed a lever that the flow did not hold.

Second pass of the swap
-----------------------

The lever is a second pass over the SLVT cells that the rounds leave (``design(leakage_retry)``), in order of slack: 16 at a time move to LVT, and a batch stays only if no setup path at SS and no hold path at SS or FF falls further below its guard and no slew, capacitance or fanout count rises. Otherwise each of its cells is tried alone. The guards are the swap's (25 ps of setup, hold at its worst before the swap), and the stage's final checks are unchanged. Its expected gain was stated before the run from the variant of trial 4: 2,255 SLVT cells with 32 ps or more of slack leaked 134.5 uW, so at the average SLVT and LVT leakage of that layout (59 and 10.5 nW a cell) the pass could gain up to about 110 uW, and it was needed to gain at least 9 uW.

On the kept placement the pass tried 2,214 cells and moved 1,717 to LVT, and the stage's estimate fell from 287.6 to 221.2 uW with its worst setup at SS unchanged at +12.8 ps (``det_tready``) and hold at FF at +8.4 ps. The leakage check read 221.3 uW with the spares (216.9 uW of standard cells and 4.3 uW of spares), 57.4 uW under the ceiling. The cost is setup slack spread over more paths: 586 SLVT cells and 1,686 LVT cells now lie on paths with 25 to 32 ps of slack in the stage's timing, against 39 and 133 in the change.

Kept layout
-----------

.. image:: square2_place.png
   :alt: placed layout of the revised albion_ade_square, lanes in two tiers above the corner-turn SRAMs

.. image:: square2_density.png
   :alt: placement density map of the revised derivative, bins of 5.4 um

.. image:: square2_congestion.png
   :alt: congestion map of a global route on the revised derivative's placement

The pictures are the kept placement (``build/albion_ade_square/place/albion_ade.def``, 560 pixels wide) and its maps. The placed density peaked at 80.9% in one bin, with 39.5% of the free area above 60% and 0.1% above 80%. The lower tier holds 54.6% of its area in cells and the upper tier 44.1%, lanes 0 to 4 45.3%, 57.9%, 60.4%, 36.0% and 51.8%. The congestion map shows the band of the broadcast stage above the banks as the densest, as in release 1.6, and the global route had no overflow. The router left no violation.

.. image:: square2_layout.png
   :alt: routed layout of the revised albion_ade_square

The lower lanes' operand registers are unscripted, and the placer put lane 0's beside the broadcast stage's west end, partly below the tier (down to y 80.2 um, core coordinates), and lane 2's west of its tile near the broadcast stage's middle (x 47.5 to 70.5 um). 143 of the ring node's 158 registers and 107 of the configuration synchronizers' 122 stand in lane 3's tile just west of the ring node's column, within 12 um of the ring pins, and 197 of the detection output's 333 in lane 4's tile. 63 of the sequencer's 245 registers stand in the upper tier (the cube counter, the tags and the configuration copies). Chain 8 holds 212 flops with 4 spare flops, against 215 with 7 in release 1.6, because three spare groups near the ring node's old place now lie farther from it.

Sign-off and project checks of the revision
-------------------------------------------

The ``--record`` run on the working build of dcb2344 gave SIGNOFF PASS with 28 checks and wrote the derivative's rows of ``runs/signoff.csv`` (commit 4992357). ``make square-checks`` then passed every project check, 120 pass lines and no FAIL, and the capture simulation passed on all nine chains and both clocks (95,040 bits compared, 722 flops masked as the memory shadow).

============================================ ================================= =================================
figure                                       release 1.6                       revision
============================================ ================================= =================================
sign-off                                     SIGNOFF PASS, 29 checks           SIGNOFF PASS, 28 checks (record written)
``clk`` setup at SS                          +35.6 ps                          +28.5 ps (``det_tready`` to ``det_tdata[27]``)
shift setup at SS                            +152.5 ps                         +92.0 ps
``scan_en`` hold at FF in capture            +10.9 ps                          +31.5 ps
hold at FF and SS                            +9.4 ps, +27.8 ps                 +8.1 ps (lane 3 shift path), +24.1 ps
capture setup at SS, hold at FF              +573.0 ps, +9.4 ps                +554.1 ps, +8.1 ps
capture removal at FF, core and ring         +33.1 ps, +35.4 ps                +42.3 ps, +36.7 ps
hold at the input ports, FF                  CSI +24.9, det +36.5, ring +12.3, CSI +33.8, det +50.5, ring +18.9,
                                             scan +22.8 ps                     scan +20.9 ps
standard-cell leakage at SS, with spares     284.9 uW                          221.3 uW (216.9 and 4.3 uW of spares)
SLVT share                                   5.2% (2,525 of 48,500)            1.7% (816 of 48,307)
static IR drop, VDD and VSS                  1.39% and 1.18%                   1.39% and 1.19% (9.76 and 8.30 mV)
power at TT                                  70.00 mW                          69.68 mW
``clk`` skew and insertion, SS               19.7 ps, 253.0 to 272.7 ps        16.3 ps, 256.0 to 272.3 ps
``clk`` skew and insertion, FF               14.9 ps, 149.8 to 164.6 ps        16.0 ps, 149.2 to 165.3 ps
``ring_clk`` skew and insertion, SS and FF   3.9 and 3.1 ps                    3.1 ps, 70.0 to 73.1 ps; 2.7 ps, 41.6 to 44.3 ps
cell area without spares                     7,585.9 um2                       7,575.5 um2
hold buffers, all and on shift paths         1,447 and 95                      1,516 and 101
spares                                       74.87 um2, 17.9 um                73.77 um2 in 32 groups, 17.5 um
sliced registers                             872 of 872 on site                1,028 of 1,028 on site, 472 lane registers in their tiles
outline, pins, M7                            159.84 um square, 833 of 833      the same, pins equal to release 1.6's (drop-in check)
wire                                         301,865 um                        294,110 um
============================================ ================================= =================================

The worst setup paths at SS at sign-off run from ``det_tready`` into the detection output's registers (+28.5 and +29.4 ps), whose clocks arrive about 40 ps before the tree's mean, from which the port budget counts. The worst hold paths at FF are shift paths between sample registers in the upper lanes (+8.1 ps in lane 3). Release 1.6's figures are its record's (run record Releases, section Release 1.6); its ring clock insertion is not given there.

Checks seen to fail
-------------------

Each new or changed check was run on a bad input outside the repository and failed. The leakage check with its ceiling failed release 1.6's final layout of the derivative: "FAIL leakage: 284.9 uW of standard cells with the spares at SS (4.3 uW of spares), limit 278.7 uW". The drop-in check failed a copy of the derivative's floorplan with ``det_tdata[0]`` moved by one M5 track ("changed 1: det_tdata[0]"), and a floorplan built from release 1.6's settings with the Doppler store moved 1.08 um west and the pin placer run again, which moved 200 pins, 99 of the 100 ring pins and 66 of the 67 detection pins among them ("changed 200"). The same store move with the pin copy passed the pin comparison. The slice check's lane part failed an accumulator moved from lane 1 into lane 2 ("1 outside their lane's tile ... in lane 2 (lower tier)"), the same accumulator moved up into lane 3 ("out of its tier, in lane 3 (upper tier)"), a base accumulator moved from lane 2 into lane 3, and a settings copy without ``design(upper_lane_gap)`` ("no lane tiles"). On release 1.6's five layouts the lane part passed.

Not checked
-----------

The ring node, the configuration synchronizers and the detection output are held by no region, and the lower lanes' operand registers are not scripted. The second pass was judged by the stage's timing and by one sign-off, and its 25 ps guard was kept, not derived again. The spread of the swap's result between trials was seen on six placements, not measured over seeds. The sign-off DRC judged its windows as in release 1.6 and left the stock rules' markers unjudged. The pin reference is rebuilt from shared scripts, and no digest of release 1.6's pins is committed, so a shared change that moved both would not be seen by the drop-in check (Albion-ADE design review, LR-12).
