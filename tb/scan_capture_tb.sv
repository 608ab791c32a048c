module scan_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int LONGEST = 2048;
  localparam realtime HALF_PERIOD = 5.0;

  typedef enum bit [1:0] {COMPARED, MASKED, PREDICTED, UNREFERENCED} place_kind_t;

  // capture mode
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

  // reference: the synthesized netlist, without scan, on the same inputs
  wire         reference_csi_tready;
  wire         reference_det_tvalid;
  wire  [63:0] reference_det_tdata;
  wire         reference_det_tlast;
  wire         reference_ring_out_valid;
  wire  [47:0] reference_ring_out_data;
  wire  [8:0]  reference_scan_out;

  albion_ade_reference reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .csi_tvalid     (csi_tvalid),
    .csi_tready     (reference_csi_tready),
    .csi_tdata      (csi_tdata),
    .csi_tlast      (csi_tlast),
    .det_tvalid     (reference_det_tvalid),
    .det_tready     (det_tready),
    .det_tdata      (reference_det_tdata),
    .det_tlast      (reference_det_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (reference_ring_out_valid),
    .ring_out_data  (reference_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // Most core flops sit behind clock gates, whose enables depend on the
  // loaded state, so the core clock gets more patterns than the ring.
  int          patterns[2] = '{8, 2};
  int          lengths[CHAINS];
  bit          ring_chain[CHAINS];
  int          longest;
  string       names[CHAINS][LONGEST];
  place_kind_t kinds[CHAINS][LONGEST];
  logic        spare_next[CHAINS][LONGEST];

  // chain contents, as the QN value of each flop
  logic        loaded[CHAINS][LONGEST];
  logic        loading[CHAINS][LONGEST];
  logic        expected[CHAINS][LONGEST];
  logic        clocked[CHAINS][LONGEST];
  logic        next_state[CHAINS][LONGEST];
  bit          exercised[CHAINS][LONGEST];

  int          compared[CHAINS];
  int          masked[CHAINS];
  int          predicted[CHAINS];
  int          unreferenced[CHAINS];
  int          wrong[CHAINS];
  int          unknown[CHAINS];
  int          shadow_unknown[CHAINS];
  int          flushed[CHAINS];
  int          errors;

  `include "reference.svh"

  // chain lengths and places
  initial begin
    read_places();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1
          || lengths[chain] > LONGEST) begin
        $fatal(1, "capture: no +length_%0d up to %0d", chain, LONGEST);
      end
      if (!$value$plusargs($sformatf("ring_%0d=%%d", chain), ring_chain[chain])) begin
        $fatal(1, "capture: no +ring_%0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    void'($value$plusargs("clk_patterns=%d", patterns[0]));
    void'($value$plusargs("ring_patterns=%d", patterns[1]));
  end

  // one shift cycle on both clocks
  task automatic shift_cycle();
    #HALF_PERIOD;
    clk = 1'b1;
    ring_clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Shift the new state in while the last one comes out. The bit that enters
  // at cycle k ends in position longest - 1 - k, and each flop inverts it once.
  // Before cycle k a chain of length L shows its position L - 1 - k, inverted
  // k times. In the flush every place is compared with what went in.
  task automatic shift(input bit compare, input bit flush);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < lengths[chain]; position++) begin
        loading[chain][position] = 1'($urandom);
      end
    end
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        place_kind_t kind;
        logic seen;
        logic want;

        position = lengths[chain] - 1 - cycle;
        if (compare && position >= 0) begin
          kind = flush ? COMPARED : kinds[chain][position];
          seen = scan_out[chain] ^ cycle[0];
          want = expected[chain][position];
          flushed[chain] += flush;
          if (kind == MASKED) begin
            shadow_unknown[chain] += $isunknown(seen);
          end else if ($isunknown(seen) || (kind != UNREFERENCED && $isunknown(want))) begin
            unknown[chain]++;
            if (unknown[chain] <= 3) begin
              $error("capture: chain %0d position %0d (%s) came out %b, expected %b", chain, position,
                     names[chain][position], seen, want);
            end
          end else if (kind != UNREFERENCED && seen !== want) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $error("capture: chain %0d position %0d (%s) came out %b, expected %b", chain, position,
                     names[chain][position], seen, want);
            end
          end
        end

        position = longest - 1 - cycle;
        scan_in[chain] = position < lengths[chain] ? loading[chain][position] ^ !position[0] : 1'b0;
      end
      shift_cycle();
    end
    loaded = loading;
  endtask

  // One capture edge on one clock, the other stopped, with random inputs.
  // The reference's flops are held at the loaded state over the edge. Those
  // that saw a clock edge then show their next state, the others keep it.
  task automatic capture(input bit ring, input bit reset, output int clocks, output int changed);
    csi_tvalid = 1'($urandom);
    csi_tdata = $urandom;
    csi_tlast = 1'($urandom);
    det_tready = 1'($urandom);
    ring_in_valid = 1'($urandom);
    ring_in_data = {16'($urandom), $urandom};
    rst_n = !(reset && !ring);
    ring_rst_n = !(reset && ring);
    #HALF_PERIOD;
    scan_en = 1'b0;
    reference_force();
    #HALF_PERIOD;
    if (ring) begin
      ring_clk = 1'b1;
    end else begin
      clk = 1'b1;
    end
    #(HALF_PERIOD / 2);
    reference_sample_clocks();
    reference_release();
    #(HALF_PERIOD / 4);
    reference_read();
    #(HALF_PERIOD / 4);
    clk = 1'b0;
    ring_clk = 1'b0;
    #HALF_PERIOD;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    clocks = 0;
    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < lengths[chain]; position++) begin
        case (kinds[chain][position])
          PREDICTED: expected[chain][position] = ring_chain[chain] == ring ? spare_next[chain][position]
                                                                            : loaded[chain][position];
          COMPARED: expected[chain][position] = clocked[chain][position] === 1'b1 ? next_state[chain][position]
                                              : clocked[chain][position] === 1'b0 ? loaded[chain][position] : 1'bx;
          default: expected[chain][position] = 1'bx;
        endcase
        changed += kinds[chain][position] inside {COMPARED, PREDICTED}
                   && expected[chain][position] !== loaded[chain][position];
        if (kinds[chain][position] == COMPARED && clocked[chain][position] === 1'b1) begin
          clocks++;
          exercised[chain][position] = 1'b1;
        end
      end
    end
  endtask

  initial begin
    int clocks;
    int changed;
    int idle;
    int captures;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < lengths[chain]; position++) begin
        compared[chain] += kinds[chain][position] == COMPARED;
        masked[chain] += kinds[chain][position] == MASKED;
        predicted[chain] += kinds[chain][position] == PREDICTED;
        unreferenced[chain] += kinds[chain][position] == UNREFERENCED;
      end
    end

    // load, capture, and unload while the next state loads
    shift(1'b0, 1'b0);
    for (int ring = 0; ring < 2; ring++) begin
      for (int pattern = 0; pattern < patterns[ring]; pattern++) begin
        bit reset;

        reset = pattern == 1;
        capture(ring[0], reset, clocks, changed);
        captures++;
        $display("capture: pattern %0d on %s%s, %0d compared flops clocked, %0d flops changed", captures,
                 ring ? "ring_clk" : "clk", reset ? (ring ? " with ring_rst_n asserted" : " with rst_n asserted") : "",
                 clocks, changed);
        shift(1'b1, 1'b0);
      end
    end

    // the last load unloaded as it went in, every place of every chain
    expected = loaded;
    shift(1'b1, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int never;

      never = 0;
      for (int position = 0; position < lengths[chain]; position++) begin
        never += kinds[chain][position] == COMPARED && !exercised[chain][position];
      end
      idle += never;
      $display("capture: chain %0d on %s, %0d flops, %0d compared (%0d never clocked), %0d masked (%0d bits unknown), %0d spares, %0d unreferenced, %0d wrong, %0d unknown, %0d flushed",
               chain, ring_chain[chain] ? "ring_clk" : "clk", lengths[chain], compared[chain], never, masked[chain],
               shadow_unknown[chain], predicted[chain], unreferenced[chain], wrong[chain], unknown[chain],
               flushed[chain]);
      if (wrong[chain] > 0 || unknown[chain] > 0 || flushed[chain] != lengths[chain]) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("capture: pass, %0d patterns, %0d bits compared, %0d compared flops never clocked, %0d flops masked as the memory shadow, %0d unreferenced",
               captures, captures * (compared.sum() + predicted.sum()), idle, masked.sum(), unreferenced.sum());
    end else begin
      $error("capture: FAIL, %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
