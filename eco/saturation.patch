diff --git a/rtl/ade_lane.sv b/rtl/ade_lane.sv
index 61ac05f..394da0a 100644
--- a/rtl/ade_lane.sv
+++ b/rtl/ade_lane.sv
@@ -16,7 +16,8 @@ module ade_lane
   output logic              res_valid,
   output logic              res_en,
   output logic [31:0]       res_data,
-  output tag_t              tag_out
+  output tag_t              tag_out,
+  output logic              res_clipped
 );
 
   localparam int PRODUCT_W = SAMPLE_W + COEF_W;
@@ -193,8 +194,12 @@ module ade_lane
   end
 
   // stage 8, shift and saturate
+  function automatic logic clips(input logic [ACC_W-1:0] value);
+    return value[ACC_W-1:SAMPLE_W-1] != '0 && value[ACC_W-1:SAMPLE_W-1] != '1;
+  endfunction
+
   function automatic logic [SAMPLE_W-1:0] saturate(input logic [ACC_W-1:0] value);
-    if (value[ACC_W-1:SAMPLE_W-1] == '0 || value[ACC_W-1:SAMPLE_W-1] == '1) begin
+    if (!clips(value)) begin
       return value[SAMPLE_W-1:0];
     end
     return value[ACC_W-1] ? {1'b1, {(SAMPLE_W-1){1'b0}}} : {1'b0, {(SAMPLE_W-1){1'b1}}};
@@ -211,4 +216,10 @@ module ade_lane
     tag_out <= step7_tag;
   end
 
+  // A clip is flagged on the free clock in the cycle when the result register
+  // loads, so that the flag needs no clock of the gated tree.
+  always_ff @(posedge clk) begin
+    res_clipped <= stage_load[8] && (clips(scaled_i) || clips(scaled_q));
+  end
+
 endmodule
