module ade_cfar
  import ade_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        map_done,
  input  logic [7:0]  cfar_scale,
  input  logic [7:0]  cube_tag,

  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        map_free,

  output logic        det_push,
  output logic [63:0] det_word,
  output logic        det_last,
  input  logic        det_ready
);

  localparam int WINDOW = 5;
  localparam int READ_ROWS = BINS + WINDOW - 1;
  localparam int ROW_WORDS = BEAMS / 2;
  localparam int TRAINING = 16;
  localparam int SUM_W = POWER_W + 4;
  localparam int PARTIAL_W = POWER_W + 2;
  localparam int PRODUCT_W = SUM_W + 8;

  typedef logic [BEAMS-1:0][POWER_W-1:0] row_t;

  logic enable;

  // cube queue
  logic       pending;
  logic [7:0] pending_scale;
  logic [7:0] pending_tag;
  logic       active;
  logic       start;
  logic [7:0] scale;
  logic [7:0] tag;
  logic       finish;

  assign start = pending && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
    end else begin
      if (map_done) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_done) begin
      pending_scale <= cfar_scale;
      pending_tag <= cube_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scale <= pending_scale;
      tag <= pending_tag;
    end
  end

  // map reads, bins 30, 31, 0 .. 31, 0, 1
  logic [5:0] read_row;
  logic [3:0] read_word;
  logic       issue;
  logic       read_last;
  logic [1:0] return_valid;
  logic [1:0] return_last;
  logic       fill;
  logic [3:0] fill_count;
  logic       load_full;
  logic       advance;

  assign issue = active && (read_row != 6'(READ_ROWS)) && !read_word[3];
  assign fill = return_valid[1];
  assign load_full = fill_count[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      read_last <= 1'b0;
      return_valid <= 2'b00;
      return_last <= 2'b00;
      read_row <= 6'd0;
      read_word <= 4'd0;
      fill_count <= 4'd0;
    end else begin
      rd_req <= issue;
      read_last <= issue && (read_row == 6'(READ_ROWS - 1)) && (read_word == 4'(ROW_WORDS - 1));
      return_valid <= {return_valid[0], rd_req};
      return_last <= {return_last[0], read_last};
      if (start) begin
        read_row <= 6'd0;
        read_word <= 4'd0;
        fill_count <= 4'd0;
      end else begin
        if (issue && (read_word == 4'(ROW_WORDS - 1))) begin
          read_row <= read_row + 6'd1;
        end
        if (issue) begin
          read_word <= read_word + 4'd1;
        end else if (advance) begin
          read_word <= 4'd0;
        end
        if (fill) begin
          fill_count <= fill_count + 4'd1;
        end else if (advance) begin
          fill_count <= 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= {read_row[4:0] - 5'd2, read_word[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_free <= 1'b1;
    end else if (map_done) begin
      map_free <= 1'b0;
    end else if (fill && return_last[1]) begin
      map_free <= 1'b1;
    end
  end

  // load row, shifted in two beams per word
  logic load_clk;
  row_t load_row;

  ade_clock_gate u_load_gate (
    .clk     (clk),
    .en      (fill),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_row <= {rd_data, load_row[BEAMS-1:2]};
  end

  // cell order
  logic [5:0] row_count;
  logic [3:0] beam;
  logic       last_beam;
  logic       computing;
  logic       ending;
  logic       final_row;
  logic       window_full;
  logic       step;
  logic       cell_valid;
  logic       end_valid;

  assign final_row = (row_count == 6'(READ_ROWS));
  assign window_full = (row_count >= 6'(WINDOW));
  assign step = computing && enable && (!last_beam || load_full || final_row);
  assign advance = step && last_beam && !final_row;
  assign cell_valid = step && window_full;
  assign end_valid = ending && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 6'd0;
      beam <= 4'd0;
      last_beam <= 1'b0;
      computing <= 1'b0;
      ending <= 1'b0;
    end else if (start) begin
      row_count <= 6'd0;
      beam <= 4'(BEAMS - 1);
      last_beam <= 1'b1;
      computing <= 1'b1;
    end else begin
      if (step) begin
        beam <= beam + 4'd1;
        last_beam <= (beam == 4'(BEAMS - 2));
      end
      if (advance) begin
        row_count <= row_count + 6'd1;
      end
      if (step && last_beam && final_row) begin
        computing <= 1'b0;
        ending <= 1'b1;
      end else if (end_valid) begin
        ending <= 1'b0;
      end
    end
  end

  // row buffers rotate by one beam per cell, so the window taps stay at
  // positions 14, 15, 0, 1 and 2 and need no select. the last cell of a row
  // moves every row down by one and rotates it in the same step.
  row_t window [WINDOW];
  row_t window_next [WINDOW];

  for (genvar row = 0; row < WINDOW; row++) begin : g_row
    logic row_clk;

    ade_clock_gate u_row_gate (
      .clk     (clk),
      .en      (step),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    if (row == WINDOW - 1) begin : g_top
      assign window_next[row] = last_beam ? load_row : {window[row][0], window[row][BEAMS-1:1]};
    end else begin : g_lower
      assign window_next[row] = last_beam ? {window[row+1][0], window[row+1][BEAMS-1:1]} : {window[row][0], window[row][BEAMS-1:1]};
    end

    row_t row_data;

    always_ff @(posedge row_clk) begin
      row_data <= window_next[row];
    end

    assign window[row] = row_data;
  end

  // training cells
  logic [SUM_W-1:0] training [TRAINING];

  always_comb begin
    training[0] = SUM_W'(window[0][14]);
    training[1] = SUM_W'(window[0][15]);
    training[2] = SUM_W'(window[0][0]);
    training[3] = SUM_W'(window[0][1]);
    training[4] = SUM_W'(window[0][2]);
    training[5] = SUM_W'(window[4][14]);
    training[6] = SUM_W'(window[4][15]);
    training[7] = SUM_W'(window[4][0]);
    training[8] = SUM_W'(window[4][1]);
    training[9] = SUM_W'(window[4][2]);
    training[10] = SUM_W'(window[1][14]);
    training[11] = SUM_W'(window[1][2]);
    training[12] = SUM_W'(window[2][14]);
    training[13] = SUM_W'(window[2][2]);
    training[14] = SUM_W'(window[3][14]);
    training[15] = SUM_W'(window[3][2]);
  end

  // carry-save tree, 16 to 2 through three levels of 4:2 compressors
  // the tree is registered after its second level, because all three levels (six full adders
  // deep) do not fit one cycle at the slow corner. the extra stage costs one cycle per map.
  logic [SUM_W-1:0] level1 [8];
  logic [SUM_W-1:0] level2 [4];
  logic [SUM_W-1:0] level3 [2];

  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b, input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*SUM_W-1:0] compress4(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b, input logic [SUM_W-1:0] c, input logic [SUM_W-1:0] d);
    logic [2*SUM_W-1:0] first;
    first = compress(a, b, c);
    return compress(first[SUM_W-1:0], first[2*SUM_W-1:SUM_W], d);
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = compress4(training[4*i], training[4*i+1], training[4*i+2], training[4*i+3]);
    end
    for (int i = 0; i < 2; i++) begin
      {level2[2*i+1], level2[2*i]} = compress4(level1[4*i], level1[4*i+1], level1[4*i+2], level1[4*i+3]);
    end
  end

  // stage 1, partial sums
  // the second-level vectors fit in 34 bits, and their carries have two low zero bits
  logic                      s1_valid;
  logic                      s1_end;
  logic [1:0][PARTIAL_W-1:0] s1_sum;
  logic [1:0][PARTIAL_W-1:2] s1_carry;
  logic [POWER_W-1:0]        s1_power;
  logic [4:0]                s1_bin;
  logic [3:0]                s1_beam;

  assign {level3[1], level3[0]} = compress4(SUM_W'(s1_sum[0]), SUM_W'({s1_carry[0], 2'b00}), SUM_W'(s1_sum[1]), SUM_W'({s1_carry[1], 2'b00}));

  // stage 2, carry-save sum
  logic                 s2_valid;
  logic                 s2_end;
  logic [SUM_W-1:0]     s2_sum;
  logic [SUM_W-1:2]     s2_carry;
  logic [POWER_W-1:0]   s2_power;
  logic [4:0]           s2_bin;
  logic [3:0]           s2_beam;

  // stage 3, training sum
  logic                 s3_valid;
  logic                 s3_end;
  logic [SUM_W-1:0]     s3_training;
  logic [POWER_W-1:0]   s3_power;
  logic [4:0]           s3_bin;
  logic [3:0]           s3_beam;

  // stage 4, products of the two scale nibbles
  logic                 s4_valid;
  logic                 s4_end;
  logic [SUM_W-1:0]     s4_low;
  logic [SUM_W+3:0]     s4_high;
  logic [POWER_W-1:0]   s4_power;
  logic [14:0]          s4_noise;
  logic [4:0]           s4_bin;
  logic [3:0]           s4_beam;

  // stage 5, threshold
  logic                 s5_valid;
  logic                 s5_end;
  logic [PRODUCT_W-7:0] s5_threshold;
  logic [63:0]          s5_word;

  // stage 6, compare
  logic                 s6_detect;
  logic                 s6_end;
  logic [63:0]          s6_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end <= 1'b0;
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
      s3_valid <= 1'b0;
      s3_end <= 1'b0;
      s4_valid <= 1'b0;
      s4_end <= 1'b0;
      s5_valid <= 1'b0;
      s5_end <= 1'b0;
      s6_detect <= 1'b0;
      s6_end <= 1'b0;
    end else if (enable) begin
      s1_valid <= cell_valid;
      s1_end <= end_valid;
      s2_valid <= s1_valid;
      s2_end <= s1_end;
      s3_valid <= s2_valid;
      s3_end <= s2_end;
      s4_valid <= s3_valid;
      s4_end <= s3_end;
      s5_valid <= s4_valid;
      s5_end <= s4_end;
      // 64 * M > scale * S is tested as M > (scale * S) >> 6, which is exact
      // because 64 * M has no low bits
      s6_detect <= s5_valid && ((PRODUCT_W-6)'(s5_word[63:32]) > s5_threshold);
      s6_end <= s5_end;
    end
  end

  // the data stages stall on a clock gate rather than a load enable, which keeps the enable
  // multiplexer out of the adder paths
  logic stage_clk;

  ade_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s1_sum <= {level2[2][PARTIAL_W-1:0], level2[0][PARTIAL_W-1:0]};
    s1_carry <= {level2[3][PARTIAL_W-1:2], level2[1][PARTIAL_W-1:2]};
    s1_power <= window[2][0];
    // the centre row of window 5 is bin 0
    s1_bin <= row_count[4:0] - 5'(WINDOW);
    s1_beam <= beam;
    // the two low carry bits of the tree are always 0
    s2_sum <= level3[0];
    s2_carry <= level3[1][SUM_W-1:2];
    s2_power <= s1_power;
    s2_bin <= s1_bin;
    s2_beam <= s1_beam;
    s3_training <= s2_sum + {s2_carry, 2'b00};
    s3_power <= s2_power;
    s3_bin <= s2_bin;
    s3_beam <= s2_beam;
    // the low four bits of this product never carry into the threshold
    s4_low <= SUM_W'(((SUM_W+4)'(scale[3:0]) * (SUM_W+4)'(s3_training)) >> 4);
    s4_high <= scale[7:4] * s3_training;
    s4_power <= s3_power;
    s4_noise <= s3_training[SUM_W-1:SUM_W-15];
    s4_bin <= s3_bin;
    s4_beam <= s3_beam;
    s5_threshold <= (PRODUCT_W-6)'((s4_high + (SUM_W+4)'(s4_low)) >> 2);
    s5_word <= {s4_power, tag, s4_noise, s4_beam, s4_bin};
    s6_word <= s5_word;
  end

  // each detection is held until the next one, or the end of the cube,
  // shows whether it carries det_last. the held word starts as the empty
  // beat, which is sent when the cube has no detection.
  logic        held_valid;
  logic [63:0] held_word;
  logic        push;

  assign push = s6_end || (s6_detect && held_valid);
  assign enable = !push || det_ready;
  assign det_push = push && det_ready;
  assign det_word = held_word;
  assign det_last = s6_end;
  assign finish = s6_end && det_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (enable) begin
      if (s6_detect) begin
        held_valid <= 1'b1;
      end else if (s6_end) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_word <= {32'd0, pending_tag, 24'd0};
    end else if (enable && s6_detect) begin
      held_word <= s6_word;
    end
  end

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // checks
  map_done_when_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) map_done |-> map_free && !pending);
  load_row_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) fill |-> !load_full);
`endif

endmodule
