module ade_det_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] word,
  input  logic        last,
  output logic        ready,

  output logic        det_tvalid,
  input  logic        det_tready,
  output logic [63:0] det_tdata,
  output logic        det_tlast
);

  localparam int DEPTH = 4;

  logic [64:0] entry [DEPTH];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic        load;
  logic        pop;

  // det_tready is used unregistered, so each detection is transferred once
  // when the sink holds it high
  assign load = !det_tvalid || det_tready;

  // fifo
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= {last, word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  if (ade_pkg::DET_OUTPUT_STAGE) begin : g_output_stage
    // The FIFO pops into a holding entry behind the output register, so that det_tready reaches
    // only the output register's load enable and the two valid flags. A pop waits for the
    // holding entry to be empty, which is known from a register.
    logic        held_valid;
    logic [63:0] held_data;
    logic        held_last;

    assign pop = !held_valid && (count != 3'd0);

    // The holding entry takes one of the FIFO's places, so the stream holds five detections
    // between CFAR and the pins, as in the 1.12 GHz grade.
    assign ready = (count + 3'(held_valid) != 3'(DEPTH));

    // holding entry, loaded on every pop and kept only if the output register is not free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= (held_valid || pop) && !load;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        held_data <= entry[read_index][63:0];
        held_last <= entry[read_index][64];
      end
    end

    // output register, from the holding entry first
    // Its clock gate opens on det_tready through one gate, and on reset.
    logic output_clk;

    ade_clock_gate u_output_gate (
      .clk     (clk),
      .en      (load || !rst_n),
      .test_en (scan_en),
      .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (!rst_n) begin
        det_tvalid <= 1'b0;
        det_tlast <= 1'b0;
      end else begin
        det_tvalid <= held_valid || pop;
        det_tlast <= held_valid ? held_last : pop && entry[read_index][64];
      end
    end

    always_ff @(posedge output_clk) begin
      det_tdata <= held_valid ? held_data : entry[read_index][63:0];
    end
  end else begin : g_output
    assign pop = load && (count != 3'd0);
    assign ready = (count != 3'(DEPTH));

    // output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        det_tvalid <= 1'b0;
        det_tlast <= 1'b0;
      end else if (load) begin
        det_tvalid <= pop;
        det_tlast <= pop && entry[read_index][64];
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        det_tdata <= entry[read_index][63:0];
      end
    end
  end

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) push |-> ready);
  held_until_taken: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) det_tvalid && !det_tready |=> det_tvalid);

  // output stage
  if (ade_pkg::DET_OUTPUT_STAGE) begin : g_stage_checks
    no_pop_while_held: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) g_output_stage.held_valid |-> !pop);
    held_only_on_stall: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) load |=> !g_output_stage.held_valid);
    full_rate: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) det_tready && (g_output_stage.held_valid || count != 3'd0) |=> det_tvalid);
    held_behind_output: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) g_output_stage.held_valid |-> det_tvalid);
  end
`endif

endmodule
