====
Runs
====

Each run that decided something has a record in this folder. Slack is at SS for setup and at FF for hold, with 5% OCV and the specification's uncertainties. Placement runs use ideal clocks and placement parasitics, and routed runs extracted parasitics at sign-off. The cell area is that of the standard cells without fill. Figures that touch the SRAMs rest on typical-only views and are estimates.

============================= ============== ====================== =========== ======== ============ ======== ======= =============== =============
run                           commit         stage reached          WNS SS (ps) TNS (ps) hold FF (ps) overflow DRC     cell area (um2) record
============================= ============== ====================== =========== ======== ============ ======== ======= =============== =============
first netlist, four lanes     before 0b2dd25 place                  -39.5       -76.7    not run      not run  not run 6,603           floorplan.rst
complete RTL, four lanes      0b2dd25        place                  -91.1       -336.2   not run      not run  not run 6,710           timing.rst
CFAR and ingest paths         ace0871        place                  +19.6       0        not run      not run  not run 6,689           timing.rst
first routed, four lanes      0b2dd25        sign-off               +58.9       0        +2.1         none     0       not kept        route.rst
five lanes                    53df577        place                  +16.0       0        not run      not run  not run 7,416           synthesis.rst
five lanes, 10 ps hold margin 53df577        sign-off               +54.4       0        +6.3         none     0       7,841           route.rst
frozen outline                d28da77        sign-off, SIGNOFF PASS +54.4       0        +6.3         none     0       7,841           signoff.rst
make signoff, clean checkout  2e4c3b0        sign-off, SIGNOFF PASS +54.4       0        +6.3         none     0       7,841           signoff.rst
die-area goal, clean clone    402fa0e        sign-off, SIGNOFF PASS +54.4       0        +6.3         none     0       7,841           closure.rst
release 1.0                   ad6b901        release, SIGNOFF PASS  +54.4       0        +6.3         none     0       7,841           release.rst
chains ordered by the tree    b159297        sign-off groups        +79.6       0        +6.0         none     0       7,690           power_recovery_scan.rst
threshold voltage swap        c2772f0        sign-off groups        +30.9       0        +6.3         none     0       7,841           power_recovery_leakage.rst
power recovery candidate      2dea5a6        sign-off, SIGNOFF PASS +32.9       0        +5.0         none     0       7,554           power_recovery.rst
release 1.1                   a13bfc6        release, SIGNOFF PASS  +32.9       0        +5.0         none     0       7,554           release.rst
spare cells, ring input hold  610ffe1        sign-off groups        +33.4       0        +8.2         none     0       7,537 (+62)     spares.rst
spares on the 27 um grid      9478470        sign-off, SIGNOFF PASS +32.0       0        +10.2        none     0       7,565 (+104)    spares.rst
metal-only change, slew miss  9478470        sign-off, 1 item fails +32.0       0        +10.2        none     0       7,565 (+104)    eco_saturation.rst
metal-only change, repeaters  9a76a49        sign-off, SIGNOFF PASS +32.0       0        +10.2        none     0       7,565 (+104)    eco_saturation.rst
release 1.2, base             78bff0f        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.2, change           78bff0f        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
fast grade, released RTL      bc8dde6        place                  -7.1        -24.3    not run      not run  not run 7,718           fast_grade.rst
fast grade, added stages      333c636        place                  -7.3        -7.3     not run      not run  not run 8,426           fast_grade.rst
fast grade                    1bc9fdd        sign-off, SIGNOFF PASS +28.9       0        +10.4        none     0       8,476 (+105)    fast_grade.rst
release 1.3, base             f65a397        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.3, change           f65a397        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.3, fast grade       f65a397        release, SIGNOFF PASS  +28.9       0        +10.4        none     0       8,476 (+105)    release.rst
result register hold, grade   ed8b6b0        sign-off, SIGNOFF PASS +28.9       0        +10.4        none     0       8,476 (+105)    fast_grade.rst
square, first trial           before 447a625 sign-off, 1 item fails +38.0       0        +9.7         none     6       7,584 (+75)     square.rst
square derivative             447a625        sign-off, SIGNOFF PASS +35.6       0        +9.4         none     0       7,586 (+75)     square.rst
release 1.4, base             106a6a3        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.4, change           106a6a3        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.4, fast grade       106a6a3        release, SIGNOFF PASS  +28.9       0        +10.4        none     0       8,476 (+105)    release.rst
release 1.4, square           106a6a3        release, SIGNOFF PASS  +35.6       0        +9.4         none     0       7,586 (+75)     release.rst
wide, first trial             before c92398a sign-off, 1 item fails +32.4       0        +8.0         none     0       7,626 (+98)     wide.rst
wide-bank derivative          c92398a        sign-off, SIGNOFF PASS +32.4       0        +9.3         none     0       7,524 (+98)     wide.rst
release 1.5, base             e618c4d        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.5, change           e618c4d        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.5, fast grade       e618c4d        release, SIGNOFF PASS  +28.9       0        +10.4        none     0       8,476 (+105)    release.rst
release 1.5, square           e618c4d        release, SIGNOFF PASS  +35.6       0        +9.4         none     0       7,586 (+75)     release.rst
release 1.5, wide-bank        e618c4d        release, SIGNOFF PASS  +32.4       0        +9.3         none     0       7,524 (+98)     release.rst
capture, released layouts     e618c4d        capture timing         +379.1      0        -17.0        not run  not run 7,565 (+104)    capture.rst
capture ECO, base             57d275a        sign-off, SIGNOFF PASS +32.0       0        +10.2        none     0       7,565 (+104)    capture.rst
capture ECO, change           57d275a        sign-off, SIGNOFF PASS +32.0       0        +10.2        none     0       7,565 (+104)    capture.rst
capture ECO, fast grade       57d275a        sign-off, SIGNOFF PASS +28.9       0        +10.4        none     0       8,476 (+105)    capture.rst
capture ECO, square           57d275a        sign-off, SIGNOFF PASS +35.6       0        +9.4         none     0       7,586 (+75)     capture.rst
capture ECO, wide-bank        57d275a        sign-off, SIGNOFF PASS +32.4       0        +9.3         none     0       7,524 (+98)     capture.rst
release 1.6, base             155534a        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.6, change           155534a        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.6, fast grade       155534a        release, SIGNOFF PASS  +28.9       0        +10.4        none     0       8,476 (+105)    release.rst
release 1.6, square           155534a        release, SIGNOFF PASS  +35.6       0        +9.4         none     0       7,586 (+75)     release.rst
release 1.6, wide-bank        155534a        release, SIGNOFF PASS  +32.4       0        +9.3         none     0       7,524 (+98)     release.rst
square tiers, trial 1         before dcb2344 place                  +12.3       0        not run      not run  not run 7,466           square.rst
square tiers, trial 2         before dcb2344 place                  +26.6       0        not run      not run  not run 7,482           square.rst
square tiers, trial 3         before dcb2344 place                  +5.0        0        not run      not run  not run 7,485           square.rst
square tiers, trial 4         before dcb2344 place                  +10.0       0        not run      not run  not run 7,464           square.rst
square, second revision       dcb2344        sign-off, SIGNOFF PASS +28.5       0        +8.1         none     0       7,576 (+74)     square.rst
release 1.7, base             4bdc34d        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.7, change           4bdc34d        release, SIGNOFF PASS  +32.0       0        +10.2        none     0       7,565 (+104)    release.rst
release 1.7, fast grade       4bdc34d        release, SIGNOFF PASS  +28.9       0        +10.4        none     0       8,476 (+105)    release.rst
release 1.7, square           4bdc34d        release, SIGNOFF PASS  +28.5       0        +8.1         none     0       7,576 (+74)     release.rst
release 1.7, wide-bank        4bdc34d        release, SIGNOFF PASS  +32.4       0        +9.3         none     0       7,524 (+98)     release.rst
mended RTL, change, first     8b65681        sign-off, 5 items fail -44.2       -44.5    not read     none     0       7,577 (+104)    ring_reset.rst
mended RTL, fast, first       8b65681        project check fails    +27.5       0        +9.3         none     0       8,507 (+105)    ring_reset.rst
mended RTL, square, first     8b65681        project check fails    +30.4       0        +8.9         none     0       7,636 (+74)     ring_reset.rst
mended RTL, base              8b65681        sign-off, SIGNOFF PASS +34.4       0        +10.3        none     0       7,577 (+104)    ring_reset.rst
mended RTL, change            84349e0        sign-off, SIGNOFF PASS +34.3       0        +10.3        none     0       7,577 (+104)    ring_reset.rst
mended RTL, fast grade        84349e0        sign-off, SIGNOFF PASS +27.2       0        +8.7         none     0       8,444 (+105)    ring_reset.rst
mended RTL, square            84349e0        sign-off, SIGNOFF PASS +31.2       0        +1.3         none     0       7,590 (+74)     ring_reset.rst
mended RTL, wide-bank         8b65681        sign-off, SIGNOFF PASS +36.0       0        +9.0         none     0       7,444 (+97)     ring_reset.rst
release 1.8, base             3346afb        release, SIGNOFF PASS  +34.4       0        +10.3        none     0       7,577 (+104)    release.rst
release 1.8, change           3346afb        release, SIGNOFF PASS  +34.3       0        +10.3        none     0       7,577 (+104)    release.rst
release 1.8, fast grade       3346afb        release, SIGNOFF PASS  +27.2       0        +8.7         none     0       8,444 (+105)    release.rst
release 1.8, square           3346afb        release, SIGNOFF PASS  +31.2       0        +1.3         none     0       7,590 (+74)     release.rst
release 1.8, wide-bank        3346afb        release, SIGNOFF PASS  +36.0       0        +9.0         none     0       7,444 (+97)     release.rst
============================= ============== ====================== =========== ======== ============ ======== ======= =============== =============

