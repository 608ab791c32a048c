module ade_cfg_sync
  import ade_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  logic    ring_cfg_commit,
  input  config_t ring_cfg,
  input  logic    ring_cfg_have,
  output logic    ring_cfg_busy,
  output status_t ring_status,

  input  logic    clk,
  input  logic    rst_n,
  input  status_t core_status,
  output config_t core_cfg,
  output logic    core_cfg_valid,
  output logic    clutter_clear,
  output logic    status_clear
);

  // crossing flags
  logic cfg_req;
  logic cfg_ack;
  logic status_req;
  logic status_ack;
  logic core_ready;
  logic cfg_req_seen;
  logic status_req_seen;
  logic cfg_ack_seen;
  logic status_ack_seen;
  logic core_ready_seen;

  ade_sync u_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_seen)
  );

  ade_sync u_status_req (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_seen)
  );

  ade_sync u_cfg_ack (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  ade_sync u_status_ack (
    .clk (ring_clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  ade_sync u_core_ready (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // ring side, configuration
  logic cfg_idle;
  logic ready_before;
  logic resend;
  logic resend_waiting;
  logic send_command;
  logic launch;

  assign cfg_idle = !cfg_req && !cfg_ack_seen;
  assign resend = ring_cfg_have && core_ready_seen && !ready_before;
  assign launch = cfg_idle && (ring_cfg_commit || resend || resend_waiting);

  // a commit in the same cycle as a resend request is refused, so the
  // command bits of an accepted commit are never sent as 0
  assign ring_cfg_busy = cfg_req || cfg_ack_seen || resend_waiting || resend;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_req <= 1'b0;
      resend_waiting <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      ready_before <= core_ready_seen;
      if (cfg_req && cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end else if (launch) begin
        cfg_req <= 1'b1;
      end
      if (launch) begin
        resend_waiting <= 1'b0;
      end else if (resend) begin
        resend_waiting <= 1'b1;
      end
    end
  end

  // the command bits travel in the committed set and count only for a commit,
  // never for a resend
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      send_command <= ring_cfg_commit;
    end
  end

  // ring side, status
  status_t status_holding;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_req <= 1'b0;
      ring_status <= '0;
    end else if (status_req && status_ack_seen) begin
      status_req <= 1'b0;
      ring_status <= status_holding;
    end else if (!status_req && !status_ack_seen) begin
      status_req <= 1'b1;
    end
  end

  // core side
  logic [5:0] cube_hop;
  logic [4:0] doppler_shift;
  logic [4:0] beam_shift;
  logic [3:0] clutter_shift;
  logic [7:0] cfar_scale;
  logic       cfg_load;
  logic       status_load;

  assign cfg_load = rst_n && cfg_req_seen && !cfg_ack;
  assign status_load = rst_n && status_req_seen && !status_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      status_ack <= 1'b0;
      core_ready <= 1'b0;
      core_cfg_valid <= 1'b0;
      clutter_clear <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (cfg_load) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_seen) begin
        cfg_ack <= 1'b0;
      end
      if (status_load) begin
        status_ack <= 1'b1;
      end else if (!status_req_seen) begin
        status_ack <= 1'b0;
      end
      if (cfg_load) begin
        core_cfg_valid <= 1'b1;
      end
      clutter_clear <= cfg_load && send_command && ring_cfg.clutter_clear;
      status_clear <= cfg_load && send_command && ring_cfg.status_clear;
    end
  end

  // settings clear to 0 in a core reset, so ingest uses a known clutter_shift
  // before the first transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cube_hop <= 6'd0;
      doppler_shift <= 5'd0;
      beam_shift <= 5'd0;
      clutter_shift <= 4'd0;
      cfar_scale <= 8'd0;
    end else if (cfg_load) begin
      cube_hop <= ring_cfg.cube_hop;
      doppler_shift <= ring_cfg.doppler_shift;
      beam_shift <= ring_cfg.beam_shift;
      clutter_shift <= ring_cfg.clutter_shift;
      cfar_scale <= ring_cfg.cfar_scale;
    end
  end

  // the command bits reach the core only as the two pulses
  assign core_cfg = '{
    status_clear:  1'b0,
    clutter_clear: 1'b0,
    cfar_scale:    cfar_scale,
    clutter_shift: clutter_shift,
    beam_shift:    beam_shift,
    doppler_shift: doppler_shift,
    cube_hop:      cube_hop
  };

  // the holding register keeps its copy through a core reset
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_holding <= core_status;
    end
  end

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .checks_on (checks_on)
  );

  // checks
  commit_when_idle: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !checks_on) ring_cfg_commit |-> cfg_idle);
`endif

endmodule
