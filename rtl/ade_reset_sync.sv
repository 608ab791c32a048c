module ade_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] clear_stage;
  logic [1:0] hold_stage;

  // asynchronously cleared pair, kept out of the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      clear_stage <= 2'b00;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // two plain flops follow so that assertion, like release, reaches every
  // control register on one clock edge
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], clear_stage[1]};
  end

  assign rst_out_n = test_mode ? rst_in_n : hold_stage[1];

endmodule
