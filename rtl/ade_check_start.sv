module ade_check_start (
  input  logic clk,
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

  assign checks_on = check_edges == 2'd3;

endmodule
