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
