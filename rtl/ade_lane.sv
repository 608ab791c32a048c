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

  // stage numbers
  // The fast grade registers the products in two stages, which moves every later stage up by one.
  // Register names and labels keep the stage numbers of the 1.12 GHz grade.
  localparam int PRODUCT_STAGE = 4 + LANE_PRODUCT_STAGES;
  localparam int SUM_STAGE = PRODUCT_STAGE + 1;
  localparam int ACC_STAGE = SUM_STAGE + 1;

  // step control, indexed by stage
  logic [RESULT_STAGE-1:4] step_valid;
  logic [SUM_STAGE:4]      step_first;
  logic [RESULT_STAGE-1:4] step_last;
  logic [RESULT_STAGE-1:4] step_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= '0;
      step_first <= '0;
      step_last <= '0;
      step_enable <= '0;
      res_valid <= 1'b0;
      res_en <= 1'b0;
    end else begin
      step_valid <= {step_valid[RESULT_STAGE-2:4], valid};
      step_first <= {step_first[SUM_STAGE-1:4], first};
      step_last <= {step_last[RESULT_STAGE-2:4], last};
      step_enable <= {step_enable[RESULT_STAGE-2:4], enable};
      res_valid <= step_valid[RESULT_STAGE-1] & step_last[RESULT_STAGE-1];
      res_en <= step_enable[RESULT_STAGE-1];
    end
  end

  // stage clock gates
  logic [RESULT_STAGE:4] stage_load;
  logic [RESULT_STAGE:4] stage_clk;

  assign stage_load[4] = valid & enable;
  for (genvar stage = 5; stage < RESULT_STAGE; stage++) begin : g_load
    assign stage_load[stage] = step_valid[stage-1] & step_enable[stage-1];
  end
  assign stage_load[RESULT_STAGE] = step_valid[RESULT_STAGE-1] & step_enable[RESULT_STAGE-1] & step_last[RESULT_STAGE-1];

  for (genvar stage = 4; stage <= RESULT_STAGE; stage++) begin : g_gate
    ade_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_load[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // The result register loads only when the last step of an enabled result
  // reaches it, and holds its value in every other functional cycle, where its
  // clock gate is shut.
  a_result_held : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    !stage_load[RESULT_STAGE] |=> res_data === $past(res_data) && tag_out === $past(tag_out)
  );
