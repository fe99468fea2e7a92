Revision B: tie-break on the rate term in cost_compare and the sticky clamp flag on status bit 1
--- a/amaryllis.sv
+++ b/amaryllis.sv
@@ -83,6 +83,7 @@
     logic [6:0]                    back_start_y;
     logic [6:0]                    back_window_x;
     logic [6:0]                    back_window_y;
+    logic                          back_lambda_nonzero;
 
     // candidates
     logic                          cand_valid;
@@ -165,6 +166,8 @@
     logic                          snap_enabled;
     logic [15:0]                   snap_blocks;
     logic [15:0]                   snap_stalls;
+    logic                          clamp_flag;
+    logic                          snap_clamp;
 
     // The chains are stitched after placement, and the engine counts beats
     // instead of reading tlast
@@ -290,7 +293,8 @@
         .cand_parity        (cand_parity),
         .cand_window_buffer (cand_window_buffer),
         .cand_source_buffer (cand_source_buffer),
-        .cand_take          (cand_take)
+        .cand_take          (cand_take),
+        .clamp_flag         (clamp_flag)
     );
 
     window_read #(
@@ -426,6 +430,7 @@
         .back_start_y      (back_start_y),
         .back_window_x     (back_window_x),
         .back_window_y     (back_window_y),
+        .back_lambda_nonzero (back_lambda_nonzero),
         .satd_valid        (satd_valid),
         .rate              (rate),
         .rate_length       (rate_length),
@@ -447,6 +452,7 @@
         .rate_length    (rate_length),
         .rate_x         (rate_x),
         .rate_y         (rate_y),
+        .back_lambda_nonzero (back_lambda_nonzero),
         .best_valid     (best_valid),
         .best_precision (best_precision),
         .best_x         (best_x),
@@ -512,6 +518,7 @@
         .core_busy       (core_busy),
         .core_blocks     (core_blocks),
         .core_stalls     (core_stalls),
+        .core_clamp      (clamp_flag),
         .core_enable     (core_enable),
         .ring_clk        (ring_clk),
         .ring_port_rst_n (ring_port_rst_n),
@@ -520,7 +527,8 @@
         .snap_busy       (snap_busy),
         .snap_enabled    (snap_enabled),
         .snap_blocks     (snap_blocks),
-        .snap_stalls     (snap_stalls)
+        .snap_stalls     (snap_stalls),
+        .snap_clamp      (snap_clamp)
     );
 
     ring_node u_ring_node (
@@ -538,7 +546,8 @@
         .snap_busy      (snap_busy),
         .snap_enabled   (snap_enabled),
         .snap_blocks    (snap_blocks),
-        .snap_stalls    (snap_stalls)
+        .snap_stalls    (snap_stalls),
+        .snap_clamp     (snap_clamp)
     );
 
     // The next precision's first bank read issues within six cycles of the
--- a/cost_compare.sv
+++ b/cost_compare.sv
@@ -20,6 +20,7 @@
     input  logic [5:0]       rate_length,
     input  logic [7:0]       rate_x,
     input  logic [7:0]       rate_y,
+    input  logic             back_lambda_nonzero,
 
     // bests of a finished precision
     output logic             best_valid,
@@ -47,6 +48,7 @@
     logic             cost_last;
     logic [1:0]       cost_precision;
 
+    logic [5:1]       cost_tie_n;
     logic [5:0]       tie_block;
     logic [3:0][5:0]  tie_quad;
     logic [5:0]       best_tie;
@@ -105,11 +107,23 @@
         end
     end
 
