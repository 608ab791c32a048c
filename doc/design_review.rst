========================
Albion-ADE design review
========================

The block's architecture, as first written down from the block owner's requirements, was reviewed before design work by reviewers who had only the requirements and that description. They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case. Rows DR-1 to DR-8 come from that review. A second review of the corrected description found the cases in rows DR-9 to DR-14, and all six held for the description as it then stood. Every case was then worked through the specification as it now stands, and the fix given below is the rule that the specification states.

The first review also recomputed the floorplan, the four-cycle broadcast path at SS, the 36-bit accumulate with clear and the port budgets, and found them within budget. It did not check IR drop or scan chain lengths, because the description gave no strap widths or flop counts.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - The sink holds ``det_tready`` high. With ``det_tready`` registered at the port, the output register loads the next detection one cycle after each transfer, so detection A stays on the pins for a second cycle with valid and ready high and is transferred twice.
     - serious
     - ``det_tready`` drives the output register's load enable and the FIFO pop through one gate. ``csi_tready`` stays registered, with a two-entry skid buffer in ingest.
     - ``backpressure`` (``det_tready`` always high and random), ``workload`` and ``random``, each detection counted once against the model
   * - DR-2
     - A cube could start only at a snapshot commit. When B(15) ends the next snapshot is usually part written, so the engine idles for up to 895 cycles, and at L = 5 the interval times lanes reaches 289,970 to 291,600 against the bound of 290,000.
     - serious
     - A cube starts when the engine is free, the core holds a configuration, all 32 slots are valid, ingest requests no write in that cycle and ``cube_hop`` snapshots have committed. Once B(15) has started with ``cube_hop`` met, ingest holds the first word of the next snapshot until the next cube starts.
     - ``workload`` (FIGURE cube_cycles at ``cube_hop`` = 1)
   * - DR-3
     - A commit changes ``beam_shift`` during cube n. D(0) of cube n+1 follows B(15) directly, so the last group of B(15) is rounded with the new shift and bin 31 gets tone 15 at 16 times the power of the other tones. CFAR, still reading map n, takes the settings of cube n+1.
     - serious
     - ``doppler_shift``, ``beam_shift`` and ``cfar_scale`` are latched at the cube start, and the shifts travel with each pass command down the lane pipeline. CFAR uses the settings of the cube whose map it reads.
     - ``config`` (commits in mid-cube, one set of settings per cube in the model)
   * - DR-4
     - At L = 6 ``det_tready`` is low for 3,000 cycles after cube n, longer than D(0) and D(1) of cube n+1. B(0) results reach a power unit that must wait for CFAR, and up to 12 results already past the sequencer have nowhere to wait.
     - moderate
     - The sequencer holds the first step of B(0) until CFAR reports that it has read the whole previous map (``map_free``), so the wait happens before any beam result exists.
     - ``backpressure`` (``det_tready`` low for longer than D(0) and D(1))
   * - DR-5
     - A core reset ends while the source is at beat 40 of a snapshot. Ingest counts that beat as 0, primes the clutter estimates with misplaced samples, never writes entries 88 to 127, and later subtracts unknown values from every snapshot.
     - serious
     - After a core reset ingest discards beats up to and including the next ``csi_tlast``. The reset arms the clutter prime, which is disarmed only when a primed snapshot commits.
     - ``core_reset`` (reset in mid-snapshot, stream running as the reset ends), ``min_reset``, and the four-state reset check
   * - DR-6
     - Software commits ``cube_hop`` = 8 and ``doppler_shift`` = 3, and a later core reset returns the core's copy to reset values while the ring still shows 8 and 3. A core reset in phases 2 to 4 of the handshake loses the settings the same way, and a shadow write during the capture changes the data being captured.
     - serious
     - A commit copies the shadow registers into a committed set, which stays stable while the handshake carries it. When the synchronized core-ready level rises, the ring sends the committed set again. The core starts no cube until it holds a configuration.
     - ``core_reset`` (reset after a commit and in each phase of the handshake), ``min_reset``
   * - DR-7
     - A source with ``csi_tlast`` stuck high makes a framing error every 7 cycles, and a count carried by handshakes undercounts about eightfold. A count sent from the core can also be cleared by a core reset while the ring captures it.
     - moderate
     - Counts and sticky bits are kept in the core and saturate. The core copies them into a holding register without reset when a status transfer starts, and the ring shows its last copy.
     - ``framing`` (``csi_tlast`` stuck high, count read over the ring)
   * - DR-8
     - Every slot belongs to the running cube, so a new snapshot is written only behind the Doppler passes. At ``cube_hop`` = 10 and L = 4 the interval times lanes is 292,168, and 371,016 at ``cube_hop`` = 32. At line rate ``csi_tready`` is low for most of each cube.
     - serious
     - No change to the buffer, because the requirements fix it at 32 snapshots in four macros. The throughput bound applies at ``cube_hop`` = 1, and the specification gives the back-pressure and the interval at larger values.
     - ``workload`` (``cube_hop`` = 1), ``hop32`` (no beat lost, interval reported)
   * - DR-9
     - A snapshot that ends during B(15), with ``cube_hop`` already met, has a framing error. Its slot is invalid, ingest holds the first word of the replacement snapshot until the next cube starts, and no cube starts while a slot is invalid, so ingest and the sequencer wait on each other until a core reset.
     - serious
     - The ingest hold applies only while all 32 slots are valid. The replacement snapshot is written and committed, and the hold applies again from then on.
     - ``framing`` (framing error during B(15) with ``cube_hop`` met)
   * - DR-10
     - At power-up both resets end, the ring sees core-ready rise and sends its committed set at reset values, which software never committed, and the core starts cubes with them. A ring reset alone restarts the ring's core-ready synchronizer low, and the rise it then sees resends reset values over the core's live configuration.
     - serious
     - The ring keeps a flag that a ring reset clears and the first accepted commit sets, and it resends only while the flag is set. After a ring reset alone the core keeps the configuration it holds.
     - ``ring_reset`` (ring reset alone in mid-cube, power-up without a commit), ``min_reset``
   * - DR-11
     - B(0) is held for CFAR and released when ``map_free`` arrives. D(1) writes its last Doppler word up to 10 cycles after its last issue, so a release in that window puts a B(0) read and a D(1) write on the 1RW Doppler macro in one cycle.
     - serious
     - A beam pass that follows a Doppler pass starts only after 16 empty cycles that follow the Doppler pass's last step. A held B(0) also starts no earlier, whenever ``map_free`` arrives.
     - ``backpressure`` (B(0) released at varied times), 1RW assertion in every run
   * - DR-12
     - The source drops beat 40 of a snapshot while the prime is disarmed. The beats after it update the estimates of the wrong antennas before the framing error is found. The slot is rejected, but the residue stays in the estimates and decays only with a time constant of 2^k snapshots (k is ``clutter_shift``), so later snapshots have the wrong clutter removed.
     - moderate
     - Every framing error arms the clutter prime, so the next snapshot reloads all 128 estimates and enters the buffer as zeros.
     - ``framing``, ``clutter``
   * - DR-13
     - Software commits twice in quick succession, and the second commit arrives while the first is still crossing to the core. The description kept the committed set stable during the transfer but gave no outcome for the second commit. Taking it changes data under capture, and dropping it loses a setting that the ring has acknowledged.
     - moderate
     - A commit during a configuration transfer, or while a resend waits, is refused. Both register sets stay as they were and the frame is sent on with the acknowledge flag clear, so software retries. A transfer stays active while the core is in reset, so a commit is refused then as well.
     - ``ring`` (refused commit), ``core_reset`` (commit during the reset), ``min_reset``
   * - DR-14
     - ``rst_n`` falls just before a ``clk`` edge. The reset synchronizer's output falls at once and reaches the synchronous reset of every control register untimed, so some registers take it on one edge and some on the next, and any of them can go metastable. ``csi_tready`` can then stay high for a cycle while ingest is in reset, and a beat is transferred into logic in reset.
     - serious
     - Each reset synchronizer has two plain flops after its two asynchronously cleared stages, and every control register resets from the last one. Assertion and release are both timed, on the third edge after the reset input falls and the fifth after it rises.
     - ``core_reset``, ``ring_reset``, ``min_reset`` (ports quiet from the third edge)

