module ade_hc_adder #(
  parameter int W = 36
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic [W-1:0] sum
);

  localparam int ROWS = $clog2(W) - 1;

  logic [W-1:0] bit_generate;
  logic [W-1:0] bit_propagate;
  logic [W-1:0] generate_row [ROWS+1];
  logic [W-1:0] propagate_row [ROWS+1];
  logic [W-1:0] carry;

  // bit generate and propagate
  assign bit_generate = a & b;
  assign bit_propagate = a ^ b;

  // first row, odd bits take their even neighbour
  for (genvar i = 0; i < W; i++) begin : g_first
    if (i % 2 == 1) begin : g_odd
      assign generate_row[0][i] = bit_generate[i] | (bit_propagate[i] & bit_generate[i-1]);
      assign propagate_row[0][i] = bit_propagate[i] & bit_propagate[i-1];
    end else begin : g_even
      assign generate_row[0][i] = bit_generate[i];
      assign propagate_row[0][i] = bit_propagate[i];
    end
  end

  // sparse Kogge-Stone rows on odd bits
  for (genvar row = 1; row <= ROWS; row++) begin : g_row
    localparam int SPAN = 1 << row;
    for (genvar i = 0; i < W; i++) begin : g_bit
      if (i % 2 == 1 && i >= SPAN) begin : g_node
        assign generate_row[row][i] = generate_row[row-1][i] | (propagate_row[row-1][i] & generate_row[row-1][i-SPAN]);
        assign propagate_row[row][i] = propagate_row[row-1][i] & propagate_row[row-1][i-SPAN];
      end else begin : g_pass
        assign generate_row[row][i] = generate_row[row-1][i];
        assign propagate_row[row][i] = propagate_row[row-1][i];
      end
    end
  end

  // last row, even prefixes from the odd ones
  assign carry[0] = 1'b0;
  assign carry[1] = bit_generate[0];
  for (genvar i = 2; i < W; i++) begin : g_carry
    if (i % 2 == 0) begin : g_from_odd
      assign carry[i] = generate_row[ROWS][i-1];
    end else begin : g_from_even
      assign carry[i] = bit_generate[i-1] | (bit_propagate[i-1] & generate_row[ROWS][i-2]);
    end
  end

  assign sum = bit_propagate ^ carry;

endmodule
