=========================
Albion-ADE specification
=========================

Albion-ADE estimates angle and Doppler for Wi-Fi sensing in the access point SoC. It takes channel state information (CSI) from the channel estimator, removes static clutter, keeps the last 32 snapshots in a corner-turn buffer, forms a 32-bin Doppler DFT per antenna and tone, forms 16 angle beams over three six-element subarrays, sums beam power over subarrays and tones into a Doppler-by-beam map, and streams cell-averaging CFAR detections. It is one flat block, ``albion_ade``, implemented in ASAP7 at 1.12 GHz. A fast speed grade of the same block runs at 1.28 GHz and is signed off as the level ``albion_ade_fast`` (see Fast speed grade). Ports, registers and the outcome wherever requests meet are specified in the Albion-ADE interface document.

Every figure in this document is either set by the block owner, and then cited from the Albion-ADE requirements by section, or derived here from such figures, from the kit's views or from a named run. The figures that the requirements set are collected under Targets. Figures that rest on the kit's fake SRAM views, which exist only as typical-corner models, are estimates.

Data flow
=========

The sizes of the data path are those of the Albion-ADE requirements, section Requirements: a 32-bit CSI stream carrying one 16-bit I/Q sample per beat, snapshots of 8 antennas by 16 tone groups, a buffer of the last 32 snapshots, a 32-bin Doppler DFT, 16 beams over three six-element subarrays, 16-bit I/Q outputs, 32-bit powers and a 64-bit detection stream.

A snapshot is therefore 8 x 16 = 128 beats on the CSI stream, one sample of one antenna per beat, in tone-major order: beat ``n = 8 * tone + antenna``, with tone 0 to 15 and antenna 0 to 7. A beat carries I in ``csi_tdata[15:0]`` and Q in ``csi_tdata[31:16]``, both two's complement, and ``csi_tlast`` marks beat 127.

Ingest subtracts a clutter estimate from every sample, packs the eight antennas of one tone into a word of 8 x 2 x 16 = 256 bits, and writes the word into the corner-turn buffer. The buffer holds 32 snapshot slots of 16 words. A new snapshot overwrites the oldest slot.

A cube is the set of 32 complete snapshots present when the cube starts, taken in age order ``s = 0`` (oldest) to 31. For each tone ``t`` the lane array runs a Doppler pass D(t), which reads the buffer along slow time and writes 8 x 32 = 256 Doppler outputs into the Doppler store, and a beam pass B(t), which reads the Doppler store and sends 16 x 3 = 48 beam outputs to the power unit. The power unit sums beam power over subarrays and tones into the map. When the map of a cube is complete, CFAR reads it and sends detections on the detection stream.

Clutter removal
---------------

The clutter register file holds one estimate for each antenna and tone at address ``8 * tone + antenna``. An estimate ``c`` is 24-bit two's complement I and Q, as the Albion-ADE requirements set it, which gives 16 integer bits for the sample range and 8 fractional bits, so ``c = 256 * x`` for a steady sample ``x``. For each beat, with sample ``x`` and the stored estimate ``c`` of its antenna and tone:

* the output is ``y = sat16(x - (c >>> 8))``;
* the new estimate is ``c' = c + ((256 * x - c) >>> k)``, with ``k = clutter_shift`` (0 to 15).

``>>>`` is an arithmetic right shift (rounding toward minus infinity) and ``sat16`` clamps to -32768 and 32767. I and Q are handled alike and apart. The estimate stays within the range of the samples that formed it, so 24 bits never overflow.

While the clutter prime is armed, a snapshot loads ``c' = 256 * x`` and outputs ``y = 0`` for all 128 beats. The prime is armed by a core reset, by the ``clutter_clear`` command, and by every framing error. Arming takes effect at the first beat of the next snapshot. The prime is disarmed when a primed snapshot ends with ``csi_tlast`` on beat 127, which is the snapshot that then commits. A ``clutter_clear`` that arrives in the cycle of that disarm leaves the prime armed for the next snapshot. One that arrives earlier in a primed snapshot has no further effect. The snapshot after it is not primed, even when its first beats are taken while the primed snapshot's last word still waits for its commit. A framing error re-arms the prime because the beats of a misframed snapshot have already moved estimates of the wrong antennas, and only a full reload removes that residue.

Word format
-----------

A corner-turn word holds one tone of one snapshot. Bits ``[32a+15:32a]`` are I and ``[32a+31:32a+16]`` are Q of antenna ``a``. The Doppler store uses the same layout for one bin, with antenna ``a`` in the same place.

Cube start
----------

The sequencer starts a cube when all of the following hold in one cycle:

* no cube is running, or the running cube's B(15) has issued its last command;
* the core holds a configuration;
* all 32 slots are valid;
* ingest requests no corner-turn write in this cycle, and no snapshot commits in it;
* at least ``cube_hop`` snapshots have committed since the previous cube start (since the core reset, for the first cube).

``cube_hop`` is a 6-bit setting. The values 0 and 1 both mean 1, and values above 32 mean 32. The sequencer registers the limited value, so a new ``cube_hop`` counts from the cycle after it is loaded. Because no cube starts in a commit cycle, the write pointer, the tag and the count of commits always describe the same snapshots. At the start the sequencer latches the slot of the oldest snapshot (the write pointer), the cube's settings (``doppler_shift``, ``beam_shift``, ``cfar_scale``) and the cube tag. The tag is the number of snapshots committed since the core reset, modulo 256, so the cube holds the committed snapshots ``tag - 32`` to ``tag - 1``. Configuration loaded later takes effect at the next cube start, except ``clutter_shift``, which ingest uses from the cycle after it is loaded.

Pass schedule
-------------

The sequencer issues D(0), D(1), B(0), D(2), B(1), ..., D(15), B(14), B(15). Each pass is a series of groups, and each group gives every lane one output.

In a Doppler pass the outputs are numbered ``o = 8 * k + a`` for bin ``k`` and antenna ``a``. Group ``g`` gives lane ``l`` output ``o = g * L + l`` (lanes with ``o >= 256`` are idle in the last group). A group has 32 issue steps ``s = 0 .. 31``. Step ``s`` reads the corner-turn word of tone ``t`` in slot ``(base + s) mod 32``, and each lane multiplies the sample of its antenna by ``W(k * s mod 32)``:

    ``X[t][a][k] = round(sum over s of x_s[t][a] * W(k * s mod 32), doppler_shift)``

In a beam pass the outputs of one bin are numbered ``o = 3 * b + u`` for beam ``b`` (0 to 15) and subarray ``u`` (0 to 2). For each bin ``k`` in turn, group ``g`` gives lane ``l`` output ``o = g * L + l`` (idle for ``o >= 48``). A group has 6 issue steps ``e = 0 .. 5``, and the lane multiplies antenna ``u + e`` of the Doppler word by ``W(2 * b * e mod 32)``:

    ``Y[t][k][b][u] = round(sum over e of X[t][u + e][k] * W(2 * b * e mod 32), beam_shift)``

The Doppler word of bin ``k`` is read from the store once, in the first step of the bin, and the broadcast stage holds it for the rest of the bin.

Cube length
-----------

With ``L`` lanes, a cube takes

    ``ceil(256 / L) * 32 * 16 + ceil(48 / L) * 6 * 32 * 16 + 15 * 16 + w``

cycles from its first issue up to and including the last issue of B(15). The first two terms are the issue steps of 16 Doppler and 16 beam passes. Without the rounding up to whole groups they are ``16 * (256 * 32 + 48 * 6 * 32) / L = 278,528 / L``, the estimate of about 278,500/L in the Albion-ADE requirements (section Requirements). The term ``15 * 16`` is the 16 empty cycles before each of B(0) to B(14) (see Doppler store), and ``w`` is the number of corner-turn writes that fall in issue cycles, each of which takes one. At ``L = 5`` this is 57,584 + ``w``. The next cube's D(0) follows B(15) directly when ``cube_hop`` is 1 and a snapshot has committed during the cube.

The core clock is seven times the 160 Msps baseband rate (Albion-ADE requirements, Targets), so a source at line rate offers one beat every 7 cycles and a snapshot every 128 x 7 = 896 cycles. At ``cube_hop`` = 1 and that rate, the interval between cube starts times ``L`` must not exceed 290,000 cycles. This bound is the throughput goal ``cube_lane_cycles`` of the locked sign-off limits, which hold the block owner's targets (Albion-ADE requirements, Verification and sign-off). It leaves about 4% over 278,528, the least that the interval times ``L`` can be at any lane count.

Larger values of ``cube_hop`` lengthen the interval once the snapshots asked for no longer fit between the end of D(15) and the end of B(15). Each further snapshot then adds about one snapshot time (896 cycles), because the first new snapshot can be written only behind the Doppler passes of the running cube. The estimates are in Sizes and margins.

Arithmetic
==========

Coefficients
------------

``W(m) = exp(-j * 2 * pi * m / 32)`` for ``m = 0 .. 31``, as 12-bit two's complement I and Q (the coefficient width of the Albion-ADE requirements, section Requirements). The scale is 2048, the largest power of two that a 12-bit signed value reaches, and +1.0 is held at 2047:

    ``W_I(m) = min(2047, round(2048 * cos(2 * pi * m / 32)))``
    ``W_Q(m) = min(2047, round(-2048 * sin(2 * pi * m / 32)))``

No entry falls on a half, so the rounding rule does not matter. The table is the same in every lane.

Multiply and accumulate
-----------------------

A lane multiplies a 16-bit complex sample ``x`` by ``W``: ``p_I = x_I * W_I - x_Q * W_Q`` and ``p_Q = x_I * W_Q + x_Q * W_I``, exactly. It adds ``p`` into two 36-bit accumulators, one single-cycle add with clear each, as the Albion-ADE requirements set under Known risks. The first step of a group loads the accumulator with the rounding term ``2^(n-1)`` of the pass's shift ``n`` (0 for ``n = 0``) in place of zero, so the result stage only shifts and saturates.

The adder is a Han-Carlson parallel-prefix adder (``ade_hc_adder``), which the Albion-ADE requirements (section Requirements, on the reference documents) choose for an accumulator laid out in bit slices. A first row combines bit pairs, sparse Kogge-Stone rows of span 2 to 32 work on the odd bits, and a last row gives the even carries, seven prefix levels at 36 bits. Speculative, variable-latency forms are not used, because the lanes run in lockstep. Background on these adders is in "Area Efficient Speculative Han-Carlson Adder" (A. Dhanunjaya Reddy) and in "Design of a Parallel-Prefix Adder Architecture with Efficient Timing-Area Tradeoff Characteristic" (S. Das and S. P. Khatri).

No sum of a group can overflow 36 bits. Each term is below 2^27 in magnitude (two products of at most 2^15 by 2^11), so a Doppler sum of 32 terms is below 2^32, a beam sum of 6 terms below 2^30, and the rounding term adds at most 2^30, so every accumulator value stays below 2^33 in magnitude, well inside the signed 36-bit range.

Rounding
--------

``round(v, n)`` for an accumulator value ``v`` and a shift ``n`` (0 to 31) is ``sat16((v + 2^(n-1)) >>> n)`` for ``n >= 1`` and ``sat16(v)`` for ``n = 0``, that is, round half up followed by saturation to -32768 and 32767. I and Q are rounded apart.

Power
-----

For each bin and beam of tone ``t``, the beam power is ``Y_I^2 + Y_Q^2`` of each subarray (at most 2^31), summed over the three subarrays. The map holds ``M[k][b]``, the sum over the 16 tones of these sums, saturating at ``2^32 - 1``. Every term is non-negative, so saturating each partial sum gives the same result as saturating the total once. Tone 0 of a cube writes the map and later tones add to it.

CFAR
----

CFAR reads the complete map of a cube. For the cell under test ``(k, b)`` the training cells are ``((k + i) mod 32, (b + j) mod 16)`` with ``|i| <= 2`` and ``|j| <= 2``, leaving out ``|i| <= 1`` and ``|j| <= 1``, which gives 16 cells in every position. Both axes wrap, because Doppler bins and the beams of a uniform array are both circular. With ``S`` the exact sum of the training cells (36 bits, since 16 powers below 2^32 sum below 2^36) and ``scale = cfar_scale`` (8-bit unsigned), the cell is a detection when

    ``64 * M[k][b] > scale * S``

that is, when the cell exceeds ``scale / 4`` times the mean of its training cells. The noise mean reported with a detection is ``N = S >> 4``.

Detections leave in cell order, bin 0 to 31 and within a bin beam 0 to 15. The last detection of a cube has ``det_tlast`` set. A cube without detections sends one empty beat with ``det_tlast`` set. The detection word is given in the interface document.

Units
=====

Every unit is one module, named ``ade_*``, under the top ``albion_ade``. The lane count is ``LANES`` in the package ``ade_pkg``. The Albion-ADE requirements (section Requirements) accept 4 to 6 lanes and about 50,000 placed cells. ``LANES`` is 5, the count whose layout comes nearest 50,000 placed cells, as measured in the run record First full synthesis and lane count (section Choice). The routed design of release 1.0 had 51,262 placed cells (run record Sign-off of the frozen RTL). Release 1.1 has 47,356 on the same netlist, because the chains ordered by the clock tree, the hold margins at their causes and the delay cells at the SRAM inputs took 3,508 hold buffers out, and the ``scan_en`` tree lost 258 cells. The rest of the difference of 3,906 comes from the course of the repairs (run record Power and area recovery). ``LANES`` stays at 5, and nothing was added to reach a size.

