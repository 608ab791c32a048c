===========
Spare cells
===========

The base layout of release 1.2 carries spare cells for later metal-only changes, as the specification's section Spare cells sets them out, and gives the ring inputs the hold margin in the layout stages that the inputs on ``clk`` already had (finding R-9). The RTL, the synthesized netlist, the outline, the macro placement and the pin plan are those of release 1.1.

Plan
====

Groups of the nine spare kinds are inserted right after global placement and legalized with the design, kept out of every repair and the threshold voltage swap, and stitched and clocked like any other flop.
The ring inputs get a layout-only minimum input delay of -10 ps, and a check holds every input port group to +10 ps of hold at FF.

Insertion
=========

``flow/albion_ade/spares.tcl`` runs in the place stage between global placement and the electrical repair, with the generic steps in ``flow/spares.tcl``. It finds the macros, the sliced registers (by the same name patterns as ``flow/albion_ade/slices.tcl``), the channels and the flops on ``ring_clk`` by query. Of the 30 grid centres, the six over the middle of the corner-turn bank and the one inside the Doppler store would move more than 17 um and are dropped. The other 23 moved at most 6.9 um, the most in the row at 104 um, which crosses the lane accumulator columns. With the four channel groups there are 27 groups, and the four in the north-east and east, near the ring node, hold a third flop on ``ring_clk``. The plan of each group is written to ``place/spares.tsv``. The kinds are named ``inverter``, ``buffer``, ``nand2``, ``nor2``, ``andor``, ``orand``, ``flop``, ``delay`` and ``tie`` in the cell names (``spare_07_nand2_3``, for example), the third flop of a group is ``flop_2``, and the tie net of a group is ``spare_07_low``.

The gates, the ties and the tie nets are ``dont_touch`` from insertion. The flops stay free through the stitch, the tree and the chain order, and ``flow/cts.tcl`` marks them once ``flow/chains.tcl`` has stitched the chains again. The stitch took the 58 flops into the chains without a change to its scripts, so the chains on ``clk`` hold 1,249 or 1,250 flops and chain 8 holds 211. The threshold voltage swap leaves the spares out by name, and ``flow/finish.tcl`` stops on a swap list that names one. The electrical repair warns once that it leaves the 27 tie outputs as they are, because they are ``dont_touch``. The stage log::

   spares: 27 groups, 571 cells, 62.48 um2, farthest cell 26.8 um from a group
   cts: 58 spare flops on the tree and in the chains, now dont_touch
   leakage: 10966 candidates, 845 kept (clock trees, clock gates, flops, port buffers), 571 spare cells left out

The farthest cell lies between the lane columns at x = 103.5 um, where the two groups of the row at 104 um moved apart to clear the accumulator columns. The place stage fails above 27 um.

Ring input hold (R-9)
=====================

Cause. In release 1.1 the layout stages gave the inputs on ``clk`` a minimum input delay of -10 ps, their own hold margin, but left the ring inputs at 0 ps. Their hold repair aimed at the 4 ps of blanket margin alone, and sign-off read +5.0 ps at FF on ``ring_in_data[43]``, the least hold of the block.

Fix. ``constraints/albion_ade.sdc`` gives ``ring_in_valid``, ``ring_in_data`` and ``scan_in[8]`` the same -10 ps in the layout stages. Sign-off, synthesis and the views still read 0 ps, and synthesis gave the netlist of release 1.1 byte for byte. Hold repair now puts one ``HB3xp67`` on each ring data input (48, against 23 ``BUFx2``, 7 ``BUFx4`` and 18 ``HB3xp67`` before). ``make check-port-hold`` holds every input port group to +10 ps (``PORT_HOLD_PS``) and fails on the layout of release 1.1::

   port-hold: FF ring 5.0 ps from ring_in_data[43]
   FAIL  ring hold: 5.0 ps at FF, at least 10 ps

Results
=======

Release 1.1 figures are those of its build, the layout of a13bfc6. The base layout is ``make gds`` at commit 610ffe1, whose layout scripts and constraints are those of 606e52a, run with four threads in every stage. Commit 03cfc41 takes the middle of a row from the row's height in place of a fixed 0.135 um, and its place stage wrote the same database byte for byte, so the layout and every figure below stand for it too. The sign-off figures come from ``signoff run signoff/albion_ade.toml --only slack`` on the final DEF, whose FF parasitics also fed ``make check-port-hold`` (``PORT_HOLD_SPEF``). ``--only electrical`` and ``make early`` passed as well. The other figures come from ``make netlist-figures``, ``make leakage``, ``make check-spares``, ``make check-vt`` and ``make check-clocks`` on the final layout.

