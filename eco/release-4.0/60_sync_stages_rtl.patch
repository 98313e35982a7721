diff -ru a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -39,28 +39,28 @@
     assign link_request_n = rst_n & ~(link_reset & ~test_mode);
 
     // reset synchronizers
-    reset_sync u_sys_reset_sync (
+    reset_sync #(.STAGES(3)) u_sys_reset_sync (
         .clk       (core_clk),
         .rst_n_in  (rst_n),
         .test_mode (test_mode),
         .rst_n_out (sys_rst_n)
     );
 
-    reset_sync u_core_reset_sync (
+    reset_sync #(.STAGES(3)) u_core_reset_sync (
         .clk       (core_clk),
         .rst_n_in  (core_request_n),
         .test_mode (test_mode),
         .rst_n_out (core_rst_n)
     );
 
-    reset_sync u_link_core_reset_sync (
+    reset_sync #(.STAGES(3)) u_link_core_reset_sync (
         .clk       (core_clk),
         .rst_n_in  (link_request_n),
         .test_mode (test_mode),
         .rst_n_out (link_core_rst_n)
     );
 
-    reset_sync u_link_reset_sync (
+    reset_sync #(.STAGES(3)) u_link_reset_sync (
         .clk       (link_clk),
         .rst_n_in  (link_request_n),
         .test_mode (test_mode),
diff -ru a/rtl/frame_rx.sv b/rtl/frame_rx.sv
--- a/rtl/frame_rx.sv
+++ b/rtl/frame_rx.sv
@@ -128,7 +128,7 @@
     end
 
     for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_pointer_sync
-        sync_cell u_sync (
+        sync_cell #(.STAGES(4)) u_sync (
             .clk   (link_clk),
             .rst_n (link_rst_n),
             .d     (read_gray[bit_index]),
@@ -141,7 +141,7 @@
     assign full             = used[4];
 
     // ready flag
-    sync_cell u_core_running_sync (
+    sync_cell #(.STAGES(3)) u_core_running_sync (
         .clk   (link_clk),
         .rst_n (link_rst_n),
         .d     (core_rst_n),
@@ -176,7 +176,7 @@
 
     // core side
     for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer_sync
-        sync_cell #(.STAGES(3)) u_sync (
+        sync_cell #(.STAGES(4)) u_sync (
             .clk   (core_clk),
             .rst_n (link_core_rst_n),
             .d     (write_gray[bit_index]),
diff -ru a/rtl/msg_tx.sv b/rtl/msg_tx.sv
--- a/rtl/msg_tx.sv
+++ b/rtl/msg_tx.sv
@@ -20,7 +20,7 @@
     logic       send;
     logic       last;
 
-    sync_cell u_ready_sync (
+    sync_cell #(.STAGES(4)) u_ready_sync (
         .clk   (link_clk),
         .rst_n (link_rst_n),
         .d     (msg_ready),
diff -ru a/rtl/out_queue.sv b/rtl/out_queue.sv
--- a/rtl/out_queue.sv
+++ b/rtl/out_queue.sv
@@ -40,7 +40,7 @@
 
     // core side count
     for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_pointer_sync
-        sync_cell #(.STAGES(3)) u_sync (
+        sync_cell #(.STAGES(4)) u_sync (
             .clk   (core_clk),
             .rst_n (link_core_rst_n),
             .d     (read_gray[bit_index]),
@@ -86,7 +86,7 @@
 
     // link side
     for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_pointer_sync
-        sync_cell u_sync (
+        sync_cell #(.STAGES(3)) u_sync (
             .clk   (link_clk),
             .rst_n (link_rst_n),
             .d     (write_gray[bit_index]),
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,4 +1,6 @@
-module reset_sync (
+module reset_sync #(
+    parameter int STAGES = 2  // 2 or 3
+) (
     input  logic clk,
     input  logic rst_n_in,
     input  logic test_mode,
@@ -7,6 +9,7 @@
 
     logic stage1;
     logic stage2;
+    logic released;
 
     always_ff @(posedge clk or negedge rst_n_in) begin
         if (!rst_n_in) begin
@@ -18,11 +21,28 @@
         end
     end
 
+    // a third stage where the release needs more resolution time (specification, release 4.0)
+    if (STAGES == 3) begin : g_third
+        logic stage3;
+
+        always_ff @(posedge clk or negedge rst_n_in) begin
+            if (!rst_n_in) begin
+                stage3 <= 1'b0;
+            end else begin
+                stage3 <= stage2;
+            end
+        end
+
+        assign released = stage3;
+    end else begin : g_two
+        assign released = stage2;
+    end
+
     // scan controls every reset straight from the pad
     // The bypass is a mux cell, not logic for synthesis to restructure: a merged gate let rst_n reach
     // the flops' clears beside the two stages and could glitch when test_mode and rst_n change together.
     sg13g2_mux2_1 u_bypass (
-        .A0 (stage2),
+        .A0 (released),
         .A1 (rst_n_in),
         .S  (test_mode),
         .X  (rst_n_out)
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -98,8 +98,8 @@
 
     // armed flag
     // The chip-select synchronizer is cleared by the pad reset itself, so the flag is set within
-    // four core cycles of the reset's release and the shortest spi_cs_n high time still arms it.
-    sync_cell #(.STAGES(3)) u_cs_sync (
+    // five core cycles of the reset's release and the shortest spi_cs_n high time still arms it.
+    sync_cell #(.STAGES(4)) u_cs_sync (
         .clk   (core_clk),
         .rst_n (rst_n),
         .d     (spi_cs_n),
@@ -115,7 +115,7 @@
     end
 
     // request and acknowledge
-    sync_cell #(.STAGES(3)) u_request_sync (
+    sync_cell #(.STAGES(4)) u_request_sync (
         .clk   (core_clk),
         .rst_n (sys_rst_n),
         .d     (request),
diff -ru a/rtl/sync_cell.sv b/rtl/sync_cell.sv
--- a/rtl/sync_cell.sv
+++ b/rtl/sync_cell.sv
@@ -1,5 +1,5 @@
 module sync_cell #(
-    parameter int STAGES = 2
+    parameter int STAGES = 2  // 2, 3 or 4
 ) (
     input  logic clk,
     input  logic rst_n,
@@ -20,7 +20,8 @@
         end
     end
 
-    // a third stage where a crossing needs more resolution time (specification, 130 MHz grade)
+    // stages after the second where a crossing needs more resolution time (specification, 130 MHz grade
+    // and release 4.0)
     if (STAGES == 3) begin : g_third
         logic stage3;
 
@@ -33,6 +34,21 @@
         end
 
         assign q = stage3;
+    end else if (STAGES == 4) begin : g_fourth
+        logic stage3;
+        logic stage4;
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                stage3 <= 1'b0;
+                stage4 <= 1'b0;
+            end else begin
+                stage3 <= stage2;
+                stage4 <= stage3;
+            end
+        end
+
+        assign q = stage4;
     end else begin : g_two
         assign q = stage2;
     end
