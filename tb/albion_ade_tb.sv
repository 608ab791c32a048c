module albion_ade_tb;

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
  logic        det_tready = 1'b0;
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
  localparam logic [5:0]  NODE_ID = 6'h15;
  localparam logic [15:0] ID_CODE = 16'hADE0;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_COMMAND = 8'h01;
  localparam logic [7:0]  REG_CUBE_HOP = 8'h02;
  localparam logic [7:0]  REG_SHIFTS = 8'h03;
  localparam logic [7:0]  REG_CLUTTER = 8'h04;
  localparam logic [7:0]  REG_CFAR = 8'h05;
  localparam logic [7:0]  REG_STATUS = 8'h08;
  localparam logic [7:0]  REG_FRAMING = 8'h09;
  localparam logic [7:0]  REG_CUBES = 8'h0A;

  // timing
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_START_NS = 3.1;
  localparam real MIN_RESET_NS = 40.0;
  localparam real RESET_NS = 60.0;
  localparam real WATCHDOG_NS = 600_000.0;

  // case data
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BEATS = 16384;
  localparam int WINDOW_CELLS = 512;
  localparam int EXPECT_WORDS = 2 * SEGMENTS * 256 * WINDOW_CELLS;
  localparam string CASE_FILES [4] = '{"settings.hex", "expect.hex", "status.hex", "stream0.hex"};
  localparam int ACTION_CONFIGURATION_1 = 1;
  localparam int ACTION_CLUTTER_CLEAR = 2;

  localparam int SOURCE_FULL = 0;
  localparam int SOURCE_LINE = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PERCENT = 60;

  // the sink is held when nine, eight and seven detections of a cube remain, taking one beat
  // between holds. each hold fills the output register and the four-entry FIFO, so CFAR stalls
  // on each of the last three detections in turn with the end of the cube a few stages behind.
  localparam int TAIL_BEATS = 9;
  localparam int TAIL_HOLDS = 3;
  localparam int TAIL_HOLD_CYCLES = 1000;

  // the sink can stop with six beats of a cube left. the output register and the FIFO take
  // five, so CFAR stalls on the last one with the end of the cube in its last stage, after it
  // has read the whole map.
  localparam int END_BEATS = 6;

  // reset sweeps stay short of two snapshots, so no cube can start
  localparam int TRAFFIC_BEATS = 130;

  string test_name = "";
  string case_folder = "";
  real   period_ns = 0.892857;
  int    errors = 0;
  int    lanes = 0;

  logic [65:0] expected [0:EXPECT_WORDS-1];
  logic [33:0] stream [0:SEGMENTS*SEGMENT_BEATS-1];
  int          stream_length [SEGMENTS];
  int          segment_count = 0;
  logic [27:0] settings [0:1];
  logic [31:0] status_expected [0:SEGMENTS-1];
  logic [31:0] actions [0:15];
  int          action_count = 0;

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0t)", test_name, message, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%s: %s (at %0t)", test_name, message, $realtime);
  endfunction

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.892857;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ring clock, off the core grid
  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $finish;
  end

  // reset tracking
  longint core_edges = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = -100;
  realtime core_rise_time = 0.0;
  longint ring_edges = 0;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = -100;

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  always @(negedge rst_n) core_fall_edge = core_edges;
  always @(posedge rst_n) begin
    core_rise_edge = core_edges;
    core_rise_time = $realtime;
  end

  always @(negedge ring_rst_n) ring_fall_edge = ring_edges;
  always @(posedge ring_rst_n) ring_rise_edge = ring_edges;

  // in reset from the third edge after the fall to the fourth edge after the rise,
  // or from the first edge to the rise when test_mode bypasses the synchronizers
  bit reset_bypassed = 1'b0;

  function automatic bit core_in_reset(longint edge_number);
    int entry = reset_bypassed ? 1 : 3;
    int hold = reset_bypassed ? 0 : 4;
    return edge_number >= core_fall_edge + entry && (core_rise_edge < core_fall_edge || edge_number <= core_rise_edge + hold);
  endfunction

  function automatic bit ring_in_reset(longint edge_number);
    int entry = reset_bypassed ? 1 : 3;
    int hold = reset_bypassed ? 0 : 4;
    return edge_number >= ring_fall_edge + entry && (ring_rise_edge < ring_fall_edge || edge_number <= ring_rise_edge + hold);
  endfunction

  // configuration fields
  function automatic int field_hop(int configuration);
    return settings[configuration][27:22];
  endfunction

  function automatic int hop_effective(int configuration);
    int hop = field_hop(configuration);
    if (hop <= 1)
      return 1;
    if (hop > 32)
      return 32;
    return hop;
  endfunction

  function automatic logic [31:0] shifts_word(int configuration);
    return {19'd0, settings[configuration][16:12], 3'd0, settings[configuration][21:17]};
  endfunction

  // core side state
  bit      core_judged = 1'b0;
  bit      core_reset_now = 1'b0;
  longint  deadline_edge = 0;
  bit      deadline_hit = 1'b0;

  // csi source
  int      source_mode = SOURCE_FULL;
  int      source_segment = 0;
  int      source_index = 0;
  int      source_end = 0;
  int      source_gap = 0;
  bit      source_pending = 1'b0;
  bit      source_request = 1'b0;
  int      request_segment = 0;
  int      request_index = 0;
  int      request_end = 0;
  int      request_mode = SOURCE_FULL;
  longint  tlast_edge = -1;

  // detection sink
  int      ready_mode = READY_LOW;
  int      tail_point = -1;
  int      tail_left = 0;
  int      tail_hold = 0;
  int      long_holds = 0;
  bit      det_stalled = 1'b0;
  bit      end_hold = 1'b0;
  int      end_point = -1;
  longint  release_edge = -1;
  logic [63:0] det_held_data = '0;
  logic    det_held_last = 1'b0;

  // cubes
  typedef struct packed {
    logic [63:0] data;
    logic        last;
  } beat_t;

  beat_t   cube_beats [$];
  longint  cube_beat_edges [$];
  int      current_segment = 0;
  int      cube_index = 0;
  int      cubes_total = 0;
  int      detections_total = 0;
  int      last_tag = -1;
  int      active_configuration = 0;
  int      switch_first = 1 << 30;
  int      switch_last = 1 << 30;
  bit      switched = 1'b0;
  int      cube_tag [int];
  int      cube_match [int];
  longint  cube_last_edge [int];
  longint  cell_edge [int];

  function automatic int cube_key(int segment, int index);
    return segment * 4096 + index;
  endfunction

  function automatic bit compare_window(int variant, int tag, bit complete, output string reason);
    int base = ((variant * 256) + tag) * WINDOW_CELLS;
    int position = 0;
    int detections = 0;
    logic [65:0] entry;
    reason = "";
    if (!expected[base][65]) begin
      reason = $sformatf("window %0d of variant %0d was not computed", tag, variant);
      return 1'b0;
    end
    for (int cell_index = 0; cell_index < WINDOW_CELLS; cell_index++) begin
      entry = expected[base + cell_index];
      if (!entry[65]) begin
        reason = $sformatf("expected window %0d of variant %0d lacks cell %0d", tag, variant, cell_index);
        return 1'b0;
      end
      if (entry[64]) begin
        detections++;
        if (position >= cube_beats.size()) begin
          if (complete) begin
            reason = $sformatf("detection of cell %0d missing (%0d beats)", cell_index, cube_beats.size());
            return 1'b0;
          end
        end else begin
          if (cube_beats[position].data !== entry[63:0]) begin
            reason = $sformatf("beat %0d is %016h, expected cell %0d %016h", position, cube_beats[position].data, cell_index, entry[63:0]);
            return 1'b0;
          end
          position++;
        end
      end
    end
    if (detections == 0) begin
      if (cube_beats.size() > 0 && (cube_beats.size() != 1 || cube_beats[0].data !== {32'd0, tag[7:0], 24'd0} || cube_beats[0].last !== 1'b1)) begin
        reason = $sformatf("expected one empty beat, got %0d beats starting %016h", cube_beats.size(), cube_beats[0].data);
        return 1'b0;
      end
      if (complete && cube_beats.size() != 1) begin
        reason = "empty beat missing";
        return 1'b0;
      end
      return 1'b1;
    end
    if (position != cube_beats.size()) begin
      reason = $sformatf("%0d beats for %0d detections", cube_beats.size(), detections);
      return 1'b0;
    end
    for (int index = 0; index < cube_beats.size(); index++) begin
      if (cube_beats[index].last !== (complete && index == detections - 1)) begin
        reason = $sformatf("det_tlast wrong on beat %0d of %0d", index, detections);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int allowed_configurations(int index);
    if (index <= switch_first)
      return 1;
    if (index > switch_last)
      return 2;
    return 3;
  endfunction

  // beats of a cube after which the sink is held, or -1 where the configuration is still open
  function automatic int tail_start(int tag);
    int mask = allowed_configurations(cube_index + 1);
    int base;
    int detections = 0;
    if (mask == 3)
      return -1;
    base = ((current_segment * 2 + (mask == 2 ? 1 : 0)) * 256 + tag) * WINDOW_CELLS;
    for (int cell_index = 0; cell_index < WINDOW_CELLS; cell_index++)
      if (expected[base + cell_index][65] && expected[base + cell_index][64])
        detections++;
    return detections > TAIL_BEATS ? detections - TAIL_BEATS : -1;
  endfunction

  // beats of a cube, or -1 where the configuration is still open
  function automatic int window_beats(int tag);
    int mask = allowed_configurations(cube_index + 1);
    int base;
    int detections = 0;
    if (mask == 3)
      return -1;
    base = ((current_segment * 2 + (mask == 2 ? 1 : 0)) * 256 + tag) * WINDOW_CELLS;
    for (int cell_index = 0; cell_index < WINDOW_CELLS; cell_index++)
      if (expected[base + cell_index][65] && expected[base + cell_index][64])
        detections++;
    return detections == 0 ? 1 : detections;
  endfunction

  function automatic void finish_cube();
    int tag = cube_beats[0].data[31:24];
    int matched = 0;
    int hop;
    int step;
    string reasons = "";
    string reason;
    cube_index++;
    cubes_total++;
    for (int configuration = 0; configuration < 2; configuration++) begin
      if (compare_window(current_segment * 2 + configuration, tag, 1'b1, reason))
        matched |= 1 << configuration;
      else
        reasons = {reasons, $sformatf(" configuration %0d: %s.", configuration, reason)};
    end
    cube_tag[cube_key(current_segment, cube_index)] = tag;
    cube_match[cube_key(current_segment, cube_index)] = matched;
    cube_last_edge[cube_key(current_segment, cube_index)] = core_edges;
    if (matched == 0)
      fail($sformatf("segment %0d cube %0d (tag %0d) matches no configuration:%s", current_segment, cube_index, tag, reasons));
    else if ((matched & allowed_configurations(cube_index)) == 0)
      fail($sformatf("segment %0d cube %0d (tag %0d) uses configuration %0d, allowed mask %0d", current_segment, cube_index, tag, matched - 1, allowed_configurations(cube_index)));
    if (matched == 1 && switched)
      fail($sformatf("cube %0d (tag %0d) uses configuration 0 after a cube of configuration 1", cube_index, tag));
    if (matched == 2)
      switched = 1'b1;
    hop = hop_effective(matched == 2 ? 1 : 0);
    if (last_tag >= 0) begin
      step = (tag - last_tag + 256) % 256;
      if (step < hop)
        fail($sformatf("cube tag %0d follows tag %0d, fewer than cube_hop %0d commits", tag, last_tag, hop));
    end
    last_tag = tag;
    if (cube_beats.size() == 1 && cube_beats[0].data[63:32] == 0) begin
      note($sformatf("segment %0d cube %0d tag %0d configuration mask %0d: no detections", current_segment, cube_index, tag, matched));
    end else begin
      note($sformatf("segment %0d cube %0d tag %0d configuration mask %0d: %0d detections", current_segment, cube_index, tag, matched, cube_beats.size()));
      detections_total += cube_beats.size();
      if (cube_index <= 8)
        foreach (cube_beats[position])
          cell_edge[cube_key(current_segment, cube_index) * WINDOW_CELLS + cube_beats[position].data[4:0] * 16 + cube_beats[position].data[8:5]] = cube_beat_edges[position];
    end
    cube_beats.delete();
    cube_beat_edges.delete();
    tail_left = 0;
  endfunction

  // cube cut by a core reset
  function automatic void drop_cube();
    int tag;
    bit matched = 1'b0;
    string reason;
    if (cube_beats.size() == 0)
      return;
    tag = cube_beats[0].data[31:24];
    for (int configuration = 0; configuration < 2; configuration++)
      if (compare_window(current_segment * 2 + configuration, tag, 1'b0, reason))
        matched = 1'b1;
    if (!matched)
      fail($sformatf("cube cut by reset (tag %0d, %0d beats) does not start like its window: %s", tag, cube_beats.size(), reason));
    note($sformatf("cube with tag %0d cut by core reset after %0d beats", tag, cube_beats.size()));
    cube_beats.delete();
    cube_beat_edges.delete();
    tail_left = 0;
  endfunction

  function automatic int next_gap();
    case (source_mode)
      SOURCE_LINE: return 6;
      SOURCE_RANDOM: begin
        int draw = $urandom_range(0, 99);
        if (draw < 60)
          return 0;
        if (draw < 90)
          return $urandom_range(1, 4);
        return $urandom_range(5, 40);
      end
      default: return 0;
    endcase
  endfunction

  // core side, between clk edges
  always @(negedge clk) begin
    logic [33:0] beat;

    core_reset_now = core_in_reset(core_edges);
    if (core_reset_now)
      core_judged = 1'b1;
    if (core_edges >= deadline_edge)
      deadline_hit = 1'b1;

    // csi source
    if (source_pending) begin
      source_pending = 1'b0;
      source_index++;
      csi_tvalid = 1'b0;
      source_gap = next_gap();
    end
    if (source_request && (!csi_tvalid || core_reset_now)) begin
      source_request = 1'b0;
      csi_tvalid = 1'b0;
      source_segment = request_segment;
      source_index = request_index;
      source_end = request_end;
      source_mode = request_mode;
      source_gap = 1;
    end
    if (!csi_tvalid) begin
      if (source_gap > 0)
        source_gap--;
      else if (source_index < source_end && !source_request) begin
        beat = stream[source_segment * SEGMENT_BEATS + source_index];
        csi_tvalid = 1'b1;
        csi_tdata = beat[31:0];
        csi_tlast = beat[32];
      end
      if (!csi_tvalid) begin
        csi_tdata = $urandom;
        csi_tlast = 1'($urandom);
      end
    end
    if (core_judged) begin
      if ($isunknown(csi_tready))
        fail("csi_tready unknown");
      else if (core_reset_now && csi_tready)
        fail("csi_tready high during core reset");
      source_pending = csi_tvalid && csi_tready;
      if (source_pending && csi_tlast)
        tlast_edge = core_edges + 1;
    end

    // detection sink
    if (ready_mode == READY_RANDOM && tail_hold == 0 && tail_left > 0 && cube_beats.size() == tail_point) begin
      tail_point++;
      tail_left--;
      tail_hold = TAIL_HOLD_CYCLES;

      // the last hold of the first long_holds cubes outlasts a cube, so the next map is
      // finished while CFAR still holds the last detection of this one
      if (tail_left == 0 && cube_index < long_holds)
        tail_hold += cube_cycles();
    end
    if (ready_mode == READY_HIGH && end_point >= 0 && cube_beats.size() == end_point) begin
      ready_mode = READY_LOW;
      end_point = -1;
    end
    if (ready_mode == READY_LOW && release_edge >= 0 && core_edges + 1 >= release_edge) begin
      ready_mode = READY_HIGH;
      release_edge = -1;
    end
    case (ready_mode)
      READY_HIGH: det_tready = 1'b1;
      READY_RANDOM: det_tready = tail_hold == 0 && $urandom_range(0, 99) < READY_PERCENT;
      default: det_tready = 1'b0;
    endcase
    if (tail_hold > 0)
      tail_hold--;
    if (core_judged) begin
      if ($isunknown(det_tvalid)) begin
        fail("det_tvalid unknown");
      end else if (core_reset_now) begin
        if (det_tvalid)
          fail("det_tvalid high during core reset");
        drop_cube();
        det_stalled = 1'b0;
      end else begin
        if (det_stalled && (!det_tvalid || det_tdata !== det_held_data || det_tlast !== det_held_last))
          fail($sformatf("detection %016h changed before its transfer", det_held_data));
        if (det_tvalid && det_tready) begin
          if (cube_beats.size() == 0) begin
            tail_point = tail_start(det_tdata[31:24]);
            tail_left = tail_point < 0 ? 0 : TAIL_HOLDS;
            if (end_hold) begin
              end_point = window_beats(det_tdata[31:24]) - END_BEATS;
              if (end_point < 1)
                fail($sformatf("cube with tag %0d has no window of more than %0d beats to stall CFAR at its end", det_tdata[31:24], END_BEATS));
            end
          end
          cube_beats.push_back({det_tdata, det_tlast});
          cube_beat_edges.push_back(core_edges);
          if (det_tlast === 1'b1)
            finish_cube();
          else if (cube_beats.size() > WINDOW_CELLS)
            fail("cube longer than its window");
        end
        det_stalled = det_tvalid && !det_tready;
        det_held_data = det_tdata;
        det_held_last = det_tlast;
      end
    end
  end

  // ring register model
  logic [31:0] shadow [2:5];
  bit          ring_flag = 1'b0;
  bit          ring_judged = 1'b0;
  bit          ring_reset_now = 1'b0;
  bit          ring_reset_before = 1'b0;
  longint      commit_edge = -100;
  longint      status_idle_edge = -100;
  int          commits_accepted = 0;
  int          commits_refused = 0;

  function automatic logic [31:0] shadow_mask(int address);
    case (address)
      2: return 32'h0000_003F;
      3: return 32'h0000_1F1F;
      4: return 32'h0000_000F;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic void reset_shadows();
    shadow[2] = 32'd1;
    shadow[3] = 32'h0000_0D10;
    shadow[4] = 32'd4;
    shadow[5] = 32'd16;
    ring_flag = 1'b0;
  endfunction

  initial reset_shadows();

  // ring traffic
  logic [47:0] ring_queue [$];
  int          ring_queue_ticket [$];
  int          ring_next_ticket = 0;
  bit          sent_valid [2];
  logic [47:0] sent_frame [2];
  int          sent_ticket [2];
  logic [47:0] ring_response [int];
  bit          ring_answered [int];
  bit          ring_traffic = 1'b0;

  initial begin
    sent_valid[0] = 1'b0;
    sent_valid[1] = 1'b0;
    sent_ticket[0] = -1;
    sent_ticket[1] = -1;
  end

  function automatic logic [47:0] frame(bit write, logic [5:0] node, logic [7:0] address, logic [31:0] data);
    return {write, 1'b0, node, address, data};
  endfunction

  function automatic void ring_check(logic [47:0] sent, logic [47:0] seen, int ticket);
    bit          write = sent[47];
    logic [7:0]  address = sent[39:32];
    logic [31:0] data = sent[31:0];
    logic [47:0] answer = sent;
    bit          recent_core_reset = $realtime - core_rise_time < 200.0 || !rst_n;

    if (sent[45:40] != NODE_ID || sent[46]) begin
      if (seen !== sent)
        fail($sformatf("ring frame %012h passed on as %012h", sent, seen));
    end else if (write && address == REG_COMMAND && data[0]) begin
      answer[46] = 1'b1;
      if (seen === answer) begin
        if (ring_edges - commit_edge <= 3)
          fail("commit accepted while the previous one is in transfer");
        ring_flag = 1'b1;
        commit_edge = ring_edges;
        commits_accepted++;
      end else if (seen === sent) begin
        commits_refused++;
        if (!ring_flag)
          fail("first commit after ring reset refused");
        if (status_idle_edge == ring_edges - 1 && !recent_core_reset)
          fail("commit refused right after STATUS showed no transfer");
      end else begin
        fail($sformatf("commit %012h answered with %012h", sent, seen));
      end
    end else if (write) begin
      answer[46] = 1'b1;
      if (seen !== answer)
        fail($sformatf("write %012h answered with %012h", sent, seen));
      if (address >= REG_CUBE_HOP && address <= REG_CFAR)
        shadow[address] = data & shadow_mask(address);
    end else begin
      answer[46] = 1'b1;
      if (seen[47:32] !== answer[47:32]) begin
        fail($sformatf("read %012h answered with %012h", sent, seen));
      end else begin
        case (address)
          REG_ID: begin
            if (seen[31:16] !== ID_CODE || seen[7:0] !== {2'b00, NODE_ID} || seen[15:8] == 0)
              fail($sformatf("ID reads %08h", seen[31:0]));
            else if (lanes == 0)
              lanes = seen[15:8];
            else if (seen[15:8] != lanes)
              fail($sformatf("ID lane count changed to %0d", seen[15:8]));
          end
          REG_COMMAND: begin
            if (seen[31:0] !== 32'd0)
              fail($sformatf("COMMAND reads %08h", seen[31:0]));
          end
          REG_CUBE_HOP, REG_SHIFTS, REG_CLUTTER, REG_CFAR: begin
            if (seen[31:0] !== shadow[address])
              fail($sformatf("register %02h reads %08h, expected %08h", address, seen[31:0], shadow[address]));
          end
          REG_STATUS: begin
            if ($isunknown(seen[31:0]) || seen[31:5] != 0)
              fail($sformatf("STATUS reads %08h", seen[31:0]));
            if (seen[4] != ring_flag)
              fail($sformatf("STATUS bit 4 is %0d, expected %0d", seen[4], ring_flag));
            if (ring_edges - commit_edge <= 3 && !seen[3])
              fail("STATUS bit 3 low right after an accepted commit");
            if (!seen[3])
              status_idle_edge = ring_edges;
          end
          REG_FRAMING, REG_CUBES: begin
            if ($isunknown(seen[31:0]) || seen[31:16] != 0)
              fail($sformatf("register %02h reads %08h", address, seen[31:0]));
          end
          default: begin
            if (seen[31:0] !== 32'd0)
              fail($sformatf("unused register %02h reads %08h", address, seen[31:0]));
          end
        endcase
      end
    end
    if (ticket >= 0) begin
      ring_response[ticket] = seen;
      ring_answered[ticket] = 1'b1;
    end
  endfunction

  function automatic logic [47:0] traffic_frame();
    int draw = $urandom_range(0, 9);
    logic [5:0] node = 6'($urandom);
    if (node == NODE_ID)
      node = node + 1;
    case (draw)
      0, 1, 2: return {1'($urandom), 1'b0, node, 8'($urandom), 32'($urandom)};
      3: return {1'($urandom), 1'b1, NODE_ID, 8'($urandom), 32'($urandom)};
      4, 5: return frame(1'b0, NODE_ID, REG_ID, 32'($urandom));
      6: return frame(1'b0, NODE_ID, 8'($urandom_range(2, 5)), 32'($urandom));
      7: return frame(1'b0, NODE_ID, 8'($urandom_range(6, 255)), 32'($urandom));
      default: return {1'($urandom), 1'b1, node, 8'($urandom), 32'($urandom)};
    endcase
  endfunction

  // ring side, between ring_clk edges
  always @(negedge ring_clk) begin
    bit expect_out;

    ring_reset_now = ring_in_reset(ring_edges);
    if (ring_reset_now)
      ring_judged = 1'b1;

    // the frame driven two falling edges ago was taken on the last edge but one and answered on the last
    if (ring_judged) begin
      expect_out = sent_valid[1] && !ring_reset_before && !ring_reset_now;
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (ring_out_valid && ring_reset_now)
        fail("ring_out_valid high during ring reset");
      else if (ring_out_valid && !expect_out)
        fail($sformatf("ring frame %012h sent without an input", ring_out_data));
      else if (!ring_out_valid && expect_out)
        fail($sformatf("ring frame %012h lost", sent_frame[1]));
      else if (expect_out)
        ring_check(sent_frame[1], ring_out_data, sent_ticket[1]);
      if (sent_valid[1] && !expect_out && sent_ticket[1] >= 0) begin
        ring_response[sent_ticket[1]] = '0;
        ring_answered[sent_ticket[1]] = 1'b0;
      end
      if (ring_reset_now)
        reset_shadows();
    end
    ring_reset_before = ring_reset_now;
    sent_valid[1] = sent_valid[0];
    sent_frame[1] = sent_frame[0];
    sent_ticket[1] = sent_ticket[0];

    if (ring_traffic && ring_queue.size() == 0) begin
      ring_queue.push_back(traffic_frame());
      ring_queue_ticket.push_back(-1);
    end
    if (ring_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue.pop_front();
      sent_ticket[0] = ring_queue_ticket.pop_front();
      sent_valid[0] = 1'b1;
      sent_frame[0] = ring_in_data;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {16'($urandom), 32'($urandom)};
      sent_valid[0] = 1'b0;
      sent_ticket[0] = -1;
    end
  end

  // ring access
  task automatic ring_send(input logic [47:0] value, output int ticket);
    ticket = ring_next_ticket++;
    ring_queue.push_back(value);
    ring_queue_ticket.push_back(ticket);
  endtask

  task automatic ring_collect(input int ticket, output logic [47:0] value, output bit answered);
    longint limit = ring_edges + 400;
    while (!ring_answered.exists(ticket) && ring_edges < limit)
      @(negedge ring_clk);
    if (!ring_answered.exists(ticket)) begin
      fail($sformatf("no ring response to frame %0d", ticket));
      value = '0;
      answered = 1'b0;
    end else begin
      value = ring_response[ticket];
      answered = ring_answered[ticket];
      ring_response.delete(ticket);
      ring_answered.delete(ticket);
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    int ticket;
    logic [47:0] value;
    bit answered;
    ring_send(frame(1'b0, NODE_ID, address, 32'($urandom)), ticket);
    ring_collect(ticket, value, answered);
    if (!answered)
      fail($sformatf("read of register %02h dropped", address));
    data = value[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output bit accepted);
    int ticket;
    logic [47:0] value;
    bit answered;
    ring_send(frame(1'b1, NODE_ID, address, data), ticket);
    ring_collect(ticket, value, answered);
    if (!answered)
      fail($sformatf("write of register %02h dropped", address));
    accepted = value[46];
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic set_deadline(longint cycles);
    deadline_hit = 1'b0;
    deadline_edge = core_edges + cycles;
  endtask

  // register polling
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data = '0;
    int polls = 0;
    do begin
      ring_read(REG_STATUS, data);
      polls++;
    end while ((data & mask) != value && polls < limit);
    if ((data & mask) != value)
      fail($sformatf("STATUS stays %08h waiting for %s", data, what));
  endtask

  task automatic wait_register(input logic [7:0] address, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data = '0;
    int polls = 0;
    do begin
      ring_read(address, data);
      polls++;
    end while (data != value && polls < limit);
    if (data != value)
      fail($sformatf("register %02h stays %0d waiting for %s (%0d)", address, data, what, value));
  endtask

  task automatic write_settings(int configuration);
    bit accepted;
    ring_write(REG_CUBE_HOP, {26'd0, settings[configuration][27:22]}, accepted);
    ring_write(REG_SHIFTS, shifts_word(configuration), accepted);
    ring_write(REG_CLUTTER, {28'd0, settings[configuration][11:8]}, accepted);
    ring_write(REG_CFAR, {24'd0, settings[configuration][7:0]}, accepted);
  endtask

  // a configuration that no window was computed for
  task automatic write_alternate();
    bit accepted;
    ring_write(REG_CUBE_HOP, {26'd0, settings[0][27:22]}, accepted);
    ring_write(REG_SHIFTS, shifts_word(0) ^ 32'h0000_0101, accepted);
    ring_write(REG_CLUTTER, {28'd0, settings[0][11:8]}, accepted);
    ring_write(REG_CFAR, {24'd0, settings[0][7:0] ^ 8'h40}, accepted);
  endtask

  task automatic commit(input logic [1:0] command, input int tries);
    bit accepted = 1'b0;
    for (int attempt = 0; attempt < tries && !accepted; attempt++) begin
      ring_write(REG_COMMAND, {29'd0, command, 1'b1}, accepted);
      if (!accepted)
        ring_wait(3);
    end
    if (!accepted)
      fail($sformatf("commit refused %0d times", tries));
  endtask

  // configure and wait for the core
  task automatic configure(int configuration, logic [1:0] command);
    write_settings(configuration);
    commit(command, 100);
    wait_status(32'h9, 32'h1, 200, "the configuration to arrive");
  endtask

  // csi stream control
  task automatic stream_from(int segment, int first, int last, int mode);
    request_segment = segment;
    request_index = first;
    request_end = last;
    request_mode = mode;
    source_request = 1'b1;
    wait (!source_request);
  endtask

  task automatic wait_taken(longint cycles, string what);
    set_deadline(cycles);
    wait (source_index >= source_end || deadline_hit);
    if (source_index < source_end)
      fail($sformatf("csi stream stalled at beat %0d of %0d (%s)", source_index, source_end, what));
  endtask

  task automatic wait_cubes(int count, longint cycles);
    set_deadline(cycles);
    wait (cube_index >= count || deadline_hit);
    if (cube_index < count)
      fail($sformatf("%0d cubes seen in segment %0d, waited for %0d", cube_index, current_segment, count));
  endtask

  function automatic longint cube_cycles();
    return longint'((256 + lanes - 1) / lanes) * 512 + longint'((48 + lanes - 1) / lanes) * 3072 + 240;
  endfunction

  // resets move 100 ps after a falling edge, away from the rising one
  task automatic core_reset(real length_ns);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    @(negedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset(real length_ns);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // let the edge count of the rise settle first
  task automatic wait_core_out();
    wait (rst_n);
    #0.01;
    wait (core_edges >= core_rise_edge + 5);
    @(negedge clk);
  endtask

  task automatic wait_ring_out();
    wait (ring_rst_n);
    #0.01;
    wait (ring_edges >= ring_rise_edge + 5);
    @(negedge ring_clk);
  endtask

  // segment start
  task automatic begin_segment(int segment);
    current_segment = segment;
    switched = 1'b0;
    cube_index = 0;
    last_tag = -1;
  endtask

  // the last cube of a segment leaves fewer than cube_hop commits behind it
  function automatic bit segment_complete(int segment);
    int commits = status_expected[segment][15:0];
    return last_tag >= 0 && (commits - last_tag + 256) % 256 < hop_effective(active_configuration);
  endfunction

  // whole segment
  task automatic run_segment(int segment, int mode, int max_cubes);
    stream_from(segment, 0, stream_length[segment], mode);
    wait_taken(longint'(stream_length[segment]) * 8 + 4 * cube_cycles(), "segment");
    finish_segment(segment, max_cubes);
  endtask

  task automatic finish_segment(int segment, int max_cubes);
    int seen;
    set_deadline(3 * cube_cycles());
    while (!segment_complete(segment) && status_expected[segment][15:0] >= 32) begin
      if (cube_index >= max_cubes) begin
        note($sformatf("segment %0d stopped after %0d cubes, before its last cube", segment, cube_index));
        return;
      end
      seen = cube_index;
      wait (cube_index != seen || deadline_hit);
      if (cube_index == seen) begin
        fail($sformatf("segment %0d ends without its last cube (last tag %0d, %0d commits)", segment, last_tag, status_expected[segment][15:0]));
        return;
      end
    end
    check_status(segment);
  endtask

  task automatic check_status(int segment);
    logic [31:0] data;
    int framing = status_expected[segment][31:16];
    wait_register(REG_FRAMING, framing, 60, "the framing error count");
    wait_register(REG_CUBES, cube_index, 60, "the cube count");
    ring_read(REG_STATUS, data);
    if (data[2] != (framing != 0))
      fail($sformatf("STATUS bit 2 is %0d with %0d framing errors", data[2], framing));
    note($sformatf("segment %0d: %0d framing errors, %0d cubes, last tag %0d", segment, framing, cube_index, last_tag));
  endtask

  // power-up
  task automatic power_up();
    logic [31:0] data;
    #(RESET_NS);
    @(negedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_ring_out();
    ring_read(REG_ID, data);
    if (lanes == 0) begin
      $display("BENCH FAIL %s: no lane count from the ID register", test_name);
      $finish;
    end
    wait_core_out();
    note($sformatf("%0d lanes", lanes));
  endtask

  // case files
  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(output bit loaded);
    string path;
    loaded = 1'b0;
    for (int index = 0; index < EXPECT_WORDS; index++)
      expected[index] = '0;
    for (int index = 0; index < SEGMENTS * SEGMENT_BEATS; index++)
      stream[index] = {1'b1, 33'd0};
    for (int index = 0; index < 16; index++)
      actions[index] = '1;
    for (int index = 0; index < SEGMENTS; index++)
      status_expected[index] = '0;
    settings[0] = '0;
    settings[1] = '0;

    foreach (CASE_FILES[index]) begin
      path = {case_folder, "/", CASE_FILES[index]};
      if (!file_exists(path)) begin
        fail({"missing ", path});
        return;
      end
    end
    $readmemh({case_folder, "/settings.hex"}, settings);
    $readmemh({case_folder, "/expect.hex"}, expected);
    $readmemh({case_folder, "/status.hex"}, status_expected);

    segment_count = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      path = $sformatf("%s/stream%0d.hex", case_folder, segment);
      if (!file_exists(path))
        break;
      $readmemh(path, stream, segment * SEGMENT_BEATS);
      stream_length[segment] = 0;
      while (stream_length[segment] < SEGMENT_BEATS && !stream[segment * SEGMENT_BEATS + stream_length[segment]][33])
        stream_length[segment]++;
      if (stream_length[segment] == 0 || stream_length[segment] == SEGMENT_BEATS) begin
        fail($sformatf("%s holds %0d beats", path, stream_length[segment]));
        return;
      end
      segment_count++;
    end

    path = {case_folder, "/actions.hex"};
    if (file_exists(path)) begin
      $readmemh(path, actions);
      while (action_count < 16 && actions[action_count] !== '1)
        action_count++;
    end
    for (int configuration = 0; configuration < 2; configuration++)
      if ($isunknown(settings[configuration])) begin
        fail($sformatf("settings line %0d missing", configuration));
        return;
      end
    note($sformatf("%0d segments, %0d actions, settings %07h %07h", segment_count, action_count, settings[0], settings[1]));
    loaded = 1'b1;
  endtask

  function automatic int action_code(int index);
    return actions[index][31:28];
  endfunction

  function automatic int action_segment(int index);
    return actions[index][27:24];
  endfunction

  function automatic int action_beat(int index);
    return actions[index][15:0];
  endfunction

  // configuration switch
  task automatic switch_configuration();
    logic [31:0] cubes_before;
    logic [31:0] cubes_after;
    ring_read(REG_CUBES, cubes_before);
    switch_first = cubes_before;
    active_configuration = 1;
    write_settings(1);
    commit(2'b00, 100);
    wait_status(32'h8, 32'h0, 200, "the second configuration to arrive");
    ring_wait(40);
    ring_read(REG_CUBES, cubes_after);
    switch_last = cubes_after;
    note($sformatf("configuration 1 committed; cubes up to %0d use configuration 0, from %0d on configuration 1", switch_first, switch_last + 1));
  endtask

  // a code 1 commit can wait for a cube count, with the stream paused at a later snapshot
  int switch_after_cubes = 0;
  int switch_snapshot = 0;

  // first line of a snapshot, counting the tail as snapshot 0
  function automatic int snapshot_line(int segment, int snapshot);
    int seen = 0;
    for (int line = 0; line < stream_length[segment]; line++) begin
      if (seen == snapshot)
        return line;
      if (stream[segment * SEGMENT_BEATS + line][32])
        seen++;
    end
    return stream_length[segment];
  endfunction

  // segment with actions
  task automatic run_with_actions(int segment, int mode, int max_cubes);
    int position = 0;
    int stop;
    for (int index = 0; index < action_count; index++) begin
      if (action_segment(index) != segment)
        continue;

      // clutter_clear lands in mid-snapshot and must still prime only the next snapshot
      stop = action_beat(index);
      if (action_code(index) == ACTION_CLUTTER_CLEAR && stop >= position + 64)
        stop = stop - 64;
      stream_from(segment, position, stop, mode);
      wait_taken(longint'(stop - position) * 8 + 4 * cube_cycles(), "before an action");
      position = stop;
      case (action_code(index))
        ACTION_CONFIGURATION_1: begin
          if (switch_after_cubes > 0) begin
            stop = snapshot_line(segment, switch_snapshot);
            stream_from(segment, position, stop, mode);
            wait_taken(longint'(stop - position) * 8 + 4 * cube_cycles(), "before a late switch");
            position = stop;
            wait_register(REG_CUBES, switch_after_cubes, 20000, "the cubes before the switch");
          end
          switch_configuration();
        end
        ACTION_CLUTTER_CLEAR: begin
          commit(2'b01, 100);
          wait_status(32'h8, 32'h0, 200, "clutter_clear to arrive");
          note($sformatf("clutter_clear committed at beat %0d, %0d beats before the primed snapshot", position, action_beat(index) - position));
        end
        default: fail($sformatf("unknown action %08h", actions[index]));
      endcase
    end
    stream_from(segment, position, stream_length[segment], mode);
    wait_taken(longint'(stream_length[segment] - position) * 8 + 4 * cube_cycles(), "segment");
    finish_segment(segment, max_cubes);
  endtask

  // steady cube interval from the detection stream: the same cell in two cubes, else the last beats
  function automatic void cube_interval(input int segment, input int first, output longint from_edge, output longint to_edge);
    int key_first = cube_key(segment, first) * WINDOW_CELLS;
    int key_next = cube_key(segment, first + 1) * WINDOW_CELLS;
    from_edge = cube_last_edge[cube_key(segment, first)];
    to_edge = cube_last_edge[cube_key(segment, first + 1)];
    for (int cell_index = 0; cell_index < WINDOW_CELLS; cell_index++)
      if (cell_edge.exists(key_first + cell_index) && cell_edge.exists(key_next + cell_index)) begin
        from_edge = cell_edge[key_first + cell_index];
        to_edge = cell_edge[key_next + cell_index];
        return;
      end
  endfunction

  // runs
  task automatic test_workload();
    longint interval;
    longint from_edge;
    longint to_edge;
    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);
    stream_from(0, 0, stream_length[0], SOURCE_LINE);
    wait_cubes(3, 32 * 128 * 8 + 4 * cube_cycles());
    cube_interval(0, 2, from_edge, to_edge);
    interval = to_edge - from_edge;
    $display("FIGURE cube_cycles %0d", interval);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE steady_from_ns %0d", longint'(from_edge * period_ns));
    $display("FIGURE steady_to_ns %0d", longint'(to_edge * period_ns));
    if (interval * lanes > 290000)
      fail($sformatf("cube interval %0d times %0d lanes exceeds 290000", interval, lanes));
  endtask

  // the switch waits for the second cube, with the stream paused before snapshot 39, so that
  // cube has a tag from 34 to 38. those windows detect cell 510 as well as 511, and the holds
  // at its end stop CFAR with the end of the cube at several stages.
  task automatic test_random();
    configure(0, 2'b00);
    ready_mode = READY_RANDOM;
    switch_after_cubes = 2;
    switch_snapshot = 39;
    long_holds = 2;
    begin_segment(0);
    run_with_actions(0, SOURCE_RANDOM, 3);
    if (!switched)
      fail("no cube of configuration 1 was seen");
  endtask

  task automatic test_clutter();
    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);
    run_with_actions(0, SOURCE_FULL, 4);
  endtask

  task automatic test_framing();
    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);
    run_segment(0, SOURCE_FULL, 1 << 30);
  endtask

  task automatic test_hop32();
    longint from_edge;
    longint to_edge;
    bit accepted;
    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);
    stream_from(0, 0, stream_length[0], SOURCE_LINE);

    // cube_hop 63 must act as 32 from the second cube on
    wait_register(REG_CUBES, 1, 20000, "the first cube");
    ring_write(REG_CUBE_HOP, 32'd63, accepted);
    commit(2'b00, 100);
    wait_status(32'h8, 32'h0, 200, "cube_hop 63 to arrive");

    wait_cubes(2, 32 * 128 * 8 + 2 * cube_cycles() + 32 * 128 * 8);
    // at one beat in seven only a few snapshots fit into a cube, so every start waits for exactly 32 commits
    if (cube_tag[cube_key(0, 2)] != (cube_tag[cube_key(0, 1)] + 32) % 256)
      fail($sformatf("cube tags %0d and %0d are not 32 commits apart", cube_tag[cube_key(0, 1)], cube_tag[cube_key(0, 2)]));
    cube_interval(0, 1, from_edge, to_edge);
    $display("FIGURE hop32_cube_cycles %0d", to_edge - from_edge);
  endtask

  task automatic test_core_reset();
    int tail;
    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);
    if (segment_count < 2)
      fail("core_reset needs two segments");
    stream_from(0, 0, stream_length[0], SOURCE_FULL);
    tail = stream_length[0] - 3;
    set_deadline(longint'(stream_length[0]) * 8 + 4 * cube_cycles());
    wait (source_index >= tail || deadline_hit);
    if (source_index < tail)
      fail("segment 0 stalled before the reset");

    // reset with segment 0 still offered, then offer segment 1 during the reset
    ring_traffic = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    note($sformatf("core reset at beat %0d of segment 0", source_index));
    #0.01;
    wait (core_edges >= core_fall_edge + 3);
    stream_from(1, 0, stream_length[1], SOURCE_FULL);
    begin_segment(1);
    #(RESET_NS);
    rst_n = 1'b1;
    wait_core_out();
    if (csi_tready !== 1'b1 || csi_tvalid !== 1'b1)
      fail("csi_tready not high on the fifth edge after the core reset, with a beat waiting");
    @(negedge clk);
    @(negedge clk);
    if (source_index == 0)
      fail("first beat not transferred on the sixth edge after the core reset");
    ring_wait(20);
    ring_traffic = 1'b0;
    wait_status(32'h9, 32'h1, 200, "the configuration to be sent again");
    wait_taken(longint'(stream_length[1]) * 8 + 4 * cube_cycles(), "segment 1");
    finish_segment(1, 1 << 30);
  endtask

  task automatic test_ring_reset();
    logic [31:0] data;
    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);
    stream_from(0, 0, stream_length[0], SOURCE_FULL);
    wait_register(REG_CUBES, 1, 2000, "the first cube");
    ring_wait(1000);

    // ring reset under traffic
    ring_traffic = 1'b1;
    ring_wait(8);
    ring_reset(RESET_NS);
    check_status_after_ring_reset(0, 32'h1B, 32'h3, "a cube running");
    ring_traffic = 1'b0;
    for (int address = 2; address <= 5; address++)
      ring_read(8'(address), data);
    wait_cubes(1, 2 * cube_cycles());
    wait_register(REG_CUBES, 2, 2000, "the next cube");
    note("core kept its configuration through the ring reset");
  endtask

  task automatic test_backpressure();
    longint hold;
    int commits = status_expected[0][15:0];
    configure(0, 2'b00);
    ready_mode = READY_LOW;
    begin_segment(0);

    // the last three snapshots are kept for the holds at the end of a cube
    stream_from(0, 0, snapshot_line(0, commits - 2), SOURCE_FULL);

    // first cube held past two Doppler passes
    set_deadline(32 * 128 * 8 + 2 * cube_cycles());
    wait (det_tvalid === 1'b1 && core_judged || deadline_hit);
    if (!det_tvalid)
      fail("no detection offered");
    hold = 3 * longint'((256 + lanes - 1) / lanes) * 32 + 1000;
    note($sformatf("det_tready held low for %0d cycles", hold));
    #(hold * period_ns);
    ready_mode = READY_HIGH;
    wait_cubes(1, 2 * cube_cycles());
    ready_mode = READY_RANDOM;
    wait_cubes(2, 2 * cube_cycles());

    // maps finished while CFAR holds the end of the cube before
    // Each of the last snapshots starts a cube on an idle engine, and with no write in between,
    // its map is finished a fixed number of cycles after the snapshot. The sink stops six beats
    // before the end of every cube and lets go a fixed time after the next snapshot, one cycle
    // later the second time, so the finished map waits for CFAR an even number of cycles once
    // and an odd number once.
    ready_mode = READY_HIGH;
    end_hold = 1'b1;
    send_snapshot(commits - 2);
    for (int round = 0; round < 2; round++) begin
      set_deadline(2 * cube_cycles());
      wait (ready_mode == READY_LOW || deadline_hit);
      if (ready_mode != READY_LOW)
        fail($sformatf("sink not stopped at the end of cube %0d", cube_index + 1));
      send_snapshot(commits - 1 + round);
      release_edge = tlast_edge + cube_cycles() + 4000 + round;
      note($sformatf("sink held to edge %0d, %0d edges after the snapshot", release_edge, release_edge - tlast_edge));
      wait_cubes(3 + round, 2 * cube_cycles());
    end
    end_hold = 1'b0;
    wait_cubes(5, 2 * cube_cycles());
    finish_segment(0, 1 << 30);
  endtask

  // one snapshot, counting the tail as snapshot 0
  task automatic send_snapshot(int snapshot);
    stream_from(current_segment, snapshot_line(current_segment, snapshot), snapshot_line(current_segment, snapshot + 1), SOURCE_FULL);
    wait_taken(2000, $sformatf("snapshot %0d", snapshot));
  endtask

  task automatic test_config();
    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);
    run_with_actions(0, SOURCE_FULL, 3);
    if (cube_index <= switch_last)
      fail($sformatf("no cube after the switch was seen (%0d cubes)", cube_index));
  endtask

  task automatic test_saturation();
    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);
    run_with_actions(0, SOURCE_FULL, 3);
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] status_word;
    bit accepted;
    int ticket;
    int first_ticket;
    int second_ticket;
    logic [47:0] value;
    bit answered;

    // reset values, including unused addresses
    for (int address = 0; address < 16; address++)
      ring_read(8'(address), data);
    ring_read(8'hFF, data);
    ring_read(8'h80, data);
    ring_read(REG_STATUS, data);
    if (data !== 32'd0)
      fail($sformatf("STATUS reads %08h after power-up", data));

    // read and write
    for (int address = 2; address <= 5; address++) begin
      ring_write(8'(address), 32'hFFFF_FFFF, accepted);
      ring_read(8'(address), data);
      ring_write(8'(address), 32'h0, accepted);
      ring_read(8'(address), data);
    end
    ring_write(REG_ID, 32'h1234_5678, accepted);
    ring_write(REG_STATUS, 32'hFFFF_FFFF, accepted);
    ring_write(REG_FRAMING, 32'hFFFF_FFFF, accepted);
    ring_write(REG_CUBES, 32'hFFFF_FFFF, accepted);
    ring_write(8'h07, 32'hFFFF_FFFF, accepted);
    ring_write(8'hC3, 32'hFFFF_FFFF, accepted);
    ring_write(REG_COMMAND, 32'h6, accepted);
    for (int address = 0; address < 16; address++)
      ring_read(8'(address), data);

    // pass-through traffic
    ring_traffic = 1'b1;
    ring_wait(200);
    ring_traffic = 1'b0;
    ring_send({1'b1, 1'b1, NODE_ID, REG_CFAR, 32'h0000_0077}, ticket);
    ring_collect(ticket, value, answered);
    ring_read(REG_CFAR, data);
    if (data == 32'h77)
      fail("an answered frame was written");

    // commit refused during a transfer
    write_alternate();
    ring_send(frame(1'b1, NODE_ID, REG_COMMAND, 32'h1), first_ticket);
    ring_send(frame(1'b1, NODE_ID, REG_COMMAND, 32'h1), second_ticket);
    expect_accepted(first_ticket, "while idle");
    ring_collect(second_ticket, value, answered);
    if (!answered || value[46])
      fail("commit during a transfer accepted");
    write_settings(0);
    commit(2'b00, 100);
    wait_status(32'h19, 32'h11, 200, "the retried commit to arrive");
    note($sformatf("%0d commits accepted, %0d refused", commits_accepted, commits_refused));

    // commit during a cube, with status_clear
    ready_mode = READY_HIGH;
    begin_segment(0);
    stream_from(0, 0, stream_length[0], SOURCE_FULL);
    wait_register(REG_CUBES, 1, 2000, "the first cube");
    ring_wait(500);
    ring_read(REG_STATUS, status_word);
    if (!status_word[1])
      fail("STATUS bit 1 low while a cube runs");
    commit(2'b10, 100);
    wait_status(32'h8, 32'h0, 200, "the commit during a cube");
    wait_register(REG_CUBES, 0, 100, "status_clear");
    wait_cubes(1, 2 * cube_cycles());
  endtask

  // minimum resets
  task automatic random_traffic(int limit);
    int count = $urandom_range(0, limit);
    stream_from(0, 0, count, SOURCE_FULL);
    wait_taken(longint'(count) * 4 + 2000, "random traffic");
  endtask

  // after a core reset, one beat with csi_tlast ends the discard and five more make one framing error
  task automatic framing_error();
    stream_from(0, stream_length[0] - 1, stream_length[0], SOURCE_FULL);
    wait_taken(2000, "discard");
    stream_from(0, stream_length[0] - 5, stream_length[0], SOURCE_FULL);
    wait_taken(2000, "framing error");
  endtask

  // frame driven on the next falling edge
  task automatic ring_send_aligned(input logic [47:0] value, output int ticket, output realtime drive_time);
    @(negedge ring_clk);
    #1;
    if (ring_queue.size() != 0)
      fail("ring queue busy before an aligned frame");
    ring_send(value, ticket);
    drive_time = $realtime + RING_PERIOD_NS - 1.0;
  endtask

  task automatic expect_accepted(int ticket, string what);
    logic [47:0] value;
    bit answered;
    ring_collect(ticket, value, answered);
    if (!answered || !value[46])
      fail({"commit refused ", what});
  endtask

  // reads from the eleventh ring edge after a ring reset show the core's status, earlier ones may still read 0
  task automatic check_status_after_ring_reset(input int framing, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    wait_ring_out();
    ring_read(REG_FRAMING, data);
    if (framing >= 0 && data != 0 && data != framing)
      fail($sformatf("FRAMING_ERRORS reads %0d early after a ring reset (%s)", data, what));
    if (ring_edges < ring_rise_edge + 10)
      wait (ring_edges >= ring_rise_edge + 10);
    ring_read(REG_FRAMING, data);
    if (framing >= 0 && data != framing)
      fail($sformatf("FRAMING_ERRORS reads %0d on the eleventh ring edge after a ring reset, expected %0d (%s)", data, framing, what));
    ring_read(REG_STATUS, data);
    if ((data & mask) != value)
      fail($sformatf("STATUS reads %08h after a ring reset, expected %08h under mask %08h (%s)", data, value, mask, what));
  endtask

  // frame taken on the fifth edge after the rise
  task automatic ring_send_at_release(input logic [47:0] value, output int ticket);
    wait (ring_rst_n);
    #0.01;
    wait (ring_edges >= ring_rise_edge + 4);
    if (ring_edges != ring_rise_edge + 4 || ring_queue.size() != 0)
      fail("frame for the first answered ring cycle queued late");
    ring_send(value, ticket);
  endtask

  task automatic test_min_reset();
    logic [31:0] data;
    logic [47:0] value;
    bit answered;
    int transfer;
    int span;
    int ticket;
    int taken;
    int reads [$];
    realtime drive_time;

    configure(0, 2'b00);
    ready_mode = READY_HIGH;
    begin_segment(0);

    // transfer length
    ring_send_aligned(frame(1'b1, NODE_ID, REG_COMMAND, 32'h1), ticket, drive_time);
    for (int index = 0; index < 60; index++) begin
      int read_ticket;
      ring_send(frame(1'b0, NODE_ID, REG_STATUS, 32'd0), read_ticket);
      reads.push_back(read_ticket);
    end
    expect_accepted(ticket, "while idle");
    transfer = -1;
    foreach (reads[index]) begin
      ring_collect(reads[index], value, answered);
      if (transfer < 0 && !value[3])
        transfer = index + 1;
    end
    if (transfer < 1)
      fail("configuration transfer does not end within 60 ring cycles");
    note($sformatf("a configuration transfer takes %0d ring cycles", transfer));
    span = int'((transfer + 4) * RING_PERIOD_NS / period_ns);

    // core reset over a transfer
    for (int offset = 0; offset < span; offset++) begin
      random_traffic(400);
      wait_status(32'h8, 32'h0, 100, "an idle handshake");
      ring_send_aligned(frame(1'b1, NODE_ID, REG_COMMAND, 32'h1), ticket, drive_time);
      #(drive_time - $realtime - 0.5);
      repeat (offset + 1) @(negedge clk);
      #0.1;
      rst_n = 1'b0;
      #(MIN_RESET_NS);
      rst_n = 1'b1;
      expect_accepted(ticket, "with an idle handshake");
      wait_core_out();
      wait_status(32'h9, 32'h1, 200, $sformatf("the configuration after a core reset %0d cycles into a transfer", offset));
    end
    note($sformatf("core reset swept over %0d clk cycles of a configuration transfer", span));

    // ring reset over a transfer
    for (int offset = 0; offset < transfer + 4; offset++) begin
      random_traffic(TRAFFIC_BEATS);
      wait_status(32'h8, 32'h0, 100, "an idle handshake");
      ring_send_aligned(frame(1'b1, NODE_ID, REG_COMMAND, 32'h1), ticket, drive_time);
      ring_wait(offset);
      ring_reset(MIN_RESET_NS);
      check_status_after_ring_reset(-1, 32'h19, 32'h1, $sformatf("%0d ring cycles into a transfer", offset));
      for (int address = 2; address <= 5; address++)
        ring_read(8'(address), data);
      configure(0, 2'b00);
    end
    note($sformatf("ring reset swept over %0d ring cycles of a configuration transfer", transfer + 4));

    // both resets over a transfer, where the core may take the pending set or nothing
    for (int offset = 0; offset < transfer + 4; offset++) begin
      random_traffic(TRAFFIC_BEATS);
      wait_status(32'h8, 32'h0, 100, "an idle handshake");
      ring_send_aligned(frame(1'b1, NODE_ID, REG_COMMAND, 32'h1), ticket, drive_time);
      ring_wait(offset);
      repeat ($urandom_range(0, 11)) @(negedge clk);
      both_reset(MIN_RESET_NS);
      wait_ring_out();
      wait_core_out();
      wait_status(32'h18, 32'h0, 200, "an idle ring after both resets");
      configure(0, 2'b00);
    end
    note($sformatf("both resets swept over %0d ring cycles of a configuration transfer", transfer + 4));

    // both resets from idle
    for (int round = 0; round < 3; round++) begin
      random_traffic(TRAFFIC_BEATS);
      ring_wait($urandom_range(0, 20));
      both_reset(MIN_RESET_NS);
      wait_core_out();
      check_status_after_ring_reset(0, 32'h1F, 32'h0, "both resets from idle");

      // commit in the first answered frame
      ring_reset(MIN_RESET_NS);
      ring_send_at_release(frame(1'b1, NODE_ID, REG_COMMAND, 32'h1), ticket);
      expect_accepted(ticket, "in the first answered frame after a ring reset");
      wait_status(32'h19, 32'h11, 200, "the configuration committed after a ring reset");
      configure(0, 2'b00);
    end

    // commit during a core reset
    wait_status(32'h8, 32'h0, 100, "an idle handshake");
    fork
      core_reset(RESET_NS);
    join_none
    #(RESET_NS / 2.0);
    commit(2'b00, 1);
    wait_core_out();
    wait_status(32'h9, 32'h1, 200, "the configuration committed during a core reset");

    // ring reset over status transfers
    core_reset(MIN_RESET_NS);
    wait_core_out();
    framing_error();
    wait_register(REG_FRAMING, 1, 100, "the framing error");
    for (int offset = 0; offset < 17; offset++) begin
      ring_read(REG_STATUS, data);
      ring_wait(offset);
      ring_reset(MIN_RESET_NS);
      check_status_after_ring_reset(1, 32'h1F, 32'h5, $sformatf("%0d ring cycles into status transfers", offset));
    end
    note("ring reset swept over 17 ring cycles of status transfers");
    configure(0, 2'b00);

    // core reset over status transfers
    core_reset(MIN_RESET_NS);
    wait_core_out();
    span = int'(17 * RING_PERIOD_NS / period_ns);
    for (int offset = 0; offset < span; offset++) begin
      framing_error();
      wait_register(REG_FRAMING, 1, 100, "the framing error");
      repeat (offset) @(negedge clk);
      core_reset(MIN_RESET_NS);
      wait_core_out();
      do
        ring_read(REG_FRAMING, data);
      while (data == 1 && core_edges < core_rise_edge + 4000);
      if (data != 0)
        fail($sformatf("FRAMING_ERRORS reads %0d after a core reset", data));
      wait_status(32'hF, 32'h1, 100, "the status after a core reset");
    end
    note($sformatf("core reset swept over %0d clk cycles of status transfers", span));

    // both resets in test mode, which bypasses the synchronizers, under traffic on both ports
    wait_status(32'h8, 32'h0, 100, "an idle handshake");
    test_mode = 1'b1;
    reset_bypassed = 1'b1;
    ring_traffic = 1'b1;
    stream_from(0, 0, 300, SOURCE_FULL);
    repeat ($urandom_range(20, 60)) @(negedge clk);
    both_reset(MIN_RESET_NS);
    #0.01;
    wait (core_edges >= core_rise_edge + 1);
    @(negedge clk);
    if (csi_tready !== 1'b1 || csi_tvalid !== 1'b1)
      fail("csi_tready not high on the first edge after a core reset in test mode, with a beat waiting");
    taken = source_index;
    @(negedge clk);
    #0.1;
    if (source_index == taken)
      fail("no beat transferred on the second edge after a core reset in test mode");
    ring_wait(10);
    ring_traffic = 1'b0;
    test_mode = 1'b0;
    reset_bypassed = 1'b0;
    wait_taken(2000, "traffic in test mode");
    configure(0, 2'b00);
    note("both resets applied in test mode");

    // final segment
    core_reset(MIN_RESET_NS);
    wait_core_out();
    begin_segment(0);
    run_segment(0, SOURCE_FULL, 1 << 30);
  endtask

  initial begin : main
    bit loaded;
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_folder = {"tests/cases/", test_name};
    load_case(loaded);
    if (!loaded) begin
      $display("BENCH FAIL %s: case files missing", test_name);
      $finish;
    end
    power_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "clutter": test_clutter();
      "config": test_config();
      "framing": test_framing();
      "saturation": test_saturation();
      "hop32": test_hop32();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "min_reset": test_min_reset();
      "backpressure": test_backpressure();
      "ring": test_ring();
      default: fail({"unknown test ", test_name});
    endcase
    for (int index = 1; index <= cube_index; index++)
      if (cube_match[cube_key(current_segment, index)] != 0 && (cube_match[cube_key(current_segment, index)] & allowed_configurations(index)) == 0)
        fail($sformatf("cube %0d uses a configuration it may not", index));
    note($sformatf("%0d cubes, %0d detections, %0d core cycles", cubes_total, detections_total, core_edges));
    if (cubes_total == 0)
      fail("no cube was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
