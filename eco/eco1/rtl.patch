--- a/rtl/cfg.sv
+++ b/rtl/cfg.sv
@@ -74,6 +74,11 @@
   logic [15:0] drop_bad;
   logic [15:0] drop_status;
   logic        status_lost;
+  logic        status_drop;
+  logic        clear_dup;
+  logic        clear_range;
+  logic        clear_bad;
+  logic        clear_status;
 
   // Response buffer
   logic        read_valid;
@@ -233,7 +238,15 @@
   assign rsp_addr = responses[read_slot][47:32];
   assign rsp_data = responses[read_slot][31:0];
 
-  // Count drops, saturating at 0xFFFF
+  // Decode counter clears
+  assign clear_dup = cfg_wr_valid && (cfg_wr_addr == ADDR_DROP_DUP);
+  assign clear_range = cfg_wr_valid && (cfg_wr_addr == ADDR_DROP_RANGE);
+  assign clear_bad = cfg_wr_valid && (cfg_wr_addr == ADDR_DROP_BAD);
+  assign clear_status = cfg_wr_valid && (cfg_wr_addr == ADDR_DROP_STATUS);
+  assign status_drop = read_valid && !accept;
+
+  // Count drops, saturating at 0xFFFF. A clear restarts a count from 0, and
+  // a drop in the clear's own cycle is counted after it.
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       drop_dup <= '0;
@@ -242,20 +255,28 @@
       drop_status <= '0;
       status_lost <= 1'b0;
     end else begin
-      if (cnt_dup && (drop_dup != 16'hFFFF)) begin
+      if (clear_dup) begin
+        drop_dup <= {15'd0, cnt_dup};
+      end else if (cnt_dup && (drop_dup != 16'hFFFF)) begin
         drop_dup <= drop_dup + 16'd1;
       end
-      if (cnt_range && (drop_range != 16'hFFFF)) begin
+      if (clear_range) begin
+        drop_range <= {15'd0, cnt_range};
+      end else if (cnt_range && (drop_range != 16'hFFFF)) begin
         drop_range <= drop_range + 16'd1;
       end
-      if (cnt_bad && (drop_bad != 16'hFFFF)) begin
+      if (clear_bad) begin
+        drop_bad <= {15'd0, cnt_bad};
+      end else if (cnt_bad && (drop_bad != 16'hFFFF)) begin
         drop_bad <= drop_bad + 16'd1;
       end
-      if (read_valid && !accept) begin
+      if (clear_status) begin
+        drop_status <= {15'd0, status_drop};
+      end else if (status_drop && (drop_status != 16'hFFFF)) begin
+        drop_status <= drop_status + 16'd1;
+      end
+      if (status_drop) begin
         status_lost <= 1'b1;
-        if (drop_status != 16'hFFFF) begin
-          drop_status <= drop_status + 16'd1;
-        end
       end
     end
   end