Spare cells and the saturation status
=====================================

The spare cell plan and the saturation status, with the metal-only change that adds it, were reviewed before the change's RTL patch was written, by a reader who had no part in them and worked from the requirements and the plan alone. The review also read the RTL and the synthesized netlist of release 1.1 to confirm facts. It recomputed the spare area (2.26 um2 a group) and leakage (about 0.13 uW a group at SS with every input tied low) against their limits, confirmed that each lane's netlist has one net that is exactly the clip of I (20,000 random values and 2,172 boundary values at every shift), that the stage clock gate's enable leaves unused lanes out, that the shown bit is at most about 11 ``ring_clk`` edges old, that the new bit takes the enables and resets of bits 0 to 2 through every phase of a status transfer, and that the longest new path (about 220 um from lane 0's flag to the sticky bit) takes about 400 ps with spare repeaters. It did not compute hold at FF on the new paths or on shift paths through the spare flops, since that needs placed clock skew. The six findings below were fixed in the specification before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S-1
     - The saturating adders form their sums in every cycle. A beam's subarray sum ends at 3.3e9, and subarray 0 of the next beam is 1.1e9, so the adder's carry is 1 while the register takes the bare 1.1e9. At tone 0 the map staging register still holds a word that CFAR read from the previous map, so the map adder's carry can be 1 although the pair is written unchanged, and after a core reset it is unknown.
     - serious
     - The subarray carry counts only when a valid power is loaded and the subarray is not 0, and the map carries only in the write stage of a pair that is not of tone 0 (specification, Saturation status).
     - ``sat_quiet`` (a large beam followed by a small one, a cube after CFAR read a near-full map, bit 5 stays 0), ``check-reset-x`` on the change's RTL
   * - S-2
     - The only net of the ring's read path that is specific to STATUS is the address decode. Gating bit 5 with it alone forces bit 5 of every frame at address 0x08 that the node passes on, for other nodes, already acknowledged or writes.
     - serious
     - Bit 5 is ORed in only for a frame that the node answers as a read of STATUS, formed from the answered-read net and the address decode (specification, Metal-only change).
     - ``sat_ring`` (with bit 5 set, frames for other nodes at 0x08, acknowledged frames and STATUS writes pass unchanged)
   * - S-3
     - The stated counts and coverage did not follow from the stated grid: a 34 um grid spread over 6 by 5 nodes, with the drop rule, gives 23 grid groups, and one cell at the west end of the lane band then lies about 25 um from a group centre, not within 24 um.
     - moderate
     - The grid is given exactly (8 by 6 nodes at 27 um, centred on the core, drop beyond 13.5 um, three groups in each channel, straight-line distance between centres), and the counts are taken from the placed database.
     - place stage (count and farthest cell), ``check-spares`` on the final DEF
   * - S-4
     - About a tenth of the row area had only one group within 30 um, 14 logic gates, 2 buffers and 2 flops, short of a few tens of gates in any region.
     - moderate
     - The grid was made denser. On the placement of release 1.1 all but 0.3% of the cells have two or more groups within 30 um.
     - ``check-spares`` (fewest groups within 30 um)
   * - S-5
     - The change was to be followed by fill, but the base is filled, and a new fill would change base layers that the frozen table holds.
     - minor
     - The change adds, removes and moves no cell. The filler placement runs after it and must find no gap, and the stage fails on any instance that differs from the base.
     - ECO stage, sign-off ``frozen`` with the goals ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0
   * - S-6
     - The chain lengths in the specification did not count the spare flops that the chains take.
     - minor
     - The specification gives the chain lengths with the spare flops (section Test).
     - ``check-scan`` through every chain, chain rules of ``check-floorplan-final``

Fast speed grade
================