-    // Each tracker has its own tie bus. All five carry the sequence number,
-    // so on equal cost the earlier candidate stays.
-    assign tie_block = cost_seq;
+    // The tie key is the vector-difference length, masked to 0 when lambda is
+    // 0, so on equal cost the smaller rate term wins and then the earlier
+    // candidate. It is loaded on every edge of the free-running clock because
+    // the spare flops that hold it cannot sit behind the unit's clock gate.
+    // The compare reads it only when cost_valid is set, that is on the cycle
+    // after satd_valid, and then it holds exactly what a load under
+    // satd_valid would have taken. The register holds the key inverted, so
+    // that a spare flop's QN drives the compare without an inverter. Every
+    // code length is odd, so the length is even and bit 0 of the key is 0.
+    always_ff @(posedge clk) begin
+        cost_tie_n <= ~(rate_length[5:1] & {5{back_lambda_nonzero}});
+    end
+
+    // Each tracker has its own tie bus, and all five carry the same key
+    assign tie_block = {~cost_tie_n, 1'b0};
     for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_tie
-        assign tie_quad[quadrant] = cost_seq;
+        assign tie_quad[quadrant] = {~cost_tie_n, 1'b0};
     end
 
     // compare and update
@@ -154,6 +168,10 @@
 
     assign block_done = best_valid & (best_precision == 2'd3);
 
+    // The tie key is loaded without an enable, so a compare must always
+    // follow a cost stage by exactly one cycle
+    assert property (@(posedge clk) disable iff (rst) !cost_valid || $past(satd_valid));
+
     // A winning candidate is in its tracker on the next cycle
     assert property (@(posedge clk) disable iff (rst)
         (!$past(win_block) || ({best_cost, best_tie} == $past({cost_block, tie_block})))
--- a/rate_estimate.sv
+++ b/rate_estimate.sv
@@ -35,6 +35,7 @@
     output logic [6:0]  back_start_y,
     output logic [6:0]  back_window_x,
     output logic [6:0]  back_window_y,
+    output logic        back_lambda_nonzero,
 
     // rate of the next SATD
     input  logic        satd_valid,
@@ -143,6 +144,21 @@
         end
     end
 
+    // Whether the back context's lambda is 0, a cycle behind back_lambda, so
+    // that the OR of its ten bits stays off the compare. The context loads on
+    // a block's first take, at least six cycles before that candidate's SATD,
+    // and holds until the block's last compare is done, so every cost stage
+    // reads its own block's value.
+    always_ff @(posedge clk) begin
+        back_lambda_nonzero <= back_lambda != 10'd0;
+    end
+
+    assert property (@(posedge clk) disable iff (rst) !satd_valid || (back_lambda_nonzero == (back_lambda != 10'd0)));
+
+    // Revision B's tie key keeps no bit 0, because a length is a sum of two
+    // odd code lengths
+    assert property (@(posedge clk) disable iff (rst) !length_valid || !length[0]);
+
     // candidate being worked
     always_ff @(posedge gated_clk) begin
         if (take) begin
--- a/ring_cdc.sv
+++ b/ring_cdc.sv
@@ -14,6 +14,7 @@
     input  logic        core_busy,
     input  logic [15:0] core_blocks,
     input  logic [15:0] core_stalls,
+    input  logic        core_clamp,
     output logic        core_enable,
 
     // ring side
@@ -24,7 +25,8 @@
     output logic        snap_busy,
     output logic        snap_enabled,
     output logic [15:0] snap_blocks,
-    output logic [15:0] snap_stalls
+    output logic [15:0] snap_stalls,
+    output logic        snap_clamp
 );
 
     // enable into the core, at the control register's reset value
@@ -84,6 +86,7 @@
     logic        snapshot_enabled;
     logic [15:0] snapshot_blocks;
     logic [15:0] snapshot_stalls;
+    logic        snapshot_clamp;
 
     always_ff @(posedge core_clk) begin
         if (!core_rst && refresh) begin
@@ -91,6 +94,7 @@
             snapshot_enabled <= core_enable;
             snapshot_blocks <= core_blocks;
             snapshot_stalls <= core_stalls;
+            snapshot_clamp <= core_clamp;
         end
     end
 
@@ -106,6 +110,7 @@
             snap_enabled <= 1'b0;
             snap_blocks <= '0;
             snap_stalls <= '0;
+            snap_clamp <= 1'b0;
         end else if (ring_request != ring_acknowledge) begin
             ring_acknowledge <= ring_request;
             primed <= 1'b1;
@@ -114,6 +119,7 @@
                 snap_enabled <= snapshot_enabled;
                 snap_blocks <= snapshot_blocks;
                 snap_stalls <= snapshot_stalls;
+                snap_clamp <= snapshot_clamp;
             end
         end
     end
--- a/ring_node.sv
+++ b/ring_node.sv
@@ -25,7 +25,8 @@
     input  logic        snap_busy,
     input  logic        snap_enabled,
     input  logic [15:0] snap_blocks,
-    input  logic [15:0] snap_stalls
+    input  logic [15:0] snap_stalls,
+    input  logic        snap_clamp
 );
 
     localparam logic [15:0] IDENTITY = 16'h4146;
@@ -101,7 +102,7 @@
         case (address)
             8'h00: register_value = IDENTITY;
             8'h01: register_value = {15'd0, control_write ? write_value : control_enable};
-            8'h02: register_value = {13'd0, snap_enabled, 1'b0, snap_busy};
+            8'h02: register_value = {13'd0, snap_enabled, snap_clamp, snap_busy};
             8'h03: register_value = snap_blocks;
             8'h04: register_value = snap_stalls;
             default: register_value = '0;
--- a/search_control.sv
+++ b/search_control.sv
@@ -48,7 +48,10 @@
     output logic        cand_parity,
     output logic        cand_window_buffer,
     output logic        cand_source_buffer,
-    input  logic        cand_take
+    input  logic        cand_take,
+
+    // sticky clamp flag
+    output logic        clamp_flag
 );
 
     logic               gated_clk;
@@ -249,4 +252,14 @@
         end
     end
 
+    // The clamp flag sits on the free-running clock and clears synchronously,
+    // because the spare flops that carry it have no asynchronous reset.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            clamp_flag <= 1'b0;
+        end else if (generate_next & (clamp_x_low | clamp_x_high | clamp_y_low | clamp_y_high)) begin
+            clamp_flag <= 1'b1;
+        end
+    end
+
 endmodule
