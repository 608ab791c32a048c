module ade_ingest
  import ade_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              csi_tvalid,
  output logic              csi_tready,
  input  logic [31:0]       csi_tdata,
  input  logic              csi_tlast,

  input  logic [3:0]        clutter_shift,
  input  logic              clutter_clear,
  input  logic              status_clear,

  input  logic              cube_running,
  input  logic [4:0]        d_tones_done,
  input  logic              ingest_hold,

  output logic              ct_wr_req,
  output logic [4:0]        ct_wr_slot,
  output logic [3:0]        ct_wr_tone,
  output logic [WORD_W-1:0] ct_wr_data,

  output logic [4:0]        wr_ptr,
  output logic              slots_all_valid,
  output logic              snap_commit,
  output logic [15:0]       framing_errors,
  output logic              framing_sticky
);

  localparam int BEAT_W = 2 * SAMPLE_W;
  localparam int ADDRESS_W = $clog2(ANTENNAS * TONES);
  localparam int DIFF_W = CLUTTER_W + 1;
  localparam logic [ADDRESS_W-1:0] LAST_BEAT = '1;

  // port registers
  logic              port_valid;
  logic [BEAT_W-1:0] port_data;
  logic              port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= csi_tvalid && csi_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= csi_tdata;
    port_last <= csi_tlast;
  end

  // skid buffer
  // The port register bypasses the two entries while they are empty. The entries fill only
  // when the clutter pipeline stops taking beats, and the stream otherwise runs at full rate.
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic [BEAT_W:0]   skid_entry [2];
  logic              head_valid;
  logic [BEAT_W-1:0] head_data;
  logic              head_last;
  logic              pop;
  logic              store;
  logic              unstore;

  assign head_valid = port_valid || skid_count != '0;
  assign {head_last, head_data} = (skid_count == '0) ? {port_last, port_data} : skid_entry[0];

  assign store = port_valid && !(skid_count == '0 && pop);
  assign unstore = pop && skid_count != '0;
  assign skid_count_next = skid_count + {1'b0, store} - {1'b0, unstore};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      csi_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      csi_tready <= skid_count_next == '0 || (skid_count_next == 2'd1 && !csi_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_count == 2'd2 && pop) begin
      skid_entry[0] <= skid_entry[1];
    end else if (skid_count == '0 || pop) begin
      skid_entry[0] <= {port_last, port_data};
    end
    if (!(skid_count == 2'd2 && !pop)) begin
      skid_entry[1] <= {port_last, port_data};
    end
  end

  // beat counting and framing
  logic [ADDRESS_W-1:0] beat_count;
  logic                 discard;
  logic                 head_word_end;
  logic                 pending_valid;
  logic                 take;
  logic                 snapshot_end;
  logic                 early_last;
  logic                 missing_last;
  logic                 framing_error;

  // A beat that completes a word waits in the skid buffer while the previous word is still
  // pending. Only one such beat fits in the clutter pipeline, and it finds the register free.
  assign head_word_end = beat_count[2:0] == 3'(ANTENNAS - 1);
  assign pop = head_valid && (discard || !head_word_end || !pending_valid);
  assign take = pop && !discard;

  assign snapshot_end = take && head_last && beat_count == LAST_BEAT;
  assign early_last = take && head_last && beat_count != LAST_BEAT;
  assign missing_last = take && !head_last && beat_count == LAST_BEAT;
  assign framing_error = early_last || missing_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      discard <= 1'b1;
    end else if (pop && discard) begin
      discard <= !head_last;
    end else if (take) begin
      beat_count <= head_last ? '0 : beat_count + ADDRESS_W'(1);
      discard <= missing_last;
    end
  end

  // clutter prime
  // The prime is dropped at the last beat of a good primed snapshot rather than at its commit,
  // because the commit can wait for the engine while the next snapshot is already arriving.
  logic prime_armed;
  logic snapshot_primed;
  logic beat_primed;

  assign beat_primed = (beat_count == '0) ? prime_armed : snapshot_primed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime_armed <= 1'b1;
      snapshot_primed <= 1'b0;
    end else begin
      if (clutter_clear || framing_error) begin
        prime_armed <= 1'b1;
      end else if (snapshot_end && beat_primed) begin
        prime_armed <= 1'b0;
      end
      if (take && beat_count == '0) begin
        snapshot_primed <= prime_armed;
      end
    end
  end

  // framing error status
  logic [15:0] errors_kept;

  assign errors_kept = status_clear ? '0 : framing_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_errors <= '0;
      framing_sticky <= 1'b0;
    end else begin
      framing_errors <= (framing_error && errors_kept != '1) ? errors_kept + 16'd1 : errors_kept;
      framing_sticky <= framing_error || (framing_sticky && !status_clear);
    end
  end

  // estimate read, register file pins
  logic                 read_valid;
  logic                 read_enable;
  logic [ADDRESS_W-1:0] read_address;
  logic [BEAT_W-1:0]    read_data;
  logic                 read_primed;
  logic                 read_word_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      read_valid <= take;
      read_enable <= take && !beat_primed;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= beat_count;
    read_data <= head_data;
    read_primed <= beat_primed;
    read_word_end <= head_word_end && !framing_error;
  end

  // register file access
  logic                 write_enable;
  logic [ADDRESS_W-1:0] write_address;
  logic [CLUTTER_W-1:0] write_i;
  logic [CLUTTER_W-1:0] write_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]          clutter_rdata;
  // verilator lint_on UNUSEDSIGNAL

  ade_sram_rf128x64 u_clutter (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (clutter_rdata),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata ({16'd0, write_q, write_i}),
    .wmask ({16'd0, {(2 * CLUTTER_W){1'b1}}})
  );

  logic                 lookup_valid;
  logic [ADDRESS_W-1:0] lookup_address;
  logic [BEAT_W-1:0]    lookup_data;
  logic                 lookup_primed;
  logic                 lookup_word_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_address <= read_address;
    lookup_data <= read_data;
    lookup_primed <= read_primed;
    lookup_word_end <= read_word_end;
  end

  // estimate staging
  // the difference is taken from the register file's read data ahead of this register, because
  // the read data arrives early and the next stage must still saturate and drive the word packing
  function automatic logic [SAMPLE_W:0] remove_clutter(
    input logic signed [SAMPLE_W-1:0]  sample,
    input logic signed [CLUTTER_W-1:0] estimate
  );
    return (SAMPLE_W + 1)'(sample) - (SAMPLE_W + 1)'(estimate >>> 8);
  endfunction

  function automatic logic [SAMPLE_W-1:0] saturate(input logic [SAMPLE_W:0] difference);
    if (difference[SAMPLE_W] != difference[SAMPLE_W-1]) begin
      return difference[SAMPLE_W] ? {1'b1, {(SAMPLE_W-1){1'b0}}} : {1'b0, {(SAMPLE_W-1){1'b1}}};
    end
    return difference[SAMPLE_W-1:0];
  endfunction

  logic                        estimate_valid;
  logic [ADDRESS_W-1:0]        estimate_address;
  logic [BEAT_W-1:0]           estimate_data;
  logic                        estimate_primed;
  logic                        estimate_word_end;
  logic signed [CLUTTER_W-1:0] estimate_i;
  logic signed [CLUTTER_W-1:0] estimate_q;
  logic [SAMPLE_W:0]           difference_i;
  logic [SAMPLE_W:0]           difference_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    estimate_address <= lookup_address;
    estimate_data <= lookup_data;
    estimate_primed <= lookup_primed;
    estimate_word_end <= lookup_word_end;
    estimate_i <= clutter_rdata[CLUTTER_W-1:0];
    estimate_q <= clutter_rdata[2*CLUTTER_W-1:CLUTTER_W];
    difference_i <= remove_clutter(lookup_data[SAMPLE_W-1:0], clutter_rdata[CLUTTER_W-1:0]);
    difference_q <= remove_clutter(lookup_data[BEAT_W-1:SAMPLE_W], clutter_rdata[2*CLUTTER_W-1:CLUTTER_W]);
  end

  // saturation and estimate difference
  // A primed beat reads nothing, so its estimate is forced to zero here and the update stage
  // then stores 256 * x unshifted.
  logic signed [SAMPLE_W-1:0]  sample_i;
  logic signed [SAMPLE_W-1:0]  sample_q;
  logic signed [CLUTTER_W-1:0] base_i;
  logic signed [CLUTTER_W-1:0] base_q;
  logic [SAMPLE_W-1:0]         output_i;
  logic [SAMPLE_W-1:0]         output_q;

  assign sample_i = estimate_data[SAMPLE_W-1:0];
  assign sample_q = estimate_data[BEAT_W-1:SAMPLE_W];
  assign base_i = estimate_primed ? '0 : estimate_i;
  assign base_q = estimate_primed ? '0 : estimate_q;
  assign output_i = estimate_primed ? '0 : saturate(difference_i);
  assign output_q = estimate_primed ? '0 : saturate(difference_q);

  logic                        update_valid;
  logic [ADDRESS_W-1:0]        update_address;
  logic                        update_primed;
  logic signed [CLUTTER_W-1:0] update_base_i;
  logic signed [CLUTTER_W-1:0] update_base_q;
  logic signed [DIFF_W-1:0]    update_diff_i;
  logic signed [DIFF_W-1:0]    update_diff_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= estimate_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= estimate_address;
    update_primed <= estimate_primed;
    update_base_i <= base_i;
    update_base_q <= base_q;
    update_diff_i <= {sample_i[SAMPLE_W-1], sample_i, 8'd0} - DIFF_W'(base_i);
    update_diff_q <= {sample_q[SAMPLE_W-1], sample_q, 8'd0} - DIFF_W'(base_q);
  end

  // estimate update, register file write pins
  logic [DIFF_W-1:0] step_i;
  logic [DIFF_W-1:0] step_q;

  assign step_i = update_primed ? update_diff_i : update_diff_i >>> clutter_shift;
  assign step_q = update_primed ? update_diff_q : update_diff_q >>> clutter_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= update_address;
    write_i <= CLUTTER_W'(DIFF_W'(update_base_i) + step_i);
    write_q <= CLUTTER_W'(DIFF_W'(update_base_q) + step_q);
  end

  // word packing
  logic [ANTENNAS-2:0][BEAT_W-1:0] pack;
  logic [WORD_W-1:0]               pending_word;
  logic [3:0]                      pending_tone;
  logic                            pending_load;
  logic                            pending_clk;

  for (genvar antenna = 0; antenna < ANTENNAS - 1; antenna++) begin : g_pack
    logic              pack_clk;
    logic [BEAT_W-1:0] slice;

    ade_clock_gate u_pack_gate (
      .clk     (clk),
      .en      (estimate_valid && estimate_address[2:0] == 3'(antenna)),
      .test_en (scan_en),
      .gclk    (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      slice <= {output_q, output_i};
    end

    assign pack[antenna] = slice;
  end

  assign pending_load = estimate_valid && estimate_word_end;

  ade_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (pending_load),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= {output_q, output_i, pack};
    pending_tone <= estimate_address[ADDRESS_W-1:3];
  end

  // corner-turn write request
  // Every slot belongs to a running cube, so tone t of a new snapshot waits until the cube's
  // Doppler pass of tone t has issued its last read.
  logic tone_free;
  logic first_word;
  logic last_word;

  assign tone_free = !cube_running || {1'b0, pending_tone} < d_tones_done;
  assign first_word = pending_tone == '0;
  assign last_word = pending_tone == 4'(TONES - 1);
  assign ct_wr_req = pending_valid && tone_free && !(first_word && ingest_hold);
  assign ct_wr_slot = wr_ptr;
  assign ct_wr_tone = pending_tone;
  assign ct_wr_data = pending_word;
  assign snap_commit = ct_wr_req && last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_load || (pending_valid && !ct_wr_req);
    end
  end

  // slot valid bits and write pointer
  logic [SLOTS-1:0] slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      wr_ptr <= '0;
    end else if (ct_wr_req && first_word) begin
      slot_valid[wr_ptr] <= 1'b0;
    end else if (snap_commit) begin
      slot_valid[wr_ptr] <= 1'b1;
      wr_ptr <= wr_ptr + 5'd1;
    end
  end

  assign slots_all_valid = &slot_valid;

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // pipeline checks
  a_skid_overflow : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    skid_count == 2'd2 && port_valid |-> pop
  );

  a_pending_overwrite : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    pending_load |-> !pending_valid
  );
`endif

endmodule
