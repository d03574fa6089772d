--- a/rtl/grid_if.sv
+++ b/rtl/grid_if.sv
@@ -42,6 +42,7 @@
   endfunction
 
   logic         core_rst_at_grid_n;
+  logic         grid_rst_cleared_n;
   logic         grid_rst_at_core_n;
   logic         grid_rst_back_n;
   logic         core_run;
@@ -62,6 +63,7 @@
   logic         fragment_valid;
   logic         fragment_first;
   logic         lap_open;
+  logic         lap_cut;
   logic [8:0]   fragment;
   logic [15:0]  dest;
   logic [31:0]  header_low;
@@ -76,7 +78,18 @@
   reset_sync u_grid_rst_to_core (
     .clk       (clk_core),
     .rst_in_n  (grid_rst_n),
-    .rst_out_n (grid_rst_at_core_n)
+    .rst_out_n (grid_rst_cleared_n)
+  );
+
+  // Take the assertion through two clk_core registers as well. The clk_core
+  // side runs on through a grid reset, and the transmit arbiter and the
+  // staging records, which it does not reset, must see the reset change
+  // only at a clock edge.
+  sync_2ff u_grid_rst_core_sync (
+    .clk   (clk_core),
+    .rst_n (1'b1),
+    .d     (grid_rst_cleared_n),
+    .q     (grid_rst_at_core_n)
   );
 
   // The grid side waits until the core side has left the grid reset too, so
@@ -152,14 +165,24 @@
   );
 
   // Send fragment 0 of a lap only while a lap is open. The first lap after
-  // either reset is open, and every pass with LAST set opens the next one,
+  // a core reset is open, and every pass with LAST set opens the next one,
   // so that a new transform's grid input, which reuses the tags, cannot
   // reach a peer while the current transform still lands there. A LAST pass
   // that starts in the cycle in which fragment 0 leaves does not count for
   // the lap after it, to avoid sending that lap early.
+  // A grid reset opens the gate only for a lap that it cuts, one whose
+  // fragment 0 has left and whose last fragment has not, since that lap is
+  // sent again from its start. The first cycle of the reset still sees the
+  // fragment registers as they were.
+  assign lap_cut = ((fragment != 9'd0) || fragment_valid) && !(fragment_valid && fragment_first);
+
   always_ff @(posedge clk_core) begin
-    if (!core_run) begin
+    if (!core_rst_n) begin
       lap_open <= 1'b1;
+    end else if (!grid_rst_at_core_n) begin
+      if (lap_cut || last_pass_start) begin
+        lap_open <= 1'b1;
+      end
     end else if (gp_valid && gp_ready && fragment_first) begin
       lap_open <= 1'b0;
     end else if (last_pass_start) begin
