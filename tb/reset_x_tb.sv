module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // idle inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        csi_tvalid = 1'b0;
  wire         csi_tready;
  logic [31:0] csi_tdata = '0;
  logic        csi_tlast = 1'b0;
  wire         det_tvalid;
  logic        det_tready = 1'b1;
  wire  [63:0] det_tdata;
  wire         det_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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

  // clocks
  // The ring clock is offset by 3.1 ns, so that its edges stay clear of those
  // of clk and of the reset inputs.
  localparam realtime CORE_HALF = 0.446;
  localparam realtime RING_HALF = 5.0;

  always #CORE_HALF clk = ~clk;

  initial begin
    #3.1;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // checks
  // Each domain is checked on every falling edge of its own clock, from the
  // third rising edge after its reset falls until the end of the run.
  bit core_armed;
  bit ring_armed;
  int core_samples;
  int ring_samples;
  int failures;

  task automatic report(string name, logic value, string domain);
    failures++;
    if (failures <= 20) begin
      $error("%s is %b at %t, %s domain", name, value, $realtime, domain);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(csi_tready)) report("csi_tready", csi_tready, "core");
      if ($isunknown(det_tvalid)) report("det_tvalid", det_tvalid, "core");
      if ($isunknown(det_tlast)) report("det_tlast", det_tlast, "core");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid, "ring");
    end
  end

  // reset sequence
  // Both resets fall together after a few cycles from an unknown state and are
  // held for the specified minimum of 40 ns.
  localparam realtime RESET_FALL = 25.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime RUN_END = 300.0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #RESET_FALL;
    $display("reset-x: before reset csi_tready %b det_tvalid %b det_tlast %b ring_out_valid %b",
             csi_tready, det_tvalid, det_tlast, ring_out_valid);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  initial begin
    wait (!rst_n);
    repeat (3) @(posedge clk);
    core_armed = 1'b1;
    $display("reset-x: core reset acted at %t", $realtime);
  end

  initial begin
    wait (!ring_rst_n);
    repeat (3) @(posedge ring_clk);
    ring_armed = 1'b1;
    $display("reset-x: ring reset acted at %t", $realtime);
  end

  initial begin
    #RUN_END;
    if (core_samples < 100 || ring_samples < 10) begin
      $error("too few samples: %0d core, %0d ring", core_samples, ring_samples);
      failures++;
    end
    $display("reset-x: %0d core and %0d ring samples, csi_tready %b det_tvalid %b det_tlast %b ring_out_valid %b at the end",
             core_samples, ring_samples, csi_tready, det_tvalid, det_tlast, ring_out_valid);
    if (failures == 0) begin
      $display("reset-x: pass, no control output unknown after reset");
    end else begin
      $error("reset-x: FAIL, %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
