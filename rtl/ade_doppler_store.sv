module ade_doppler_store
  import ade_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rd_req,
  input  logic                   rd_half,
  input  logic [4:0]             rd_bin,
  output logic [WORD_W-1:0]      rd_word,
  input  logic                   res_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  tag_t                   res_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0]       res_lane_en,
  input  logic [LANES-1:0][31:0] res_data
);

  localparam int RESULT_W = 2 * SAMPLE_W;

  // position of the group's first output, o = group * L
  // With L at most 8 the antenna 7 result of a group always belongs to the bin of its first
  // output, and lanes past it carry the first antennas of the next bin.
  logic [7:0] first_output;
  logic [2:0] first_antenna;
  logic [4:0] word_bin;

  assign first_output = 8'(res_tag.group * LANES);
  assign first_antenna = first_output[2:0];
  assign word_bin = first_output[7:3];

  // word assembly
  logic [ANTENNAS-1:0][RESULT_W-1:0] assembly;
  logic [ANTENNAS-1:0][RESULT_W-1:0] merged;
  logic [ANTENNAS-1:0][RESULT_W-1:0] complete_word;
  logic                              doppler_result;
  logic                              word_done;

  assign doppler_result = res_valid && !res_tag.pass;

  always_comb begin
    merged = assembly;
    word_done = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] antenna;
      antenna = {1'b0, first_antenna} + 4'(lane);
      if (res_lane_en[lane]) begin
        merged[antenna[2:0]] = res_data[lane];
        if (antenna == 4'(ANTENNAS - 1)) begin
          word_done = doppler_result;
        end
      end
    end
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      complete_word[antenna] = (3'(antenna) >= first_antenna) ? merged[antenna] : assembly[antenna];
    end
  end

  always_ff @(posedge clk) begin
    if (doppler_result) begin
      assembly <= merged;
    end
  end

  // macro pin registers
  logic              store_ce;
  logic              store_we;
  logic [5:0]        store_addr;
  logic [WORD_W-1:0] store_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
    end else begin
      store_ce <= word_done || rd_req;
      store_we <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    store_addr <= word_done ? {res_tag.tone[0], word_bin} : {rd_half, rd_bin};
    if (word_done) begin
      store_wdata <= complete_word;
    end
  end

  logic [WORD_W-1:0] store_rdata;

  ade_sram_64x256 u_doppler (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // read staging
  logic [WORD_W-1:0] read_stage;

  always_ff @(posedge clk) begin
    read_stage <= store_rdata;
  end

  assign rd_word = read_stage;

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // no read meets a write
  a_read_meets_write : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    word_done |-> !rd_req
  );

  // no read before the last write of a Doppler pass
  // Words complete in bin order, so a pass is written once its bin 31 word is.
  logic pass_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_written <= 1'b1;
    end else if (word_done) begin
      pass_written <= word_bin == 5'(BINS - 1);
    end
  end

  a_read_after_pass : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    rd_req |-> pass_written
  );
`endif

endmodule
