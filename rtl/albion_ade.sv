module albion_ade
  import ade_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csi_tvalid,
  output logic        csi_tready,
  input  logic [31:0] csi_tdata,
  input  logic        csi_tlast,

  output logic        det_tvalid,
  input  logic        det_tready,
  output logic [63:0] det_tdata,
  output logic        det_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  ade_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ade_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // configuration and status
  config_t core_cfg;
  logic    core_cfg_valid;
  logic    clutter_clear;
  logic    status_clear;
  status_t core_status;
  status_t ring_status;
  config_t ring_committed;
  logic    ring_cfg_commit;
  logic    ring_cfg_have;
  logic    ring_cfg_busy;

  ade_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_busy       (ring_cfg_busy),
    .cfg_commit     (ring_cfg_commit),
    .cfg_committed  (ring_committed),
    .cfg_have       (ring_cfg_have),
    .status         (ring_status)
  );

  ade_cfg_sync u_cfg_sync (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_core_rst_n),
    .ring_cfg_commit   (ring_cfg_commit),
    .ring_cfg          (ring_committed),
    .ring_cfg_have     (ring_cfg_have),
    .ring_cfg_busy     (ring_cfg_busy),
    .ring_status       (ring_status),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_status       (core_status),
    .core_cfg          (core_cfg),
    .core_cfg_valid    (core_cfg_valid),
    .clutter_clear     (clutter_clear),
    .status_clear      (status_clear)
  );

  // ingest
  logic                ct_wr_req;
  logic [4:0]          ct_wr_slot;
  logic [3:0]          ct_wr_tone;
  logic [WORD_W-1:0]   ct_wr_data;
  logic [4:0]          wr_ptr;
  logic                slots_all_valid;
  logic                snap_commit;
  logic                cube_running;
  logic [4:0]          d_tones_done;
  logic                ingest_hold;
  logic [15:0]         framing_errors;
  logic                framing_sticky;

  ade_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .csi_tvalid      (csi_tvalid),
    .csi_tready      (csi_tready),
    .csi_tdata       (csi_tdata),
    .csi_tlast       (csi_tlast),
    .clutter_shift   (core_cfg.clutter_shift),
    .clutter_clear   (clutter_clear),
    .status_clear    (status_clear),
    .cube_running    (cube_running),
    .d_tones_done    (d_tones_done),
    .ingest_hold     (ingest_hold),
    .ct_wr_req       (ct_wr_req),
    .ct_wr_slot      (ct_wr_slot),
    .ct_wr_tone      (ct_wr_tone),
    .ct_wr_data      (ct_wr_data),
    .wr_ptr          (wr_ptr),
    .slots_all_valid (slots_all_valid),
    .snap_commit     (snap_commit),
    .framing_errors  (framing_errors),
    .framing_sticky  (framing_sticky)
  );

  // sequencer
  logic              ct_rd_req;
  logic [4:0]        ct_rd_slot;
  logic [3:0]        ct_rd_tone;
  logic              ds_rd_req;
  logic              ds_rd_half;
  logic [4:0]        ds_rd_bin;
  command_t          seq_cmd;
  logic              cfar_map_free;
  logic [7:0]        done_cfar_scale;
  logic [7:0]        done_tag;
  logic [15:0]       cube_count;

  ade_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg             (core_cfg),
    .cfg_valid       (core_cfg_valid),
    .status_clear    (status_clear),
    .wr_ptr          (wr_ptr),
    .slots_all_valid (slots_all_valid),
    .snap_commit     (snap_commit),
    .ct_wr_req       (ct_wr_req),
    .cube_running    (cube_running),
    .d_tones_done    (d_tones_done),
    .ingest_hold     (ingest_hold),
    .ct_rd_req       (ct_rd_req),
    .ct_rd_slot      (ct_rd_slot),
    .ct_rd_tone      (ct_rd_tone),
    .ds_rd_req       (ds_rd_req),
    .ds_rd_half      (ds_rd_half),
    .ds_rd_bin       (ds_rd_bin),
    .cmd             (seq_cmd),
    .cfar_map_free   (cfar_map_free),
    .done_cfar_scale (done_cfar_scale),
    .done_tag        (done_tag),
    .cube_count      (cube_count)
  );

  // corner-turn buffer
  logic [WORD_W-1:0] ct_word;

  ade_corner_turn u_corner_turn (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .wr_req     (ct_wr_req),
    .wr_slot    (ct_wr_slot),
    .wr_tone    (ct_wr_tone),
    .wr_data    (ct_wr_data),
    .rd_req     (ct_rd_req),
    .rd_slot    (ct_rd_slot),
    .rd_tone    (ct_rd_tone),
    .rd_word    (ct_word)
  );

  // lane results
  logic                       res_valid;
  tag_t                       res_tag;
  logic [LANES-1:0]           res_lane_en;
  logic [LANES-1:0][31:0]     res_data;

  // Doppler store
  logic [WORD_W-1:0] ds_word;

  ade_doppler_store u_doppler_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rd_req      (ds_rd_req),
    .rd_half     (ds_rd_half),
    .rd_bin      (ds_rd_bin),
    .rd_word     (ds_word),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_lane_en (res_lane_en),
    .res_data    (res_data)
  );

  // operand broadcast
  logic [WORD_W-1:0] bc_word;
  command_t          bc_cmd;

  ade_broadcast u_broadcast (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .cmd_in   (seq_cmd),
    .ct_word  (ct_word),
    .ds_word  (ds_word),
    .bc_word  (bc_word),
    .bc_cmd   (bc_cmd)
  );

  // lanes
  tag_t lane_tag [LANES];
  logic [LANES-1:0] lane_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ade_lane u_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .word      (bc_word),
      .valid     (bc_cmd.valid),
      .first     (bc_cmd.first),
      .last      (bc_cmd.last),
      .shift     (bc_cmd.shift),
      .enable    (bc_cmd.lane_en[lane]),
      .antenna   (bc_cmd.antenna[lane]),
      .coef      (bc_cmd.coef[lane]),
      .tag_in    ({bc_cmd.pass, bc_cmd.tone, bc_cmd.bin, bc_cmd.group}),
      .res_valid (lane_valid[lane]),
      .res_en    (res_lane_en[lane]),
      .res_data  (res_data[lane]),
      .tag_out   (lane_tag[lane])
    );
  end

  assign res_valid = lane_valid[0];
  assign res_tag = lane_tag[0];

  // power and map
  logic        cfar_rd_req;
  logic [7:0]  cfar_rd_addr;
  logic [63:0] map_rd_data;
  logic        map_done;

  ade_power u_power (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_lane_en (res_lane_en),
    .res_data    (res_data),
    .rd_req      (cfar_rd_req),
    .rd_addr     (cfar_rd_addr),
    .rd_data     (map_rd_data),
    .map_done    (map_done)
  );

  // CFAR
  logic        det_push;
  logic [63:0] det_word;
  logic        det_last;
  logic        det_ready;

  ade_cfar u_cfar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .map_done    (map_done),
    .cfar_scale  (done_cfar_scale),
    .cube_tag    (done_tag),
    .rd_req      (cfar_rd_req),
    .rd_addr     (cfar_rd_addr),
    .rd_data     (map_rd_data),
    .map_free    (cfar_map_free),
    .det_push    (det_push),
    .det_word    (det_word),
    .det_last    (det_last),
    .det_ready   (det_ready)
  );

  // detection stream
  ade_det_out u_det_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (det_push),
    .word       (det_word),
    .last       (det_last),
    .ready      (det_ready),
    .det_tvalid (det_tvalid),
    .det_tready (det_tready),
    .det_tdata  (det_tdata),
    .det_tlast  (det_tlast)
  );

  // status gathered for the ring
  assign core_status.cube_count = cube_count;
  assign core_status.framing_errors = framing_errors;
  assign core_status.framing_sticky = framing_sticky;
  assign core_status.cube_running = cube_running;
  assign core_status.config_held = core_cfg_valid;

  // scan outputs are driven once the chains are stitched
  assign scan_out = '0;

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .checks_on (checks_on)
  );

  // fixed latency, issue of a group's last step to its lane results
  // The Doppler-store drain wait in the sequencer rests on this figure. The check starts once the
  // whole latency lies after the release of a core reset, since the issue is unknown before it.
  localparam int RESULT_LATENCY = BROADCAST_CYCLES + RESULT_STAGE - 3;

  bit          core_reset_seen = 1'b0;
  int unsigned cycles_out_of_reset = 0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_seen <= 1'b1;
    end
    if (core_rst_n !== 1'b1 || !core_reset_seen) begin
      cycles_out_of_reset <= 0;
    end else if (cycles_out_of_reset < RESULT_LATENCY) begin
      cycles_out_of_reset <= cycles_out_of_reset + 1;
    end
  end

  a_result_arrives : assert property (
    @(posedge clk) disable iff (!core_rst_n || !checks_on)
    cycles_out_of_reset == RESULT_LATENCY |-> res_valid == $past(seq_cmd.valid && seq_cmd.last, RESULT_LATENCY)
  );
`endif

endmodule