The fast speed grade was reviewed while the RTL of its added stages was being written and before it was committed, by a reader who had no part in it. The review worked from the Albion-ADE requirements, the Albion-ADE architecture (section Fast speed grade) with a first review of that section, the whole specification with its new section Fast speed grade, the interface document and the RTL of release 1.2. Rows FG-1 to FG-7 come from the first review and are restated here. Rows FG-8 to FG-13 come from this one. It recomputed and found within budget the cycle of 754.25 ps after the setup uncertainty, the budgets inside the ports (394.25 ps on CSI, 309.25 ps on the detection stream, 441.75 ps on the scan pins in ``func`` and 5,473 ps on the ring), the 514 ps left of the SRAM cycle after an access of 239.8 ps, and the Doppler store drain. The last Doppler word reaches the store's pin registers 11 cycles after the last issue (12 with a fifth broadcast cycle) and the first beam read 18 cycles after it, which leaves 6 or 5 cycles in hand with ``DS_DRAIN_CYCLES`` at 16. A map pair is read 6 and written 9 cycles after the result that completes it, pairs are at least six cycles apart, two cycles stay in hand, and a map word is read again no sooner than 1,920 cycles after its write (from B(14) to B(15)). The broadcast path takes four or five cycles, the accumulators hold 9 cycles after an empty issue cycle, and ``map_done`` comes 22 cycles after the last issue of B(15), against at least 3,344 cycles before B(0) of the next cube can wait for ``map_free``. A cycle model of the pass schedule and the ingest rules, written for this review and not kept, gave the measured 57,632 cycles at one beat per 7 cycles and 57,616 at one beat per 8 (``w`` of 48 and 32), which is 288,160 and 288,080 in the units of the throughput goal. The reset minimum of 40 ns is 51.2 ``clk`` periods, and the power estimate of about 79.5 mW gives about 11.0 mV of drop on VDD and 9.4 mV on VSS inside the block. No stage of the grade, the ``det_tready`` path or its hold was timed, because the grade has no netlist yet. The scan chain lengths, the SLVT share, congestion and the clock tree of the grade were not checked.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - FG-1
     - The plan first registered ``det_tready`` at the port behind a skid buffer. With the sink holding ``det_tready`` high, the output register acts on the ready of the edge before, so detection A stays on the pins for a second cycle with valid and ready high and is taken twice, and the stream runs at half rate. A skid buffer holds the beats that reach a slave after its registered ready falls and cannot undo a transfer that the sink has made. The path took 383 to 396 ps at 1.12 GHz, more than the 309.25 ps left at 781.25 ps.
     - serious
     - ``det_tready`` stays combinational through one gate to the enable of the output register or of its clock gate. A two-entry output stage with a registered upstream ready takes the FIFO pop off the path. The output register stands beside the east pins, its clock arrives no later than the mean arrival that the port budgets count from, and its hold at FF is met without delay cells on the path. A placed trial of this path comes before the rest of the grade.
     - ``backpressure`` and ``random`` (each detection counted once against the model), the placed trial, sign-off setup and hold at ``det_tready``
   * - FG-2
     - The grade's parameters are in ``ade_pkg``, ``ade_lane`` and ``ade_power``, which the saturation patch also edits, and the copy let a moved hunk apply with fuzz unreported. The lane flag sampled ``stage_load[8]``, which in the grade loads the accumulators. Sixteen snapshots of +32767 and then sixteen of -32767 at ``doppler_shift`` 13 clip the partial sum at step 15 and end at 0, so the flag would set bit 5 for a result that never saturates.
     - serious
     - The patch applies exactly, with no fuzz and at no offset, and the copy stops on any hunk that does not. The lane flag samples the stage named by ``RESULT_STAGE``. At the default define every netlist is that of release 1.2 byte for byte. The grade is one RTL with a define, not a second patch.
     - byte comparison of the base and change netlists with release 1.2, the change's sign-off with its frozen table, the twelve runs on the grade with ``sat_partial``
   * - FG-3
     - The fixed core of 203.04 x 136.08 um leaves about 127 um2 of cells above the base's 6,359 um2 at 53% starting utilization, and 404 um2 at 54%. The split lane products alone add about 240 um2 at five lanes, before the output stage, the split squares and the upsizing at the shorter period, so a floorplan check at 53% fails the grade.
     - moderate
     - The outline governs. The grade's starting utilization is measured from its synthesis, reported in its run record and held by its own floorplan check. The 53% stays the base's figure.
     - the grade's floorplan check, its routed design with no overflow and no DRC violation
   * - FG-4
     - The plan scaled the power by 8/7, but the grade's limits kept 4 and 2 mW for the SRAMs. The IR check would then add 24 mW where the plan counts on about 27.4 mW.
     - moderate
     - The grade's limits take 4.58 mW for each 256x128 or 64x256 macro and 2.29 mW for each smaller one.
     - sign-off ``ir`` of ``albion_ade_fast``
   * - FG-5
     - The plan offered a split of the lane products that keeps the latency. That form was built and placed three times at 1.12 GHz, and its worst lane had 3.6 ps against 16.6 ps for the unsplit form, at 1,300 more cells, because synthesis took the freed time back in smaller half-products.
     - moderate
     - The products take two stages and the lane one more cycle of latency. The specification states the guards again at the new latencies.
     - placed timing of the lane stages, the broadcast latency assertion and the Doppler store's read and write assertion in every run
   * - FG-6
     - The plan said that the accumulators' operands come straight from registers. The augend passes the decoder of the rounding term and the select by the first step.
     - minor
     - The specification says so, and the rounding term is registered at stage 7 if placed timing needs it.
     - placed timing of the accumulator paths
   * - FG-7
     - The margin of 1,840 is in the goal's units (cycles times lanes), which is 368 cycles of cube interval. A minimum of 40 ns is 51.2 ``clk`` periods at 1.28 GHz, so a count of whole periods needs 52.
     - minor
     - The specification gives both figures in their units.
     - ``workload`` (FIGURE cube_cycles), ``min_reset``
   * - FG-8
     - The integration notes leave the top level 4.33 mV on VDD and 5.75 mV on VSS at 99.5 mA, so a top grid built to that share reaches 14.0 mV together with the block's 9.67 and 8.25 mV. The grade draws about 113.6 mA (79.5 mW at 0.70 V). The same top grid then drops about 4.94 and 6.56 mV and the block about 11.04 and 9.42 mV, which is 15.98 mV (2.28%) on each rail. The grade is therefore not a drop-in for a top level that used its share, although the specification calls it one.
     - moderate
     - The supply share is listed among what differs at the boundary in the grade. The top level's drop to the block's M9 pins must stay within 14.0 mV less the grade's measured drop, about 2.96 mV on VDD and 4.58 mV on VSS at 113.6 mA (26 and 40 milliohm, against 43.5 and 57.8 milliohm at 1.12 GHz), and a top level that takes the grade must check its supply network again.
     - sign-off ``ir`` of ``albion_ade_fast`` (``ir_drop_mv``), with the grade's share taken from it into the integration notes
   * - FG-9
     - The run record Placed timing, RTL long paths (section Results) gives, on the four-lane netlist at 1.12 GHz with ideal clocks, the ingest difference at +19.6 ps and the CFAR scale products (``s4_low``) at +37.1 ps, both tighter than the lane accumulators (+74.6 ps) that the grade treats. The same placement at 781.25 ps leaves them at -92.0 and -74.5 ps. The grade's list of paths comes from the layout of release 1.2 after the threshold voltage swap, which moved cells to RVT until their paths reached a guard of +25 ps (run record Leakage recovery), so it does not rank paths by depth. It names neither group, since its CFAR row covers the training sum only, and it gives no rule for a group that the grade's own placement finds short.
     - moderate
     - Stages are chosen from a placed trial of the grade's own netlist at 781.25 ps, before any threshold voltage swap. Every path group that is short there gets a stage where the specification leaves its latency free, or, where the latency is fixed (the accumulators, the subarray sum of the power unit, the sequencer's issue loop and the ``det_tready`` path), is closed by sizing and SLVT within the 28% limit. The specification lists each added stage and the latency that it moves before the grade's RTL is frozen.
     - place-stage timing of the grade (the placed trial), sign-off setup at SS of ``albion_ade_fast``, ``check-vt``
   * - FG-10
     - The ``backpressure`` run stops the sink with six beats of a cube left, so that the output register and the FIFO take five and CFAR stalls on the last detection with the end of the cube in its last stage. In the grade the holding entry takes the sixth, CFAR pushes its last detection and finishes, and the stall that the run was built to reach never happens. The holds of the ``random`` run at nine, eight and seven detections left move one detection later in the same way. The specification leaves the loss to the grade's coverage and mutant figures, where it shows only as a survivor after the RTL is written.
     - moderate
     - The testbench's holds are counted from the detections held between CFAR and the pins, five at 1.12 GHz and six in the grade. The grade's sources take a test change, applied to the copy as the saturation patch is, that holds the sink with seven beats left at the end and ten, nine and eight in the tail holds, so that the grade reaches the same CFAR stalls.
     - ``backpressure`` and ``random`` on the grade, with coverage of CFAR stalled on a cube's last detection, and the mutant run of ``albion_ade_fast``
   * - FG-11
     - Group g ends with step 31 in cycle n and group g+1 starts in cycle n+1, so the accumulator takes acc(n) + p in cycle n and 2^(s-1) + p in cycle n+1. The choice between the accumulator's own value and the rounding term is made in the accumulate cycle, because acc(n) exists only then. Selecting the rounding term one stage earlier, as the specification puts it, can take only the decoder of 2^(s-1) out of the loop. The 2:1 select, or a mask of the accumulator, stays in it.
     - minor
     - The decoded rounding term and the first-step flag may be registered at stage 7. The select of the augend stays in the accumulate cycle and is counted in its placed timing.
     - placed timing of the accumulator paths, every bench run against the model
   * - FG-12
     - The specification calls 4.58 mW 8/7 of 4 mW, which is 4.571 mW (2.29 mW is 2.286 mW rounded). The 69.66 mW of release 1.2 already holds the 24 mW that sign-off adds to the SRAMs (the sign-off power report gives the SRAMs 49.06 mW, 25.06 mW from their views and 24 mW added), so the grade's 79.5 mW already holds the 27.48 mW. Read as written, the added power comes on top, about 107 mW, and 9.67 mV scaled by 107 / 69.66 is 14.85 mV, over the limit. The budget tables also give 508.8 ps inside the scan pins at 1.12 GHz, where 892.857 - 27 - 357.143 is 508.7 ps.
     - minor
     - 4.58 and 2.29 mW are given as the figures of the grade's locked limits, at or above 8/7 of the requirements' (4.571 and 2.286 mW). The power estimate is split into the cells, the SRAMs as their views give them and the power that sign-off adds, the last 27.48 mW inside the 79.5 mW. The tables give 508.7 ps.
     - sign-off ``power`` and ``ir`` of ``albion_ade_fast`` (``power_mw``, ``macro_power_mw``, ``ir_drop_mv``)
   * - FG-13
     - The grade's reset minimum is given as 40 ns and as 52 ``clk`` periods. A reset held for 40.0 ns, the length at which ``min_reset`` drives each reset, lasts 51.2 periods. It meets the first rule and breaks the second, so the run tests a length that the specification also calls too short. The 1.12 GHz text has the same pair (40 ns and 45 periods for 44.8).
     - minor
     - The minimum is stated once, as four ``ring_clk`` periods (40 ns). The ``clk`` figure is given only as what a source that counts ``clk`` periods must hold, 52 in the grade and 45 at 1.12 GHz.
     - ``min_reset`` on the grade at 40 ns, alone and together