================== ================= =================================================================================================================
unit               module            function
================== ================= =================================================================================================================
ingest             ade_ingest        CSI slave, skid buffer, framing check, clutter removal, word packing, corner-turn write requests, slot valid bits
corner-turn        ade_corner_turn   four 256x128 macros as two banks, address and write registers at the pins, read staging with bank select (sliced)
sequencer          ade_sequencer     cube start, pass order, read requests, lane commands, stalls, Doppler-store drain wait, B(0) hold, cube tag
broadcast          ade_broadcast     command pipeline, source select, broadcast stage (sliced)
lane               ade_lane          operand select, coefficient table, complex multiply, two 36-bit accumulators (sliced), rounding
Han-Carlson adder  ade_hc_adder      the accumulators' adder
Doppler store      ade_doppler_store output word assembly, 64x256 macro, read staging
power unit         ade_power         squares, subarray sums, map read-modify-write with saturation, the 256x64 map macro
CFAR               ade_cfar          row buffers, training sums, threshold, detection words
detection output   ade_det_out       four-entry FIFO and output register
ring               ade_ring          ring node, shadow and committed registers, status view, on ``ring_clk``
configuration      ade_cfg_sync      four-phase handshakes for configuration and status between ``ring_clk`` and ``clk``
SRAM wrappers      ``ade_sram_*``    one per macro type, around the kit's macro
clock gate         ade_clock_gate    the kit's ICG with test enable
synchronizer       ade_sync          two-flop synchronizer
reset synchronizer ade_reset_sync    two asynchronously cleared flops and two plain flops, test bypass
assertion start    ade_check_start   simulation only: holds the RTL assertions off until reset has acted, and after every reset until their look-back lies after its release
================== ================= =================================================================================================================

Memories
========

The Albion-ADE requirements (section Requirements) set seven macros: the clutter register file (128x64, 1R1W), four 256x128 corner-turn macros, the 64x256 Doppler store and the 256x64 map. Their contents fit them as follows:

* clutter: 8 x 16 = 128 estimates of 2 x 24 = 48 bits, in 64-bit words
* corner-turn: 32 slots x 16 tones = 512 words of 256 bits, as two banks of 256 words, each split into two 128-bit halves
* Doppler store: two halves of 32 bins, one 256-bit word per bin
* map: 32 bins x 16 beams = 512 powers of 32 bits, two to a 64-bit word

The kit's fake SRAM views have their pins on one edge, on M4. Their Liberty views are typical only. The project supplies its own simulation models, because the kit's models OR new data into the old word on a write, and the register file's model does not have the pins of its LEF view.

============================================== ====================== ========================================================================
instance                                       macro                  address and word
============================================== ====================== ========================================================================
u_ingest.u_clutter                             fakeregfile_128x64     address ``8 * tone + antenna``; bits 23:0 I estimate, 47:24 Q estimate, 63:48 masked off
u_corner_turn.u_ct_b0h0, _b0h1, _b1h0, _b1h1   fakeram_256x128        bank = slot bit 4, address = slot bits 3:0 and tone; half 0 holds word bits 127:0, half 1 bits 255:128
u_doppler_store.u_doppler                      fakeram7_64x256        address = tone bit 0 and bin; one word per bin with all eight antennas
u_power.u_map                                  fakeram_256x64         address = bin and beam bits 3:1; bits 31:0 even beam, 63:32 odd beam
============================================== ====================== ========================================================================

SRAM contents are unknown at reset and nothing is read before it is written. A 1RW macro never gets a read and a write in one cycle. Each macro has an address, control and write-data register at its pins, and its read data is registered once (the read staging) before use.

Pipeline and hazards
====================

Broadcast latency
-----------------

The corner-turn address register, at the macro pins, is stage 0. The SRAM read is stage 1, the read staging register beside the macro pins stage 2, the broadcast stage stage 3, and the lane operand register, after the 8:1 antenna select, stage 4. The path is four cycles from the read address register to every lane's operand register (``BROADCAST_CYCLES`` in ``ade_pkg``). The Albion-ADE requirements (Known risks) allow five, and the fifth is kept in reserve for a second broadcast level. The routed design met timing without it. A Doppler-store read reaches the broadcast stage with the same latency.

Each read is issued with a lane command, which travels beside the data: stage 0 to 3 in the broadcast unit and stage 4 to 8 in the lane. In the lane, stage 5 holds the four products, stage 6 the real and imaginary sums, stage 7 the accumulators and stage 8 the rounded result.

Snapshot write stall
--------------------

A corner-turn write has priority over a read. Ingest raises a write request one cycle before the write, and the sequencer issues nothing in that cycle, which stalls the whole array within one cycle as the Albion-ADE requirements (Known risks) ask. The empty step (command valid low) moves down the pipeline, so every lane holds its accumulators in the same cycle. No stall signal runs to the lanes. The stall applies to both kinds of pass, so it also stands between snapshot writes and beam passes, whose reads never touch the corner-turn.

While a cube runs, a word of tone ``t`` of a new snapshot is written only after the cube's D(t) has issued its last read, because every slot belongs to the running cube. Until then ingest holds the word and stops accepting beats.

Doppler store
-------------

The store is one 1RW macro. Doppler passes write it and beam passes read it. The ping-pong halves let D(t+1) write its results into half ``(t+1) mod 2`` while half ``t mod 2`` keeps the results of D(t) for B(t), which comes after D(t+1).

The last result of a Doppler pass leaves lane stage 8 nine cycles after its last issue (stages 0 to 3 in the broadcast unit, then 4 to 8 in the lane), and the store's pin registers take the word one cycle later, 10 cycles after the issue. When a beam pass follows a Doppler pass, the sequencer leaves the 16 cycles after the Doppler pass's last step empty (``DS_DRAIN_CYCLES``) and issues the first step of the beam pass in the cycle after them. Its read reaches the store's pin registers 18 cycles after the last Doppler issue, so no read can meet a write, and the last write could come seven cycles later without meeting the read. The wait runs alongside any B(0) hold for CFAR, and a held B(0) also starts no earlier, whenever ``map_free`` arrives. A beam pass issues its last read before the next Doppler pass issues its first step, and that pass writes nothing for 32 issue steps, so a beam read never meets the next pass's writes either.

Map and CFAR
------------

The power unit writes the map during beam passes. CFAR reads the finished map while the next cube runs D(0) and D(1). The sequencer holds the first step of a cube's B(0) until CFAR reports that it has read the whole previous map (``map_free``), so the wait happens before any beam result exists. The map port therefore never sees the power unit and CFAR together.

Ingest
======

