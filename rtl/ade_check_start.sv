module ade_check_start #(
  parameter int LOOKBACK = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic checks_on
);

  // The synchronized reset is unknown until its synchronizer has clocked, so the
  // assertions are held off until the count of edges from time zero reaches three.
  // The count starts at zero, also from a random start state. Only code under
  // ifndef SYNTHESIS instantiates this module, so synthesis builds nothing from it.
  logic [1:0] check_edges = '0;

  always @(posedge clk) begin
    if (check_edges != 2'd3) begin
      check_edges <= check_edges + 2'd1;
    end
  end

  // A reset may last a single edge, as in a scan capture with rst_n low, and
  // then clears a pipeline whose older contents a check would look back to.
  // The checks therefore wait after every reset until their look-back lies
  // wholly after its release. The count runs one edge past the look-back,
  // because a simulator may read the disable condition after the edge's
  // updates rather than before them.
  int unsigned edges_out_of_reset = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_out_of_reset <= 0;
    end else if (edges_out_of_reset <= LOOKBACK) begin
      edges_out_of_reset <= edges_out_of_reset + 1;
    end
  end

  assign checks_on = check_edges == 2'd3 && edges_out_of_reset > LOOKBACK;

endmodule
