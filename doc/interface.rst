====================
Albion-ADE interface
====================

The ports and ring registers of ``albion_ade`` are given here fully enough to verify the block from outside. The behaviour behind them is in the Albion-ADE specification. What differs at the ports in the fast speed grade is given at the end, under Fast speed grade.

Ports
=====

================ ====== ======= ========== ===========================================================
port             dir    width   clock      use
================ ====== ======= ========== ===========================================================
clk              in     1                  core clock, 1.12 GHz
rst_n            in     1       async      core reset, active low
csi_tvalid       in     1       clk        CSI stream valid
csi_tready       out    1       clk        CSI stream ready, from a register
csi_tdata        in     32      clk        Q in 31:16, I in 15:0, two's complement
csi_tlast        in     1       clk        beat 127 of a snapshot
det_tvalid       out    1       clk        detection stream valid
det_tready       in     1       clk        detection stream ready
det_tdata        out    64      clk        detection word
det_tlast        out    1       clk        last detection of a cube, or its empty beat
ring_clk         in     1                  ring clock, 100 MHz, asynchronous to clk
ring_rst_n       in     1       async      ring reset, active low
ring_in_valid    in     1       ring_clk   frame valid
ring_in_data     in     48      ring_clk   frame
ring_out_valid   out    1       ring_clk   frame valid, one ring_clk after the input
ring_out_data    out    48      ring_clk   frame
scan_en          in     1       both       scan shift enable
test_mode        in     1       both       test mode, bypasses the reset synchronizers
scan_in          in     9       both       chain inputs, 0 to 7 on clk, 8 on ring_clk
scan_out         out    9       both       chain outputs
================ ====== ======= ========== ===========================================================

Every output comes from a register. Every input is registered at the port, except ``det_tready``, which drives the output register's load enable and the FIFO pop through one gate. No path runs from an input to an output.

CSI stream
==========

The CSI stream is an AXI4-Stream slave. A beat is transferred on a rising ``clk`` edge with ``csi_tvalid`` and ``csi_tready`` both high. ``csi_tready`` can fall while ``csi_tvalid`` is high, and the source may insert gaps of any length.

A snapshot is 128 beats in the order ``8 * tone + antenna``, with ``csi_tlast`` on beat 127 only. The outcome of a framing error and of the discard after a reset is given in the specification (Ingest).

Detection stream
================

The detection stream is an AXI4-Stream master. ``det_tvalid`` stays high, with ``det_tdata`` and ``det_tlast`` unchanged, until a transfer. ``det_tready`` may be held high, and each detection is then transferred once.

========== ============================================================================
bits       field
========== ============================================================================
63:32      cell power ``M[k][b]``, 0 in an empty beat
31:24      cube tag: snapshots committed since the core reset, modulo 256, at the cube start
23:9       noise mean ``N`` bits 31:17, 0 in an empty beat
8:5        beam ``b``, 0 in an empty beat
4:0        Doppler bin ``k``, 0 in an empty beat
========== ============================================================================

A detected cell has a power above zero, so an empty beat is told apart by its zero power.

Ring
====

A ring frame is one beat of 48 bits.

======= ===================================================================
bits    field
======= ===================================================================
47      write (1) or read (0)
46      acknowledge
45:40   node id (this node: 0x15)
39:32   register address
31:0    data
======= ===================================================================

The node registers every beat at the port and sends a beat on the next ``ring_clk`` edge. A beat with its own node id and the acknowledge flag clear is answered. A write goes into the register, and the frame is sent on with the acknowledge flag set. A read is sent on with the acknowledge flag set and the register's value in the data field. Every other beat is sent on unchanged. A refused commit is sent on unchanged, with the acknowledge flag clear. During a ring reset ``ring_out_valid`` is low and arriving beats are dropped.

Registers
---------