diff --git a/rtl/ade_pkg.sv b/rtl/ade_pkg.sv
index e8b1d3c..cf7e6cd 100644
--- a/rtl/ade_pkg.sv
+++ b/rtl/ade_pkg.sv
@@ -75,6 +75,7 @@ package ade_pkg;
 
   // status word carried to the ring
   typedef struct packed {
+    logic        saturated;
     logic [15:0] cube_count;
     logic [15:0] framing_errors;
     logic        framing_sticky;
diff --git a/rtl/ade_power.sv b/rtl/ade_power.sv
index fb58a2f..2d65b73 100644
--- a/rtl/ade_power.sv
+++ b/rtl/ade_power.sv
@@ -7,6 +7,9 @@ module ade_power
   input  tag_t                   res_tag,
   input  logic [LANES-1:0]       res_lane_en,
   input  logic [LANES-1:0][31:0] res_data,
+  input  logic [LANES-1:0]       res_clipped,
+  input  logic                   status_clear,
+  output logic                   saturated,
   input  logic                   rd_req,
   input  logic [7:0]             rd_addr,
   output logic [63:0]            rd_data,
@@ -16,6 +19,15 @@ module ade_power
   localparam int RESULT_W = 2 * SAMPLE_W;
   localparam int SQUARE_W = 2 * SAMPLE_W - 1;
 
+  function automatic logic add_carries(
+    input logic [POWER_W-1:0] augend,
+    input logic [POWER_W-1:0] addend
+  );
+    logic [POWER_W:0] sum;
+    sum = {1'b0, augend} + {1'b0, addend};
+    return sum[POWER_W];
+  endfunction
+
   function automatic logic [POWER_W-1:0] add_saturated(
     input logic [POWER_W-1:0] augend,
     input logic [POWER_W-1:0] addend
@@ -209,6 +221,25 @@ module ade_power
   assign map_word[31:0] = pair_first_tone ? pair_sum[31:0] : add_saturated(map_stage[31:0], pair_sum[31:0]);
   assign map_word[63:32] = pair_first_tone ? pair_sum[63:32] : add_saturated(map_stage[63:32], pair_sum[63:32]);
 
+  // saturation status
+  // A carry counts only where the sum is used: a valid power added to the
+  // running subarray sum, and a pair written after tone 0.
+  logic sum_clipped;
+
+  always_ff @(posedge clk) begin
+    sum_clipped <= (power_valid && power_subarray != '0 && add_carries(beam_sum, power))
+      || (rmw_stage && !pair_first_tone
+          && (add_carries(map_stage[31:0], pair_sum[31:0]) || add_carries(map_stage[63:32], pair_sum[63:32])));
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= (|res_clipped) || sum_clipped || (saturated && !status_clear);
+    end
+  end
+
   // map pin registers, shared with the CFAR read
   logic        map_ce;
   logic        map_we;
diff --git a/rtl/ade_ring.sv b/rtl/ade_ring.sv
index bcb0522..2fd3b8e 100644
--- a/rtl/ade_ring.sv
+++ b/rtl/ade_ring.sv
@@ -145,7 +145,8 @@ module ade_ring
       ADDR_SHIFTS: read_data = {19'd0, beam_shift, 3'd0, doppler_shift};
       ADDR_CLUTTER: read_data[3:0] = clutter_shift;
       ADDR_CFAR: read_data[7:0] = cfar_scale;
-      ADDR_STATUS: read_data[4:0] = {cfg_have, cfg_busy, status.framing_sticky, status.cube_running, status.config_held};
+      ADDR_STATUS: read_data[5:0] = {status.saturated, cfg_have, cfg_busy, status.framing_sticky, status.cube_running,
+                                     status.config_held};
       ADDR_FRAMING_ERRORS: read_data[15:0] = status.framing_errors;
       ADDR_CUBES: read_data[15:0] = status.cube_count;
       default: ;
diff --git a/rtl/albion_ade.sv b/rtl/albion_ade.sv
index 3b78971..f0d3b54 100644
--- a/rtl/albion_ade.sv
+++ b/rtl/albion_ade.sv
@@ -222,25 +222,27 @@ module albion_ade
   // lanes
   tag_t lane_tag [LANES];
   logic [LANES-1:0] lane_valid;
+  logic [LANES-1:0] lane_clipped;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     ade_lane u_lane (
-      .clk       (clk),
-      .rst_n     (core_rst_n),
-      .scan_en   (scan_en),
-      .word      (bc_word),
-      .valid     (bc_cmd.valid),
-      .first     (bc_cmd.first),
-      .last      (bc_cmd.last),
-      .shift     (bc_cmd.shift),
-      .enable    (bc_cmd.lane_en[lane]),
-      .antenna   (bc_cmd.antenna[lane]),
-      .coef      (bc_cmd.coef[lane]),
-      .tag_in    ({bc_cmd.pass, bc_cmd.tone, bc_cmd.bin, bc_cmd.group}),
-      .res_valid (lane_valid[lane]),
-      .res_en    (res_lane_en[lane]),
-      .res_data  (res_data[lane]),
-      .tag_out   (lane_tag[lane])
+      .clk         (clk),
+      .rst_n       (core_rst_n),
+      .scan_en     (scan_en),
+      .word        (bc_word),
+      .valid       (bc_cmd.valid),
+      .first       (bc_cmd.first),
+      .last        (bc_cmd.last),
+      .shift       (bc_cmd.shift),
+      .enable      (bc_cmd.lane_en[lane]),
+      .antenna     (bc_cmd.antenna[lane]),
+      .coef        (bc_cmd.coef[lane]),
+      .tag_in      ({bc_cmd.pass, bc_cmd.tone, bc_cmd.bin, bc_cmd.group}),
+      .res_valid   (lane_valid[lane]),
+      .res_en      (res_lane_en[lane]),
+      .res_data    (res_data[lane]),
+      .tag_out     (lane_tag[lane]),
+      .res_clipped (lane_clipped[lane])
     );
   end
 
@@ -252,18 +254,22 @@ module albion_ade
   logic [7:0]  cfar_rd_addr;
   logic [63:0] map_rd_data;
   logic        map_done;
+  logic        saturated;
 
   ade_power u_power (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .res_valid   (res_valid),
-    .res_tag     (res_tag),
-    .res_lane_en (res_lane_en),
-    .res_data    (res_data),
-    .rd_req      (cfar_rd_req),
-    .rd_addr     (cfar_rd_addr),
-    .rd_data     (map_rd_data),
-    .map_done    (map_done)
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .res_valid    (res_valid),
+    .res_tag      (res_tag),
+    .res_lane_en  (res_lane_en),
+    .res_data     (res_data),
+    .res_clipped  (lane_clipped),
+    .status_clear (status_clear),
+    .saturated    (saturated),
+    .rd_req       (cfar_rd_req),
+    .rd_addr      (cfar_rd_addr),
+    .rd_data      (map_rd_data),
+    .map_done     (map_done)
   );
 
   // CFAR
@@ -309,6 +315,7 @@ module albion_ade
   assign core_status.framing_sticky = framing_sticky;
   assign core_status.cube_running = cube_running;
   assign core_status.config_held = core_cfg_valid;
+  assign core_status.saturated = saturated;
 
   // scan outputs are driven once the chains are stitched
   assign scan_out = '0;
