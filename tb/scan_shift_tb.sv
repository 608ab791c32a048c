module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int COMPARED = 64;
  localparam realtime HALF_PERIOD = 5.0;

  // shift mode
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        csi_tvalid = 1'b0;
  wire         csi_tready;
  logic [31:0] csi_tdata = '0;
  logic        csi_tlast = 1'b0;
  wire         det_tvalid;
  logic        det_tready = 1'b0;
  wire  [63:0] det_tdata;
  wire         det_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  albion_ade dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .csi_tvalid     (csi_tvalid),
    .csi_tready     (csi_tready),
    .csi_tdata      (csi_tdata),
    .csi_tlast      (csi_tlast),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .det_tdata      (det_tdata),
    .det_tlast      (det_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at 10 ns, in phase
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  int     lengths[CHAINS];
  bit     inverted[CHAINS];
  bit     sent[CHAINS][$];
  int     compared[CHAINS];
  int     failures[CHAINS];
  int     longest;
  int     errors;
  logic [31:0] patterns[CHAINS];

  // chain lengths and inversion
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan: no +length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "scan: no +inverted_%0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      patterns[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
  end

  // shift
  // A new pseudo-random bit enters each chain after every falling edge. After
  // the rising edge k, the last flop of a chain of length L holds bit k - L.
  initial begin
    #1;
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        patterns[chain] = {patterns[chain][30:0], 1'b0} ^ (patterns[chain][31] ? 32'h04c11db7 : 32'h0);
        sent[chain].push_back(patterns[chain][0]);
        scan_in[chain] = patterns[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle + 1 - lengths[chain];
        if (index < 0) begin
          continue;
        end
        expected = sent[chain][index] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          failures[chain]++;
          if (failures[chain] <= 3) begin
            $error("scan: chain %0d bit %0d came out %b, expected %b", chain, index, scan_out[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops%s, %0d bits compared, %0d wrong", chain, lengths[chain],
               inverted[chain] ? " inverting" : "", compared[chain], failures[chain]);
      if (failures[chain] > 0 || compared[chain] < COMPARED) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan: pass, every chain shifts its full length");
    end else begin
      $error("scan: FAIL, %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