Writes to read-only registers and to unused addresses are acknowledged and change nothing. Reads of unused addresses return 0. Reads of the read-write registers return the shadow values.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 55 10

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - RO
     - 31:16 0xADE0, 15:8 lane count, 7:0 node id
     -
   * - 0x01
     - COMMAND
     - WO
     - 0 commit, 1 clutter_clear, 2 status_clear (reads 0)
     - 0
   * - 0x02
     - CUBE_HOP
     - RW
     - 5:0 cube_hop
     - 1
   * - 0x03
     - SHIFTS
     - RW
     - 4:0 doppler_shift, 12:8 beam_shift
     - 0x0D10
   * - 0x04
     - CLUTTER
     - RW
     - 3:0 clutter_shift
     - 4
   * - 0x05
     - CFAR
     - RW
     - 7:0 cfar_scale
     - 16
   * - 0x08
     - STATUS
     - RO
     - 0 core holds a configuration, 1 cube running (from a cube's start to the last issue of its B(15)), 2 framing error sticky, 3 transfer active, 4 committed since ring reset, 5 saturation sticky
     - 0
   * - 0x09
     - FRAMING_ERRORS
     - RO
     - 15:0 framing errors, saturating
     - 0
   * - 0x0A
     - CUBES
     - RO
     - 15:0 cubes started, saturating
     - 0

Bits 0 to 2 and 5 of STATUS and the two counts are the core's, as last copied by a status transfer. Bits 3 and 4 are the ring's own. Bit 3 is high while a configuration transfer is active or a resend waits, which is exactly when a commit is refused. Bit 4 is the resend flag. The unused bits of every register read 0.

Bit 5 is set when a Doppler or beam rounding of any lane saturates I or Q, or when a subarray or map power sum saturates at ``2^32 - 1``, in any cube. It is cleared by a core reset and by ``status_clear``, and a saturation in the cycle of the clear sets it again. The core sets the bit on the rising ``clk`` edge after the one that registers the saturated value. A read of STATUS taken 17 ``ring_clk`` cycles after that edge or later shows the bit, provided both sides are out of reset. A ring reset alone clears the shown copy, and the bit reads 1 again after the first status transfer that completes after the ring reset. Bit 5 comes with the metal-only change of the frozen design (specification, Saturation status).

A write of COMMAND with bit 0 set commits. The shadow values of CUBE_HOP, SHIFTS, CLUTTER and CFAR, with bits 1 and 2 of the same write, go into the committed set and are sent to the core. Bits 1 and 2 act only with bit 0.

Where requests meet
===================

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Corner-turn write and read in one cycle
     - Never. Ingest requests the write one cycle ahead, the write wins, and the sequencer issues an empty step in that cycle. Every lane holds its accumulators for that step.
   * - Corner-turn write of a word that the running cube still needs
     - Never. Ingest holds a word of tone t until the cube's D(t) has issued its last read, and takes no beats meanwhile.
   * - Clutter read and write in one cycle
     - At different addresses only. Within a snapshot every beat has its own address, and an address comes back 128 beats later, long after its write. A snapshot that follows a framing error can bring an address back sooner, but it is primed, and a primed beat reads nothing.
   * - Doppler-store write and beam-pass read
     - Never. A beam pass that follows a Doppler pass starts after 16 empty cycles, and the Doppler pass's last store write comes 10 cycles after its last issue. A beam pass issues its last read before the next Doppler pass issues its first step.
   * - Map write by the power unit and map read by CFAR
     - Never. The power unit writes the map only with beam-pass results, and B(0) of the next cube waits until CFAR has read the whole previous map.
   * - Read and write of the power unit's own read-modify-write
     - Never in one cycle, as for every 1RW macro.

Ring and configuration
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Write of a shadow register during a transfer
     - Taken. The committed set in flight does not change, and the new value goes with the next commit.
   * - Commit during a transfer or while a resend waits
     - Refused. The frame is sent on with the acknowledge flag clear, and both register sets stay unchanged.
   * - Commit during a cube
     - Accepted. The settings apply from the next cube start, and ``clutter_shift`` from its load.
   * - Commit during a core reset
     - Accepted when no transfer is active. The transfer stays active until the core leaves reset and takes the set, and the resend that follows carries the same values with the command bits clear. Refused when a transfer is already active.
   * - Commit in the first answered frame after a ring reset
     - Accepted. The handshakes are idle by then.
   * - Read of STATUS or a count during a status transfer
     - Returns the last complete copy. The shown status changes as a whole when a transfer ends.
   * - Frame for another node, or with the acknowledge flag set
     - Sent on unchanged one ``ring_clk`` later, also during a transfer and during a core reset.

Streams
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Back-pressure on the CSI stream
     - ``csi_tready`` falls when ingest holds a word, either behind a Doppler pass or under the ingest hold. Because ``csi_tready`` is registered, it falls one cycle after ingest stops taking beats, and the two-entry skid buffer keeps the beats transferred in between. Beats are lost only to a core reset and to the discard that follows a reset or a framing error.
   * - Back-pressure on the detection stream
     - ``det_tvalid`` stays high with the word unchanged. The four-entry FIFO fills, CFAR stops, and B(0) of the next cube waits for CFAR. Once D(0) and D(1) are done, ingest stops at the first word of tone 2 and ``csi_tready`` falls. Nothing is dropped.
   * - Both streams held back
     - The CSI stream waits on the lane array and the array on CFAR, but CFAR waits only on ``det_tready``, so no wait depends on itself. Both streams resume once ``det_tready`` rises.

Resets
------

Each reset acts on its own clock domain. The table gives what each interface sees when a reset starts and when it ends, and the edge numbers are those of the reset sequence below. The effect inside the block is given in the specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - interface
     - core reset (``rst_n``)
     - ring reset (``ring_rst_n``)
   * - CSI stream, start
     - ``csi_tready`` falls on the third edge, and a beat can still be transferred on that edge. Beats of a snapshot that has not committed are lost, and so are the stored snapshots, because every slot becomes invalid.
     - No effect.
   * - CSI stream, end
     - ``csi_tready`` rises on the fifth edge after the rise, so the first beat can be transferred on the sixth. Ingest discards beats up to and including the next ``csi_tlast``, so a source in mid-snapshot loses the rest of it. The next snapshot is primed and enters the buffer as zeros.
     - No effect.
   * - detection stream, start
     - ``det_tvalid`` falls on the third edge. A detection can still be transferred on that edge, and the rest of that cube's detections are lost, so the cube ends without ``det_tlast``. This is the only case in which ``det_tvalid`` falls without a transfer.
     - No effect.
   * - detection stream, end
     - ``det_tvalid`` stays low until the first cube after the reset is computed, which needs 32 new snapshots. The tags count commits from the reset.
     - No effect.
   * - ring frames
     - Passed on and answered throughout.
     - ``ring_out_valid`` falls on the third edge. The last frame passed on is the one taken on the first edge, which leaves on the second. Frames taken from the second edge up to the fourth edge after the rise are dropped. The frame taken on the fifth edge after the rise is the first one answered, and it leaves on the sixth.
   * - configuration transfer in flight
     - Stays active through the reset, and the core takes the set after the reset if it had not yet done so. The ring then resends the committed set, so the core holds the last accepted commit again within four ``ring_clk`` cycles of leaving reset.
     - The core keeps the configuration it holds. It has already taken any set whose request had risen, because a ring reset takes effect at least one ``ring_clk`` period after a request rises. A core that is itself in reset is the exception described below the table.
   * - status
     - The ring shows its last copy during the reset. After it, the counts read 0, and STATUS bit 0 can read low until a copy taken after the resend arrives.
     - The core's bits of STATUS and both counts read 0 after the reset until the first status transfer completes. Reads taken on the eleventh edge after the rise or later return the core's status, provided the core is out of reset.
   * - ring registers
     - Unchanged.
     - The shadow registers read their reset values, STATUS bit 4 is 0, and nothing is resent until the next accepted commit.
   * - core configuration
     - Cleared. No cube starts until the resend is loaded.
     - Kept, and cubes go on.

When both resets are applied, each domain behaves as in its own column, and the core holds no configuration until software commits again. The one exception is a transfer that was pending through the core reset when the ring reset takes effect just as the core leaves reset. The core then takes the complete committed set or nothing, as the specification gives under Configuration and status.

Reset sequence
--------------

Edges are rising edges of the domain's own clock, counted from the first one after the reset input changes. A reset input that changes close to an edge can be taken one edge later in silicon, which moves every line below by one edge. In simulation the reset inputs change away from clock edges.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - core reset, on ``clk``
     - ring reset, on ``ring_clk``
   * - fall + 1
     - First plain synchronizer flop low.
     - First plain synchronizer flop low.
   * - fall + 2
     - Second plain flop low, and every control register sees the reset.
     - Second plain flop low, and every control register sees the reset.
   * - fall + 3
     - Control registers take their reset values. ``csi_tready``, ``det_tvalid`` and core-ready fall.
     - Control registers take their reset values. ``ring_out_valid`` falls, and the configuration and status requests fall.
   * - rise + 1
     - First asynchronously cleared flop high.
     - First asynchronously cleared flop high.
   * - rise + 2
     - Second asynchronously cleared flop high.
     - Second asynchronously cleared flop high.
   * - rise + 3
     - First plain flop high.
     - First plain flop high.
   * - rise + 4
     - Second plain flop high, and every control register sees the release.
     - Second plain flop high. The frame taken on this edge is the last one dropped.
   * - rise + 5
     - Control registers leave reset. ``csi_tready`` and core-ready rise.
     - Control registers leave reset. The frame taken on this edge is the first one answered, and a status request is raised.
   * - rise + 6
     - First beat transferred, if ``csi_tvalid`` is high.
     - The answer leaves on the ring output.

The two domains see each other's resets through two-flop synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - when
   * - Ring sees core-ready low
     - Within three ``ring_clk`` edges of ``clk`` edge fall + 3.
   * - Ring sees core-ready high, and resends if the resend flag is set
     - Within three ``ring_clk`` edges of ``clk`` edge rise + 5. The resend request rises on the next ``ring_clk`` edge, and the core loads the set three ``clk`` edges later.
   * - Core drops its acknowledges after a ring reset
     - Within four ``clk`` edges of ``ring_clk`` edge fall + 3.

Each reset input must be held low for at least four ``ring_clk`` periods (40 ns, 45 ``clk`` periods), whether it is applied alone or with the other. The specification derives this length under Sizes and margins.

Fast speed grade
================

The fast speed grade, signed off as the level ``albion_ade_fast``, has the ports, pin places, stream protocols, ring frames, registers, outcomes and reset sequence given above. ``clk`` runs at 1.28 GHz (781.25 ps). Apart from that period and the budgets below, the one difference at a port is the path of ``det_tready``. It drives only the load of the output register, through one gate to its enable or to the enable of its clock gate, and no longer pops the FIFO. Each detection is still transferred once, the stream runs at full rate while ``det_tready`` is held high, and ``det_tvalid`` with its word stays until a transfer. The holding entry takes one of the FIFO's four places, so the block holds five detections between CFAR and the pins, as at 1.12 GHz.

Edge counts on ``clk`` are unchanged, so they take less time. The minimum length of each reset stays 40 ns, which is 52 ``clk`` periods in the grade. The port budgets outside the block keep their values in ps, and the block keeps what they leave of the 754.3 ps of a cycle after 27 ps of setup uncertainty.

============================================================ ==================== ================== ==================
ports                                                        outside              inside, 1.12 GHz   inside, fast grade
============================================================ ==================== ================== ==================
``csi_tvalid``, ``csi_tdata``, ``csi_tlast``, ``csi_tready`` 360 ps               505.9 ps           394.3 ps
``det_tready``, ``det_tvalid``, ``det_tdata``, ``det_tlast`` 445 ps               420.9 ps           309.3 ps
ring inputs and outputs, on ``ring_clk``                     4,500 ps             5,473 ps           5,473 ps
scan pins 0 to 7, ``scan_en``, ``test_mode`` in ``func``     40% of the period    508.8 ps           441.8 ps
============================================================ ==================== ================== ==================

In ``func`` the scan and test pins on ``clk`` therefore have 312.5 ps outside the block in the grade, against 357.1 ps at 1.12 GHz. In ``shift`` both clocks run at 10 ns and every port keeps 4 ns each way, as at 1.12 GHz. The specification gives the grade's stages and budgets under Fast speed grade.

Square derivative
=================

The square derivative, signed off as the level ``albion_ade_square``, is the 1.12 GHz macro with STATUS bit 5 on a square outline for a second SoC. Its ports, their functions, the stream protocols, the ring frames, the registers with STATUS bit 5, the outcomes, the reset sequence and the port budgets are those given above for the 1.12 GHz macro, because its netlist is the metal-only change's synthesized netlist. Only where the pins lie differs. The CSI stream, ``clk`` and ``rst_n`` enter on the south edge, the detection stream and the ring on the north edge, and the scan and test pins on the west edge. The integration notes give the outline, the pin places and the supply pins (Albion-ADE integration, section Square derivative).

Wide-bank derivative
====================

The wide-bank derivative, signed off as the level ``albion_ade_wide``, is the 1.12 GHz macro with STATUS bit 5 and its corner-turn buffer in two 256x256 SRAMs. Its ports, their functions, the stream protocols, the ring frames, the registers with STATUS bit 5, the outcomes where requests meet, the reset sequence and the port budgets are those given above for the metal-only change, because only the memories of the corner turn differ inside the block. Its pins, their layers and places, and its outline are those of the 1.12 GHz macro (Albion-ADE integration, section Wide-bank derivative).