The findings were then settled before the grade's RTL was committed. FG-8, FG-11, FG-12 and FG-13 are fixed in the specification's text (Fast speed grade, sections Added stages, Reset length of the grade and Power and IR drop), and the grade's supply share is given in the integration notes. FG-9 is answered by the placed trial of the grade's own netlist before any threshold voltage swap (run record Fast speed grade). FG-10 is fixed in the RTL rather than in the testbench, which the grade runs unchanged: the holding entry takes one of the FIFO's places, so the stream holds five detections as at 1.12 GHz.

Square derivative
=================

The plan's section Square derivative and the limits of ``albion_ade_square`` were reviewed before any work on them by one reader with no part in them, against the requirements, the plan, the released specification and floorplan scripts and the macro LEFs. That review recomputed and found right the outline (24,193 um2 of core at 60%, a side of 155.52 um, a die of 25,548.8 um2), the macros' share of the core (33.7% against 29.5%), the pin counts against their edges, the M7 straps on free tracks at the base's 2.16 um margin, the routing over each channel and a spare grid of 6 x 6 groups at 27 um. Rows SQ-1 to SQ-6 come from it, and the plan was fixed as they say.

The specification's section Square derivative was then reviewed in one round by another reader with no part in it, from the requirements, the plan and that section, with the macro LEFs, the locked limits and the floorplan settings and scripts. It recomputed and found right the outline and utilization, the free widths of the south band (8.91 um for ingest and 26.57 um for the power unit), the seven macro places, the lane width of 21.65 um with lane 4's Q column 7.6 um west of the store's pin channel, the region areas and densities, the pin counts, the 833 reserved M7 tracks of 2,498, the strap pitch of 5.376 um as 28 M7 pitches of 0.192 um, the port budgets inside the block (505.9 ps CSI, 420.9 ps detections, 5,473 ps ring), 26 grid and 6 channel spare groups of about 75 um2, the slice sites clear of every macro, keep-out and the pin channel, and the Doppler store's pin rows. It found every port register within about 22 um of its pin and the distances between units no longer than in the base, and could show no failure of the clock, reservation, slice or spare limits. Rows SR-1 to SR-4 come from it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SQ-1
     - The first floorplan put every unit except ingest and the channel logic above the banks. That band, 155.52 x 70.44 um, holds 8,461 um2 after the Doppler store and the map with their keep-outs, against 7,669 um2 of placed cells in the release, of which at most about 1,500 um2 belongs to ingest, read staging and the write path. About 73% local density remained above the banks, while the south band east of the banks held no unit.
     - serious
     - The map returns to the south-east corner as in the base, with the power unit in front of its pins and CFAR above it. The north edge keeps the detection output and the ring node. Each region is sized from the placed area of its units in the release before the floorplan script is written.
     - placed density map and picture of each trial, global route with no overflow, floorplan check
   * - SQ-2
     - With the map on the north edge, a Doppler store level with the lanes had to start at y 64.6 um or lower, so 20.5 um of it stood beside the banks with its pins facing a gap of 18.95 um less the ingest gap. The 14.04 um channel rule then left at most 4.9 um for ingest and the 37 south pins.
     - serious
     - The same move as SQ-1. The store stands on the east edge wholly above the banks' keep-outs, at y 86.16 um, unrotated, its pins facing west toward the broadcast stage.
     - the floorplan script stops on a pin channel under 14.04 um or one that holds another macro or keep-out, placed timing of the store's read paths
   * - SQ-3
     - The base's slice script spans the lanes from the west edge to the east side of the Doppler store. With the store flush with the east edge that gives 31.1 um lanes, and lane 4's I and Q columns land inside the store and lane 3's Q column in its pin channel.
     - moderate
     - The lanes end at the west side of the store's pin channel, found from the store's place (``design(lanes_east)``), 108.23 um, so a lane is 21.65 um wide. The slice check fails a site inside a macro, its keep-out or the store's pin channel.
     - slice check on the routed database, seen to fail on a site inside a keep-out
   * - SQ-4
     - The base rounds each side up to the 1.08 um grid. Rounded up, 155.54 um becomes 156.60 um (59.2%, a die of 25,895.2 um2), so a script that derives the core from the utilization misses the locked die area goal.
     - minor
     - The core is set to 155.52 x 155.52 um, the nearest grid step (60.02%), in the level's settings, and the specification says why.
     - sign-off goal on ``die_area_um2``, floorplan check of the starting utilization within 59.5 to 60.5%
   * - SQ-5
     - The plan said no macro rotates because its pins lie on M4 one per track. Only the Doppler store's do (48 nm apart). The register file's lie 144 nm and the banks' 288 nm apart.
     - minor
     - The store cannot rotate for that reason. The register file and banks stay unrotated to keep the mirrored pairs, channels and read staging in the base's bit order.
     - floorplan check of the macro orientations
   * - SQ-6
     - The plan said the data flow runs across the M7 direction and the broadcast loses more of M7. M7 is vertical in the kit, so south-to-north flow runs along it, and the broadcast's arrangement is the base's, where that path had +432 ps of placed slack.
     - minor
     - The risks are the density above the banks and the narrower lane columns, which global route over the lanes judges.
     - congestion map of each trial, sign-off routing
   * - SR-1
     - The south-east region holds 2,825 um2 of free area for about 2,650 um2 of the power unit and CFAR. At the placement density of 62% about 900 um2 must leave, and the region opens north only through the 7.9 um between the banks' east keep-out and the Doppler store's pin channel. The overflow lands in the pin channel, whose rows in front of the store are 12.96 um wide against 16.52 um in the base's Doppler gap, among the store's read staging, and splits CFAR by about 80 um, worth about 20 ps of wire on the CFAR window sums and the power unit's squares.
     - moderate
     - The floorplan stays as planned, because the placed trials bear out neither the density nor the delay. CFAR spread into the pin channel, over the store and into the middle band's east end, and the 5.4 um bins of the first trial's placement peaked at 78.9% with none over 80%. Its placed slack at SS was +96.4 ps on the CFAR window sums and +54.2 ps on the rest of CFAR (base +102.6 and +42.9 ps), and +43.7 ps on the power unit's squares (base +56.2 ps). Raising the store to the north-east corner would have given CFAR 775 um2 but taken the store's read pins 22.6 um from the broadcast stage. The specification states the store's pin channel as 14.04 um between the lanes and the store.
     - placed density map, CFAR and power unit path groups at placement, sign-off setup
   * - SR-2
     - The requirements share the 2% drop between the levels, and the base leaves the top level 4.33 mV on VDD and 5.75 mV on VSS. The derivative's estimate of 11.05 and 9.42 mV leaves only 2.95 and 4.58 mV, so a top level built to the base's share would drop 15.4 and 15.2 mV. The estimate also averaged the power over the core, although the 24 mW of SRAM power stays on macro area of the same size, so the standard cells' power density rises by 22%, not 14%.
     - moderate
     - The specification gives the estimate as a range of 11.0 to 11.75 mV on VDD, and the integration notes give the derivative's measured drop and the share left for the top level.
     - sign-off IR check of each rail, the share in the integration notes with block drop and share at most 14.0 mV on each rail
   * - SR-3
     - The region table counted the ring node and the configuration synchronizers in the north-east region, but the ring pins, beside which their port registers stand, lie over x 54.1 to 108.2 um in the middle band, so two densities rested on a wrong assignment.
     - minor
     - Both units are counted in the middle band, which holds 3,246 um2 (43%), and the north-east region 728 um2 (44%).
     - cell area by region on the placed trial, floorplan check of the pin sides
   * - SR-4
     - The plan put the ``clk`` tree's root buffer near the core's middle, while the specification left it where the tree builder puts it, near the south pin. From the pin to the middle of the core is about 143 um either way, and the base kept only 33 to 40 ps of the 300 ps insertion limit at SS.
     - minor
     - The specification states where the builder places the root and its first branches. The tree is judged by the clock check, not by the root's place.
     - clock check of skew and insertion at SS and FF on the routed database

