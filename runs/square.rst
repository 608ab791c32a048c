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