================================================== ========================= ========================= ===============================
figure                                             release 1.1               base of release 1.2       source
================================================== ========================= ========================= ===============================
worst setup slack, func, SS                        +32.9 ps                  +33.4 ps                  sign-off slack group
least hold slack, FF                               +5.0 ps (ring inputs)     +8.2 ps (shift path)      sign-off slack group
hold at FF, CSI inputs                             +39.7 ps                  +32.5 ps                  ``check-port-hold``
hold at FF, ``det_tready``                         +31.0 ps                  +41.1 ps                  ``check-port-hold``
hold at FF, ring inputs                            +5.0 ps                   +21.2 ps                  ``check-port-hold``
hold at FF, ``scan_in``                            +28.2 ps                  +23.4 ps                  ``check-port-hold``
hold buffers, all and on shift paths               1,582 and 96              1,577 and 93              ``netlist-figures``
placed cells without spares, fill and taps         47,356                    47,367                    ``netlist-figures``
cell area without spares, fill and taps            7,554.4 um2               7,536.6 um2               ``netlist-figures``
spare groups, cells and area                       none                      27, 571, 62.48 um2        ``netlist-figures``
cell area with spares                              7,554.4 um2               7,599.1 um2               ``netlist-figures``
standard-cell leakage at SS, without spares        265.3 uW                  239.4 uW                  ``leakage``
leakage of the spares at SS                        none                      3.6 uW                    ``leakage``
standard-cell leakage at SS with spares            265.3 uW                  243.0 uW                  ``leakage``
farthest standard cell from a full group           none                      24.6 um                   ``check-spares``
SLVT share                                         4.7% of 47,356            3.8% of 47,938            ``check-vt``
skew and insertion of ``clk`` at SS                27.9 ps, 234.3 to 262.2   26.3 ps, 234.2 to 260.5   ``check-clocks``
================================================== ========================= ========================= ===============================

``make checks`` passed every check on the final layout, the reset, threshold share, sliced register, M7, floorplan and chain, clock, scan shift and view checks among them. The targets of the release are met: setup at least +20 ps, each input port group at least +10 ps at FF, hold buffers at most 2,000 and 500, cell area without spares, fill and taps at most 7,600 um2, spare area at most 151 um2, leakage with spares at most 278.7 uW, and every standard cell within 30 um of a full group.

The leakage fell although nothing in the swap changed. The repair after the tree left 4,144 SLVT cells on this placement, against 6,211 in release 1.1 (the leakage stage's estimate before the swap was 338.2 against 435.4 uW), so the gain comes from the repair's course on a slightly different placement, not from a change of method.

The check on bad inputs
=======================

``make check-spares`` passed its five items on the final DEF and failed on three damaged copies of it, each made in an OpenROAD session that edited the database and wrote a new DEF:

========================================================== ===============================================================================================
copy                                                       result
========================================================== ===============================================================================================
group 13 removed, the chain joined across its two flops    ``FAIL  spare reach: 47367 standard cells, farthest 36.6 um from a full group (_57018_), limit 30.0 um``
the four NAND2 of group 05 removed                         ``FAIL  spare kinds: 27 groups; group 05: nand2 0 of 4``
A of ``spare_08_nand2_1`` on net ``_00001_``, not its tie  ``FAIL  spare gates: 1 faults: spare_08_nand2_1/A not on the tie of group 08``
========================================================== ===============================================================================================

The other four items passed on each copy. With group 05 short of a kind, the reach still passed at 29.1 um. The new item of the netlist figures failed on the final netlist with 1,000 unconnected ``BUFx2`` added (7,609.5 um2), and the leakage check failed at ``LEAKAGE_LIMIT_UW=241``, which the standard cells without the spares (239.4 uW) would have met. The rows stand in the record Checks beside sign-off.

Not checked
===========

The whole sign-off run was not made. Only its slack and electrical groups and the early run on the placed design ran, so the testbench, equivalence, crossings, DRC, LVS, power and IR drop checks of the sign-off command have not seen the spares yet. The placed netlist was proved equal to the RTL (``make equiv-place``). No metal-only change has been tried on the spares, and ``dont_touch`` is not written to the DEF, so no check sees it on the final layout.

The farthest cell lies 26.8 um from a group centre after placement, 0.2 um inside the place stage's limit, so a small change of the placement near the lane columns can stop the stage. The least hold of the block at FF is now +8.2 ps, on a QN-to-SI path in ingest (+10.2 ps on internal paths in release 1.1). It is above zero and no target covers it, but it is below the 10 ps of the ports.

Grid of the review
==================

The figures above come from the first grid, 34 um with two groups in each channel. The review of the plan (design review, findings S-3 and S-4) asked for a denser grid, and the stage now uses 8 by 6 centres at 27 um and three groups in each channel. On the base of commit 9478470 that gives 45 groups, 952 cells of 104.25 um2 with 7 flops on ``ring_clk``, and every standard cell within 19.0 um of a group centre at placement and 17.4 um of a full group on the final layout. The base's sign-off gave SIGNOFF PASS with +32.0 ps of setup at SS and +10.2 ps of hold at FF, and the project checks gave 1,522 hold buffers (94 on shift paths), 7,565.1 um2 without spares, fill and taps, 250.4 uW of leakage at SS and 6.1 uW for the spares, and hold at FF of +40.8 ps (CSI), +39.1 ps (det), +20.9 ps (ring) and +14.0 ps (scan).