Wide-bank derivative
====================

The Albion-ADE architecture's section Wide-bank derivative and the limits proposed for ``albion_ade_wide`` were reviewed before any work on the level by one reader with no part in them, against the requirements, the whole architecture, the released specification, RTL and floorplan scripts, and the kit's macro views. It found no serious fault. It recomputed and found right the macro areas (2 x 2,793 um2 against 4 x 1,404.48 um2), the SRAM leakage of the corner turn (257.8 against 515.6 uW), the equal Liberty timing of both macros, the south band (94.58 um of banks and channel against 94.96 um, every gap within 0.2 um of the base's and the banks' centre 0.08 um west), the pin bands and their pitch (144 nm, three M4 tracks), the 274 staging sites for 256 bits in two columns, the function and latency of a two-bank corner turn with reads that switch banks, the outline and starting utilization (52.4%), the IR power and density (16 mW, 0.6% denser), the channel's cell density (13%) and tap reach, the routing capacity out of the channel, and the limits. Rows W-1 to W-6 come from it, and the architecture was fixed as they say.

The specification's section Wide-bank derivative goes to one round of review by another reader with no part in it, from the requirements, the architecture and that section, with the macro views, the locked limits and the floorplan settings and scripts. Its findings are added to the table below as rows WR-1 onward.