`endif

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

  // stage 5, products
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;

  logic [4:0] step5_shift;
  tag_t       step5_tag;

  if (LANE_PRODUCT_STAGES == 1) begin : g_product
    always_ff @(posedge stage_clk[4]) begin
      {sample_q, sample_i} <= word[{antenna, 5'd0} +: 2*SAMPLE_W];
      weight_i <= table_i;
      weight_q <= table_q;
      step4_shift <= shift;
      step4_tag <= tag_in;
    end

    always_ff @(posedge stage_clk[5]) begin
      product_ii <= sample_i * weight_i;
      product_qq <= sample_q * weight_q;
      product_iq <= sample_i * weight_q;
      product_qi <= sample_q * weight_i;
      step5_shift <= step4_shift;
      step5_tag <= step4_tag;
    end
  end else begin : g_product
    // The coefficients are recoded into radix-4 digits before stage 4, so that stage 5 holds only
    // the digit selects and four levels of full adders, and keeps each product in carry-save form.
    // The carry-propagate adds follow in the second product stage.
    localparam int DIGITS = COEF_W / 2;

    // digits lowest first, each {negative, two, one}
    function automatic logic [3*DIGITS-1:0] recode(input logic [COEF_W-1:0] weight);
      logic [COEF_W:0]     bits;
      logic [3*DIGITS-1:0] digits;
      bits = {weight, 1'b0};
      for (int k = 0; k < DIGITS; k++) begin
        logic [2:0] triple;
        triple = bits[2*k +: 3];
        digits[3*k] = triple[1] ^ triple[0];
        digits[3*k+1] = triple == 3'b011 || triple == 3'b100;
        digits[3*k+2] = triple[2] && !(triple[1] && triple[0]);
      end
      return digits;
    endfunction

    function automatic void add3(
      input  logic [PRODUCT_W-1:0] a,
      input  logic [PRODUCT_W-1:0] b,
      input  logic [PRODUCT_W-1:0] c,
      output logic [PRODUCT_W-1:0] sum,
      output logic [PRODUCT_W-1:0] carry
    );
      sum = a ^ b ^ c;
      carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // A negative digit inverts its row, and an extra row adds the ones that complete the two's
    // complements.
    function automatic void multiply(
      input  logic signed [SAMPLE_W-1:0] sample,
      input  logic [3*DIGITS-1:0]        digits,
      output logic [PRODUCT_W-1:0]       sum,
      output logic [PRODUCT_W-1:0]       carry
    );
      logic [PRODUCT_W-1:0] rows [DIGITS+1];
      logic [PRODUCT_W-1:0] sum_a;
      logic [PRODUCT_W-1:0] carry_a;
      logic [PRODUCT_W-1:0] sum_b;
      logic [PRODUCT_W-1:0] carry_b;
      logic [PRODUCT_W-1:0] sum_c;
      logic [PRODUCT_W-1:0] carry_c;
      logic [PRODUCT_W-1:0] sum_d;
      logic [PRODUCT_W-1:0] carry_d;
      rows[DIGITS] = '0;
      for (int k = 0; k < DIGITS; k++) begin
        logic signed [SAMPLE_W:0] magnitude;
        magnitude = digits[3*k] ? (SAMPLE_W+1)'(sample) : digits[3*k+1] ? {sample, 1'b0} : '0;
        rows[k] = (digits[3*k+2] ? ~PRODUCT_W'(magnitude) : PRODUCT_W'(magnitude)) << (2*k);
        rows[DIGITS][2*k] = digits[3*k+2];
      end
      add3(rows[0], rows[1], rows[2], sum_a, carry_a);
      add3(rows[3], rows[4], rows[5], sum_b, carry_b);
      add3(sum_a, carry_a, sum_b, sum_c, carry_c);
      add3(sum_c, carry_c, carry_b, sum_d, carry_d);
      add3(sum_d, carry_d, rows[DIGITS], sum, carry);
    endfunction

    logic [3*DIGITS-1:0] digits_i;
    logic [3*DIGITS-1:0] digits_q;

    always_ff @(posedge stage_clk[4]) begin
      {sample_q, sample_i} <= word[{antenna, 5'd0} +: 2*SAMPLE_W];
      digits_i <= recode(table_i);
      digits_q <= recode(table_q);
      step4_shift <= shift;
      step4_tag <= tag_in;
    end

    logic [PRODUCT_W-1:0] tree_ii_sum;
    logic [PRODUCT_W-1:0] tree_ii_carry;
    logic [PRODUCT_W-1:0] tree_qq_sum;
    logic [PRODUCT_W-1:0] tree_qq_carry;
    logic [PRODUCT_W-1:0] tree_iq_sum;
    logic [PRODUCT_W-1:0] tree_iq_carry;
    logic [PRODUCT_W-1:0] tree_qi_sum;
    logic [PRODUCT_W-1:0] tree_qi_carry;

    always_comb begin
      multiply(sample_i, digits_i, tree_ii_sum, tree_ii_carry);
      multiply(sample_q, digits_q, tree_qq_sum, tree_qq_carry);
      multiply(sample_i, digits_q, tree_iq_sum, tree_iq_carry);
      multiply(sample_q, digits_i, tree_qi_sum, tree_qi_carry);
    end

    // bit 0 of every carry is zero
    logic [PRODUCT_W-1:0] partial_ii_sum;
    logic [PRODUCT_W-1:1] partial_ii_carry;
    logic [PRODUCT_W-1:0] partial_qq_sum;
    logic [PRODUCT_W-1:1] partial_qq_carry;
    logic [PRODUCT_W-1:0] partial_iq_sum;
    logic [PRODUCT_W-1:1] partial_iq_carry;
    logic [PRODUCT_W-1:0] partial_qi_sum;
    logic [PRODUCT_W-1:1] partial_qi_carry;

    logic [4:0] partial_shift;
    tag_t       partial_tag;

    always_ff @(posedge stage_clk[5]) begin
      partial_ii_sum <= tree_ii_sum;
      partial_ii_carry <= tree_ii_carry[PRODUCT_W-1:1];
      partial_qq_sum <= tree_qq_sum;
      partial_qq_carry <= tree_qq_carry[PRODUCT_W-1:1];
      partial_iq_sum <= tree_iq_sum;
      partial_iq_carry <= tree_iq_carry[PRODUCT_W-1:1];
      partial_qi_sum <= tree_qi_sum;
      partial_qi_carry <= tree_qi_carry[PRODUCT_W-1:1];
      partial_shift <= step4_shift;
      partial_tag <= step4_tag;
    end

    always_ff @(posedge stage_clk[PRODUCT_STAGE]) begin
      product_ii <= partial_ii_sum + {partial_ii_carry, 1'b0};
      product_qq <= partial_qq_sum + {partial_qq_carry, 1'b0};
      product_iq <= partial_iq_sum + {partial_iq_carry, 1'b0};
      product_qi <= partial_qi_sum + {partial_qi_carry, 1'b0};
      step5_shift <= partial_shift;
      step5_tag <= partial_tag;
    end
  end

  // stage 6, real and imaginary sums
  logic signed [PRODUCT_W:0] sum_i;
  logic signed [PRODUCT_W:0] sum_q;

  logic [4:0] step6_shift;
  tag_t       step6_tag;

  always_ff @(posedge stage_clk[SUM_STAGE]) begin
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

  assign augend_i = step_first[SUM_STAGE] ? round_half : acc_i;
  assign augend_q = step_first[SUM_STAGE] ? round_half : acc_q;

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

  always_ff @(posedge stage_clk[ACC_STAGE]) begin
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

  always_ff @(posedge stage_clk[RESULT_STAGE]) begin
    res_data <= {saturate(scaled_q), saturate(scaled_i)};
    tag_out <= step7_tag;
  end

endmodule