Beats are registered at the port and pass a two-entry skid buffer, so ``csi_tready`` comes from a register. Two entries are enough, because when ingest stops taking beats the registered ready falls one cycle later, which leaves the beat in the port register and one more beat to hold. Ingest counts beats from 0 to 127. A snapshot whose ``csi_tlast`` falls on a beat other than 127, or whose beat 127 lacks ``csi_tlast``, has a framing error. Its slot stays invalid (it became invalid with the snapshot's first word), words completed before the error are still written into it, a word completed by a beat 127 without ``csi_tlast`` is dropped, the write pointer does not advance, the next snapshot rewrites that slot, the sticky error bit is set, the saturating 16-bit error count is incremented and the clutter prime is armed.

After a core reset and after a framing error on a beat other than a ``csi_tlast`` beat, ingest discards beats up to and including the next ``csi_tlast``, so that counting restarts on a snapshot boundary. A discarded beat changes no estimate.

A slot becomes invalid when the first word of a snapshot is written into it and valid when the snapshot's last word is written (the commit). A commit increments the write pointer and the commit count.

Ingest hold
-----------

While a cube runs, its B(15) has started, all 32 slots are valid and ``cube_hop`` snapshots have committed since the cube started, ingest holds the first word of the next snapshot until the next cube starts. This keeps the engine from waiting for a snapshot in progress. The hold applies only while all slots are valid, so that after a framing error the replacement snapshot can be written and committed, and the hold then applies again.

Back-pressure
-------------

Back-pressure travels from ``det_tready`` through the detection FIFO, CFAR, the B(0) hold, the lane array and ingest to ``csi_tready``. Nothing is dropped, and no wait depends on itself.

Configuration and status
========================

Configuration is written over the ring into shadow registers on ``ring_clk``. A write of the commit bit copies the shadow registers and the command bits into the committed set, which stays stable while a four-phase handshake carries it to the core. The request of an accepted commit rises on the ``ring_clk`` edge that sends its frame on with the acknowledge flag set, so a ring reset that begins meanwhile takes effect at least one ``ring_clk`` period later. The core loads it into its configuration register and from then on holds a configuration. The core starts no cube until it holds one.

Core-ready is a core register that is low while the core is in reset and is set when the core leaves reset. The ring reads it through a two-flop synchronizer. The ring keeps a flag, cleared by a ring reset and set by the first accepted commit. When the synchronized core-ready level rises and the flag is set, the ring sends the committed set again, with the command bits clear, so a core reset alone loses no setting. After a ring reset alone the flag is clear, nothing is sent, and the core keeps the settings it holds.

A commit that arrives while a configuration transfer is active, or while a resend is waiting, is refused. Both register sets stay as they were and the node forwards the frame with the acknowledge flag clear, so software retries. A transfer stays active while the core is in reset.

The committed set has no reset, like the status holding register. A ring reset drops the request at once, but the core can still be taking the set in the two ``clk`` cycles that its synchronizer lags, so the data must not change under it. This matters only when a transfer is pending while the core is in reset and the ring reset takes effect as the core leaves reset. The core then takes the complete committed set if the ring reset takes effect three or more ``clk`` cycles after the core leaves reset, and takes nothing if it takes effect three or more cycles before. Between those the order is free, and either outcome can occur. The core never takes reset values or a mixture of two sets.

The ring side requests a status transfer whenever the status handshake is idle. The core copies its status into a holding register without reset when the request arrives, and the ring takes that copy into the status it shows when the acknowledge arrives. Status counts and sticky bits are kept in the core and cleared by a core reset or by the ``status_clear`` command. Status transfers follow one another while both sides are out of reset. Each transfer passes the request and the acknowledge through two-flop synchronizers as they rise and as they fall, which takes at most eight ``ring_clk`` cycles. The value that the ring shows was copied during the transfer before the current one at the earliest, so it is at most 16 ``ring_clk`` cycles old.

A four-phase handshake returns to idle when either side is reset. A side starts a new request only after it has seen the other side's acknowledge low.

Saturation status
-----------------

STATUS bit 5 is a sticky saturation bit. It is set when a rounding of a Doppler or beam pass saturates I or Q in any lane, or when a power sum saturates, that is, when the sum over the three subarrays or the sum over the tones of a map cell reaches past ``2^32 - 1``. Since every power term is non-negative, the second condition holds exactly when the exact value of some map cell exceeds ``2^32 - 1``. A rounding of a lane that a group does not use is not counted. The bit is kept in the core like the framing error bit. It is cleared by a core reset and by ``status_clear``, and a saturation in the cycle of the clear sets it again. The status transfer carries it to the ring with bits 0 to 2. A ring reset alone clears the shown copy only, and the bit reads 1 again after the next status transfer.

The event is registered where it happens and gathered one cycle later. Each lane has a flop on ``clk`` that takes the clip of either part in the cycle when its result register loads, that is, when the stage clock gate of the result register is enabled. The power unit has one flop that takes the carry of the subarray adder only when a valid power is loaded and the subarray is not 0, and the carry of either map adder only in the write stage of a pair that is not of tone 0. The adders form their sums in every cycle, and without these qualifiers a carry that the multiplexer ignores would set the bit (a large beam followed by subarray 0 of the next, or a tone 0 pair beside a word that CFAR left in the staging register). The sticky bit in the power unit ORs the six flops. A read of STATUS returns bit 5 only in a frame that the node answers as a read of STATUS, so frames for other nodes or addresses, acknowledged frames and writes pass unchanged. Each flop loads on the same ``clk`` edge as the saturated value that it reports, and the sticky bit is set on the next edge. The ring shows the bit at most 16 ``ring_clk`` cycles after that, under the age rule above.

The bit is added to the frozen design as a metal-only change on the spare cells (see Metal-only change), so that the block's base layers stay those of the frozen RTL.

Metal-only change
-----------------

A functional change after the base layers are fixed is made as an ECO on the routed database of the frozen design, on the spare cells, in metal and vias only. The frozen RTL and the flow scripts stay as they are, so that make rebuilds the base. The change to the RTL, the reference model and the tests is a patch in ``eco/``, which make applies to a copy in the build folder. The patched RTL is synthesized, and the fan-in cone of each new register is mapped onto spares, with nets of the base netlist that compute the same function as inputs. A script on the base's routed database connects the spares and reroutes the changed nets. It adds, removes and moves no cell. The filler placement runs after it and must find no gap, and the routed result is extracted and timed. The change has its own sign-off configuration with the same limits and a frozen table, which holds the base layers, the ports, pins and outline, the supply layers and the clock tree to the base.

The saturation status is the first such change. Its new registers are the five lane flags, the power unit's flag and its sticky bit on ``clk``, bit 5 of the core's status holding register on ``clk``, and bit 5 of the status shown by the ring on ``ring_clk``. Each takes a spare flop of a group within 30 um of the logic that it samples, except the holding copy's bit, whose spare the change's sign-off configuration names as the source of the status crossing. The lane flags need only an OR-AND gate each, because the clip of each part exists in the base netlist as the select of the result stage's saturation. The carries of the subarray sum and of both map sums exist as the selects of their saturating adders, and six gates qualify them as stated under Saturation status. The sticky bit with its clear and reset takes eight gates, the holding copy two, and the shown copy three. The read takes two. A NOR gate forms a read of STATUS answered by this node from two base nets (an answered read and the address decode), and an AND-OR gate ORs the shown bit into bit 5 of the output data register's input. The change needs 26 gates and 9 flops, with a spare inverter wherever a flop's true output is needed.

Clocks, modes and resets
========================

======== ========== ============================= ==================================================
clock    port       period                        domain
======== ========== ============================= ==================================================
core     clk        0.892857 ns (1.12 GHz)        datapath, control, SRAMs, core side of the handshakes
ring     ring_clk   10 ns, asynchronous to clk    ring node, shadow and committed registers, ring side of the handshakes
======== ========== ============================= ==================================================

``clk`` runs at 1.12 GHz, seven times the 160 Msps baseband rate, which gives the period of 892.857 ps. ``ring_clk`` runs at 100 MHz. The Albion-ADE requirements (Targets) set both clocks, the two modes, scan shift at 100 MHz, full scan and clock gating.

In ``func`` the clocks run at the periods above. In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and every clock gate is opened by its test enable. In ``capture`` ``test_mode`` is 1, and the tester pulses one clock once with ``scan_en`` at 0 between two loads of the chains, with the other clock stopped (see Capture mode).

``test_mode`` changes only while both clocks are stopped, and ``scan_en`` only as the test protocol allows (see Capture mode). Sign-off holds both constant in ``func`` and ``shift``, times ``scan_en`` in ``capture``, and holds ``test_mode`` constant in every mode, so no sign-off check times a change of ``test_mode``. The protocol's stopped clocks stand in for that check. The layout stages time them over seven core periods (5.89 ns inside the block after the 357 ps outside, no more than the 6 ns that the shift mode leaves), so that their buffer trees are built for slew, capacitance and fanout, and synthesis times them at the core period.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Each passes a reset synchronizer of two asynchronously cleared flops followed by two plain flops on the same clock. Control registers reset synchronously from the last plain flop, so the reset reaches them all on one edge in assertion as in release. Datapath registers have no reset. ``test_mode`` bypasses both synchronizers.

After ``rst_n`` falls, the core is in reset from the third rising ``clk`` edge. After ``rst_n`` rises, the core leaves reset at the fifth rising edge, and ``csi_tready`` can rise from then on. The ring side behaves alike on ``ring_clk``.

Each reset must be held low for at least four ``ring_clk`` periods (40 ns, 45 ``clk`` periods). That covers the synchronizers and gives the core-ready level two full ``ring_clk`` periods low, so the ring's two-flop synchronizer sees it fall and rise. The length is derived in Sizes and margins, and the edge-by-edge sequence at the ports is given in the interface document (Where requests meet, Reset sequence).

========================= ==================================================================================================
reset                     effect
========================= ==================================================================================================
core reset alone          ``csi_tready`` and ``det_tvalid`` low; slots invalid, write pointer, commit count and tag zero; cube, CFAR and detection FIFO emptied; clutter prime armed and beats discarded through the next ``csi_tlast``; configuration cleared, so that ingest uses ``clutter_shift`` 0 until a set loads, and status counts cleared; core-ready low. The ring keeps its registers and resends the committed set when core-ready rises.
ring reset alone          ``ring_out_valid`` low and arriving frames dropped; shadow registers to their reset values; the resend flag and the shown status cleared; handshakes idle. The committed set keeps its contents (see Configuration and status). The core keeps its configuration and goes on.
both                      both of the above; the core holds no configuration until software commits again, except for a pending transfer as described in Configuration and status.
========================= ==================================================================================================

Test
----

Full scan uses the kit's SDFH flops, which have only an inverted output, so chains invert. Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. The eight chains on ``clk`` share its 10,033 scan flops, 9,943 of the design and 90 spares, 1,254 or 1,255 each, which shift in about 12.6 us at 100 MHz. Chain 8 holds the 207 flops of ``ring_clk`` and its 7 spares (stitch stage of the release 1.2 base). Each chain has one clock and ends on no synchronizer's first stage. The chains are stitched by location after placement and ordered again once the clock tree is built, so that neighbours share the buffer that drives their clock pins wherever placement allows. The asynchronously cleared flops of the reset synchronizers are the only flops outside the chains. Clock gates are the kit's ICG cells behind ``ade_clock_gate``, with ``scan_en`` on their test enable.

Capture mode
------------

A scan test loads the chains in ``shift``, pulses one clock once in ``capture``, and unloads the chains in ``shift`` while the next pattern loads. Capture runs at the tester's period of 10 ns. The block has no on-chip clock controller, so it has no capture at 1.12 GHz, and transition faults are not tested.

======= ========================================== ================= ============= ========================== ====================================================
mode    ``clk``                                    ``ring_clk``      ``test_mode`` ``scan_en``                resets
======= ========================================== ================= ============= ========================== ====================================================
func    0.892857 ns (0.78125 ns in the fast grade) 10 ns             0             0                          through the synchronizers, bounded, no hold relation
shift   10 ns                                      10 ns             1             1                          steady, bounded, no hold relation
capture 10 ns, or stopped                          10 ns, or stopped 1             input timed on both clocks inputs timed on their own clock
======= ========================================== ================= ============= ========================== ====================================================

Both clocks come from the tester with a period of 10 ns, a duty cycle of 50% and no fixed phase between them, and a stopped clock rests low. The crossings between the domains therefore keep the functional bound of one core period (892.857 ps, 781.25 ps in the fast grade) and have no hold relation. A capture pulses one clock only, and the protocol below keeps the other clock's edges at least one tester period away from it, so no crossing launches and captures within one capture.

``test_mode`` is 1 by case analysis. Every flop takes its functional input, and every clock gate passes the clock when its functional enable or ``scan_en`` is high. ``scan_en`` has an input delay on both clocks, so each flop and clock gate that it reaches has a hold check against its own clock: chains 0 to 7 and the clock gates of ingest, broadcast, lanes, CFAR and the detection output on ``clk``, and the SE pins of chain 8 on ``ring_clk``. Its paths into each clock's flops are bounded by one tester period, 10 ns, from either clock's delay. The crossing bound would count the 4 ns of input delay against one core period, which no layout can meet, and the longer bound holds because the protocol changes ``scan_en`` only while the other clock is stopped. The bound is written from the port, so it also takes the place of the setup check on the flops' own clock, with the same 10 ns. The crossings check of sign-off takes ``scan_en`` as a synchronous input and does not search scan paths, so these launches rest on the bound and the protocol alone. A crossing entry for them was tried and failed that check as matching no crossing, so the configurations do not list one. The layout stages keep their bound of seven core periods on the test controls, and sign-off checks the same paths in ``capture`` against the real window.

With ``test_mode`` at 1 both reset synchronizers are bypassed. ``rst_n`` reaches the synchronous resets of the core's control registers and the asynchronous clears of the core's synchronizer directly, and ``ring_rst_n`` does the same on the ring side. In ``capture`` each reset is a tester input on its own clock, timed for setup and hold at the control registers and for recovery and removal at the clears. The clears of each synchronizer take the reset through one delay cell (``HB4xp67``). Their removal check at FF needs the removal time of 23 to 26 ps and 8 ps of hold uncertainty, plus the amount by which the clears' clock arrives after the mean arrival that the budget counts from. The reset reached the clears through one buffer on the ring side and up to four on the core side, too little delay for that, and on the square derivative the core synchronizer's clock arrived 25.6 ps after the mean. Before the cells were added, the ring synchronizer missed removal by 16.6 to 17.0 ps at FF and 16.2 to 17.3 ps at SS on the base, the metal-only change, the fast grade and the wide-bank derivative, and by 4.6 ps at FF on the square derivative, whose core synchronizer missed by 6.2 ps at FF (run record Scan capture mode).

Every port keeps the shift mode's budget of 4 ns each way against its own clock, counted from the clock's mean arrival at the block's registers, as every port budget is:

=================================================================================== ======================== ================= =================
ports                                                                               clock                    outside, max (ps) outside, min (ps)
=================================================================================== ======================== ================= =================
``csi_*``, ``det_*``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``, ``rst_n`` ``clk``                  4,000             0
``ring_in_*``, ``ring_out_*``, ``scan_in[8]``, ``scan_out[8]``, ``ring_rst_n``      ``ring_clk``             4,000             0
``scan_en``                                                                         ``clk`` and ``ring_clk`` 4,000             0
=================================================================================== ======================== ================= =================

The SRAMs have no test bypass, and the chains do not load their contents. A flop whose next-state logic or clock-gate enable reads an SRAM's read data captures unknown data. These flops are the block's memory shadow. A test program must mask them, and a capture does not reach the logic between the read pins and them. A flop that only reads a shadow flop's output captures known data, because the shadow flop still holds its loaded value. The project's capture check finds the shadow from the routed netlist and counts it:

===================================================== ===== =========================
registers                                             flops read data of
===================================================== ===== =========================
``u_corner_turn.rd_stage``                            256   the corner-turn banks
``u_doppler_store.read_stage``                        256   the Doppler store
``u_power.map_stage``                                 64    the map
``u_cfar.load_row``, the bits that take the read word 64    the map
``u_ingest.estimate_i``, ``estimate_q``               48    the clutter register file
``u_ingest.difference_i``, ``difference_q``           34    the clutter register file
total                                                 722
===================================================== ===== =========================

The count is the same on all five levels (run record Scan capture mode).

The asynchronously cleared flops of the two synchronizers are outside the chains. The first holds 1 after one edge of its clock with its reset high and the second after two, and both are cleared by a reset that is low in a capture, so a test program can take them as 1 after two shift edges since the reset was last low. The next flop of each synchronizer is in a chain.

Test protocol
^^^^^^^^^^^^^

Each change of ``scan_en``, ``rst_n`` or ``ring_rst_n`` falls between 0 and 4 ns after a rising edge of the clock that times it, counted from that clock's mean arrival at the block's registers (integration notes, Clocks), while the other clock is stopped or at that same edge. ``test_mode`` changes only while both clocks are stopped, at least one tester period before the next edge. For a capture on ``clk``:

#. With both clocks stopped, ``test_mode`` and ``scan_en`` rise, and the resets are high.
#. Both clocks run at 10 ns and the chains load. The resets stay steady.
#. ``ring_clk`` stops, with its last shift edge no later than the last shift edge of ``clk``.
#. Within 4 ns after the last shift edge of ``clk``, ``scan_en`` falls, and ``rst_n`` takes its capture value.
#. One rising edge of ``clk``, 10 ns after the last, captures.
#. Within 4 ns after the capture edge, ``scan_en`` rises and ``rst_n`` returns high.
#. ``ring_clk`` starts again, with its first edge no earlier than 10 ns after the capture edge, and both clocks unload the chains while the next pattern loads.

A capture on ``ring_clk`` is the same with the clocks and resets exchanged.

Through the test every output register is in a chain, so ``det_*``, ``csi_tready`` and ``ring_out_*`` carry chain data, and the SRAMs take reads and writes from loaded addresses and enables, which overwrite their contents. The top level keeps the ring's next node and the detection consumer from taking transfers from test entry until the block leaves its functional reset. To leave test, with both clocks stopped, both resets fall, then ``scan_en`` and ``test_mode`` fall, and both clocks run at their functional periods with the resets held low for at least the minimum reset length (see Resets). The block then starts as after any reset of both sides, with the clutter prime armed and no configuration until software commits one.

Capture simulation
^^^^^^^^^^^^^^^^^^

The project's capture check runs on each level's routed netlist. It loads a random state through all nine chains, holds the inputs at random values, pulses one clock once with ``scan_en`` at 0 and ``test_mode`` at 1, unloads the chains and compares every bit with the next state that a reference gives from the same state. The reference is the level's synthesized netlist, which has no scan and no layout, with its flops set to the loaded state. ``clk`` captures in eight patterns, the second with ``rst_n`` asserted, and ``ring_clk`` in two, the second with ``ring_rst_n`` asserted. A last unload compares every place of every chain, which shows each chain's full length. Spare flops, which the synthesized netlist lacks, are predicted from their tied inputs, and the new registers of the metal-only change are compared through the spare flops that carry them. One flop of the change's layout, ``u_doppler_store.assembly[224]``, has no counterpart in the change's synthesized netlist and is only held to capture a known value. The memory shadow is found from the netlist's structure in both netlists, and the check stops if they differ. A flop behind a clock gate that no pattern opens is only seen to hold its value. The check fails on any mismatch, any unknown value outside the memory shadow, and any chain that does not unload its full length. It simulates without delays and with both clocks in phase, so it checks the capture logic, not the protocol's timing, which sign-off's timing of ``capture`` covers.

Floorplan and clocking
======================

Data flows west to east. The CSI pins and ingest are on the west edge, with the clutter register file flush with the south edge near them. The four corner-turn macros stand along the south edge as two mirrored pairs, each pair facing a channel 14.04 um wide, which is 11.88 um of tapped rows between the 1.08 um keep-outs of its two macros, all multiples of the 1.08 um placement grid. Channel A holds bits 127:0 of both banks and channel B bits 255:128, so the two read pins of a bit lie in one row, and its staging flop and bank select sit between them in bit order. The broadcast stage sits north of the bank, and the lanes stand side by side in the north band as bit-sliced columns, accumulator bit 0 nearest the broadcast stage. The Doppler store macro is east of the bank with its pins facing the lanes. The power unit, map macro, CFAR, detection output and ring node occupy the east end beside their pins. The detection stream and the ring are on the east edge, the scan and test pins on the south edge.

A script places the sliced registers (corner-turn read staging, broadcast stage, lane accumulators) at computed sites in bit order before global placement and fixes them. Each must lie within 1 um of its site on the routed database.

Signals use M1 to M7. One M7 track in three is kept clear of all metal across the block for the top level's radio-control routes. It is modeled as routing blockages on those tracks, written with the hand-off views, and the power grid's M7 shapes avoid them. M8 and M9 carry power only, with the block's supply pins on M9. The limits on layers, on the reservation and on static IR drop are given under Targets.

``clk`` enters on the west edge with ``rst_n``, and ``ring_clk`` on the east edge with the other ring pins, beside the ring node. The SRAMs' clock pins hang on the register tree of ``clk``, not on a tree of their own, so the macros and the flops that they talk to are clocked together.

Each clock tree must keep its skew within 89 ps, 10% of the core period, and its insertion delay within 300 ps, at SS and at FF, measured on the routed database with extracted parasitics and without derates. The insertion bound keeps the cost of on-chip variation on the tree small. With the 5% derate on both the launch and the capture branch, 300 ps of insertion costs at most 2 x 0.05 x 300 = 30 ps, about the 27 ps of setup uncertainty. The same bounds apply to ``ring_clk``, whose tree is much smaller.

Spare cells
-----------

The base layout carries spare cells, so that a late functional change can be made in metal only, on cells already placed. A metal change is expected to need a few tens of gates and a few flops in any region of the core. The spares stand in groups, and each group holds every kind.

============ ====================== ======= ==========================================================
kind         cell                   count   use
============ ====================== ======= ==========================================================
inverter     ``INVx1``, LVT         2       polarity, the true output of a flop
buffer       ``BUFx2``, LVT         2       repeater on a long new net
NAND2        ``NAND2x1``, LVT       4       logic
NOR2         ``NOR2x1``, LVT        4       logic
AND-OR       ``AO21x1``, LVT        2       a gated OR, a hold term of a sticky bit
OR-AND       ``OA21x2``, LVT        2       an enabled OR, a clear term
scan flop    ``SDFHx1``, RVT        2       a new register on ``clk``
delay        ``HB3xp67``, RVT       2       hold repair on a new path
tie          ``TIELOx1``, RVT       1       holds every spare input low
============ ====================== ======= ==========================================================

A group is 21 cells of 2.26 um2. Groups within 30 um of a flop on ``ring_clk`` hold a third ``SDFHx1`` on ``ring_clk``, because a change in the ring node needs a register there. The gates are LVT, because a new net of a metal change can be long and the threshold voltage of a placed cell cannot change without its base layers. The flops and delay cells are RVT like the other flops and the hold cells.

The place stage inserts the groups right after global placement. Group centres start on a grid of 8 columns by 6 rows at a pitch of 27 um, centred on the core, so the first column lies 7.02 um and the first row 0.54 um from the core's lower left corner. Each centre moves to the nearest point that lies in the rows, outside every macro with its keep-out and a further 1 um, more than 3 um beside and 2 um above or below every sliced register, and outside the two channels. A centre that would move more than 13.5 um, half the pitch, lies deep inside a macro and is dropped. The channels get three groups each, at one sixth, one half and five sixths of their height, 3.5 um east of the staging column, because a channel cell on its far side lies up to 30.6 um from the nearest row outside the channel (a corner-turn macro with its keep-outs and the channel lie between them). Distances are measured from a cell's centre to a group's centre, in a straight line. On the placement of release 1.1 this rule gives 39 grid groups and 6 channel groups. Every standard cell then lies within 19 um of a group, and all but 136 cells (0.3%) have two or more groups, 28 logic gates and 4 flops, within 30 um. The cells of a group are put in a cluster about its centre and legalized with the rest of the design. The base of release 1.2 has 45 groups, 952 cells of 104.25 um2 with the 7 flops on ``ring_clk``, and its farthest standard cell lies 19.0 um from a group centre at placement and 17.4 um from a group's cells on the final layout (place stage and ``check-spares``).

Every spare input is tied to its group's ``TIELOx1`` and every output is left open. The spare flops are the exception. Their ``D`` is tied low, their clock pin hangs on the clock tree of their clock, and they sit in the scan chains, stitched and ordered like any other flop. A flop whose clock an ECO must connect would add a sink to a routed leaf of the tree and change its skew and insertion delay, which metal alone cannot repair. A flop outside the chains would leave a new register untested after the change. The spares are ``dont_touch`` from their insertion on, except that the flops are released to the clock tree builder and marked once the tree is built, since the builder stops on a ``dont_touch`` sink. Timing repair and the threshold voltage swap leave them as placed.

The spares are named ``spare_NN_KIND_K`` (group, kind, index) and counted apart from the design in every figure of cells, area and leakage. Their leakage is reported beside the design's.

RTL freeze
----------

The RTL is frozen at five lanes. The Albion-ADE requirements (Targets) ask for a rectangle of about 3:2 at 53% starting utilization, fixed at RTL freeze. Starting utilization counts synthesized cell area and macro area over core area, before scan, buffering and taps. Synthesis of the frozen RTL gives 42,652 cells, the seven macros included, and 14,343.4 um2, of which 7,984.3 um2 is the macros' Liberty area, so the cells take 6,359 um2 (``make synth`` at commit 402fa0e, whose RTL is that of d28da77). The macros take 8,157 um2 of their LEF outlines (see Sizes and margins). The core therefore needs (6,359 + 8,157) / 0.53 = 27,389 um2, which at 3:2 is 202.7 x 135.1 um. Both sides are rounded up to the 1.08 um placement grid (four cell rows of 0.27 um). The die adds 2.16 um on each side, a common multiple of the 0.27 um rows and the 48 nm M4 pitch, so that macros flush with the core edge have their pins on M4 tracks. The floorplan script holds the outline fixed.

============ ================ ================ ============
outline      width (um)       height (um)      area (um2)
============ ================ ================ ============
core         203.04           136.08           27,630
die          207.36           140.40           29,113
============ ================ ================ ============

The starting utilization is (6,359 + 8,157) / 27,630 = 52.5% and the aspect ratio 1.49. After the freeze an RTL change needs a reason from a report, a review or a failing test, and a new run through the whole flow and sign-off.

Targets
=======

The targets below are set by the block owner. The source column gives the part of the Albion-ADE requirements that sets each one.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - target
     - figure
     - source
   * - core clock
     - 1.12 GHz (892.857 ps), seven times the 160 Msps baseband rate
     - Targets
   * - ring clock and scan shift
     - 100 MHz, the ring asynchronous to the core
     - Targets
   * - corners
     - setup at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% on-chip variation on cells and nets
     - Targets
   * - clock uncertainty
     - 27 ps for setup, 8 ps for hold
     - Targets
   * - CSI stream
     - 360 ps of the period outside the block, each way
     - Targets
   * - detection stream
     - 445 ps of the period outside the block, each way
     - Targets
   * - ring
     - 4.5 ns each way
     - Targets
   * - outline
     - a rectangle of about 3:2 at 53% starting utilization, fixed at RTL freeze
     - Targets
   * - pin sides
     - CSI on the west edge, detections and the ring on the east edge
     - Targets
   * - routing layers
     - signals on M1 to M7, power on M8 and M9
     - Targets
   * - M7 reservation
     - one M7 track in three clear across the whole block
     - Targets
   * - threshold voltage
     - SLVT under 28% of cells, LVT unrestricted
     - Targets
   * - static IR drop
     - within 2% per rail, taking 4 mW for each 256x128 or 64x256 macro and 2 mW for each smaller one
     - Targets
   * - sliced registers
     - corner-turn read staging, broadcast stage and lane accumulators, each bit within 1 um of its scripted site on the routed database
     - Targets and the paragraph after them
   * - size
     - about 50,000 placed cells, 4 to 6 lanes, seven SRAMs
     - section Requirements
   * - broadcast path
     - at most five cycles from the read address to every lane's operand register, SRAM read included
     - Known risks
   * - lane accumulate
     - one 36-bit add with clear per cycle
     - Known risks
   * - write stall
     - a snapshot write stalls the whole array within one cycle
     - Known risks
   * - throughput
     - cube interval times ``L`` at most 290,000 cycles at ``cube_hop`` = 1 and line rate
     - Verification and sign-off (the goal ``cube_lane_cycles`` of the sign-off limits)

The requirements give the CSI stream as an input budget and the detection stream as an output budget. Each stream's ready signal, which runs the other way, takes the budget of its stream, as the sign-off limits set it. RVT cells are allowed beside LVT.

The SRAMs have typical views only. Their Liberty views give 218 ps from clock to read data and 50 ps of setup and of hold at every input, and sign-off derates a cell with only a typical view by 10%, so the access counts as 240 ps.

Sizes and margins
=================

The figures below follow from the rules above, from the kit's views, or from the runs that they name. Every figure that rests on SRAM timing, power or area is an estimate, because the kit's views are typical only.

Macro outlines
--------------

============== ======================================== ==================== ================ =================
instance       contents                                 macro                LEF outline (um) area (um2)
============== ======================================== ==================== ================ =================
u_clutter      128 estimates of 2 x 24 bits             fakeregfile_128x64   8.36 x 33.6      280.9
u_ct_* (four)  32 slots x 16 tones of 256 bits          fakeram_256x128      16.72 x 84       4 x 1,404.5
u_doppler      2 halves x 32 bins of 256 bits           fakeram7_64x256      33.25 x 46.8     1,556.1
u_map          32 bins x 16 beams of 32 bits            fakeram_256x64       16.72 x 42       702.2
total                                                                                         8,157.2
============== ======================================== ==================== ================ =================

The outline uses the LEF area. The macros' Liberty views give a smaller area, 7,984.3 um2 for the seven, which synthesis reports.

Outline
-------

The core of 203.04 x 136.08 um is derived under RTL freeze. Every macro has its pins on one long edge. The corner-turn macros therefore stand 84 um tall, each mirrored pair with its pins facing its channel, and the bank is 4 x 16.72 + 2 x 14.04 = 94.96 um wide. That leaves a band of 136.08 - 84 = 52.08 um above the bank for the broadcast stage and the lanes. The Doppler store stands east of the bank with its 46.8 um pin edge facing west, so it takes 33.25 um of the width. The register file, the bank, the Doppler store and the map take 8.36 + 94.96 + 33.25 + 16.72 = 153.29 um of the 203.04 um width, which leaves 49.75 um for the logic in front of the register file, the Doppler store and the map.

Cube length and throughput
--------------------------

The Cube length formula gives the issue cycles of each pass. The writes ``w`` that take an issue cycle depend on the source. For one at line rate, the first new snapshot trails the Doppler passes. Its word of tone ``t`` is written just after D(t), and for ``t`` = 1 to 15 that falls in the 16 empty cycles before a beam pass, so those words cost nothing. After D(15), snapshots follow every 896 cycles. The one in progress when B(15) starts still commits during B(15), and the ingest hold keeps back the next. Three snapshots commit in that time at L = 4 and 5 and two at L = 6, which gives an estimated ``w`` of 48, 48 and 32.

=== ============= ========== ============ ===== ===== ========== ============== ==================== ===========
L   Doppler pass  beam pass  issue steps  waits w     interval   interval x L   margin to 290,000    measured
=== ============= ========== ============ ===== ===== ========== ============== ==================== ===========
4   2,048         2,304      69,632       240   48    69,920     279,680        10,320 (3.6%)        69,920
5   1,664         1,920      57,344       240   48    57,632     288,160        1,840 (0.6%)         57,632
6   1,376         1,536      46,592       240   32    46,864     281,184        8,816 (3.0%)         not run
=== ============= ========== ============ ===== ===== ========== ============== ==================== ===========

The measured intervals are FIGURE cube_cycles of the ``workload`` run. The four-lane figure is from commit 0b2dd25 (run record First full synthesis and lane count, section Choice) and the five-lane figure from the run record Sign-off of the frozen RTL. L = 5 keeps the least margin, because neither 256 nor 48 is a multiple of 5 and the last group of every pass leaves lanes idle.

At larger ``cube_hop`` the next cube waits for the last snapshot it needs. At L = 5 the first new snapshot commits just after D(15), which ends 16 x 1,664 + 14 x 1,920 + 14 x 16 = 53,728 cycles after the cube's first issue, and the others follow every 896 cycles. The interval therefore stays at 57,632 cycles up to ``cube_hop`` = 4 and is 57,648 at ``cube_hop`` = 5, whose fifth snapshot commits during B(15). It is about 53,728 + 9 x 896 = 61,792 cycles at ``cube_hop`` = 10 and 53,728 + 31 x 896 = 81,504 cycles at ``cube_hop`` = 32 (estimates). The ``hop32`` run measured 81,444 cycles at ``cube_hop`` = 32 (figure ``bench_hop32_cube_cycles`` of the run record Sign-off of the frozen RTL).

Broadcast path and ports at SS
------------------------------

Each ``clk`` cycle gives 892.9 - 27 = 865.9 ps at SS, and a 5% derate applies to every cell and net delay. The placed figures come from the first four-lane netlist with ideal clocks and placement parasitics (run record Floorplan and placement, first netlist). The routed design of the frozen RTL met setup on every path, with +54.4 ps of worst slack (run record Sign-off of the frozen RTL).

================ ================================================================================== =======================================================
cycle            path                                                                               figure
================ ================================================================================== =======================================================
stage 0 to 1     address and control registers at the macro pins into the SRAM                      registers beside the pins
stage 1 to 2     SRAM access and bank select into read staging                                      240 ps access with the derate, 626 ps left (estimate)
stage 2 to 3     read staging in the channel to the broadcast stage north of the bank               +319.7 ps placed slack
stage 2 to 3     Doppler store read staging to the broadcast stage                                  +331.0 ps placed slack
stage 3 to 4     broadcast stage over M7 to every lane, 8:1 antenna select, operand register        +432.1 ps placed slack
accumulate       36-bit Han-Carlson add with clear                                                  +128.9 ps placed slack
================ ================================================================================== =======================================================

The broadcast routes lose a third of the M7 tracks to the reservation, as the Albion-ADE requirements (Known risks) foresee, and still kept the most slack of the path, so the reserve fifth cycle was not needed.

At the ports, the inside of the block keeps what the outside budget leaves of the 865.9 ps: 865.9 - 360 = 505.9 ps from the CSI pins to the port registers, and 865.9 - 445 = 420.9 ps from the output registers to the detection pins and from ``det_tready`` through one gate to the output register's load enable and the FIFO pop. The ring keeps 10,000 - 27 - 4,500 = 5,473 ps of its period.

Reset length
------------

================================================================================ =====================================================
need                                                                             length
================================================================================ =====================================================
each reset synchronizer samples its input low clear of metastability             2 periods of its own clock (1.8 ns core, 20 ns ring)
the ring sees core-ready low after a core reset, so that a resend follows        2 ``ring_clk`` periods (20 ns)
the core's acknowledges fall and reach the ring before a ring reset ends         1 ``ring_clk`` period
================================================================================ =====================================================

Core-ready is low from the third ``clk`` edge after ``rst_n`` falls to the fifth after it rises, so it is low for about the reset length plus two ``clk`` periods. After a ring reset takes effect on the third ``ring_clk`` edge, the core drops its acknowledges within four ``clk`` cycles and the ring's synchronizers show them low two ``ring_clk`` edges later, well before the ring leaves reset on the fifth edge after the rise. The minimum of four ``ring_clk`` periods (40 ns, 45 ``clk`` periods) is twice the longest need, which covers one edge of synchronizer uncertainty at each end of the reset.

CFAR time
---------

CFAR reads the map rows in the order 30, 31, 0 to 31, 0, 1 (288 word reads) and steps through 36 rows of 16 cells at one a cycle, testing the 512 cells of rows 0 to 31. With the first reads and the six pipeline stages that is about 600 cycles per map (an estimate, which no run has measured). It runs while the next cube's D(0) and D(1) take 4,096, 3,328 and 2,752 cycles at L = 4, 5 and 6. With ``det_tready`` high, CFAR therefore reports ``map_free`` long before B(0) could start, and the B(0) hold acts only when the detection stream is held back.

Verification plan
=================

A bit-exact reference model in Python (``model/``) writes stimulus and expected results into ``tests/cases/``. The self-checking testbench (``tb/``) is written from this specification and checks every detection bit against the model's files, the AXI4-Stream rules on both streams, the ring protocol, and port behaviour during each reset. Assertions in the RTL check the fixed broadcast latency, the one-cycle stall, and that no 1RW macro sees a read and a write together. They are active in every run, and they cover DR-11 together with the runs below. The block is one flat level, so flat timing across a hierarchy does not apply to it. The review rows are listed in the Albion-ADE design review.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - run
     - checks
     - review rows
   * - ``workload``
     - A sustained stream at one beat per 7 cycles with ``cube_hop`` = 1 and ``det_tready`` high. It prints FIGURE cube_cycles and FIGURE lanes and records the activity for power.
     - DR-1, DR-2, DR-8
   * - ``random``
     - Random data, random gaps on the CSI stream and random ``det_tready``, with new settings committed between cubes.
     - DR-1
   * - ``clutter``
     - Clutter removal and update for ``clutter_shift`` 0 to 15, ``clutter_clear`` in mid-snapshot, and the prime after a reset.
     - DR-12
   * - ``config``
     - Commits of new shifts and ``cfar_scale`` in mid-cube, checked against one set of settings per cube, ``clutter_shift`` from its load, and the command bits.
     - DR-3
   * - ``framing``
     - Early and missing ``csi_tlast``, ``csi_tlast`` stuck high, and a framing error during B(15) with ``cube_hop`` met. The sticky bit and the count are read over the ring.
     - DR-7, DR-9, DR-12
   * - ``saturation``
     - Full-scale input, so that Doppler and beam outputs saturate at shifts 0 and 31 and powers reach 2^32 - 1.
     - none
   * - ``hop32``
     - ``cube_hop`` = 32 at line rate. No beat may be lost, and the interval is reported.
     - DR-8
   * - ``core_reset``
     - A core reset alone in mid-snapshot, in mid-cube, while detections are being sent, and in each phase of a configuration transfer. The ports are checked during the reset, and a beat is offered in the first cycle after it.
     - DR-5, DR-6, DR-13, DR-14
   * - ``ring_reset``
     - A ring reset alone in mid-cube and during transfers, power-up without a commit, and a frame offered on the first edge that is answered.
     - DR-10, DR-14
   * - ``min_reset``
     - Each reset at its minimum length, alone and together, from a random state, started in each ``ring_clk`` cycle of a configuration transfer and of a status transfer.
     - DR-5, DR-6, DR-10, DR-13, DR-14
   * - ``backpressure``
     - ``det_tready`` always high, random, and low for longer than D(0) and D(1), so that B(0) is held and released at varied times. The CSI stream is held back in turn.
     - DR-1, DR-4, DR-11
   * - ``ring``
     - Frames for other nodes and acknowledged frames passed on unchanged, reads and writes of every register, read-only and unused addresses, a refused commit, and the STATUS bits.
     - DR-13

A second testbench, ``reset_cases_tb``, checks two reset cases against the model's files in ``tests/reset_cases/``, which its own generator writes. Sign-off runs it in its coverage and mutants checks on every level, and ``make reset-cases`` with the ``eco-``, ``fast-`` and ``wide-`` variants runs it in the simulator from random start states.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - ``commit_at_ring_reset``
     - A commit of new shifts with ``status_clear``, taken on ``ring_clk`` edge fall + 1 of a ring reset in mid-cube. The frame leaves on fall + 2 with its acknowledge, the ring's frames, registers and STATUS follow the ring reset column of the interface, the cube count reads 0 after the reset, and every cube that starts after the load is computed with the new settings.
   * - ``capture_reset``
     - Three scan captures with ``rst_n`` low in test mode, in a running cube, during a configuration transfer and with the core idle, each followed by shifting with both clocks, with every RTL assertion active. After test exit and a reset of both sides the block reads its reset state and computes a cube.

Fast speed grade
================

The fast speed grade is the same block closed at 1.28 GHz (781.25 ps), eight times the 160 Msps baseband rate, for SoCs that run the sensing path at that rate. It is signed off as a second level, ``albion_ade_fast``, against the locked sign-off limits of that level, and it is a drop-in for the 1.12 GHz macro. The top module ``albion_ade``, the ports, the die of 207.36 x 140.40 um, the pin places and the M7 reservation are those of the 1.12 GHz macro of the same release. The function is that of the 1.12 GHz metal-only change, STATUS bit 5 included, and ``LANES`` stays 5. The targets are those under Targets, except for the three below (Albion-ADE architecture, section Fast speed grade).

================================ ===================================================== ==========================================================
target                           1.12 GHz                                              fast grade
================================ ===================================================== ==========================================================
core clock                       892.857 ps (1.12 GHz)                                 781.25 ps (1.28 GHz)
SRAM power for the IR drop       4 mW per 256x128 or 64x256 macro, 2 mW per other one  4.58 mW and 2.29 mW, 8/7 of those
outline                          about 3:2 at 53% starting utilization                 the die of the 1.12 GHz grade, with the starting utilization that the grade's netlist gives on it
================================ ===================================================== ==========================================================

Grade parameters
----------------

One RTL serves both grades. The define ``ADE_FAST``, which only the grade's design description sets, selects the grade at elaboration through the parameters of ``ade_pkg`` below. Without it every parameter keeps its 1.12 GHz value and no stage is added.

======================= ======== ========== ==========================================================================
parameter               1.12 GHz fast grade meaning
======================= ======== ========== ==========================================================================
``FAST_GRADE``          0        1          set by ``ADE_FAST``
``LANE_PRODUCT_STAGES`` 1        2          register stages of the lane's complex products
``POWER_SQUARE_STAGES`` 1        2          register stages of the power unit's squares
``DET_OUTPUT_STAGE``    0        1          holding entry beside the detection output register
``RESULT_STAGE``        8        9          lane result stage, ``7 + LANE_PRODUCT_STAGES``
``BROADCAST_CYCLES``    4        4          read address register to lane operand register, 5 if the fifth cycle is used
``DS_DRAIN_CYCLES``     16       16         empty cycles before a beam pass that follows a Doppler pass
======================= ======== ========== ==========================================================================

The grade's sources are made like those of the metal-only change. The saturation patch is applied to a copy of the RTL, testbench, cases and model in the build folder, with no fuzz and at no offset, and the copy stops on any hunk that does not apply at its own place. The copy's design description then sets ``ADE_FAST`` and a ``clk`` period of 0.78125 ns. The patch's lane flag samples the load of the stage named by ``RESULT_STAGE``, not a fixed index. With the split products, stage 8 holds the accumulators, and a flag on stage 8 would report a partial sum that clips (Albion-ADE design review, FG-2).

Added stages
------------

The release 1.2 layout signed off with +32.0 ps of worst setup slack at SS (run record Releases, section Release 1.2). Its threshold voltage swap slows cells until their paths come near a guard of +25 ps (run record Leakage recovery), so many paths end close to that. At 781.25 ps each cycle is 111.6 ps shorter. The grade adds register stages on the tightest paths of that layout where the requirements allow latency:

* Lane products. The four 16 x 12 bit products take two stages (5 and 6), and the real and imaginary sums, the accumulators and the result move to stages 7, 8 and 9. A lane takes one cycle more. A split that kept the latency freed no time at 1.12 GHz, because synthesis took it back in smaller half-products (run record Placed timing, RTL long paths, section Lanes, and Albion-ADE design review, FG-5).
* Lane accumulators. Each stays one 36-bit Han-Carlson add with clear per cycle, as the requirements set it. Its augend passes the decoder of the rounding term and the first-step select. Only the decoder can leave the loop, because the accumulator's own value exists only in the accumulate cycle, so the select is counted in the accumulate cycle's timing. If placed timing needs it, the decoded term and the first-step flag are registered beside the sums (stage 7 in this grade), which adds no cycle (FG-6, FG-11). The placed trial of the grade's netlist gave the accumulators enough slack without it (run record Fast speed grade).
* Power unit squares. ``Y_I^2`` and ``Y_Q^2`` take two stages, one cycle more before the subarray sum.
* Detection output. A holding entry beside the output register takes the FIFO pop off the ``det_tready`` path (see Detection ready path).
* CFAR. A stage on the training sum was held in reserve for placed timing, which did not need it (run record Fast speed grade), so CFAR keeps six stages. CFAR latency is not specified.
* Broadcast. The path keeps four cycles. The fifth cycle that the requirements allow was held in reserve for the M7 routes, which did not need it.

Latencies
---------

Cycles are counted as under Pipeline and hazards. The sequencer issues a step in cycle 0, and a register at ``n`` holds that step's value in cycle ``n``. Figures in parentheses apply if the fifth broadcast cycle is used. In the power unit, lane ``k`` of a group follows lane 0 by ``k`` cycles, and the read and write of a map pair count from the result that completes the pair.

======================================================== ============= ===============
latency                                                  1.12 GHz      fast grade
======================================================== ============= ===============
read address register to lane operand register           4             4 (5)
lane operand register to result register                 4             5
issue to lane result register and ``res_valid``          9             10 (11)
issue to the Doppler store's pin registers (write)       10            11 (12)
lane result to the subarray sum                          4             5
lane result to the pair's read at the map pins           5             6
lane result to the pair's write at the map pins          8             9
last issue of B(15) to ``map_done``                      20            22 (23)
CFAR stages                                              6             6
issue to the lane saturation flag                        9             10 (11)
issue to the sticky saturation bit, from a lane          10            11 (12)
======================================================== ============= ===============

Guards at the grade's latencies
-------------------------------

The added stages all lie behind the sequencer's issue. The pass schedule, the write stall at the issue and the corner-turn order therefore stay as in the 1.12 GHz grade, and the guards that rest on latencies are shown again below.

Doppler store drain
^^^^^^^^^^^^^^^^^^^

The store's one port must take the last write of a Doppler pass before the first read of the beam pass that follows it. The table counts from the last issue of the Doppler pass.

=============================================== ========== ========== ==========================
event                                           1.12 GHz   fast grade fast, five broadcast cycles
=============================================== ========== ========== ==========================
last step at the broadcast stage                4          4          5
last step at the lane operand register          5          5          6
last result at the lane result register         9          10         11
last word at the store's pin registers (write)  10         11         12
drain counter above zero                        1 to 16    1 to 16    1 to 16
first beam step issued                          17         17         17
its read at the store's pin registers           18         18         18
cycles in hand                                  7          6          5
=============================================== ========== ========== ==========================

The cycles in hand are those by which the last write could come later and still reach the pins before the read. The added lane stage takes one of them and a fifth broadcast cycle another, so ``DS_DRAIN_CYCLES`` stays 16 and the cube length does not change. The next Doppler pass writes nothing until 32 issue steps after its first, which no added stage shortens, so a beam read still cannot meet its writes. The store's assertion that no read meets a write checks the guard in every run.

Map read-modify-write
^^^^^^^^^^^^^^^^^^^^^

A map pair is read at the map pins one cycle after its odd beam's subarray sum is complete and written three cycles after the read (a pair of tone 0 is only written). Pairs are at least six cycles apart, because a pair is six results and the serializer passes one result a cycle, so the next read reaches the pins at least three cycles after the write and two cycles stay in hand. The split squares lie before the pair is formed and move its read and write together, so these counts hold in both grades. A map word is read again only in the next tone's beam pass, about one beam pass (1,920 issue cycles at ``L = 5``) after its write, and by CFAR only after ``map_done``, which follows the last write. No read of a map word overtakes the write of the same word, and the order of the read-modify-write is that of the 1.12 GHz grade.

Broadcast cycles
^^^^^^^^^^^^^^^^

The read address register is stage 0 and the lane operand register stage 4, so the path takes four cycles in both grades, the SRAM read included. If the fifth cycle is used it takes five, the most that the requirements allow (Known risks). The broadcast unit's assertion compares the command at its broadcast stage with the one issued ``BROADCAST_CYCLES`` cycles before, in every run.

Write stall
^^^^^^^^^^^

Ingest raises the write request one cycle ahead, and the sequencer issues no step in that cycle, in both grades. The empty step then reaches the accumulators of every lane in the same cycle, 8 cycles after the cycle without an issue at 1.12 GHz and 9 in the fast grade (10 with a fifth broadcast cycle). The whole array therefore still stalls within one cycle of the request, and the added stages only move the cycle in which the accumulators hold.

Saturation flag
^^^^^^^^^^^^^^^

Each lane's flag loads on the edge that loads its result register, 9 cycles after the issue at 1.12 GHz and 10 in the fast grade, and the sticky bit is set one cycle later. The power unit's flag loads with the subarray sum and with the map write, which the split squares move one cycle later together with the values that it reports. The status transfer counts ``ring_clk`` cycles, and its ``clk`` side only gets faster, so the ring shows the bit at most 16 ``ring_clk`` cycles after the sticky bit is set, as in the 1.12 GHz grade.

CFAR and the B(0) hold
^^^^^^^^^^^^^^^^^^^^^^

``map_done`` comes 20 cycles after the last issue of B(15) at 1.12 GHz and 22 in the fast grade, and ``map_free`` falls in the next cycle. B(0) of the next cube looks at ``map_free`` only after D(0) and D(1), 3,328 issue cycles at ``L = 5``, so the hold acts on the right map in both grades. An added CFAR stage delays the detections by one cycle, not the map reads that set ``map_free``.

Detection ready path
--------------------

At every edge with ``det_tvalid`` and ``det_tready`` high the sink takes the word, and in the next cycle the pins must show the next detection or ``det_tvalid`` low. The output register must therefore decide at that edge from ``det_tready`` of the same cycle. A copy of ``det_tready`` registered at the port is one cycle old at that edge. An output register that loads on it either keeps a word that the sink has taken for a second cycle, and the sink takes it again, or replaces a word that the sink has not taken. With the sink holding ``det_tready`` high, the first form sends every detection twice at half rate (Albion-ADE design review, DR-1 and FG-1). A skid buffer does not help, because it absorbs the beats that reach a slave after its registered ready falls, and it cannot undo a transfer that the sink has made.

In both grades ``det_tready`` passes one gate, with the inverse of ``det_tvalid``, to the load of the output register. At 1.12 GHz it also pops the four-entry FIFO, and the path took 383 to 396 ps with two hold buffers (FG-1), more than the 309.3 ps that the port budget leaves at 781.25 ps. In the fast grade a two-entry output stage, the output register and one holding entry, stands between the FIFO and the pins. Its upstream ready is a register, the flag that the holding entry is empty, so the FIFO's pop, read index and count come from registers alone. ``det_tready`` reaches only the enable of the output register's clock gate and the next state of that flag. The gate also opens during reset, so that the output register resets with the rest of the core. The output register takes its word from the holding entry while the entry is full and from the FIFO otherwise.

The output register and its gate stand beside the east pins. The register's clock may arrive later than the other leaves of the tree, up to the mean arrival from which the port budgets are counted, because its own path to the pins is short. Its hold at FF is met without delay cells on this path.

The holding entry takes one of the FIFO's four places. The FIFO's ready to CFAR counts the entries in the FIFO and the holding entry together, so the stream holds five detections between CFAR and the pins, as at 1.12 GHz, and CFAR stalls at the same detection when the sink stops (Albion-ADE design review, FG-10).

At the port nothing changes. Each detection is transferred once, the stream runs at full rate while ``det_tready`` is held high, and ``det_tvalid`` with its word stays until a transfer.

Budgets at 781.25 ps
--------------------

Each ``clk`` cycle gives 781.25 - 27 = 754.3 ps at SS, and the 5% derate applies to every cell and net delay as before. The budgets outside the block keep their values in ps, so the inside keeps what they leave of the 754.3 ps, derived as under Broadcast path and ports at SS. The SRAM figures are estimates.

================================================================================================== ========== ==========
item                                                                                               1.12 GHz   fast grade
================================================================================================== ========== ==========
cycle less 27 ps of setup uncertainty                                                              865.9 ps   754.3 ps
CSI pins to the port registers (360 ps outside)                                                    505.9 ps   394.3 ps
output registers to the detection pins, and ``det_tready`` to the output register (445 ps outside) 420.9 ps   309.3 ps
rest of the SRAM cycle after the 240 ps access                                                     626 ps     514 ps
ring pins (4.5 ns outside, on ``ring_clk``)                                                        5,473 ps   5,473 ps
scan and test pins on ``clk`` in ``func`` (40% of the period outside)                              508.7 ps   441.8 ps
``clk`` skew, 10% of the period                                                                    89 ps      78 ps
``clk`` insertion delay                                                                            300 ps     300 ps
================================================================================================== ========== ==========

The insertion bound stays at 300 ps, because the cost of the derate on the tree (at most 30 ps) does not depend on the period.

Throughput
----------

A lane or power unit stage delays results but adds no issue cycle, and ``DS_DRAIN_CYCLES`` stays 16, so the Cube length formula holds unchanged, 57,584 + ``w`` cycles at ``L = 5``. The throughput goal stays ``cube_cycles x L`` at most 290,000 at ``cube_hop`` = 1. At ``L = 5`` this allows an interval of 58,000 cycles, 368 cycles (1,840 in the goal's units) above the 57,632 measured at 1.12 GHz (run record Sign-off of the frozen RTL). Every cycle added to a cube's issue spends this margin, and one more cycle of drain would cost 15.

The workload keeps one CSI beat per 7 cycles, which at 1.28 GHz is 182.9 Msps, faster than the 160 Msps source. A source at line rate offers one beat per 8 cycles and a snapshot every 1,024 cycles. With the rule of Cube length and throughput, the first new snapshot still commits just after D(15) and the second during B(14). The third is in progress when B(15) starts, about 90 cycles before it commits, and the ingest hold keeps back the fourth. Two snapshots (32 writes) then take issue cycles, against three at one beat per 7 cycles.

=========================== ========== ==== ========== ============== =================== ====================
CSI rate                    snapshot   w    interval   interval x 5   margin to 290,000   time per cube
=========================== ========== ==== ========== ============== =================== ====================
one beat per 7 cycles       896        48   57,632     288,160        1,840 (368 cycles)  45.0 us
one beat per 8 cycles       1,024      32   57,616     288,080        1,920 (384 cycles)  45.0 us
=========================== ========== ==== ========== ============== =================== ====================

The grade's workload run measured FIGURE cube_cycles of 57,632 at one beat per 7 cycles, equal to the 1.12 GHz grade's (run record Fast speed grade). The interval at one beat per 8 cycles is an estimate, because no committed run applies that rate. A cube takes 51.5 us at 1.12 GHz.

Reset length of the grade
-------------------------

The reset minimum stays four ``ring_clk`` periods (40 ns), because the ring's needs set it (see Reset length under Sizes and margins). The core's needs count ``clk`` periods and shrink with the period, to 1.6 ns for the core synchronizer. The minimum is stated once, as 40 ns. A source that counts ``clk`` periods must hold the reset for 52 of them (40 / 0.78125 = 51.2), against 45 at 1.12 GHz (Albion-ADE design review, FG-13). The valid bits of the added stages and the flag of the holding entry are control registers and reset on the same edge as the others, and the reset sequence of the interface document holds edge for edge.

Power and IR drop
-----------------

The grade's power and IR drop are estimated by scaling the figures of release 1.2 with the clock. That block took 69.66 mW at TT in the workload run, 0.94 mW of it leakage (Albion-ADE integration, section IR drop and power). The dynamic 68.72 mW rises by 8/7 to about 78.5 mW, so the grade takes about 79.5 mW, a little more with the added stages. The grade's sign-off measured 83.40 mW and an IR drop of 1.58% on VDD and 1.34% on VSS (run record Fast speed grade). The sign-off IR check adds 4.58 mW to each 256x128 or 64x256 macro and 2.29 mW to each smaller one, 27.48 mW in all against 24 mW at 1.12 GHz (FG-4). These are the locked limits' figures, at or above 8/7 of the requirements' 4 and 2 mW (4.571 and 2.286 mW). The 69.66 mW of release 1.2 already includes the 24 mW that the check adds, so the grade's 79.5 mW includes its 27.48 mW and nothing is added on top (FG-12).

The static drop scales with the current. From 9.67 mV on VDD and 8.25 mV on VSS it rises to about 11.0 mV (1.58%) and 9.4 mV (1.35%) at 0.70 V, within the 14.0 mV (2%) of the requirements, and the share left for the top level falls to about 3.0 mV and 4.6 mV. A top level built to the 1.12 GHz grade's share (4.33 mV on VDD and 5.75 mV on VSS at 99.5 mA) would drop about 4.9 and 6.6 mV at the grade's 113.6 mA, 16.0 mV in all on each rail, so the grade is a drop-in at the pins but not for a supply network that used its share. The integration notes give the grade's share, and the top level must check its network again (FG-8). These figures are estimates, because they rest on the SRAMs' typical views and on a scaling. The grade's sign-off measures them.

Floorplan of the grade
----------------------

The grade keeps the die (207.36 x 140.40 um) and core (203.04 x 136.08 um) of the 1.12 GHz grade, its pin places and its M7 reservation, which the top level sees. The macro places, slice sites, spare groups and chain plan of the base are the starting point, and they change only where the grade's paths or congestion call for it.

The outline governs. The grade's starting utilization is its synthesized cell area plus the 8,157 um2 of macros over the 27,630 um2 core, counted as under RTL freeze. It is measured from the grade's synthesis, given by the grade's run record and held by the grade's floorplan check. The 53% of the requirements stays the base's figure. At 53% the core would leave 127 um2 of cells above the base's 6,359 um2, less than the added stages and the upsizing at the shorter period need (FG-3).

Verification of the grade
-------------------------

The grade runs the twelve testbench runs of the metal-only change, with its seven saturation cases, at 0.78125 ns, and ``signoff run signoff/albion_ade_fast.toml`` runs them on its RTL and netlists. The RTL assertions check the broadcast latency, the write stall, that no Doppler store read meets a write, the sharing of the map port, and that each lane's result register keeps its value in every cycle in which its stage clock gate is shut, in every run. The last of these holds in both grades.

The testbench's sink holds were sized for the five detections that the output register and FIFO hold at 1.12 GHz (run record Testbench coverage and mutants). The grade holds five as well, because the holding entry takes one of the FIFO's places, so the ``random`` holds and the ``backpressure`` sink, which stops with six beats of a cube left, stall CFAR at the same detections as at 1.12 GHz (FG-10).

Square derivative
=================

The square derivative, ``albion_ade_square``, is the 1.12 GHz block with STATUS bit 5 laid out again for a second SoC, whose radio subsystem gives it a square slot with the PHY to the south and the host interconnect to the north (Albion-ADE architecture, section Square derivative). It is the same netlist as the metal-only change. The saturation patch is applied to a copy of the RTL without the fuzz, synthesized at the default define and 1.12 GHz, and the derivative lays out that synthesized netlist itself, so the two are one file. Its design description, RTL and testbench are the change's. The outline, the pin sides and the physical design that follows from them are new. Every other target under Targets holds unchanged.

Outline of the derivative
-------------------------

The outline is a square at 60% starting utilization, counted as under RTL freeze: (6,359 + 8,157) / 0.60 = 24,193 um2 of core, a side of 155.54 um. The side is set to 155.52 um, 144 steps of the 1.08 um grid and the nearest step, because rounded up as in the base it would be 156.60 um (59.2%) and the die would miss the locked area goal (Albion-ADE design review, SQ-4). The floorplan script takes the core size from the level's settings and does not derive it. The die adds the base's 2.16 um on each side.

============ ================ ================ ============
outline      width (um)       height (um)      area (um2)
============ ================ ================ ============
core         155.52           155.52           24,186.5
die          159.84           159.84           25,548.8
============ ================ ================ ============

The starting utilization is (6,359 + 8,157) / 24,186.5 = 60.02%, and the derivative's floorplan reads 60.0% from its own netlist (14,517 um2 with the patch's cells). The die is 12.2% smaller than the base's 29,113.3 um2. The macros take 33.7% of the core against 29.5% in the base, and the floorplan check holds the outline square within 0.5% and the starting utilization within 59.5 to 60.5%.

Pins of the derivative
----------------------

======== ============================================ ===== ======== ==========================================
edge     ports                                        layer pins     place
======== ============================================ ===== ======== ==========================================
south    ``csi_*``, ``clk``, ``rst_n``                M5    37       in front of the ingest gap
north    ``ring_*``                                   M5    100      over the east half of the lanes
north    ``det_*``                                    M5    67       east of the ring pins, over the Doppler store's column
west     ``scan_*``, ``test_mode``                    M4    20       above the clutter register file
======== ============================================ ===== ======== ==========================================

No pin lies on M7, because of the reservation, and the supply pins are on M9 as in the base. The south range holds 185 M5 tracks for its 37 pins, the ring range 1,127 for 100 and the detection range 1,030 for 67. The pin placer orders the pins within each range.

Floorplan of the derivative
---------------------------

Data flows from south to north. The south band keeps the base's arrangement west of the map: the clutter register file flush with the south-west corner, the ingest gap, and the four corner-turn macros as two mirrored pairs facing channels A and B, with read staging in bit order in the channels. The broadcast stage sits just north of the banks, centred on them as in the base, and the lanes stand above it as bit-sliced columns. Because the banks, the broadcast stage and the lanes keep their base arrangement, the broadcast path meets the reserved M7 tracks as it does in the base. M7 runs north and south in the kit, so the data flow runs along it (SQ-6).

Each region was sized from the placed area of its units in the change's final layout of release 1.3 (``scripts/unit_areas.py`` on ``build/albion_ade_sat/final.v``). That netlist names the registers of each unit but not most of its logic, so every unnamed cell is given to the unit of the nearest named cell in its fan-out. The free area of a region is its area less the macros and their keep-outs, in core coordinates.

====================== ========================================== ============ ================================= ============ ==========
region                 extent (um)                                free (um2)   units                             cells (um2)  density
====================== ========================================== ============ ================================= ============ ==========
west column            x 0 to 17.27, y 0 to 84, beside the        1,030        ingest                            566          55%
                       register file
channels A and B       11.88 um of rows each, y 0 to 84           1,996        corner-turn read staging          285          14%
south-east             x 112.23 to 155.52, y 0 to 85.08, beside   2,825        power unit, CFAR                  2,644        94%
                       and above the map
middle band            x 0 to 108.23, y 85.08 to 155.52           7,624        broadcast stage, five lanes,      3,246        43%
                                                                               sequencer, ring node,
                                                                               configuration synchronizers
north-east             the Doppler store's pin channel, and       1,640        Doppler store logic, detection    728          44%
                       x 108.23 to 155.52 above the store                      output
====================== ========================================== ============ ================================= ============ ==========

The south-east region cannot hold all of CFAR at the placement density of 62%, and the other regions have room to spare. The region opens north only through the 7.9 um between the banks' east keep-out and the Doppler store's pin channel, so the placer spreads CFAR through that mouth into the pin channel, over the store and into the east end of the middle band. The placed density map and the CFAR paths' placed slack judge the result (run record Square derivative, design review SR-1).

Macros of the derivative
------------------------

================ ================ ================= =======================================================
macro            orientation      lower left (um)   reason
================ ================ ================= =======================================================
u_clutter        MY               0, 0              pins east, toward ingest
u_ct_b0h0        MY               17.27, 0          pins east into channel A
u_ct_b1h0        R0               48.03, 0          pins west into channel A
u_ct_b0h1        MY               64.75, 0          pins east into channel B
u_ct_b1h1        R0               95.51, 0          pins west into channel B
u_map            R0               138.80, 0         flush with the south-east corner, pins west toward the power unit
u_doppler        R0               122.27, 86.16     flush with the east edge above the banks' keep-outs, pins west toward the broadcast stage
================ ================ ================= =======================================================

Coordinates are core coordinates of the macro's place before the script lifts it by less than one M4 pitch to put its pins on tracks. No macro is rotated by 90 degrees. The Doppler store cannot be, because its data pins lie 48 nm apart on M4, one per track. The register file and the corner-turn macros could be, since their pins lie 144 nm and 288 nm apart, but they stay unrotated so that the mirrored pairs, their channels and the read staging keep the base's bit order (SQ-5). The map returns to the south-east corner as in the base, with the power unit in front of its pins, and the Doppler store stands above it on the east edge (SQ-1, SQ-2). Unmirrored, the store's read pins lie within 12.3 um of its bottom, level with the broadcast stage, and its write pins above them level with the lanes. Its bottom is two keep-outs above the banks' tops, so its pin channel is clear of them.

The south band's free width is 155.52 - (8.36 + 94.96 + 16.72) = 35.48 um. Ingest takes a quarter of it, 8.91 um, by the base's rule, which with the column above the register file gives it the density of the table. The power unit's gap in front of the map takes the other 26.57 um, more than a channel, and the floorplan script stops if the gap in front of the map's pins or the Doppler store's pin channel is narrower than 14.04 um or holds another macro or keep-out.

Slices, spares, chains and clock of the derivative
--------------------------------------------------

The slice script places the read staging and the broadcast stage by the base's rules. The band west of the Doppler store's pin channel ends at 122.27 - 14.04 = 108.23 um, found from the store's place. Releases 1.4 to 1.6 stood the five lanes side by side across it, 21.65 um wide against 33.5 um in the base (SQ-3). The lanes now stand in two tiers, with the sequencer's loop registers fixed near ingest and channel A (section Lane tiers of the derivative). The slice check fails any scripted site inside a macro, a keep-out or the store's pin channel, and any lane register outside its lane's tile.

The spare grid keeps the base's 27 um pitch about the core's middle with 6 columns and 6 rows, the base's channel groups in channels A and B, and the base's group contents. At placement every standard cell lies within 19.3 um of a group in the two-tier layout (19.7 um in release 1.6), against 30 um allowed.

The chains keep the base's plan: eight chains on ``clk`` and one on ``ring_clk``, stitched by location after placement and ordered again by leaf driver once the tree is built, with no chain ending on a synchronizer's first stage.

``clk`` enters on the south edge in front of the ingest gap. In release 1.6 the tree builder placed its root buffer near the pin, at the foot of channel A (35.2, 0.5 um), and its first branch buffer above the banks near the core's middle (50.5, 86.1 um), so the trunk ran about 85 um north before it branched (SR-4). In the two-tier layout the root buffer stands halfway up channel A (35.7, 38.1 um) and the first branch buffer in channel B (82.7, 64.3 um). The clock check holds skew and insertion at SS and FF on the routed database. ``ring_clk`` enters on the north edge with the ring pins. The SRAMs' clock pins hang on the register tree as in the base.

Power grid and reservation of the derivative
--------------------------------------------

The grid is the base's, with the same layers, widths, pitches and offsets from the core's corner, so its M7 straps keep to free tracks on this outline too. One M7 track in three is reserved across the die: 833 tracks on the 159.84 um width. On this outline the last M8 strap ends 3.0 um below the core's top edge, and the grid's trim step cut the M7 straps back to that strap's edge, which left its vias without the enclosure that rule V7.M7.EN.1 asks. The derivative's grid is therefore built without the trim step, so every strap runs to the core's edges. The base keeps its trimmed grid.

The static IR drop was estimated from the base's 9.67 mV on VDD and 8.25 mV on VSS (1.38% and 1.18%) with the same 69.66 mW in a core 12.5% smaller. With the grid's pitch unchanged, the drop of the standard cells rises with their power density, by 14% averaged over the core and by up to 22% over the area outside the macros, to between 11.0 and 11.75 mV (1.6 to 1.7%) on VDD and 9.4 to 10.0 mV on VSS, within the 14.0 mV of the requirements. The worst drop of both rails lies at the clutter register file, whose place and power are those of the base, and the derivative's sign-off measured 9.75 mV (1.39%) on VDD and 8.29 mV (1.18%) on VSS there, close to the base (run record Square derivative). The top level's share is given in the integration notes (SR-2).

Lane tiers of the derivative
----------------------------

The derivative of releases 1.4 to 1.6 leaked 284.9 uW of standard-cell leakage at SS with its spares, 28.5 uW more than the metal-only change with the same netlist and above the base's ceiling of 278.7 uW, after the threshold swap by slack on its routed database. SLVT cells and their leakage were counted by unit and by the worst setup slack through each cell on release 1.6's final netlists of both levels (``make square-vt-units``, run record Square derivative, section Second revision). The derivative had 2,525 SLVT cells (144.1 uW) against the change's 1,773 (110.0 uW). The lanes held 647 of the 752 extra cells (lanes 0 to 4: +179, +205, +42, +33 and +188), in the cones of their product registers, and the other 105 were the ring node's +47, ingest's +34, the power unit's +28, the configuration synchronizers' +19 and the broadcast stage's +2, less 15 in the detection output and 10 in CFAR. The lanes were therefore planned again, and CFAR's region was left as it was. Of the extra cells, 617 had 45 ps or more of setup slack through them after the swap.

The lanes begin one row above the broadcast stage, in the row at y 89.91 um (core coordinates), and the band west of the store's pin channel is 108.23 um wide and 65.61 um tall above them, 7,101 um2. In one row of five a lane's tile was 21.65 um wide and 1,420 um2. In two tiers each lane keeps at least that area, and because five such tiles fill the band, the tier heights follow from that rule and not from the units' areas. The units' densities that result are given below.

============ ========= ============================== ============================== ============ ===========
lane         tier      x (um)                         y (um)                         area (um2)   placed cells
============ ========= ============================== ============================== ============ ===========
0            lower     0 to 36.08                     89.91 to 129.33                1,422        45.3%
1            lower     36.08 to 72.15                 89.91 to 129.33                1,422        57.9%
2            lower     72.15 to 108.23                89.91 to 129.33                1,422        60.4%
3            upper     0 to 54.30                     129.33 to 155.52               1,422        36.0%
ring node    upper     54.30 to 66.00                 129.33 to 155.52               306
4            upper     66.00 to 122.27                129.33 to 155.52               1,469        51.8%
============ ========= ============================== ============================== ============ ===========

The lower tier is 146 rows tall, the least that gives a 36.08 um lane 1,420 um2 (145 rows give 1,412 um2), and the upper tier takes the 97 rows left. Lane 4's area is net of 5 um2 of the store's keep-out. The densities are standard-cell area over each tile on the kept placement (``make square-lane-density``). The lower tier holds 54.6% and the upper 44.1%, because the lower tier also takes the broadcast stage's free logic and the lower lanes' operand logic, and the upper tier the ring node. Lane 4 runs from the ring node's column to the Doppler store, over the top 3.6 um of the store's pin channel, where the store's ``clk``, ``ce_in`` and ``we_in`` pins lie (y 132.68 to 132.78 um). The strip above the store, east of lane 4, takes most of the detection output under the detection pins (x 108.25 to 114.59 um).

The ring pins lie at x 54.20 to 65.72 um, over the ring node's column, which is left to the placer as in release 1.6. On the kept placement 143 of the ring node's 158 registers and 107 of the configuration synchronizers' 122 stand just west of the column, in lane 3's tile, its sparsest, within 12 um of the ring pins, and 197 of the detection output's 333 registers stand in lane 4's tile beside the detection pins. No region holds these units (Albion-ADE design review, LR-3).

Each lane's accumulators stand in two columns 3.24 um either side of a centre line, bit 0 at the bottom and two rows to a bit (19.44 um). The lower lanes' accumulators start in the tier's first row, next to the broadcast stage, on their tiles' centres. The upper lanes' 56 operand registers (``sample_i``, ``weight_i``, ``weight_q`` and ``sample_q``, 16, 12, 12 and 16 bits) are fixed in the tier's first four rows, one register to a row, bit 0 on the centre line and the bits 1.62 um apart to either side, and their accumulators start one row above them, at 130.68 um, and end at 150.12 um. Lane 3's centre line is its tile's middle (27.15 um). Lane 4's is the middle of its part west of the pin channel (87.12 um), because no scripted site may enter the channel, and at its tile's middle its widest operand bits did (run record Square derivative, section Second revision). The 39.42 um from the broadcast stage to the upper tier thus falls on the broadcast-to-operand path (stage 3 to 4) and not on the products (stage 4 to 5). The lower lanes' operand registers are left to the placer. On the kept placement it put lane 1's among its columns, lane 2's west of its tile near the broadcast stage's middle (x 47.5 to 70.5 um), and lane 0's beside the broadcast stage's west end, partly below the tier (down to y 80.2 um). The slice check holds every scripted lane register, the accumulators and the upper operands, inside its lane's tile and tier.

The sequencer closes a loop in one cycle: ingest's slot flags feed its ``ingest_hold``, which ingest's ``ct_wr_req`` follows, and that gates ``issue`` and ``ct_rd_req`` at the corner-turn pin registers. Its 44 registers behind those three signals (``running``, ``beam``, ``tone``, ``hop_count``, ``hop_target``, ``drain``, ``bin``, ``group``, ``step`` and ``slot``) are fixed in four rows just above bank ``u_ct_b0h0``'s keep-out (85.32 to 86.13 um), 13 to a row from x 8.64 um over the ingest gap to 28.08 um, west of the broadcast stage's first column at 30.19 um. The rest of the sequencer is left to the placer. Its per-lane command registers stand by their lanes, and 63 of its 245 registers, the cube counter, the tags and the configuration copies that the detection output and the ring node read, stand in the upper tier near those units. A trial that fixed these too gained nothing and lost hold (run record Square derivative, section Second revision).

The threshold swap keeps its guards and its rounds by slack. After them the derivative's SLVT cells with 32 ps or more of setup slack get a second pass (``design(leakage_retry)``), in order of slack, 16 at a time: a batch moves to LVT and stays there only if no path falls below its guard and no slew, capacitance or fanout count rises, and otherwise each of its cells is tried alone. The rounds move every cell of a deep path at once, so the path falls below its guard and all of them go back, although it has room for some. In the kept layout the second pass moved 1,717 of 2,214 such cells.

The derivative's pins come from a reference floorplan built from the frozen settings of release 1.6 (``flow/albion_ade_square_pins``), and its floorplan copies every signal pin from it. The drop-in check compares the derivative's placed and final layouts with that floorplan in ``make square-checks`` and in CI. The reference places its pins from the netlist, so it gave release 1.6's floorplan byte for byte only while the netlist was release 1.6's. With the mended RTL of release 1.8 its pins moved, and the derivative is no longer a drop-in for release 1.6 at the pins. The die, the supply pins, the M7 reservation, the pin sides, layers and groups, the macro places, the grid, the spare grid and the chains' plan are unchanged. The chains and the spare groups' flops follow the placement (integration notes, section Square derivative).

Wide-bank derivative
====================

The wide-bank derivative, ``albion_ade_wide``, is the 1.12 GHz block with STATUS bit 5 built with the kit's 256x256 SRAM for the corner-turn buffer. Each bank of the buffer is one ``fakeram7_256x256`` in place of two ``fakeram_256x128`` halves (Albion-ADE architecture, section Wide-bank derivative). Every other unit, the function, the pass schedule and the ports are those of the metal-only change, so the cube takes the same cycles. The level is a drop-in for the 1.12 GHz macro, with its top module, ports, die of 207.36 x 140.40 um, pin places and M7 reservation. The targets are those under Targets, except for the three below.

================================ ===================================================== ==========================================================
target                           1.12 GHz                                              wide-bank derivative
================================ ===================================================== ==========================================================
SRAMs                            seven, four of them 256x128 corner-turn halves        five, two of them 256x256 corner-turn banks
SRAM power for the IR drop       4 mW per 256x128 or 64x256 macro, 2 mW per other one  8 mW per 256x256, the others as at 1.12 GHz
outline                          about 3:2 at 53% starting utilization                 the die of the 1.12 GHz macro, with the starting utilization that the derivative's netlist gives on it
================================ ===================================================== ==========================================================

Memories of the derivative
--------------------------

The Albion-ADE requirements (section Requirements) list seven SRAMs, four of them 256x128 macros for the corner-turn buffer. The derivative departs from that list on purpose, because that departure is what the level is for. The Liberty views give every instance 128.9 uW of leakage whatever its size, so two macros leak half of what four do, and the two banks take 5,586 um2 of LEF outline against 5,617.9 um2 for the four halves. Both macros have the same Liberty timing, so the SRAM budgets of the 1.12 GHz macro hold. The block has no memory test or repair path, so the instance count changes nothing for test.

============================== ====================== ========================================================================
instance                       macro                  address and word
============================== ====================== ========================================================================
u_ingest.u_clutter             fakeregfile_128x64     as in the 1.12 GHz macro
u_corner_turn.u_ct_b0, _b1     fakeram7_256x256       bank = slot bit 4, address = slot bits 3:0 and tone; the whole 256-bit word in one macro
u_doppler_store.u_doppler      fakeram7_64x256        as in the 1.12 GHz macro
u_power.u_map                  fakeram_256x64         as in the 1.12 GHz macro
============================== ====================== ========================================================================

``u_ct_b0`` holds slots 0 to 15 and ``u_ct_b1`` slots 16 to 31. The macros take 8,125.2 um2 of LEF outline against 8,157.2 um2, and their Liberty area is 7,984.3 um2 as in the 1.12 GHz macro, because 2 x 2,751.883 equals 4 x 1,375.941 to within 0.002 um2. The project's simulation model of the 256x256 macro keeps the rules of the other four. A write replaces the whole word, an access returns the word as it was before the access, and the read data is unknown after a cycle without an access.

Corner turn of the derivative
-----------------------------

The define ``ADE_WIDE_BANKS``, which only the derivative's design description sets, selects the two-bank corner turn at elaboration, and only ``ade_corner_turn`` reads it. At the default every netlist is that of its release. Under the define the corner turn has two ``ade_sram_256x256`` wrappers, ``u_ct_b0`` and ``u_ct_b1``, each around one ``fakeram7_256x256`` named ``u_macro``, and the registers below.

====================== ============ =========================================================================
register               width        function
====================== ============ =========================================================================
``macro_ce[bank]``     1 per bank   enable at the macro pins, set for the addressed bank on a read or a write
``macro_we[bank]``     1 per bank   write enable at the macro pins, set on a write
``macro_addr[bank]``   8 per bank   slot bits 3:0 and tone
``macro_wdata``        256          write data, loaded every cycle and shared by both banks
``read_bank``          2            bank of the read beside the address register, one copy for each half of the word
``macro_bank``         2            the same bank one cycle later, beside the read data
``rd_stage``           256          read staging, each bit selecting between the two banks' read data
====================== ============ =========================================================================

A write wins the access select, as in the 1.12 GHz macro, and ingest holds the word until its write. The pin registers are 20 flops against 40 for four macros, and the write data register, both copies of the bank and the read staging keep their widths. The bank of a read travels with it, so the select at the read staging takes the bank that produced the data, also when consecutive reads switch banks. The bank that was not read shows unknown data in the model, and the select never takes it. Each copy of the bank drives the 128 selects of one half of the word.

The stages are those of Broadcast latency. The address register at the pins is stage 0, the SRAM read stage 1, ``rd_stage`` stage 2, the broadcast stage 3 and the lane operand register stage 4, so the path takes four cycles (``BROADCAST_CYCLES``) and the fifth that the requirements allow stays in reserve (Albion-ADE design review, W-3).

The derivative's sources are made like those of the metal-only change. The saturation patch is applied to a copy of the RTL, testbench, cases and model with no fuzz. The copy's design description then takes the wrapper after ``rtl/ade_sram_256x128.sv`` in its file list, ``fakeram7_256x256`` in place of ``fakeram_256x128`` in its macro list, and the define. The committed design description is not edited, because a file added to it would move the line that the patch's hunk on it expects, the copy would stop on that hunk, and the released levels would no longer rebuild (W-1). The constraints are those of the 1.12 GHz macro, with the SRAM derate naming ``fakeram7_256x256`` in place of ``fakeram_256x128``. The derivative is synthesized at high effort, which also builds at the default effort and keeps the better. At the default effort its netlist came out 50 um2 larger than the change's in logic that the define does not reach, and its first layout missed the cell area target (run record Wide-bank derivative).

Rules restated for two banks
----------------------------

The rules below rest on the four halves or on two channels. For the derivative they read as follows (W-2).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule of the 1.12 GHz macro
     - in the derivative
   * - Seven SRAMs, four of them 256x128 corner-turn macros (Memories, Units, and Targets, size).
     - Five SRAMs, the corner turn in two 256x256 macros as two banks.
   * - The 512 corner-turn words as two banks of 256 words, each split into two 128-bit halves, half 0 with bits 127:0 and half 1 with bits 255:128 (Memories).
     - Two banks of 256 words, each word whole in its bank's macro. The bank and the address are formed as before.
   * - Each macro has an address, control and write-data register at its pins (Memories).
     - Each bank has its own enable, write enable and address registers, and one 256-bit write data register drives both banks.
   * - A 1RW macro never gets a read and a write in one cycle (Memories), and a corner-turn write and read never meet in one cycle (Albion-ADE interface, Where requests meet, Memories).
     - Both hold for each bank and across the two. The banks share one access select in which the write wins, and the sequencer issues nothing in the cycle of a write, so a write of one bank never shares a cycle with a read of the other. The corner turn's assertion that a write comes without a read checks it in every run.
   * - A corner-turn write of a word that the running cube still needs never happens (Albion-ADE interface, Where requests meet, Memories).
     - Unchanged, because the rule counts slots and tones, not macros.
   * - The broadcast runs from four macros to every lane (Albion-ADE requirements, Known risks).
     - It runs from two macros, with the same stages and four cycles.
   * - No change to the buffer, because the requirements fix it at 32 snapshots in four macros (Albion-ADE design review, DR-8).
     - The two macros hold the same 32 snapshots. DR-8 rests on the 32 snapshots, not on the macro count, so its fix stands, and so do the throughput bound at ``cube_hop`` = 1 and the intervals at larger values (Cube length and throughput).
   * - Four macros as two mirrored pairs, each facing a channel of 14.04 um, channel A with bits 127:0 and channel B with bits 255:128 of both banks (Floorplan and clocking).
     - Two banks as one mirrored pair facing one channel of 28.08 um with all 256 bits. The two read pins of a bit lie on one M4 track, and its staging flop and bank select sit between them.
   * - The bank is 4 x 16.72 + 2 x 14.04 = 94.96 um wide (Outline).
     - 2 x 33.25 + 28.08 = 94.58 um.
   * - The macros take 8,157.2 um2 of LEF outline (Macro outlines, RTL freeze).
     - 8,125.2 um2, with the same 7,984.3 um2 of Liberty area.
   * - Stage 2 to 3 runs from read staging in two channels at the bank's quarter points (Broadcast path and ports at SS).
     - It runs from one channel at the banks' centre.
   * - Spare group centres stay outside the two channels, and each channel has three groups of its own (Spare cells).
     - Centres stay outside the one channel, which has three groups of its own.
   * - The chains' flop counts include the 40 pin register flops of four macros (Test).
     - They include 20, those of two macros.
   * - The IR check takes 4 mW for each 256x128 macro (Targets, static IR drop).
     - It takes 8 mW for each 256x256 macro.

Outline and floorplan of the derivative
---------------------------------------

The outline, the pins with their layers and places, and the M7 reservation are copied from the 1.12 GHz macro's floorplan, and the drop-in check holds them to it. The outline governs, so the starting utilization is what the derivative's netlist gives on the base's core, counted as under RTL freeze. The Albion-ADE architecture estimates it at about 52.4%, (6,359 + 8,125.2) / 27,630, from the frozen cells and the macros' LEF area. The derivative's floorplan measures it from its own netlist, 52.5% with 6,374.7 um2 of cells in the recorded sign-off's build at commit c92398a, and the floorplan check holds it at or below 53%.

The south band keeps the base's order from west to east: the clutter register file flush with the south-west corner, the ingest gap, ``u_ct_b0``, the channel, ``u_ct_b1``, the Doppler store's gap, the Doppler store, the power unit's gap and the map flush with the south-east corner. The free width is the core width less the register file, the banks with their channels, the Doppler store and the map, 203.04 - (8.36 + 94.58 + 33.25 + 16.72) = 50.13 um against 49.75 um in the base. By the base's rule, ingest takes a quarter of it and the Doppler store's gap three eighths, each rounded up to 0.054 um, and the power unit's gap takes the rest.

============================== =============== ===============
south band, west to east       base (um)       derivative (um)
============================== =============== ===============
clutter register file          8.36            8.36
ingest gap                     12.474          12.582
banks and channels             94.96           94.58
Doppler store's gap            18.684          18.846
Doppler store                  33.25           33.25
power unit's gap               18.592          18.702
map                            16.72           16.72
============================== =============== ===============

Every gap is within 0.2 um of the base's, and the banks' centre moves 0.082 um west, from x 68.314 to 68.232 um.

================ ================ ================= =======================================================
macro            orientation      lower left (um)   reason
================ ================ ================= =======================================================
u_clutter        MY               0, 0              pins east, toward ingest
u_ct_b0          MY               20.942, 0         pins east into the channel
u_ct_b1          R0               82.272, 0         pins west into the channel
u_doppler        MX               134.368, 37.2     read pins at its top, level with the banks' top
u_map            R0               186.32, 0         flush with the south-east corner, pins west toward the power unit
================ ================ ================= =======================================================

Coordinates are core coordinates before the script lifts each macro by less than one M4 pitch to put its pins on tracks. No macro is rotated by 90 degrees. The 256x256 macro has its 525 pins on M4 along its west edge, and MY and R0 both keep the pins' heights, so bit i of both banks lies on one M4 track. The Doppler store cannot be rotated, because its data pins lie one per M4 track, and the register file and the banks stay unrotated to keep the mirrored pair, the channel and the read staging in the base's bit order.

The channel is 28.08 um wide, twice a base channel, which leaves 25.92 um of tapped rows between the keep-outs of the two banks. It holds what both base channels held: the 256 read staging flops with their bank select, the 256 write data flops and the channel's spare groups. In the release 1.3 layout the corner turn's cells in the base's channels took 285 um2 of their 1,996 um2 of rows (14%, region table under Square derivative), so the same cells give about 13% on the derivative's 2,177 um2.

================= ============================================= ============== =======
pin band          pins of each bank                             y (um)         pitch
================= ============================================= ============== =======
read data         ``rd_out[255:0]``                             0 to 36.8      144 nm
write data        ``wd_in[255:0]``                              39.7 to 76.5   144 nm
control           ``addr_in``, ``we_in``, ``ce_in``, ``clk``    79.4 to 83.7
================= ============================================= ============== =======

The read and write bands carry twice the base's pin density (288 nm), and the channel takes the pins of both banks. A row of 0.27 um spans 5.625 M4 tracks of 48 nm and 1.875 pin heights. Bit i's two pins lie on one track, one from each side, so the pins take one M4 track in three across the channel, where the base's took one in six (W-5). Global route over the channel judges the pin access. Its congestion map, with the macros' and the reservation's blockages counted as used, is drawn for each trial before any detailed route. On both trials of the run record Wide-bank derivative no bin exceeded its capacity, and the channel's read band showed the same load as the base's channels.

Slices, spares, chains and clock of the derivative
--------------------------------------------------

Read staging stands in two columns 1.62 um either side of the channel's centre. Bit i is placed in the row of ``rd_out[i]``, the first bit of a row in the west column and the second in the east. At 144 nm a row holds one or two pins and never three, and the slice script stops if three bits fall in one row. The read pins span 36.8 um, 137 rows, which gives 274 sites for 256 bits. The write data flops are not scripted. The broadcast stage and the lanes follow the base's rules. The broadcast stage's 32 columns at 2.16 um are centred on the banks, whose centre is now the channel's, and the lanes span the core from its west edge to the Doppler store's east side, 33.52 um each against 33.55 um.

The read staging reaches the broadcast stage from one channel at the banks' centre instead of two at their quarter points. The longest such route along the axes shortens from about 146 um to about 119 um (WR-4), and these paths had +319.7 ps of placed slack in the base (W-4). The path group that the project's placed report now gives them measured +326.9 ps on the base's placement and +477.2 ps on the derivative's (run record Wide-bank derivative).

The spare grid is the base's, 8 columns by 6 rows at 27 um about the core's middle, with the base's move and drop rules and its group contents. Grid centres stay outside the channel. The channel has three groups of its own, at one sixth, one half and five sixths of its height and 3.5 um east of the east staging column, because a cell in the channel lies up to 14.04 + 33.25 + 1.08 = 48.4 um from the nearest row outside it. The place stage placed 42 groups, 39 of the grid and three in the channel, and the spare check holds every standard cell within 30 um of a full group on the final layout, where the farthest lies 21.1 um from one.

The chains keep the base's plan: eight chains on ``clk`` and one on ``ring_clk``, stitched by location after placement and ordered again by leaf driver once the tree is built, with no chain ending on a synchronizer's first stage. The stitch stage gave chains of 1,251 and 1,252 flops on ``clk`` and 216 on ``ring_clk``.

``clk`` enters on the west edge with ``rst_n`` and ``ring_clk`` on the east edge with the ring pins, at the base's pins. The SRAMs' clock pins hang on the register tree of ``clk``, two for the corner turn against four. The clock check holds skew within 89 ps and insertion within 300 ps at SS and FF on the routed database. The recorded layout has 24.7 ps of skew and 235.4 to 260.1 ps of insertion at SS.

Power and IR drop of the derivative
-----------------------------------

The requirements give no SRAM power for a 256x256 macro. Each 256x256 replaces the two 256x128 halves of one bank, and in the 1.12 GHz macro both halves fire on every access of their bank, because their enables are set together. The IR check therefore takes 2 x 4 = 8 mW for each 256x256. The corner turn keeps its 16 mW in total, and over 5,586 um2 instead of 5,617.9 um2 its power density rises by 0.6%. The figure is the derivative's own target, held in its locked limits. The check adds 2 x 8 + 4 + 2 + 2 = 24 mW to the SRAMs, the same as 4 x 4 + 4 + 2 + 2 in the 1.12 GHz macro.

The estimate starts from the 1.12 GHz macro's sign-off, 9.67 mV on VDD and 8.25 mV on VSS (1.38% and 1.18%) at 69.66 mW, which includes the 24 mW of the check (Albion-ADE integration, section IR drop and power). The outline, the grid and the check's SRAM power are unchanged. The standard cells differ from the base's only by the 20 pin register flops fewer and by the saturation logic, which the derivative synthesizes instead of mapping it onto spares. Both macros' Liberty views give the same energy for each clock edge, so the corner turn's power from the views falls with its instance count. The derivative therefore takes at most about the base's power. The worst drop of both rails lies at the clutter register file, whose place and power are the base's, and the 0.6% rise over the banks could add at most 0.6% of 9.67 mV, 0.06 mV, to the drop over them. The estimate is therefore about 9.7 mV on VDD and 8.3 mV on VSS, within the 14.0 mV of the requirements, and it leaves the top level about the base's share. The derivative's sign-off measured 63.16 mW at TT, of which 42.79 mW is the SRAMs' as Liberty states it, and 9.65 mV (1.38%) on VDD and 8.22 mV (1.17%) on VSS, both at the clutter register file. These figures are estimates, because they rest on the SRAMs' typical views.

================================ ============ ============
SRAM leakage (Liberty)           1.12 GHz     derivative
================================ ============ ============
corner-turn instances            4            2
corner turn                      515.6 uW     257.8 uW
all SRAMs                        902.3 uW     644.5 uW
================================ ============ ============

These are the views' 128.9 uW for each instance and are estimates. The leakage check reports the derivative's standard cells beside them, 250.3 uW at SS and 5.7 uW of spares.

Verification of the derivative
------------------------------

The derivative runs the twelve testbench runs of the metal-only change, with the change's test changes, unchanged. ``signoff run signoff/albion_ade_wide.toml`` runs them on its RTL and netlists against the locked limits of the level, which are the base's with 8 mW for each 256x256 macro. The RTL assertions check the broadcast latency, that a corner-turn write comes without a read, that no Doppler store read meets a write, and the sharing of the map port, in every run. The project's checks run on the derivative's layout as on the base's, and the drop-in check compares its outline, pins and M7 blockages with the base's.
