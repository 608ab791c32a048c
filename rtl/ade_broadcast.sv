module ade_broadcast
  import ade_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  command_t          cmd_in,
  input  logic [WORD_W-1:0] ct_word,
  input  logic [WORD_W-1:0] ds_word,
  output logic [WORD_W-1:0] bc_word,
  output command_t          bc_cmd
);

  // command pipeline beside the read
  command_t stage0_cmd;
  command_t stage1_cmd;
  command_t stage2_cmd;

  always_ff @(posedge clk) begin
    stage0_cmd <= cmd_in;
    stage1_cmd <= stage0_cmd;
    stage2_cmd <= stage1_cmd;
    bc_cmd <= stage2_cmd;
    if (!rst_n) begin
      stage0_cmd.valid <= 1'b0;
      stage1_cmd.valid <= 1'b0;
      stage2_cmd.valid <= 1'b0;
      bc_cmd.valid <= 1'b0;
    end
  end

  // broadcast stage
  // A beam pass loads the Doppler word on the first step of a bin and holds it for the rest.
  logic word_load;
  logic word_clk;

  assign word_load = stage2_cmd.valid & stage2_cmd.load;

  ade_clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_load),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bc_word <= stage2_cmd.src ? ds_word : ct_word;
  end

`ifndef SYNTHESIS
  // checks wait until reset has acted and for their look-back after it
  logic checks_on;

  ade_check_start #(
    .LOOKBACK (BROADCAST_CYCLES)
  ) u_check_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // fixed latency, read request to lane operand register
  // The lane loads its operand register from this stage on the next edge, so the stage-3 command
  // of cycle n+4 belongs to the read presented in cycle n.
  a_step_arrives : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    $past(cmd_in.valid, BROADCAST_CYCLES) |-> bc_cmd == $past(cmd_in, BROADCAST_CYCLES)
  );

  // an empty step of a stall reaches the lanes as one
  a_stall_arrives : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    !$past(cmd_in.valid, BROADCAST_CYCLES) |-> !bc_cmd.valid
  );
`endif

endmodule
