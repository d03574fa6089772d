--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -2,7 +2,8 @@
 
 module async_fifo #(
   parameter int WIDTH = 128,
-  parameter int ADDR_BITS = 3
+  parameter int ADDR_BITS = 3,
+  parameter bit RESET_WORDS = 1'b1
 ) (
   input  logic             wr_clk,
   input  logic             wr_rst_n,
@@ -48,10 +49,15 @@
     end
   end
 
+  // Without RESET_WORDS the words keep their values through a reset of the
+  // write side, and none is written during it, for a read side that can
+  // still take words for a few cycles after the write side alone is reset.
   always_ff @(posedge wr_clk) begin
     if (!wr_rst_n) begin
-      for (int i = 0; i < DEPTH; i++) begin
-        entries[i] <= '0;
+      if (RESET_WORDS) begin
+        for (int i = 0; i < DEPTH; i++) begin
+          entries[i] <= '0;
+        end
       end
     end else if (wr_take) begin
       entries[wr_bin[ADDR_BITS-1:0]] <= wr_data;
--- a/rtl/grid_if.sv
+++ b/rtl/grid_if.sv
@@ -106,9 +106,12 @@
   // Grid input FIFO
   assign grid_in_ready = grid_run && in_grid_ready;
 
+  // Keep the words through a grid reset. The clk_core side takes the reset
+  // two or three cycles after the clk_grid side and reads on until then.
   async_fifo #(
-    .WIDTH     (128),
-    .ADDR_BITS (3)
+    .WIDTH       (128),
+    .ADDR_BITS   (3),
+    .RESET_WORDS (1'b0)
   ) u_in_fifo (
     .wr_clk   (clk_grid),
     .wr_rst_n (grid_run),
