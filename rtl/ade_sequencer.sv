module ade_sequencer
  import ade_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t     cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cfg_valid,
  input  logic        status_clear,
  input  logic [4:0]  wr_ptr,
  input  logic        slots_all_valid,
  input  logic        snap_commit,
  input  logic        ct_wr_req,
  output logic        cube_running,
  output logic [4:0]  d_tones_done,
  output logic        ingest_hold,
  output logic        ct_rd_req,
  output logic [4:0]  ct_rd_slot,
  output logic [3:0]  ct_rd_tone,
  output logic        ds_rd_req,
  output logic        ds_rd_half,
  output logic [4:0]  ds_rd_bin,
  output command_t    cmd,
  input  logic        cfar_map_free,
  output logic [7:0]  done_cfar_scale,
  output logic [7:0]  done_tag,
  output logic [15:0] cube_count
);

  localparam int DOPPLER_STEPS = SLOTS;
  localparam int BEAM_STEPS = SUBARRAY_SIZE;
  localparam int LANE_BEAMS = LANES / SUBARRAYS;
  localparam int LANE_SUBARRAYS = LANES % SUBARRAYS;

  // pass state
  logic       running;
  logic       beam;
  logic [3:0] tone;
  logic [5:0] group;
  logic [4:0] step;
  logic [4:0] bin;
  logic [4:0] base_slot;
  logic [4:0] slot;
  logic [4:0] drain;

  // running cube settings and tag
  logic [4:0] doppler_shift;
  logic [4:0] beam_shift;
  logic [7:0] cfar_scale;
  logic [7:0] cube_tag;

  // snapshot commits
  logic [7:0] commit_count;
  logic [5:0] hop_count;

  // per-lane position in the pass
  logic [LANES-1:0][8:0] doppler_output;
  logic [LANES-1:0][4:0] beam_index;
  logic [LANES-1:0][1:0] subarray_index;
  logic [LANES-1:0][2:0] lane_antenna;
  logic [LANES-1:0][4:0] lane_coef;
  logic [LANES-1:0]      lane_en;

  // step position
  logic last_step;
  logic last_group;
  logic last_bin;
  logic bin_start;
  logic map_wait;
  logic issue;

  assign last_step = beam ? (step == 5'(BEAM_STEPS - 1)) : (step == 5'(DOPPLER_STEPS - 1));
  assign last_group = beam ? (group == 6'(BEAM_GROUPS - 1)) : (group == 6'(DOPPLER_GROUPS - 1));
  assign last_bin = bin == 5'(BINS - 1);
  assign bin_start = group == '0 && step == '0;

  // B(0) waits until CFAR has read the previous map.
  assign map_wait = beam && tone == '0 && bin == '0 && bin_start && !cfar_map_free;

  // A corner-turn write on the next edge leaves this cycle empty in either kind of pass.
  assign issue = running && drain == '0 && !map_wait && !ct_wr_req;

  // step outcome
  logic advance_step;
  logic advance_group;
  logic advance_bin;
  logic pass_end;

  assign advance_step = issue && !last_step;
  assign advance_group = issue && last_step && !last_group;
  assign advance_bin = issue && last_step && last_group && beam && !last_bin;
  assign pass_end = issue && last_step && last_group && (!beam || last_bin);

  // pass order D(0), D(1), B(0), D(2), B(1) ... D(15), B(14), B(15)
  logic       next_beam;
  logic [3:0] next_tone;
  logic       cube_end;

  always_comb begin
    next_beam = beam;
    next_tone = tone;
    cube_end = 1'b0;
    if (!beam) begin
      if (tone == '0) begin
        next_tone = 4'd1;
      end else begin
        next_beam = 1'b1;
        next_tone = tone - 4'd1;
      end
    end else if (tone == 4'(TONES - 2)) begin
      next_tone = 4'(TONES - 1);
    end else if (tone == 4'(TONES - 1)) begin
      cube_end = 1'b1;
    end else begin
      next_beam = 1'b0;
      next_tone = tone + 4'd2;
    end
  end

  // cube start
  // A start is also held in a cycle with a commit pulse, so that the latched write pointer, tag
  // and hop count all agree on the same set of snapshots.
  logic [5:0] hop_target;
  logic       hop_met;
  logic       engine_free;
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_target <= 6'd1;
    end else if (cfg.cube_hop <= 6'd1) begin
      hop_target <= 6'd1;
    end else if (cfg.cube_hop > 6'(SLOTS)) begin
      hop_target <= 6'(SLOTS);
    end else begin
      hop_target <= cfg.cube_hop;
    end
  end

  assign hop_met = hop_count >= hop_target;
  assign engine_free = !running || (pass_end && cube_end);
  assign start = engine_free && cfg_valid && slots_all_valid && !ct_wr_req && !snap_commit && hop_met;

  assign ingest_hold = running && beam && tone == 4'(TONES - 1) && slots_all_valid && hop_met;

  // pass control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      beam <= 1'b0;
      tone <= '0;
      group <= '0;
      step <= '0;
      bin <= '0;
      base_slot <= '0;
      slot <= '0;
      drain <= '0;
      d_tones_done <= '0;
    end else begin
      if (drain != '0) begin
        drain <= drain - 5'd1;
      end

      if (start) begin
        running <= 1'b1;
        beam <= 1'b0;
        tone <= '0;
        group <= '0;
        step <= '0;
        bin <= '0;
        base_slot <= wr_ptr;
        slot <= wr_ptr;
        d_tones_done <= '0;
      end else if (advance_step) begin
        step <= step + 5'd1;
        slot <= slot + 5'd1;
      end else if (advance_group) begin
        step <= '0;
        slot <= base_slot;
        group <= group + 6'd1;
      end else if (advance_bin) begin
        step <= '0;
        group <= '0;
        bin <= bin + 5'd1;
      end else if (pass_end) begin
        step <= '0;
        slot <= base_slot;
        group <= '0;
        bin <= '0;
        beam <= next_beam;
        tone <= next_tone;
        if (!beam) begin
          d_tones_done <= d_tones_done + 5'd1;
        end
        if (!beam && next_beam) begin
          drain <= 5'(DS_DRAIN_CYCLES);
        end
        if (cube_end) begin
          running <= 1'b0;
        end
      end
    end
  end

  // lane positions
  logic init_doppler;
  logic init_beam;

  assign init_doppler = start || (pass_end && !cube_end && !next_beam);
  assign init_beam = advance_bin || (pass_end && !cube_end && next_beam);

  logic [LANES-1:0][8:0] doppler_output_next;
  logic [LANES-1:0][4:0] beam_index_next;
  logic [LANES-1:0][1:0] subarray_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] subarray_sum;
      logic       wrap;
      doppler_output_next[lane] = doppler_output[lane] + 9'(LANES);
      subarray_sum = {1'b0, subarray_index[lane]} + 3'(LANE_SUBARRAYS);
      wrap = subarray_sum >= 3'(SUBARRAYS);
      subarray_next[lane] = wrap ? 2'(subarray_sum - 3'(SUBARRAYS)) : subarray_sum[1:0];
      beam_index_next[lane] = beam_index[lane] + 5'(LANE_BEAMS) + {4'd0, wrap};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        doppler_output[lane] <= 9'(lane);
        beam_index[lane] <= '0;
        subarray_index[lane] <= '0;
        lane_antenna[lane] <= '0;
        lane_coef[lane] <= '0;
        lane_en[lane] <= 1'b0;
      end else if (init_doppler) begin
        doppler_output[lane] <= 9'(lane);
        lane_antenna[lane] <= 3'(lane % ANTENNAS);
        lane_coef[lane] <= '0;
        lane_en[lane] <= 1'b1;
      end else if (init_beam) begin
        beam_index[lane] <= 5'(lane / SUBARRAYS);
        subarray_index[lane] <= 2'(lane % SUBARRAYS);
        lane_antenna[lane] <= 3'(lane % SUBARRAYS);
        lane_coef[lane] <= '0;
        lane_en[lane] <= 1'b1;
      end else if (advance_group && !beam) begin
        doppler_output[lane] <= doppler_output_next[lane];
        lane_antenna[lane] <= doppler_output_next[lane][2:0];
        lane_coef[lane] <= '0;
        lane_en[lane] <= doppler_output_next[lane] < 9'(DOPPLER_OUTPUTS);
      end else if (advance_group) begin
        beam_index[lane] <= beam_index_next[lane];
        subarray_index[lane] <= subarray_next[lane];
        lane_antenna[lane] <= {1'b0, subarray_next[lane]};
        lane_coef[lane] <= '0;
        lane_en[lane] <= beam_index_next[lane] < 5'(BEAMS);
      end else if (advance_step && !beam) begin
        lane_coef[lane] <= lane_coef[lane] + doppler_output[lane][7:3];
      end else if (advance_step) begin
        lane_antenna[lane] <= lane_antenna[lane] + 3'd1;
        lane_coef[lane] <= lane_coef[lane] + {beam_index[lane][3:0], 1'b0};
      end
    end
  end

  // cube settings, tag and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doppler_shift <= '0;
      beam_shift <= '0;
      cfar_scale <= '0;
      cube_tag <= '0;
      commit_count <= '0;
      hop_count <= '0;
      cube_count <= '0;
      done_cfar_scale <= '0;
      done_tag <= '0;
    end else begin
      if (snap_commit) begin
        commit_count <= commit_count + 8'd1;
      end

      if (start) begin
        hop_count <= '0;
      end else if (snap_commit && hop_count != '1) begin
        hop_count <= hop_count + 6'd1;
      end

      if (status_clear) begin
        cube_count <= '0;
      end else if (start && cube_count != '1) begin
        cube_count <= cube_count + 16'd1;
      end

      if (start) begin
        doppler_shift <= cfg.doppler_shift;
        beam_shift <= cfg.beam_shift;
        cfar_scale <= cfg.cfar_scale;
        cube_tag <= commit_count;
      end

      if (pass_end && cube_end) begin
        done_cfar_scale <= cfar_scale;
        done_tag <= cube_tag;
      end
    end
  end

  assign cube_running = running;

  // read requests and lane command
  assign ct_rd_req = issue && !beam;
  assign ct_rd_slot = slot;
  assign ct_rd_tone = tone;
  assign ds_rd_req = issue && beam && bin_start;
  assign ds_rd_half = tone[0];
  assign ds_rd_bin = bin;

  always_comb begin
    cmd.valid = issue;
    cmd.src = beam;
    cmd.load = issue && (!beam || bin_start);
    cmd.first = step == '0;
    cmd.last = last_step;
    cmd.pass = beam;
    cmd.shift = beam ? beam_shift : doppler_shift;
    cmd.tone = tone;
    cmd.bin = bin;
    cmd.group = group;
    cmd.lane_en = lane_en;
    cmd.antenna = lane_antenna;
    cmd.coef = lane_coef;
  end

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // no read while ingest writes the corner-turn
  a_write_stalls : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    ct_wr_req |-> !ct_rd_req && !ds_rd_req && !cmd.valid
  );

  // drain wait against the lane latency
  // The last word of a Doppler pass reaches the store's pin registers BROADCAST_CYCLES + RESULT_STAGE - 2
  // cycles after the pass's last issue, and the beam pass's first read DS_DRAIN_CYCLES + 2 cycles after it.
  initial begin
    a_drain_covers_lanes : assert (DS_DRAIN_CYCLES + 2 > BROADCAST_CYCLES + RESULT_STAGE - 2);
  end
`endif

endmodule
