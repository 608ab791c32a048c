module ade_corner_turn
  import ade_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              wr_req,
  input  logic [4:0]        wr_slot,
  input  logic [3:0]        wr_tone,
  input  logic [WORD_W-1:0] wr_data,
  input  logic              rd_req,
  input  logic [4:0]        rd_slot,
  input  logic [3:0]        rd_tone,
  output logic [WORD_W-1:0] rd_word
);

  localparam int HALF_W = WORD_W / 2;

  // access select, the write wins
  logic       access;
  logic [4:0] slot;
  logic [3:0] tone;

  assign access = wr_req || rd_req;
  assign slot = wr_req ? wr_slot : rd_slot;
  assign tone = wr_req ? wr_tone : rd_tone;

`ifdef ADE_WIDE_BANKS
  // The wide-bank derivative holds each bank in one 256x256 macro.
  // macro pin registers, one set per bank
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_addr;
  logic [WORD_W-1:0] macro_wdata;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        macro_ce[bank] <= 1'b0;
        macro_we[bank] <= 1'b0;
      end else begin
        macro_ce[bank] <= access && slot[4] == bank[0];
        macro_we[bank] <= wr_req;
      end
      macro_addr[bank] <= {slot[3:0], tone};
    end
  end

  // write data loaded every cycle, shared by both banks
  always_ff @(posedge clk) begin
    macro_wdata <= wr_data;
  end

  // macros
  logic [1:0][WORD_W-1:0] macro_rdata;

  ade_sram_256x256 u_ct_b0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[0])
  );

  ade_sram_256x256 u_ct_b1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[1])
  );

  // bank of the read, one copy for each half of the word
  logic [1:0] read_bank;
  logic [1:0] macro_bank;

  always_ff @(posedge clk) begin
    read_bank <= {2{slot[4]}};
    macro_bank <= read_bank;
  end

  // read staging with bank select
  // rd_stage is kept flat under this name because the floorplan places its bits by name.
  logic [WORD_W-1:0] rd_stage;

  always_ff @(posedge clk) begin
    rd_stage[HALF_W-1:0] <= macro_bank[0] ? macro_rdata[1][HALF_W-1:0] : macro_rdata[0][HALF_W-1:0];
    rd_stage[WORD_W-1:HALF_W] <= macro_bank[1] ? macro_rdata[1][WORD_W-1:HALF_W] : macro_rdata[0][WORD_W-1:HALF_W];
  end

`else
  // macro pin registers, one set per macro, indexed [bank][half]
  logic [1:0][1:0]      macro_ce;
  logic [1:0][1:0]      macro_we;
  logic [1:0][1:0][7:0] macro_addr;
  logic [WORD_W-1:0]    macro_wdata;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        if (!rst_n) begin
          macro_ce[bank][half] <= 1'b0;
          macro_we[bank][half] <= 1'b0;
        end else begin
          macro_ce[bank][half] <= access && slot[4] == bank[0];
          macro_we[bank][half] <= wr_req;
        end
        macro_addr[bank][half] <= {slot[3:0], tone};
      end
    end
  end

  // write data loaded every cycle, ingest holds it until the write
  always_ff @(posedge clk) begin
    macro_wdata <= wr_data;
  end

  // macros
  logic [1:0][1:0][HALF_W-1:0] macro_rdata;

  ade_sram_256x128 u_ct_b0h0 (
    .clk   (clk),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0][0]),
    .wdata (macro_wdata[HALF_W-1:0]),
    .rdata (macro_rdata[0][0])
  );

  ade_sram_256x128 u_ct_b0h1 (
    .clk   (clk),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0][1]),
    .wdata (macro_wdata[WORD_W-1:HALF_W]),
    .rdata (macro_rdata[0][1])
  );

  ade_sram_256x128 u_ct_b1h0 (
    .clk   (clk),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1][0]),
    .wdata (macro_wdata[HALF_W-1:0]),
    .rdata (macro_rdata[1][0])
  );

  ade_sram_256x128 u_ct_b1h1 (
    .clk   (clk),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1][1]),
    .wdata (macro_wdata[WORD_W-1:HALF_W]),
    .rdata (macro_rdata[1][1])
  );

  // bank of the read, one copy per channel
  logic [1:0] read_bank;
  logic [1:0] macro_bank;

  always_ff @(posedge clk) begin
    read_bank <= {2{slot[4]}};
    macro_bank <= read_bank;
  end

  // read staging with bank select
  // rd_stage is kept flat under this name because the floorplan places its bits by name.
  logic [WORD_W-1:0] rd_stage;

  always_ff @(posedge clk) begin
    rd_stage[HALF_W-1:0] <= macro_bank[0] ? macro_rdata[1][0] : macro_rdata[0][0];
    rd_stage[WORD_W-1:HALF_W] <= macro_bank[1] ? macro_rdata[1][1] : macro_rdata[0][1];
  end

`endif
  assign rd_word = rd_stage;

`ifndef SYNTHESIS
  // checks wait until reset has acted
  logic checks_on;

  ade_check_start u_check_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // the sequencer leaves the cycle of a write empty
  a_write_alone : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    wr_req |-> !rd_req
  );
`endif

endmodule
