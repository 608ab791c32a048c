module ade_lane
  import ade_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [WORD_W-1:0] word,
  input  logic              valid,
  input  logic              first,
  input  logic              last,
  input  logic [4:0]        shift,
  input  logic              enable,
  input  logic [2:0]        antenna,
  input  logic [4:0]        coef,
  input  tag_t              tag_in,
  output logic              res_valid,
  output logic              res_en,
  output logic [31:0]       res_data,
  output tag_t              tag_out
);

  localparam int PRODUCT_W = SAMPLE_W + COEF_W;

  // step control, indexed by stage
  logic [7:4] step_valid;
  logic [6:4] step_first;
  logic [7:4] step_last;
  logic [7:4] step_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= '0;
      step_first <= '0;
      step_last <= '0;
      step_enable <= '0;
      res_valid <= 1'b0;
      res_en <= 1'b0;
    end else begin
      step_valid <= {step_valid[6:4], valid};
      step_first <= {step_first[5:4], first};
      step_last <= {step_last[6:4], last};
      step_enable <= {step_enable[6:4], enable};
      res_valid <= step_valid[7] & step_last[7];
      res_en <= step_enable[7];
    end
  end

  // stage clock gates
  logic [8:4] stage_load;
  logic [8:4] stage_clk;

  assign stage_load[4] = valid & enable;
  assign stage_load[5] = step_valid[4] & step_enable[4];
  assign stage_load[6] = step_valid[5] & step_enable[5];
  assign stage_load[7] = step_valid[6] & step_enable[6];
  assign stage_load[8] = step_valid[7] & step_enable[7] & step_last[7];

  for (genvar stage = 4; stage <= 8; stage++) begin : g_gate
    ade_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_load[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // coefficient table, W(m) = exp(-j*2*pi*m/32) at a scale of 2048 with +1.0 held at 2047
  logic signed [COEF_W-1:0] table_i;
  logic signed [COEF_W-1:0] table_q;

  always_comb begin
    case (coef)
      5'd0:  begin table_i =  12'sd2047; table_q =  12'sd0;    end
      5'd1:  begin table_i =  12'sd2009; table_q = -12'sd400;  end
      5'd2:  begin table_i =  12'sd1892; table_q = -12'sd784;  end
      5'd3:  begin table_i =  12'sd1703; table_q = -12'sd1138; end
      5'd4:  begin table_i =  12'sd1448; table_q = -12'sd1448; end
      5'd5:  begin table_i =  12'sd1138; table_q = -12'sd1703; end
      5'd6:  begin table_i =  12'sd784;  table_q = -12'sd1892; end
      5'd7:  begin table_i =  12'sd400;  table_q = -12'sd2009; end
      5'd8:  begin table_i =  12'sd0;    table_q = -12'sd2048; end
      5'd9:  begin table_i = -12'sd400;  table_q = -12'sd2009; end
      5'd10: begin table_i = -12'sd784;  table_q = -12'sd1892; end
      5'd11: begin table_i = -12'sd1138; table_q = -12'sd1703; end
      5'd12: begin table_i = -12'sd1448; table_q = -12'sd1448; end
      5'd13: begin table_i = -12'sd1703; table_q = -12'sd1138; end
      5'd14: begin table_i = -12'sd1892; table_q = -12'sd784;  end
      5'd15: begin table_i = -12'sd2009; table_q = -12'sd400;  end
      5'd16: begin table_i = -12'sd2048; table_q =  12'sd0;    end
      5'd17: begin table_i = -12'sd2009; table_q =  12'sd400;  end
      5'd18: begin table_i = -12'sd1892; table_q =  12'sd784;  end
      5'd19: begin table_i = -12'sd1703; table_q =  12'sd1138; end
      5'd20: begin table_i = -12'sd1448; table_q =  12'sd1448; end
      5'd21: begin table_i = -12'sd1138; table_q =  12'sd1703; end
      5'd22: begin table_i = -12'sd784;  table_q =  12'sd1892; end
      5'd23: begin table_i = -12'sd400;  table_q =  12'sd2009; end
      5'd24: begin table_i =  12'sd0;    table_q =  12'sd2047; end
      5'd25: begin table_i =  12'sd400;  table_q =  12'sd2009; end
      5'd26: begin table_i =  12'sd784;  table_q =  12'sd1892; end
      5'd27: begin table_i =  12'sd1138; table_q =  12'sd1703; end
      5'd28: begin table_i =  12'sd1448; table_q =  12'sd1448; end
      5'd29: begin table_i =  12'sd1703; table_q =  12'sd1138; end
      5'd30: begin table_i =  12'sd1892; table_q =  12'sd784;  end
      5'd31: begin table_i =  12'sd2009; table_q =  12'sd400;  end
    endcase
  end

  // stage 4, operand and coefficient
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;
  logic signed [COEF_W-1:0]   weight_i;
  logic signed [COEF_W-1:0]   weight_q;

  logic [4:0] step4_shift;
  tag_t       step4_tag;

  always_ff @(posedge stage_clk[4]) begin
    {sample_q, sample_i} <= word[{antenna, 5'd0} +: 2*SAMPLE_W];
    weight_i <= table_i;
    weight_q <= table_q;
    step4_shift <= shift;
    step4_tag <= tag_in;
  end

  // stage 5, products
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;

  logic [4:0] step5_shift;
  tag_t       step5_tag;

  always_ff @(posedge stage_clk[5]) begin
    product_ii <= sample_i * weight_i;
    product_qq <= sample_q * weight_q;
    product_iq <= sample_i * weight_q;
    product_qi <= sample_q * weight_i;
    step5_shift <= step4_shift;
    step5_tag <= step4_tag;
  end

  // stage 6, real and imaginary sums
  logic signed [PRODUCT_W:0] sum_i;
  logic signed [PRODUCT_W:0] sum_q;

  logic [4:0] step6_shift;
  tag_t       step6_tag;

  always_ff @(posedge stage_clk[6]) begin
    sum_i <= product_ii - product_qq;
    sum_q <= product_iq + product_qi;
    step6_shift <= step5_shift;
    step6_tag <= step5_tag;
  end

  // stage 7, accumulators
  // The first step of a group loads the rounding half (2^(shift-1)) in place of zero, so the
  // result stage only shifts and saturates.
  logic [ACC_W-1:0] round_half;
  logic [ACC_W-1:0] acc_i;
  logic [ACC_W-1:0] acc_q;
  logic [ACC_W-1:0] augend_i;
  logic [ACC_W-1:0] augend_q;
  logic [ACC_W-1:0] acc_i_next;
  logic [ACC_W-1:0] acc_q_next;

  assign round_half = (ACC_W'(1) << step6_shift) >> 1;

  assign augend_i = step_first[6] ? round_half : acc_i;
  assign augend_q = step_first[6] ? round_half : acc_q;

  ade_hc_adder #(.W(ACC_W)) u_add_i (
    .a   (augend_i),
    .b   (ACC_W'(sum_i)),
    .sum (acc_i_next)
  );

  ade_hc_adder #(.W(ACC_W)) u_add_q (
    .a   (augend_q),
    .b   (ACC_W'(sum_q)),
    .sum (acc_q_next)
  );

  logic [4:0] step7_shift;
  tag_t       step7_tag;

  always_ff @(posedge stage_clk[7]) begin
    acc_i <= acc_i_next;
    acc_q <= acc_q_next;
    step7_shift <= step6_shift;
    step7_tag <= step6_tag;
  end

  // stage 8, shift and saturate
  function automatic logic [SAMPLE_W-1:0] saturate(input logic [ACC_W-1:0] value);
    if (value[ACC_W-1:SAMPLE_W-1] == '0 || value[ACC_W-1:SAMPLE_W-1] == '1) begin
      return value[SAMPLE_W-1:0];
    end
    return value[ACC_W-1] ? {1'b1, {(SAMPLE_W-1){1'b0}}} : {1'b0, {(SAMPLE_W-1){1'b1}}};
  endfunction

  logic [ACC_W-1:0] scaled_i;
  logic [ACC_W-1:0] scaled_q;

  assign scaled_i = $signed(acc_i) >>> step7_shift;
  assign scaled_q = $signed(acc_q) >>> step7_shift;

  always_ff @(posedge stage_clk[8]) begin
    res_data <= {saturate(scaled_q), saturate(scaled_i)};
    tag_out <= step7_tag;
  end

endmodule
