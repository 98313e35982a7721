diff -ru a/rtl/frame_rx.sv b/rtl/frame_rx.sv
--- a/rtl/frame_rx.sv
+++ b/rtl/frame_rx.sv
@@ -176,7 +176,7 @@
 
     // core side
     for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer_sync
-        sync_cell u_sync (
+        sync_cell #(.STAGES(3)) u_sync (
             .clk   (core_clk),
             .rst_n (link_core_rst_n),
             .d     (write_gray[bit_index]),
diff -ru a/rtl/out_queue.sv b/rtl/out_queue.sv
--- a/rtl/out_queue.sv
+++ b/rtl/out_queue.sv
@@ -40,7 +40,7 @@
 
     // core side count
     for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_pointer_sync
-        sync_cell u_sync (
+        sync_cell #(.STAGES(3)) u_sync (
             .clk   (core_clk),
             .rst_n (link_core_rst_n),
             .d     (read_gray[bit_index]),
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -98,8 +98,8 @@
 
     // armed flag
     // The chip-select synchronizer is cleared by the pad reset itself, so the flag is set within
-    // three core cycles of the reset's release and the shortest spi_cs_n high time still arms it.
-    sync_cell u_cs_sync (
+    // four core cycles of the reset's release and the shortest spi_cs_n high time still arms it.
+    sync_cell #(.STAGES(3)) u_cs_sync (
         .clk   (core_clk),
         .rst_n (rst_n),
         .d     (spi_cs_n),
@@ -115,7 +115,7 @@
     end
 
     // request and acknowledge
-    sync_cell u_request_sync (
+    sync_cell #(.STAGES(3)) u_request_sync (
         .clk   (core_clk),
         .rst_n (sys_rst_n),
         .d     (request),
diff -ru a/rtl/sync_cell.sv b/rtl/sync_cell.sv
--- a/rtl/sync_cell.sv
+++ b/rtl/sync_cell.sv
@@ -1,4 +1,6 @@
-module sync_cell (
+module sync_cell #(
+    parameter int STAGES = 2
+) (
     input  logic clk,
     input  logic rst_n,
     input  logic d,
@@ -18,6 +20,21 @@
         end
     end
 
-    assign q = stage2;
+    // a third stage where a crossing needs more resolution time (specification, 130 MHz grade)
+    if (STAGES == 3) begin : g_third
+        logic stage3;
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                stage3 <= 1'b0;
+            end else begin
+                stage3 <= stage2;
+            end
+        end
+
+        assign q = stage3;
+    end else begin : g_two
+        assign q = stage2;
+    end
 
 endmodule
