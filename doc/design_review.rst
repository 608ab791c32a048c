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