The rows of the mended RTL come from one clean clone: its first rows are the first sign-off runs of the levels that then failed an item or a project check, and its other rows are the recording runs. The first run of the change's hold at FF was not read before the run's folder was reused. The rows marked sign-off groups ran the sign-off command's slack, electrical and power groups alone (and more, as their records say), each on its own branch from the release 1.0 build. Their commits are those of the branches, b159297 and c2772f0, which reached the main line as 4b41c79 and ac114a9. The fast grade's rows are at 1.28 GHz (781.25 ps), the others at 1.12 GHz. The square derivative's first trial had the base's trimmed grid and was not committed in that form. The row of the released layouts in capture mode is a timing session on the release 1.5 layouts (run record Scan capture mode): its slacks are those of the capture mode, setup the least of any level (the fast grade's) and hold the worst removal (the base's ring synchronizer), and its cell area is the base's. The row of the spare cells ran the slack and electrical groups on its own branch from the release 1.1 build, and its cell area leaves out the 62 um2 of spare cells, given in brackets.

Other records: ``power_recovery_rtl.rst`` (the assertion start in one module and the hold buffer figures), ``checks.rst`` (the project's own checks and the bad inputs each was seen to fail on), ``bench.rst`` (coverage, mutants, random start states and testbench changes), ``views.rst`` (the hand-off views and their read-back), ``closure.rst`` (the worst paths at sign-off and the findings of the layout review), ``synthesis.rst`` (cell counts and the lane count), ``eco_saturation.rst`` (the metal-only change: cones, spares, routing and its failures), ``fast_grade.rst`` (the fast speed grade at 1.28 GHz: its placed trial, added stages, routed layout, sign-off and project checks), ``saturation_tests.rst`` (the tests of STATUS bit 5 in the metal-only change's patch, its bench, coverage and mutant figures, and the faults they were seen to fail on), ``square.rst`` (the square derivative: unit areas, its placed and routed trials with density and congestion maps, sign-off, project checks and the checks seen to fail, and the second revision with its SLVT count by unit, the two-tier trials, the swap's second pass and the kept layout), ``wide.rst`` (the wide-bank derivative: its sources and the released levels, both trials with the cell area miss of the first, maps, path groups beside the base, sign-off and project checks), ``capture.rst`` (the scan capture mode: the paths read on the released layouts, the first sign-off runs of the mode, the capture ECO stage, the recorded sign-off of every level and the capture check), ``ring_reset.rst`` (the commit at a ring reset and the capture reset: the faults, the mend, the reset-case testbench, and the layouts of the mended RTL with the flow's faults that they showed and their fixes).