That review read the requirements, the architecture's section Wide-bank derivative, the whole specification with its new section, the new sections of the interface and integration notes, ``ade_corner_turn`` under both settings of the define with the 256x256 wrapper and its simulation model, the level's setup, floorplan, slice and spare scripts beside the base's, the level's targets in the Makefile, ``scripts/port_hold.tcl``, the locked limits beside the base's, and the kit's LEF and Liberty views of the five macro types. It recomputed and found right the LEF areas (2 x 2,793 against 4 x 1,404.48 um2, 8,125.2 against 8,157.2 um2 in all), the Liberty areas (5,503.766 against 5,503.764 um2, 7,984.3 um2 in all), the leakage (128.9 uW for every instance, 257.8 and 644.5 uW against 515.6 and 902.3 uW), Liberty views of the 256x256 and the 256x128 that differ only in area and word width, the south band (50.13 um free, gaps of 12.582, 18.846 and 18.702 um by the base's rule, the five macro places and the banks' centre at 68.232 against 68.314 um), the channel (25.92 um of rows, 2,177 um2, about 13% of it for the base's channel cells), the pin bands (144 nm, one M4 track in three, 137 rows and 274 staging sites), the lanes (33.52 um), the channel's spare reach (48.4 um from the channel's centre to the rows outside it, at most about 23 um to a channel group), the estimated starting utilization (52.4%), the 8 mW for each 256x256 with 24 mW in all, the 0.57% rise of power density over the banks with its 0.06 mV, and the 20 pin register flops against 40, counted in the RTL and in the synthesized netlists of both levels. It traced the two-bank corner turn cycle by cycle through consecutive reads that switch banks, a write followed by a read of the other bank and an empty step, with the model's unknown data on the bank that was not read. The bank select took the bank that was read in every case, no macro saw a read and a write together, and the path kept four cycles from the address register to the lane operand register. Nothing was simulated, placed or timed for this review, and routing congestion, chain lengths and the IR drop were not analyzed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W-1
     - The 256x256 wrapper is a new RTL file. Listed in the committed design description, it moves by one line the context that the saturation patch's hunk on that file expects. The copy, made with no fuzz, stops on that hunk, and the metal-only change, the fast grade and the square derivative no longer rebuild.
     - moderate
     - The derivative's own sources step adds the wrapper to the copy's file list and replaces the macro in the copy's macro list, so the committed design description and the patch stay as released (specification, Wide-bank derivative, section Corner turn of the derivative).
     - every level's sources made with no fuzz, and ``cmp`` of the four released levels' synthesized netlists and final DEFs against a build of the release 1.4 commit
   * - W-2
     - The architecture said that every target of the requirements holds for the level. The requirements list seven SRAMs with four 256x128 corner-turn macros and run the broadcast from four macros, row DR-8 rests on four macros, and the specification's memory, floorplan and spare rules count four halves and two channels. The requirements give no SRAM power for a 256x256 macro.
     - moderate
     - The memory list is stated as the level's intended departure. The specification restates for two banks every rule that rests on the four halves (Wide-bank derivative, section Rules restated for two banks). 8 mW for each 256x256 is derived from the two halves that it replaces and is the level's target in its locked limits.
     - sign-off IR check of ``albion_ade_wide`` at 8 mW for each 256x256, sign-off lock check of its limits
   * - W-3
     - The architecture gave the broadcast five cycles. ``ade_pkg`` sets ``BROADCAST_CYCLES`` to four, from the address register at stage 0 to the lane operand register at stage 4, and the fifth cycle that the requirements allow is kept in reserve. Read as five, the text would lead a designer to spend the reserve.
     - minor
     - Four cycles, with the fifth in reserve.
     - the broadcast unit's latency assertion in every testbench run on the derivative's RTL
   * - W-4
     - The architecture quoted over +400 ps of placed slack from read staging to the broadcast stage. That figure (+432.1 ps) belongs to the broadcast stage to the lanes, and read staging to the broadcast stage had +319.7 ps in the base. With one channel at the banks' centre the longest such route shortens from about 147 um to about 125 um.
     - minor
     - +319.7 ps is quoted, and the derivative's placed slack on these paths is compared with it.
     - placed path groups of the derivative beside those of the base (``make wide-path-groups``)
   * - W-5
     - The architecture counted the channel's M4 pin escapes twice. Bit i's two read pins lie on one M4 track, one from each side of the channel, so the pins take 1.875 of the 5.625 M4 tracks in a row of 0.27 um, one track in three against one in six in the base, not two in three.
     - minor
     - The figures are corrected, and the global route congestion check over the channel stays.
     - congestion map of each trial over the channel, route stage without overflow
   * - W-6
     - The architecture gave fewer instances for memory test and repair as a reason for the level. The macros have no test pins, and the block has no test path to them.
     - minor
     - That reason is dropped. The leakage and the instance count for placement and power remain.
     - none needed
   * - WR-1
     - ``make wide-check-port-hold`` runs ``scripts/port_hold.tcl``, which reads the LEF and Liberty views of a fixed macro list that holds ``fakeram_256x128`` and not ``fakeram7_256x256``. Reading the derivative's DEF then stops on an unknown library cell (``fakeram7_256x256``) with a DEF parser error, as a one-instance DEF showed, so the least hold of each input port group is never measured. The section's statement that the project's checks run on the derivative's layout as on the base's does not hold for this check.
     - moderate
     - Fixed: the script's list also names ``fakeram7_256x256``, so it reads the views of every macro of every level, and a view that a layout does not use changes nothing.
     - ``make wide-check-port-hold`` passed on the derivative's recorded layout (CSI +42.0 ps, detections +36.4 ps, ring +23.0 ps, scan +27.7 ps), and ``make square-check-port-hold`` gave the square derivative's released figures (run record Wide-bank derivative)
   * - WR-2
     - ``SIGNOFF_LEVELS`` and the prerequisites of ``make signoff`` name the base, the metal-only change, the fast grade and the square derivative only, and ``make ci`` has no target of the derivative. A clean-checkout ``make signoff`` can end with SIGNOFF PASS at every level it lists while ``albion_ade_wide`` is never built or checked, and a landing that breaks the ``ADE_WIDE_BANKS`` branch, the 256x256 wrapper or the derivative's floorplan passes CI. The requirements ask CI to run ``signoff run --early`` on every level and ``make signoff`` to rebuild every level. The section states neither for the derivative.
     - moderate
     - Fixed: ``albion_ade_wide`` joins ``SIGNOFF_LEVELS``, with ``wide-gds``, ``wide-views``, ``wide-pictures`` and ``wide-checks`` in ``make signoff``, and ``make ci`` takes ``wide-signoff-ci``, ``wide-place``, ``wide-check-floorplan``, ``wide-check-drop-in-placed``, ``wide-early`` and ``wide-equiv-place``.
     - the log of a clean-checkout ``make signoff`` with a verdict for five levels, and a CI run whose log lists the derivative's targets
   * - WR-3
     - The Albion-ADE architecture (section Wide-bank derivative), which the section cites, gives the level six SRAMs instead of seven. The base has seven (the register file, four corner-turn halves, the Doppler store and the map), and two 256x256 macros in place of four 256x128 leave five, as the section's target table, its restated rules and the integration notes say. A macro list or count taken from the architecture is one too many.
     - minor
     - The specification and the integration notes give five, and the count in the architecture was listed as wrong in the README's open items until the item was dropped in release 1.6.
     - macro instances of the derivative's synthesized netlist (five, of four types), sign-off design check of ``albion_ade_wide``
   * - WR-4
     - The section gives the longest route from read staging to the broadcast stage as about 125 um. At the slice script's sites (staging columns 1.62 um either side of x 68.232 um from y 0, broadcast columns at 68.232 + (j - 16) x 2.16 um from y 85.35 um) the longest is bit 1, in the east column of row 0, to broadcast column 1, about 34.0 + 85.4 = 119 um. The same count gives 145.8 um for the base (bit 128 in channel B to column 0), in line with its 147 um.
     - minor
     - Fixed in the specification: about 119 um, against about 146 um for the base. The slack argument and the floorplan are unchanged.
     - path group ``read staging to broadcast`` of the derivative at placement beside the base's (``make wide-path-groups``)
   * - WR-5
     - The section places the channel's spare groups 3.5 um east of the east staging column. The derivative's spare script adds 5.12 um to the mean x of the staging flops, but the first bit of each of the 137 rows goes to the west column, which therefore holds 137 bits against 119 in the east. The mean lies 0.11 um west of the channel's centre, and the groups stand 3.39 um east of the east column.
     - minor
     - Fixed: the script offsets the groups 3.5 um from the east column itself, the largest x of the staging flops in the channel.
     - group centres reported by the place stage against the east column's x, and the spare check on the final layout

Scan capture mode
=================

The Albion-ADE architecture's section Scan capture mode and the changed limits of the four limit sets were reviewed before any work on the mode by one reader with no part in them, against the requirements, the whole architecture, the released functional and shift constraints, the reset synchronizer, clock gate and top RTL, every sign-off configuration, the specification's and integration notes' sections on clocks, resets and test, and the kit's FF sequential Liberty. All four limits files validated. That review did not check the test protocol's order of changes, the capture simulation's reference or the reset paths' delays on the layouts. Rows C-1 to C-5 come from it.

The specification's section Capture mode was then reviewed in one round by another reader with no part in it, from the requirements, the architecture and its review, the section, the capture constraints beside the functional and shift ones, the RTL of the reset synchronizer, clock gate, configuration synchronizer and top, the five sign-off configurations, the capture ECO stage and its settings, the capture check's script and testbench, and the kit's FF Liberty (removal of ``DFFASRHQNx1``, delay of ``HB4xp67``). It read the first capture timing of the layouts and the first partial sign-off runs of the base and the fast grade, and ran no tool of its own. It found consistent the case analysis of ``test_mode``, the input delays of ``scan_en`` on both clocks, the crossing bounds (892.857 ps, 781.25 ps in the fast grade's file), each reset timed on its own clock only, the port table against the constraints and the limits, the wide-bank derivative's renamed macro, the four asynchronously cleared flops as the only flops outside the chains, and the capture check's patterns with each reset asserted. It did not read the SS Liberty, the clock gates' timing checks or the interface document, and did not see a sign-off verdict or the capture timing of the square, wide-bank and metal-only levels. Rows CR-1 to CR-11 come from it, and the specification and integration notes were fixed as they say.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C-1
     - With ``scan_en`` on ``clk`` alone, its path into chain 8's SE pins on ``ring_clk`` is a crossing, and the functional bound of one core period still counts the 4 ns of input delay that the locked port entry requires: at SS the slack is at most 892.857 - 237.6 - 4,000 = -3,344.7 ps in the base and -3,461.9 ps in the fast grade before any wire. A second delay on ``ring_clk`` fails the same way into the core. No layout can fix it.
     - serious
     - ``scan_en`` has input delays on both clocks (``-add_delay``). Its paths into each clock's flops are bounded by one tester period from the port, which the protocol's stopped clock makes safe, and which also takes the place of the setup check on the flops' own clock with the same 10 ns. A bound written through the port (``-through``) was tried first and failed sign-off's exceptions check as matching no path, and a capture-only crossing entry for ``scan_en`` failed the crossings check as matching no crossing, because that check takes ``scan_en`` as synchronous and does not search scan paths. The bound and its reason stand in the capture constraints.
     - sign-off timing of ``capture`` at SS and FF on every level, with the ``scan_en`` paths into chain 8 and into the core reported (run record Scan capture mode)
   * - C-2
     - Every level's record rows hold the exceptions of ``func`` and ``shift`` only. The capture constraints add exceptions, and the timed and excepted endpoint counts move, beyond the record check's 2%.
     - moderate
     - Every level's sign-off figures are recorded again with the capture mode in place, whether its layout changed or not.
     - record check of each level in the release run
   * - C-3
     - Capture removal fails at the synchronizers' asynchronously cleared flops, and a fix of the base's layout changes the metal-only change's frozen start.
     - moderate
     - Measured on every level: the ring synchronizer missed removal at FF on all five and the core synchronizer on the square derivative. A capture ECO stage on each level's routed database puts one delay cell ahead of each synchronizer's clears. The base and the change are fixed together: the change's metal-only script runs again on the new base, and its frozen check compares with the new base.
     - capture hold, recovery and removal at FF and SS in sign-off on every level, and the change's frozen check on the new base
   * - C-4
     - ``rst_n`` and ``ring_rst_n`` have crossing entries for ``func`` (reset) and ``shift`` (other). In ``capture`` the bypass carries them to every control register and no entry covers that mode, so the crossings check fails.
     - minor
     - Each configuration has an entry of scheme other for both resets in ``capture``, with a reason for reset inputs timed on their own clock through the bypass.
     - crossings check of each level
   * - C-5
     - The plan spoke of the ring's clock gates on ``ring_clk``. ``ade_clock_gate`` is used only in ingest, broadcast, lanes, CFAR and the detection output, and on ``ring_clk`` ``scan_en`` reaches only chain 8's SE pins.
     - minor
     - Wording corrected.
     - none needed
   * - CR-1
     - The protocol did not bound when the stopped clock last ticks or starts again. A ``ring_clk`` edge 1 ns after a capture edge on ``clk``, with ``scan_en`` still low, captures chain 8 a second time, and a ``ring_clk`` shift edge after the last shift edge of ``clk`` sees ``scan_en`` fall with no hold check. The 10 ns bound on ``scan_en`` and the crossings' missing hold check rest on that order.
     - serious
     - The stopped clock's last shift edge comes no later than that of the capturing clock, and its first edge no earlier than one tester period after the capture edge (specification, Test protocol).
     - sign-off timing of ``capture``, whose bounds assume this order; the capture check runs with both clocks in phase and does not test the order
   * - CR-2
     - The window of 0 to 4 ns did not say where the edge is taken. The budgets count from the clock's mean arrival at the registers, 143.1 ps (``clk``) and 44.3 ps (``ring_clk``) after the pins at FF. Taken at the pins, a release of the resets misses removal by about 91 ps at the core clears and 19 ps at the ring clears.
     - moderate
     - The window counts from the clock's mean arrival at the block's registers, as every port budget does.
     - sign-off removal and hold of ``capture`` at FF
   * - CR-3
     - A paragraph above the section still let ``scan_en`` and ``test_mode`` change while both clocks run, against the protocol. ``test_mode`` is constant in every sign-off mode, so no check times its changes.
     - moderate
     - The paragraph follows the protocol, and the specification says that no sign-off mode times a change of ``test_mode`` and that the protocol's stopped clocks stand in for that check.
     - none; the layout stages' seven-period bound is the only timing of ``test_mode``
   * - CR-4
     - Test entry and exit were not specified. Through the test the outputs carry chain data, which the next ring node or the detection consumer can take, the SRAMs are overwritten, and the order of the resets and test controls at exit was missing.
     - moderate
     - The specification and the integration notes state what the ports and SRAMs do in test, that the top level keeps the neighbours from taking transfers until the functional reset ends, and the exit order.
     - none run; a netlist simulation of test exit was not written
   * - CR-5
     - The removal misses were quoted as the same on every level, and the square derivative's ring synchronizer missed by 4.6 ps, not 16.6 to 17.0 ps. The run record cited did not exist yet.
     - moderate
     - Figures by level, from the run record Scan capture mode.
     - capture timing of the release 1.5 layouts (run record Scan capture mode)
   * - CR-6
     - The cause of the removal misses was given as clears beside their pins. They lie 44 to 135 um from the pins, and the misses come from reset paths of one to four buffers (one on the ring side) and, on the square derivative, a clock leaf 25.6 ps later than the mean arrival.
     - minor
     - The cause and the need (removal time, hold uncertainty and the clears' lateness) are stated as measured.
     - removal reports of the capture ECO stage and of sign-off
   * - CR-7
     - The state of the synchronizers' asynchronously cleared flops, which are outside the chains, was not given, so a test program would take them as unknown.
     - minor
     - Stated: 1 after two shift edges since the reset was last low, and cleared by a reset asserted in a capture.
     - the capture check's patterns with each reset asserted
   * - CR-8
     - The memory shadow was said to include flops behind a shadow flop's logic in the same cycle, which over-masks, the clock-gate enables that read SRAM data were left out, and no count was given.
     - minor
     - Restated as the flops whose next-state logic or clock-gate enable reads SRAM read data, with the count by level.
     - the capture check on each level, masked count in the run record
   * - CR-9
     - The mode table and a paragraph gave both clocks at 10 ns in capture, step 1 raised ``scan_en`` against the rule of changes after an edge, the shift row called the resets held high, and the clock waveform and rest level were missing.
     - minor
     - Reworded, with the 50% duty cycle and the low rest level stated.
     - none needed
   * - CR-10
     - The section said that every bit is compared with the reference. Spare flops are predicted from their ties, the change's new registers come through a map, and the check runs without delays and with the clocks in phase, so it does not test the protocol.
     - minor
     - Stated in the section.
     - none needed
   * - CR-11
     - The fix of C-1 asked for a capture-only crossing entry of ``scan_en``, and no configuration has one, with no reason recorded.
     - minor
     - The reason is recorded in C-1 and in the specification: the entry fails the crossings check as matching no crossing.
     - crossings check of each level

Square derivative lane plan
===========================

The Albion-ADE architecture's section Square derivative, lane plan and leakage was reviewed before any work on it by one reader with no part in it, against the requirements, the whole architecture, the released specification, the run records, the Makefile, the derivative's floorplan, slice, spare and leakage scripts, its locked limits and the kit's macro views. It found the band's size and free area, the units' areas, three 36 um lanes across the band, the accumulator columns in either tier and the broadcast stage's rows right, and the M7 reservation and the four-cycle broadcast unaffected. It did not check where the SLVT cells and the sequencer sat in release 1.6, IR drop, hold, congestion or chain lengths, and its wire delay in L-2 is an estimate. Rows L-1 to L-6 come from it.

The specification's section Lane tiers of the derivative was then reviewed in one round by another reader with no part in it, from the requirements, the architecture and its review, the section, the slice, floorplan, capture ECO and pin reference scripts and settings, the Makefile, the layouts of the trials and of release 1.6, and the SLVT tables. It recomputed and found right the tiles' edges and areas, the 146 rows of the lower tier, the 56 operand registers a lane at their pitch, the 44 anchored sequencer flops against the RTL's loop, the ring pins' span, the release 1.6 SLVT counts, both floorplans byte for byte release 1.6's, the drop-in comparison of the placed and final layouts (226 pins and 833 blockages), every scripted site on its place, and the new script paths chosen by level settings alone. It read the section before the second pass of the threshold swap existed, on a build without it, and did not check sign-off, IR drop, DRC or the project's M7, clock, scan, capture and port hold checks, nor the second pass. Rows LR-1 to LR-17 come from it, and the section was fixed as they say.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L-1
     - The threshold swap already runs on the derivative's routed database, so 284.9 uW is its result, and a second pass of the same rule changes nothing. No record counted SLVT cells by unit, and the records disagreed on the count (640 against 2,518 - 1,773 = 745).
     - serious
     - SLVT cells and leakage were counted by unit and by slack on release 1.6's final netlists of the derivative and the change (``make square-vt-units``): the lanes held 647 of 752 extra cells, in their product cones, so the lanes were planned again. The two-tier trials then left 271 to 288 uW by small changes of the placement, and the rest came from a lever that the flow did not hold, a second pass of the swap one batch at a time with its gain stated first. The swap's 25 ps guard is unchanged. The release 1.4 record's count is corrected with a note.
     - SLVT and leakage table by unit before and after (run record Square derivative, section Second revision); the derivative's leakage check with the 278.7 uW ceiling
   * - L-2
     - A sequencer in the upper tier puts about 480 um of wire on its one-cycle loop with ingest and the corner-turn pin registers, about 85 ps at SS.
     - serious
     - The sequencer's 44 loop registers are fixed just above the first bank, west of the broadcast stage. Left free in the first trial, its logic went to the upper tier. The upper lanes stand at the two ends of the upper tier with the ring node's column between them under the ring pins.
     - placed path groups: sequencer and the worst path from ingest's slot flags to the corner-turn pin registers, against release 1.6's +74.5 ps group
   * - L-3
     - Only the accumulators were scripted, so the upper lanes' operand registers could stay at the broadcast stage and put the tier's height on the products.
     - moderate
     - The upper lanes' operand registers are fixed in the upper tier's first four rows under their accumulators. The path groups gain a broadcast-to-operand group and report operands, products and sums for each lane.
     - placed path groups by lane beside the base and release 1.6
   * - L-4
     - The floorplan derives the north pin ranges from the store's place, so a store moved by one step moves the ring and detection pins, and a one-time LEF comparison holds nothing.
     - moderate
     - The derivative copies every signal pin from a floorplan rebuilt from release 1.6's frozen settings (``flow/albion_ade_square_pins``), and the drop-in check runs on its placed layout in CI and on its final layout in ``make square-checks``.
     - drop-in check, seen to fail on a pin moved by one M5 track and on a store moved 1.08 um with the old pin placement (run record Square derivative, section Second revision)
   * - L-5
     - Halving the band gives each lane less area than in release 1.6 (1,095 and 1,271 against 1,420 um2).
     - moderate
     - Every tile holds at least 1,420 um2. Five such tiles fill the band, so the tier heights follow from that rule, and the units' densities by tile and tier are reported.
     - ``make square-lane-density`` on the placed layout
   * - L-6
     - The shared slice script reruns every level's placement.
     - minor
     - Each new path in the slice script, the threshold swap and the capture ECO stage is chosen by a level setting, and the other levels' path is unchanged.
     - ``cmp`` of the four other levels' final DEFs and netlists against a build of release 1.6 (release 1.7 record)
   * - LR-1
     - The first build with the tiers' final geometry left 287.6 uW, above the ceiling, and the trials' spread (271 to 288 uW) was wider than their margin.
     - serious
     - The second pass of the swap (specification, Lane tiers of the derivative) brought the kept layout to 221.3 uW. Every figure of the revision comes from that one build.
     - leakage check with the ceiling and ``make square-vt-units`` on the kept layout
   * - LR-2
     - The section's figures came from a trial whose lane 4 operand bits 15 entered the store's pin channel by 0.20 um, which the slice check failed, and the run record section that it cited did not exist.
     - serious
     - Lane 4's registers stand on the middle of its part west of the channel. The figures come from the kept build, and the run record section is written.
     - slice check on the kept layout
   * - LR-3
     - The ring node and the configuration synchronizers stand mostly in lane 3's tile west of their column, and the detection output mostly in lane 4's, with ``det_tready`` the block's worst setup path in the finish stage.
     - moderate
     - The section states where they stand and that no region holds them. They stay within 12 um of their pins, and sign-off's setup at SS on ``det_tready`` is given in the run record. Not fixed: no region or guide.
     - sign-off setup at SS; port hold at FF
   * - LR-4
     - The text gave lane 4's centre as its tile's middle and 4.7 um of pin channel under it.
     - moderate
     - Corrected: the middle of its part west of the channel (87.12 um), 3.6 um of channel, with the store's ``clk``, ``ce_in`` and ``we_in`` pins there.
     - ``lane_tiles`` and the slice log
   * - LR-5
     - The lower lanes' operand registers are not where the text said: lane 0's partly below the tier, lane 2's west of its tile.
     - moderate
     - Corrected and listed. The slice check's scope is stated (the scripted accumulators and upper operands). The lower operands stay unscripted.
     - placed positions by lane in the run record
   * - LR-6
     - The tiers were sized by lane area, not by the units that they hold.
     - moderate
     - The section says why (five 1,420 um2 tiles fill the band) and gives the tiers' densities (54.6% and 44.1%).
     - ``make square-lane-density``
   * - LR-7
     - Figures of one trial stood for another, and a fixed second delay cell at the core synchronizer's clears was tuned to a layout that did not need it.
     - moderate
     - The second cell was dropped. In the kept layout one cell gives removal of +40.7 ps at FF at the core synchronizer, and the capture ECO stage is release 1.6's.
     - capture ECO stage log; capture hold check at FF and SS
   * - LR-8
     - Chain 8 and the spare groups' ``ring_clk`` flops changed with the ring node's place, which the integration notes did not say.
     - moderate
     - Documented in the specification and the integration notes (chain 8 of 212 flops with 4 spares, against 215 with 7).
     - scan check; spare check
   * - LR-9
     - The clock paragraph described release 1.6's tree.
     - moderate
     - Both trees are described.
     - clock check at SS and FF
   * - LR-10
     - ``det_tready`` setup, ring input hold and the sequencer group were not measured at sign-off.
     - moderate
     - Sign-off and the port hold check ran on the kept layout (run record Square derivative, section Second revision). The sequencer group's worst path is the cube counter's (+63.3 ps placed, below release 1.6's +74.5 ps), and the loop's worst path +213.0 ps.
     - sign-off; port hold check; placed path groups
   * - LR-11
     - The other levels were not rebuilt with the changed shared scripts.
     - moderate
     - The base was rebuilt in a scratch build and its placed, capture ECO and final DEFs and its swap list equal release 1.6's. The release build compares all four.
     - ``cmp`` in the release 1.7 record
   * - LR-12
     - The pin reference is rebuilt from shared scripts, so a change there moves it and the derivative together unseen.
     - minor
     - Listed, not fixed: no digest of release 1.6's pins is committed.
     - none
   * - LR-13
     - The rule says the sequencer never stands in the upper tier, and 63 of its 245 registers do.
     - minor
     - The section says so and why, and the trial that fixed them too is recorded.
     - count by tier in the run record
   * - LR-14
     - The tiles' edges were targets, not rows.
     - minor
     - The row values are given.
     - ``lane_tiles``
   * - LR-15
     - Lane 3 ended at 54.30 um, not at the first ring pin.
     - minor
     - Corrected.
     - none
   * - LR-16
     - The list of the other extra SLVT cells was incomplete.
     - minor
     - Completed.
     - SLVT table
   * - LR-17
     - The spares' reach was release 1.6's.
     - minor
     - Updated to 19.3 um.
     - spare check
