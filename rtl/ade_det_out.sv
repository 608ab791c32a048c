module ade_det_out (
  input  logic        clk,
  input  logic        rst_n,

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
  assign pop = load && (count != 3'd0);
  assign ready = (count != 3'(DEPTH));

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

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .checks_on (checks_on)
  );

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) push |-> ready);
  held_until_taken: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) det_tvalid && !det_tready |=> det_tvalid);
`endif

endmodule
