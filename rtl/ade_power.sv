module ade_power
  import ade_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   res_valid,
  input  tag_t                   res_tag,
  input  logic [LANES-1:0]       res_lane_en,
  input  logic [LANES-1:0][31:0] res_data,
  input  logic                   rd_req,
  input  logic [7:0]             rd_addr,
  output logic [63:0]            rd_data,
  output logic                   map_done
);

  localparam int RESULT_W = 2 * SAMPLE_W;
  localparam int SQUARE_W = 2 * SAMPLE_W - 1;

  function automatic logic [POWER_W-1:0] add_saturated(
    input logic [POWER_W-1:0] augend,
    input logic [POWER_W-1:0] addend
  );
    logic [POWER_W:0] sum;
    sum = {1'b0, augend} + {1'b0, addend};
    return sum[POWER_W] ? '1 : sum[POWER_W-1:0];
  endfunction

  // beam position of the group's first output, o = group * L = 3 * beam + subarray
  logic       beam_result;
  logic [5:0] first_output;
  logic [3:0] first_beam;
  logic [1:0] first_subarray;

  assign beam_result = res_valid && res_tag.pass;
  assign first_output = 6'(res_tag.group * LANES);
  assign first_beam = 4'(first_output / 6'd3);
  assign first_subarray = 2'(first_output % 6'd3);

  // serializer, one result per cycle
  // Groups of a beam pass are at least six cycles apart and a group has at most six results.
  // The queue has therefore drained before the next group is loaded.
  logic [LANES-1:0]               queue_en;
  logic [LANES-1:0][RESULT_W-1:0] queue_data;
  logic [3:0]                     queue_beam;
  logic [1:0]                     queue_subarray;
  logic [3:0]                     queue_tone;
  logic [4:0]                     queue_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_en <= '0;
    end else if (beam_result) begin
      queue_en <= res_lane_en;
    end else begin
      queue_en <= queue_en >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_result) begin
      queue_data <= res_data;
      queue_beam <= first_beam;
      queue_subarray <= first_subarray;
      queue_tone <= res_tag.tone;
      queue_bin <= res_tag.bin;
    end else begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        queue_data[lane] <= queue_data[lane + 1];
      end
      if (queue_subarray == 2'(SUBARRAYS - 1)) begin
        queue_subarray <= '0;
        queue_beam <= queue_beam + 4'd1;
      end else begin
        queue_subarray <= queue_subarray + 2'd1;
      end
    end
  end

  // squares
  logic signed [SAMPLE_W-1:0] head_i;
  logic signed [SAMPLE_W-1:0] head_q;

  assign head_i = queue_data[0][SAMPLE_W-1:0];
  assign head_q = queue_data[0][RESULT_W-1:SAMPLE_W];

  logic                square_valid;
  logic [SQUARE_W-1:0] square_i;
  logic [SQUARE_W-1:0] square_q;
  logic [3:0]          square_beam;
  logic [1:0]          square_subarray;
  logic [3:0]          square_tone;
  logic [4:0]          square_bin;

  if (POWER_SQUARE_STAGES == 1) begin : g_square
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        square_valid <= 1'b0;
      end else begin
        square_valid <= queue_en[0];
      end
    end

    always_ff @(posedge clk) begin
      square_i <= SQUARE_W'(head_i * head_i);
      square_q <= SQUARE_W'(head_q * head_q);
      square_beam <= queue_beam;
      square_subarray <= queue_subarray;
      square_tone <= queue_tone;
      square_bin <= queue_bin;
    end
  end else begin : g_square_split
    // byte products, with head = 256 * upper + lower and the upper byte signed
    localparam int BYTE_W = SAMPLE_W / 2;
    localparam int CROSS_W = 2 * BYTE_W + 1;

    logic signed [BYTE_W-1:0] upper_i;
    logic signed [BYTE_W-1:0] upper_q;
    logic signed [BYTE_W:0]   lower_i;
    logic signed [BYTE_W:0]   lower_q;

    assign upper_i = head_i[SAMPLE_W-1:BYTE_W];
    assign upper_q = head_q[SAMPLE_W-1:BYTE_W];
    assign lower_i = {1'b0, head_i[BYTE_W-1:0]};
    assign lower_q = {1'b0, head_q[BYTE_W-1:0]};

    // upper squared in bits 30:16 and lower squared in bits 15:0, which do not overlap
    logic                      byte_valid;
    logic [SQUARE_W-1:0]       outer_i;
    logic [SQUARE_W-1:0]       outer_q;
    logic signed [CROSS_W-1:0] cross_i;
    logic signed [CROSS_W-1:0] cross_q;
    logic [3:0]                byte_beam;
    logic [1:0]                byte_subarray;
    logic [3:0]                byte_tone;
    logic [4:0]                byte_bin;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        byte_valid <= 1'b0;
        square_valid <= 1'b0;
      end else begin
        byte_valid <= queue_en[0];
        square_valid <= byte_valid;
      end
    end

    always_ff @(posedge clk) begin
      outer_i <= {(SQUARE_W-SAMPLE_W)'(upper_i * upper_i), SAMPLE_W'(lower_i * lower_i)};
      outer_q <= {(SQUARE_W-SAMPLE_W)'(upper_q * upper_q), SAMPLE_W'(lower_q * lower_q)};
      cross_i <= CROSS_W'(upper_i * lower_i);
      cross_q <= CROSS_W'(upper_q * lower_q);
      byte_beam <= queue_beam;
      byte_subarray <= queue_subarray;
      byte_tone <= queue_tone;
      byte_bin <= queue_bin;
    end

    // the square is at most 2^30, so the sum taken modulo 2^31 is exact
    always_ff @(posedge clk) begin
      square_i <= outer_i + {{(SQUARE_W-CROSS_W-BYTE_W-1){cross_i[CROSS_W-1]}}, cross_i, (BYTE_W+1)'(0)};
      square_q <= outer_q + {{(SQUARE_W-CROSS_W-BYTE_W-1){cross_q[CROSS_W-1]}}, cross_q, (BYTE_W+1)'(0)};
      square_beam <= byte_beam;
      square_subarray <= byte_subarray;
      square_tone <= byte_tone;
      square_bin <= byte_bin;
    end
  end

  // subarray power, at most 2^31
  logic               power_valid;
  logic [POWER_W-1:0] power;
  logic [3:0]         power_beam;
  logic [1:0]         power_subarray;
  logic [3:0]         power_tone;
  logic [4:0]         power_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    power <= POWER_W'(square_i) + POWER_W'(square_q);
    power_beam <= square_beam;
    power_subarray <= square_subarray;
    power_tone <= square_tone;
    power_bin <= square_bin;
  end

  // sum over subarrays
  logic               beam_done;
  logic [POWER_W-1:0] beam_sum;
  logic [3:0]         beam_index;
  logic [3:0]         beam_tone;
  logic [4:0]         beam_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_done <= 1'b0;
    end else begin
      beam_done <= power_valid && power_subarray == 2'(SUBARRAYS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      beam_sum <= (power_subarray == '0) ? power : add_saturated(beam_sum, power);
    end
    beam_index <= power_beam;
    beam_tone <= power_tone;
    beam_bin <= power_bin;
  end

  // beam pairs, even beam in the low half of the map word
  logic               pair_issue;
  logic               pair_read;
  logic [POWER_W-1:0] even_sum;
  logic [63:0]        pair_sum;
  logic [7:0]         pair_addr;
  logic               pair_first_tone;
  logic               pair_last;

  assign pair_issue = beam_done && beam_index[0];
  assign pair_read = pair_issue && beam_tone != '0;

  always_ff @(posedge clk) begin
    if (beam_done && !beam_index[0]) begin
      even_sum <= beam_sum;
    end
    if (pair_issue) begin
      pair_sum <= {beam_sum, even_sum};
      pair_addr <= {beam_bin, beam_index[3:1]};
      pair_first_tone <= beam_tone == '0;
      pair_last <= beam_tone == 4'(TONES - 1) && beam_bin == 5'(BINS - 1) && beam_index == 4'(BEAMS - 1);
    end
  end

  // read-modify-write, map read on the pins, in the macro, in staging
  // Pairs are at least six cycles apart and a write follows its read by three cycles. A read
  // therefore never meets the write of the pair before it.
  logic rmw_pins;
  logic rmw_macro;
  logic rmw_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_pins <= 1'b0;
      rmw_macro <= 1'b0;
      rmw_stage <= 1'b0;
    end else begin
      rmw_pins <= pair_issue;
      rmw_macro <= rmw_pins;
      rmw_stage <= rmw_macro;
    end
  end

  logic [63:0] map_stage;
  logic [63:0] map_word;

  always_ff @(posedge clk) begin
    map_stage <= rd_data;
  end

  assign map_word[31:0] = pair_first_tone ? pair_sum[31:0] : add_saturated(map_stage[31:0], pair_sum[31:0]);
  assign map_word[63:32] = pair_first_tone ? pair_sum[63:32] : add_saturated(map_stage[63:32], pair_sum[63:32]);

  // map pin registers, shared with the CFAR read
  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [63:0] map_wdata;
  logic        map_write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_ce <= 1'b0;
      map_we <= 1'b0;
      map_write_last <= 1'b0;
      map_done <= 1'b0;
    end else begin
      map_ce <= rmw_stage || pair_read || rd_req;
      map_we <= rmw_stage;
      map_write_last <= rmw_stage && pair_last;
      map_done <= map_write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_stage) begin
      map_addr <= pair_addr;
    end else if (pair_read) begin
      map_addr <= {beam_bin, beam_index[3:1]};
    end else begin
      map_addr <= rd_addr;
    end
    map_wdata <= map_word;
  end

  ade_sram_256x64 u_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (rd_data)
  );

  // map ownership, from the first beam result of tone 0 to map_done
  logic map_owned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_owned <= 1'b0;
    end else if (beam_result && res_tag.tone == '0) begin
      map_owned <= 1'b1;
    end else if (map_done) begin
      map_owned <= 1'b0;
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

  a_map_shared : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    rd_req |-> !map_owned && !rmw_stage && !pair_read
  );

  a_queue_drained : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    beam_result |-> (queue_en >> 1) == '0
  );

  // a pair holds its address and sums until its write reaches the pins
  a_pair_spacing : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    pair_issue |-> !rmw_pins && !rmw_macro && !rmw_stage
  );

  // A pair owes the write of its word from the cycle after its read slot at the pins until the
  // write is at the pins. No read of that word may reach the pins meanwhile.
  logic [255:0] write_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_owed <= '0;
    end else begin
      if (map_ce && map_we) begin
        write_owed[map_addr] <= 1'b0;
      end
      if (rmw_pins) begin
        write_owed[pair_addr] <= 1'b1;
      end
    end
  end

  a_map_order : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    map_ce && !map_we |-> !write_owed[map_addr]
  );
`endif

endmodule
