module reset_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ports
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

  // ring map
  localparam logic [5:0] NODE_ID = 6'h15;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_CUBE_HOP = 8'h02;
  localparam logic [7:0] REG_SHIFTS = 8'h03;
  localparam logic [7:0] REG_CLUTTER = 8'h04;
  localparam logic [7:0] REG_CFAR = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_FRAMING = 8'h09;
  localparam logic [7:0] REG_CUBES = 8'h0A;

  // timing
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_START_NS = 3.1;
  localparam real TESTER_PERIOD_NS = 10.0;
  localparam real RESET_NS = 60.0;
  localparam real WATCHDOG_NS = 600_000.0;
  localparam longint CUBE_WAIT_CYCLES = 150_000;

  // case data
  localparam string CASE_FOLDER = "tests/reset_cases";
  localparam int STREAM_LINES = 8192;
  localparam int WINDOW_CELLS = 512;
  localparam int SET_A = 0;
  localparam int SET_B = 1;

  string       test_name = "";
  real         period_ns = 0.892857;
  int          errors = 0;
  string       first_error = "";
  int          lanes = 0;

  logic [65:0] expected [0:2*256*WINDOW_CELLS-1];
  logic [33:0] stream [0:STREAM_LINES-1];
  int          stream_length = 0;
  logic [28:0] settings [0:1];

  // reporting
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  endtask

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("%s: error: %s (at %0t)", test_name, message, $realtime);
  endfunction

  function automatic void note(string message);
    $display("%s: %s (at %0t)", test_name, message, $realtime);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_run();
  end

  // clocks
  // Each clock runs free at its functional period until the run parks it low.
  // In test mode the run drives both clocks itself.
  bit clk_free = 1'b1;
  bit clk_parked = 1'b0;
  bit ring_free = 1'b1;
  bit ring_parked = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.892857;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      if (!clk_free) begin
        clk_parked = 1'b1;
        wait (clk_free);
        clk_parked = 1'b0;
      end
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(RING_START_NS);
    forever begin
      if (!ring_free) begin
        ring_parked = 1'b1;
        wait (ring_free);
        ring_parked = 1'b0;
      end
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // edge counts
  longint core_edges = 0;
  longint ring_edges = 0;
  longint core_rise_edge = 0;
  longint ring_rise_edge = 0;

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;
  always @(posedge rst_n) core_rise_edge = core_edges;
  always @(posedge ring_rst_n) ring_rise_edge = ring_edges;

  // settings fields
  function automatic logic [31:0] field(int set, logic [7:0] address);
    case (address)
      REG_CUBE_HOP: return {26'd0, settings[set][27:22]};
      REG_SHIFTS: return {19'd0, settings[set][16:12], 3'd0, settings[set][21:17]};
      REG_CLUTTER: return {28'd0, settings[set][11:8]};
      default: return {24'd0, settings[set][7:0]};
    endcase
  endfunction

  // csi source, full rate up to source_end
  bit source_on = 1'b0;
  int source_index = 0;
  int source_end = 0;
  bit source_taken = 1'b0;

  always @(negedge clk) begin
    if (source_taken)
      source_index++;
    if (source_on && source_index < source_end) begin
      csi_tvalid = 1'b1;
      csi_tdata = stream[source_index][31:0];
      csi_tlast = stream[source_index][32];
    end else begin
      csi_tvalid = 1'b0;
      csi_tlast = 1'b0;
    end
    source_taken = csi_tvalid && csi_tready === 1'b1;
  end

  // lines up to the csi_tlast of a snapshot, counting the tail as snapshot 0, so
  // that snapshot n is commit n and the cube with tag 32 needs snapshots 1 to 32
  function automatic int snapshot_end(int snapshot);
    int seen = 0;
    for (int line = 0; line < stream_length; line++) begin
      if (stream[line][32]) begin
        if (seen == snapshot)
          return line + 1;
        seen++;
      end
    end
    return stream_length;
  endfunction

  task automatic start_stream(int last_snapshot);
    @(negedge clk);
    source_index = 0;
    source_end = snapshot_end(last_snapshot);
    source_taken = 1'b0;
    source_on = 1'b1;
  endtask

  // detection sink
  bit          det_on = 1'b0;
  logic [63:0] beat_data [$];
  logic        beat_last [$];
  int          cubes_seen = 0;
  int          cube_tag [$];
  int          cube_set [$];

  function automatic bit window_matches(int set, int tag);
    int base = (set * 256 + tag) * WINDOW_CELLS;
    int position = 0;
    for (int cell_index = 0; cell_index < WINDOW_CELLS; cell_index++) begin
      if (expected[base + cell_index][65] !== 1'b1)
        return 1'b0;
      if (expected[base + cell_index][64]) begin
        if (position >= beat_data.size() || beat_data[position] !== expected[base + cell_index][63:0])
          return 1'b0;
        if (beat_last[position] !== (position == beat_data.size() - 1))
          return 1'b0;
        position++;
      end
    end
    if (position == 0)
      return beat_data.size() == 1 && beat_data[0] === {32'd0, 8'(tag), 24'd0};
    return position == beat_data.size();
  endfunction

  function automatic void finish_cube();
    int tag = beat_data[0][31:24];
    int set = -1;
    if (window_matches(SET_A, tag))
      set = SET_A;
    else if (window_matches(SET_B, tag))
      set = SET_B;
    cubes_seen++;
    cube_tag.push_back(tag);
    cube_set.push_back(set);
    if (set < 0)
      fail($sformatf("cube %0d (tag %0d, %0d beats) matches neither set", cubes_seen, tag, beat_data.size()));
    else
      note($sformatf("cube %0d, tag %0d: %0d detections of set %s", cubes_seen, tag, beat_data.size(), set == SET_A ? "A" : "B"));
    beat_data.delete();
    beat_last.delete();
  endfunction

  always @(negedge clk) begin
    if (det_on) begin
      if ($isunknown(det_tvalid)) begin
        fail("det_tvalid unknown");
      end else if (det_tvalid && det_tready) begin
        beat_data.push_back(det_tdata);
        beat_last.push_back(det_tlast);
        if (det_tlast === 1'b1)
          finish_cube();
        else if (beat_data.size() > WINDOW_CELLS)
          fail("cube longer than its window");
      end
    end
  end

  task automatic watch_detections();
    @(negedge clk);
    beat_data.delete();
    beat_last.delete();
    cubes_seen = 0;
    cube_tag.delete();
    cube_set.delete();
    det_on = 1'b1;
  endtask

  task automatic wait_cubes(int count);
    longint limit = core_edges + CUBE_WAIT_CYCLES * count;
    wait (cubes_seen >= count || core_edges >= limit);
    if (cubes_seen < count)
      fail($sformatf("%0d cubes seen, waited for %0d", cubes_seen, count));
  endtask

  // ring access, one frame at a time
  // A frame driven after a falling edge is taken on the next rising edge and leaves on the one after.
  function automatic logic [47:0] frame(bit write, logic [7:0] address, logic [31:0] data);
    return {write, 1'b0, NODE_ID, address, data};
  endfunction

  function automatic logic [47:0] answer(logic [47:0] sent, logic [31:0] data);
    return {sent[47], 1'b1, sent[45:32], data};
  endfunction

  task automatic ring_exchange(input logic [47:0] sent, output logic [47:0] seen);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = sent;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = {16'($urandom), 32'($urandom)};
    if (ring_out_valid !== 1'b0)
      fail($sformatf("ring frame %012h sent without an input", ring_out_data));
    @(negedge ring_clk);
    seen = ring_out_data;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring frame %012h lost", sent));
      seen = 'x;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] sent = frame(1'b0, address, 32'($urandom));
    logic [47:0] seen;
    ring_exchange(sent, seen);
    if (seen[47:32] !== {2'b01, NODE_ID, address})
      fail($sformatf("read %012h answered with %012h", sent, seen));
    data = seen[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output bit accepted);
    logic [47:0] sent = frame(1'b1, address, data);
    logic [47:0] seen;
    ring_exchange(sent, seen);
    accepted = seen === answer(sent, data);
    if (!accepted && !(seen === sent && address == REG_COMMAND && data[0]))
      fail($sformatf("write %012h answered with %012h", sent, seen));
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("register %02h reads %08h, expected %08h (%s)", address, data, value, what));
  endtask

  task automatic check_id();
    logic [31:0] data;
    ring_read(REG_ID, data);
    if (data[31:16] !== 16'hADE0 || data[7:0] !== {2'b00, NODE_ID} || data[15:8] == 0 || $isunknown(data))
      fail($sformatf("ID reads %08h", data));
    lanes = data[15:8];
  endtask

  task automatic wait_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int polls, input string what);
    logic [31:0] data;
    int count = 0;
    do begin
      ring_read(address, data);
      count++;
    end while ((data & mask) !== value && count < polls);
    if ((data & mask) !== value)
      fail($sformatf("register %02h stays %08h waiting for %s", address, data, what));
  endtask

  // configuration
  task automatic write_set(int set);
    bit accepted;
    for (int address = REG_CUBE_HOP; address <= REG_CFAR; address++) begin
      ring_write(8'(address), field(set, 8'(address)), accepted);
      check_register(8'(address), field(set, 8'(address)), "shadow after a write");
    end
  endtask

  task automatic configure(int set);
    bit accepted;
    write_set(set);
    ring_write(REG_COMMAND, 32'h1, accepted);
    if (!accepted)
      fail("commit refused with the ring idle");
    wait_register(REG_STATUS, 32'h19, 32'h11, 100, "the configuration to arrive");
  endtask

  // resets
  task automatic release_resets();
    #(RESET_NS);
    @(negedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    #0.01;
    wait (ring_edges >= ring_rise_edge + 10 && core_edges >= core_rise_edge + 5);
    @(negedge ring_clk);
  endtask

  function automatic logic [31:0] shadow_reset(logic [7:0] address);
    case (address)
      REG_CUBE_HOP: return 32'h1;
      REG_SHIFTS: return 32'h0D10;
      REG_CLUTTER: return 32'h4;
      default: return 32'h10;
    endcase
  endfunction

  task automatic check_shadows_reset(string what);
    for (int address = REG_CUBE_HOP; address <= REG_CFAR; address++)
      check_register(8'(address), shadow_reset(8'(address)), what);
  endtask

  task automatic check_idle_after_reset(string what);
    check_id();
    check_register(REG_STATUS, 32'h0, what);
    check_register(REG_FRAMING, 32'h0, what);
    check_register(REG_CUBES, 32'h0, what);
    check_shadows_reset(what);
  endtask

  // case files
  task automatic load_case(output bit loaded);
    loaded = 1'b0;
    foreach (expected[index])
      expected[index] = '0;

    // bit 33 of a line and bit 28 of a set stay high where the files end
    foreach (stream[index])
      stream[index] = {1'b1, 33'd0};
    settings[0] = {1'b1, 28'd0};
    settings[1] = {1'b1, 28'd0};
    $readmemh({CASE_FOLDER, "/settings.hex"}, settings);
    $readmemh({CASE_FOLDER, "/stream.hex"}, stream);
    $readmemh({CASE_FOLDER, "/expect.hex"}, expected);
    while (stream_length < STREAM_LINES && !stream[stream_length][33])
      stream_length++;
    if (settings[0][28] || settings[1][28] || stream_length < 33 * 128 || stream_length == STREAM_LINES) begin
      fail($sformatf("case files in %s missing or short (%0d beats)", CASE_FOLDER, stream_length));
      return;
    end

    // the run changes SHIFTS alone, so the sets must differ there only
    if (settings[0][27:22] != settings[1][27:22] || settings[0][11:0] != settings[1][11:0] || settings[0] == settings[1]) begin
      fail($sformatf("sets %07h and %07h differ outside SHIFTS", settings[0], settings[1]));
      return;
    end
    loaded = 1'b1;
  endtask

  // run 1
  // The COMMAND frame, a commit with status_clear, is taken on edge E = fall + 1 of a ring
  // reset and must leave on fall + 2 with its acknowledge. Edges are counted from the last
  // one before the fall.
  task automatic commit_at_ring_reset();
    logic [47:0] sent = frame(1'b1, REG_COMMAND, 32'h5);
    logic [47:0] read_id = frame(1'b0, REG_ID, 32'h0);
    longint      fall_edge;
    int          edge_number;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = sent;
    #1.0;
    ring_rst_n = 1'b0;
    fall_edge = ring_edges;

    // reads of ID on every edge up to rise + 5, of which only the last is answered
    for (edge_number = 1; edge_number <= 12; edge_number++) begin
      @(negedge ring_clk);
      if (ring_edges != fall_edge + edge_number)
        fail("ring edge count lost");
      ring_in_valid = edge_number <= 9;
      ring_in_data = read_id;
      if (edge_number == 5) begin
        #1.0;
        ring_rst_n = 1'b1;
      end
      case (edge_number)
        2: begin
          if (ring_out_valid !== 1'b1)
            fail("COMMAND frame taken on fall + 1 not sent on fall + 2");
          else if (ring_out_data !== answer(sent, 32'h5))
            fail($sformatf("COMMAND frame taken on fall + 1 sent as %012h", ring_out_data));
        end
        11: begin
          if (ring_out_valid !== 1'b1)
            fail("frame taken on rise + 5 not answered on rise + 6");
          else if (ring_out_data[47:16] !== {2'b01, NODE_ID, REG_ID, 16'hADE0} || ring_out_data[7:0] !== {2'b00, NODE_ID})
            fail($sformatf("frame taken on rise + 5 answered with %012h", ring_out_data));
        end
        default: begin
          if (ring_out_valid !== 1'b0)
            fail($sformatf("ring_out_valid high on fall + %0d", edge_number));
        end
      endcase
    end
    if (ring_rise_edge != fall_edge + 5)
      fail("ring reset released on the wrong cycle");
  endtask

  task automatic test_commit_at_ring_reset();
    logic [31:0] data;
    int          cubes_before;
    bit          accepted;

    configure(SET_A);
    watch_detections();
    start_stream(33);

    // the commit lands well inside the first cube
    wait_register(REG_CUBES, 32'hFFFF, 32'h1, 2000, "the first cube");
    ring_wait(1500);
    check_register(REG_STATUS, 32'h13, "a cube of set A running, no transfer");
    ring_read(REG_CUBES, data);
    cubes_before = data;

    ring_write(REG_SHIFTS, field(SET_B, REG_SHIFTS), accepted);
    if (!accepted)
      fail("write of SHIFTS not acknowledged");
    check_register(REG_SHIFTS, field(SET_B, REG_SHIFTS), "shadow of set B");
    commit_at_ring_reset();
    note("COMMAND frame taken on the first edge of a ring reset");

    // after the ring reset the core is running, the shadows are reset and nothing is resent
    wait (ring_edges >= ring_rise_edge + 10);
    check_register(REG_STATUS, 32'h3, "a cube running after the ring reset");
    check_register(REG_CUBES, 32'h0, "the cube count cleared by the commit's status_clear");
    check_shadows_reset("after the ring reset");

    // one more snapshot once the second cube has started gives a third
    wait_register(REG_CUBES, 32'hFFFF, 32'h1, 5000, "the second cube");
    source_end = snapshot_end(34);

    // the cube running at the commit keeps set A, every later cube takes set B
    wait_cubes(cubes_before + 2);
    foreach (cube_set[index]) begin
      if (index > 0 && cube_tag[index] <= cube_tag[index - 1])
        fail($sformatf("cube tag %0d follows tag %0d", cube_tag[index], cube_tag[index - 1]));
      if (index < cubes_before && cube_set[index] != SET_A)
        fail($sformatf("cube %0d (tag %0d), started before the commit, not computed with set A", index + 1, cube_tag[index]));
      if (index >= cubes_before && cube_set[index] == SET_A)
        fail($sformatf("cube %0d (tag %0d), started after the commit at the ring reset, computed with set A",
                       index + 1, cube_tag[index]));
    end
    wait_register(REG_STATUS, 32'h1D, 32'h1, 10, "the status after the cubes");
  endtask

  // run 2
  // One tester cycle: clk rises, ring_clk rises 3 ns later if it runs, both fall half a period on.
  task automatic tester_cycles(int count, bit ring_runs);
    repeat (count) begin
      clk = 1'b1;
      #(3.0);
      ring_clk = ring_runs;
      #(TESTER_PERIOD_NS / 2.0 - 3.0);
      clk = 1'b0;
      #(3.0);
      ring_clk = 1'b0;
      #(TESTER_PERIOD_NS / 2.0 - 3.0);
    end
  endtask

  // shift, then a capture on clk with rst_n low, as the test protocol orders it
  task automatic shift_and_capture(int shift_cycles, int frame_cycle, logic [47:0] value);
    for (int cycle = 0; cycle < shift_cycles - 1; cycle++) begin
      ring_in_valid = cycle == frame_cycle;
      ring_in_data = cycle == frame_cycle ? value : '0;
      tester_cycles(1, 1'b1);
    end
    ring_in_valid = 1'b0;

    // last shift edge of clk, with ring_clk stopped
    clk = 1'b1;
    #(1.0);
    scan_en = 1'b0;
    rst_n = 1'b0;
    #(TESTER_PERIOD_NS / 2.0 - 1.0);
    clk = 1'b0;
    #(TESTER_PERIOD_NS / 2.0);

    // capture edge
    clk = 1'b1;
    #(1.0);
    scan_en = 1'b1;
    rst_n = 1'b1;
    #(TESTER_PERIOD_NS / 2.0 - 1.0);
    clk = 1'b0;
    #(TESTER_PERIOD_NS / 2.0);
  endtask

  task automatic test_capture_reset();
    logic [31:0] data;

    configure(SET_A);
    start_stream(33);
    wait_register(REG_CUBES, 32'hFFFF, 32'h1, 2000, "the first cube");
    ring_wait(200);
    check_register(REG_STATUS, 32'h13, "a cube running before test mode");
    source_end = stream_length;

    // enter test mode with both clocks stopped low
    clk_free = 1'b0;
    ring_free = 1'b0;
    wait (clk_parked && ring_parked);
    #(TESTER_PERIOD_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TESTER_PERIOD_NS);

    // captures in a running cube, during a configuration transfer, and with the core idle
    shift_and_capture(317, -1, '0);
    note("capture with rst_n low in a running cube");
    shift_and_capture(452, 448, frame(1'b1, REG_COMMAND, 32'h1));
    note("capture with rst_n low during a configuration transfer");
    shift_and_capture(563, 100, frame(1'b0, REG_STATUS, 32'h0));
    note("capture with rst_n low with the core idle");
    tester_cycles(389, 1'b1);

    // leave test mode with the clocks stopped, then a functional reset of both sides
    source_on = 1'b0;
    #(TESTER_PERIOD_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(TESTER_PERIOD_NS);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(TESTER_PERIOD_NS);
    clk_free = 1'b1;
    ring_free = 1'b1;
    release_resets();
    note("test mode left through a functional reset");

    // the block starts as after any reset of both sides
    check_idle_after_reset("after test mode");
    configure(SET_A);
    watch_detections();
    start_stream(33);
    wait_cubes(1);
    if (cubes_seen > 0 && cube_set[0] != SET_A)
      fail($sformatf("first cube after test mode (tag %0d) not computed with set A", cube_tag[0]));
    ring_read(REG_CUBES, data);
    if (data == 0)
      fail("CUBES reads 0 after a cube");
  endtask

  initial begin : main
    bit loaded;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    load_case(loaded);
    if (!loaded)
      finish_run();

    // power-up
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    release_resets();
    check_idle_after_reset("after power-up");
    note($sformatf("%0d lanes, clk period %0.6f ns", lanes, period_ns));

    case (test_name)
      "commit_at_ring_reset": test_commit_at_ring_reset();
      "capture_reset": test_capture_reset();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    note($sformatf("%0d cubes checked, %0d core edges", cubes_seen, core_edges));
    if (test_name == "commit_at_ring_reset" || test_name == "capture_reset")
      if (cubes_seen == 0)
        fail("no cube was checked");
    finish_run();
  end

endmodule
