module ade_ring
  import ade_pkg::*;
(
  input  logic              ring_clk,
  input  logic              rst_n,

  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  input  logic              cfg_busy,
  output logic              cfg_commit,
  output config_t           cfg_committed,
  output logic              cfg_have,
  input  status_t           status
);

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_CUBE_HOP = 8'h02;
  localparam logic [7:0] ADDR_SHIFTS = 8'h03;
  localparam logic [7:0] ADDR_CLUTTER = 8'h04;
  localparam logic [7:0] ADDR_CFAR = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h09;
  localparam logic [7:0] ADDR_CUBES = 8'h0A;

  // shadow reset values
  localparam logic [5:0] RESET_CUBE_HOP = 6'd1;
  localparam logic [4:0] RESET_DOPPLER_SHIFT = 5'd16;
  localparam logic [4:0] RESET_BEAM_SHIFT = 5'd13;
  localparam logic [3:0] RESET_CLUTTER_SHIFT = 4'd4;
  localparam logic [7:0] RESET_CFAR_SCALE = 8'd16;

  // port registers
  logic              in_valid;
  logic [RING_W-1:0] in_frame;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_frame <= ring_in_data;
  end

  // frame fields
  logic        frame_write;
  logic        frame_ack;
  logic [5:0]  frame_node;
  logic [7:0]  frame_addr;
  logic [31:0] frame_data;
  logic        answer;
  logic        write;
  logic        commit;
  logic        refuse;

  assign frame_write = in_frame[47];
  assign frame_ack = in_frame[46];
  assign frame_node = in_frame[45:40];
  assign frame_addr = in_frame[39:32];
  assign frame_data = in_frame[31:0];

  assign answer = in_valid && (frame_node == RING_NODE_ID) && !frame_ack;
  assign commit = answer && frame_write && (frame_addr == ADDR_COMMAND) && frame_data[0];
  assign refuse = commit && cfg_busy;
  assign write = answer && frame_write && !refuse;

  // shadow registers
  logic [5:0] cube_hop;
  logic [4:0] doppler_shift;
  logic [4:0] beam_shift;
  logic [3:0] clutter_shift;
  logic [7:0] cfar_scale;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      cube_hop <= RESET_CUBE_HOP;
      doppler_shift <= RESET_DOPPLER_SHIFT;
      beam_shift <= RESET_BEAM_SHIFT;
      clutter_shift <= RESET_CLUTTER_SHIFT;
      cfar_scale <= RESET_CFAR_SCALE;
    end else if (write) begin
      case (frame_addr)
        ADDR_CUBE_HOP: cube_hop <= frame_data[5:0];
        ADDR_SHIFTS: begin
          doppler_shift <= frame_data[4:0];
          beam_shift <= frame_data[12:8];
        end
        ADDR_CLUTTER: clutter_shift <= frame_data[3:0];
        ADDR_CFAR: cfar_scale <= frame_data[7:0];
        default: ;
      endcase
    end
  end

  // committed set
  // An accepted commit is handed over as it is decoded, so that the request
  // rises on the edge that answers the frame, at least one edge before a ring
  // reset that began meanwhile clears the ring's registers.
  assign cfg_commit = commit && !refuse;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      cfg_have <= 1'b0;
    end else if (cfg_commit) begin
      cfg_have <= 1'b1;
    end
  end

  // no reset on the committed set, because a core that leaves reset as a ring
  // reset begins can still be sampling it. cfg_have is cleared instead, so
  // nothing is sent from the set before the next commit rewrites it.
  always_ff @(posedge ring_clk) begin
    if (cfg_commit) begin
      cfg_committed <= '{
        status_clear:  frame_data[2],
        clutter_clear: frame_data[1],
        cfar_scale:    cfar_scale,
        clutter_shift: clutter_shift,
        beam_shift:    beam_shift,
        doppler_shift: doppler_shift,
        cube_hop:      cube_hop
      };
    end
  end

  // register read
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (frame_addr)
      ADDR_ID: read_data = {16'hADE0, 8'(LANES), 2'b00, RING_NODE_ID};
      ADDR_CUBE_HOP: read_data[5:0] = cube_hop;
      ADDR_SHIFTS: read_data = {19'd0, beam_shift, 3'd0, doppler_shift};
      ADDR_CLUTTER: read_data[3:0] = clutter_shift;
      ADDR_CFAR: read_data[7:0] = cfar_scale;
      ADDR_STATUS: read_data[4:0] = {cfg_have, cfg_busy, status.framing_sticky, status.cube_running, status.config_held};
      ADDR_FRAMING_ERRORS: read_data[15:0] = status.framing_errors;
      ADDR_CUBES: read_data[15:0] = status.cube_count;
      default: ;
    endcase
  end

  // output registers
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer && !refuse) begin
      ring_out_data <= {frame_write, 1'b1, frame_node, frame_addr, frame_write ? frame_data : read_data};
    end else begin
      ring_out_data <= in_frame;
    end
  end

endmodule
