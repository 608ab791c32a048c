====================
Albion-ADE interface
====================

This document gives what is seen at the ports and ring registers of ``albion_ade``, fully enough to verify the block from outside. The behaviour behind it is in the specification (:doc:`specification`).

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

The CSI stream is an AXI4-Stream slave. A beat is transferred on a rising ``clk`` edge with ``csi_tvalid`` and ``csi_tready`` both high. ``csi_tready`` may fall while ``csi_tvalid`` is high, and up to two beats beyond the fall are already inside the skid buffer. The source may insert any gaps.

A snapshot is 128 beats in the order ``8 * tone + antenna``, with ``csi_tlast`` on beat 127 only. The outcome of a framing error and of the discard after reset is in the specification (Ingest).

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

The node registers every beat at the port and sends a beat on the next ``ring_clk`` edge. A beat with its own node id and the acknowledge flag clear is answered: a write goes into the register and the frame is sent on with the acknowledge flag set; a read is sent on with the acknowledge flag set and the register's value in the data field. Every other beat is sent on unchanged. A refused commit is sent on unchanged, with the acknowledge flag clear. During a ring reset ``ring_out_valid`` is low and arriving beats are dropped.

Registers
---------

Writes to read-only registers and to unused addresses are acknowledged and change nothing. Reads of unused addresses return 0.

======= =============== ====== ============================================================== =========
address name            access fields                                                         reset
======= =============== ====== ============================================================== =========
0x00    ID              RO     31:16 0xADE0, 15:8 lane count, 7:0 node id                     
0x01    COMMAND         WO     0 commit, 1 clutter_clear, 2 status_clear; reads 0             0
0x02    CUBE_HOP        RW     5:0 cube_hop                                                   1
0x03    SHIFTS          RW     4:0 doppler_shift, 12:8 beam_shift                             0x0310
0x04    CLUTTER         RW     3:0 clutter_shift                                              4
0x05    CFAR            RW     7:0 cfar_scale                                                 16
0x08    STATUS          RO     0 core holds a configuration, 1 cube running, 2 framing error sticky, 3 transfer active, 4 committed since ring reset   0
0x09    FRAMING_ERRORS  RO     15:0 framing errors, saturating                               0
0x0A    CUBES           RO     15:0 cubes started, saturating                                 0
======= =============== ====== ============================================================== =========

Bits 0 to 2 and the two counts are the core's, as last copied by a status transfer. Bits 3 and 4 are the ring's own. The unused bits of every register read 0.

A write of COMMAND with bit 0 set commits: the shadow values of CUBE_HOP, SHIFTS, CLUTTER and CFAR, with bits 1 and 2 of the same write, go into the committed set and are sent to the core. Bits 1 and 2 act only with bit 0.

Where requests meet
===================

================================================== =========================================================================================================
case                                               outcome
================================================== =========================================================================================================
corner-turn write and read in one cycle            never: the write wins and the sequencer issues an empty step
Doppler-store write and beam read                  never: the beam pass starts 16 cycles after the Doppler pass
map write and CFAR read                            never: B(0) of the next cube waits for CFAR's last map read
ring write of a shadow register during a transfer  taken; the committed set in flight is not changed, and the new value goes with the next commit
commit during a transfer or a waiting resend       refused, acknowledge flag clear, both sets unchanged
commit during a cube                               accepted; the settings apply from the next cube start, ``clutter_shift`` from its load
back-pressure on the CSI stream                    ``csi_tready`` falls; beats already accepted are kept
back-pressure on the detection stream              CFAR stops; B(0) of the next cube waits; later ingest stops
================================================== =========================================================================================================
