--- a/tb/masvingo_bench_pkg.sv
+++ b/tb/masvingo_bench_pkg.sv
@@ -114,6 +114,10 @@
   localparam int STREAM_NETWORK = 1;
   localparam int STREAM_GRID = 2;
 
+  // The clk_core side takes a grid reset at the third or fourth clk_core edge after the fall, so a grid fragment that
+  // it still starts on the link shows its header on net_out_* by the fifth
+  localparam int GRID_RESET_REACH = 5;
+
   class masvingo_bench;
 
     // Cycle counts and checks
@@ -297,6 +301,12 @@
     int grid_survivors = 0;
     longint grid_fragment_cycle = -1;
 
+    // Grid resets so far, the core cycle of the last one, and the fragments formed but not sent at it
+    int grid_resets = 0;
+    longint grid_reset_cycle = -1;
+    int grid_formed_at_reset = 0;
+    bit report_survivors = 1'b1;
+
     // Grid port
     logic [127:0] grid_in_queue [$];
     int grid_pause_at = -1;
@@ -1237,22 +1247,11 @@
 
       // Grid fragments leave in order
       if (grid_fragment_expect.size() > 0 && same_fragment(grid_fragment_expect[0], {header, first, second})) begin
-        void'(grid_fragment_expect.pop_front());
-        grid_fragments_seen++;
-        grid_fragment_cycle = header_cycle;
+        take_grid_fragment(1'b0, 0, header, header_cycle);
         matched = 1'b1;
-        log_packet(SENT_GRID, header_cycle);
-        if (grid_optional.size() > 0) begin
-          $display("after the grid reset %0d fragments formed before it still left, %0d did not",
-                   grid_survivors, grid_optional.size());
-          grid_optional.delete();
-        end
       end else if (grid_optional.size() > 0 && same_fragment(grid_optional[0], {header, first, second})) begin
-        void'(grid_optional.pop_front());
-        grid_survivors++;
-        grid_fragment_cycle = header_cycle;
+        take_grid_fragment(1'b1, 0, header, header_cycle);
         matched = 1'b1;
-        log_packet(SENT_GRID, header_cycle);
       end
 
       // Results of the oldest pass that still waits for this landing address
@@ -1290,7 +1289,7 @@
           end
         end
       end
-      if (!matched)
+      if (!matched && !check_grid_fragment(header, first, second, header_cycle))
         fail($sformatf("unexpected data packet, header %h", header));
 
       // Return the packet to this node after the network's latency, noting the last flit that each slot takes
@@ -1304,6 +1303,113 @@
       end
     endfunction
 
+    // Grid fragments
+
+    // Fragment of the lap whose landing address and tag the header carries, or -1
+    function int grid_fragment_of(logic [127:0] header);
+      int landing;
+      if (header[3:0] != KIND_DATA || header[17:11] != node_id() || header[20:18] != mirror(REG_GRID_TAG))
+        return -1;
+      landing = landing_of(header[10:4], header[22:21], header[25:23], header[31:28]);
+      for (int fragment = 0; fragment < 512; fragment++)
+        if (fft_reference::landing_address(fragment >> 6, fragment & 63, mirror(REG_GRID_BASE), mirror(REG_GRID_KMASK),
+                                           mirror(REG_GRID_SMASK)) == landing)
+          return fragment;
+      return -1;
+    endfunction
+
+    // Place of a header among the fragments formed before the last grid reset, or among those expected, or -1
+    function int grid_position(bit survivor, logic [127:0] header);
+      logic [127:0] ignored;
+      ignored = '0;
+      ignored[47:32] = '1;
+      if (survivor) begin
+        foreach (grid_optional[index])
+          if (((grid_optional[index][383:256] ^ header) & ~ignored) == '0)
+            return index;
+      end else
+        foreach (grid_fragment_expect[index])
+          if (((grid_fragment_expect[index][383:256] ^ header) & ~ignored) == '0)
+            return index;
+      return -1;
+    endfunction
+
+    // Take a grid fragment that left, and those before it on its list, which then never leave. Fragment 0 of the lap
+    // that follows a grid reset closes the list of fragments formed before it.
+    function void take_grid_fragment(bit survivor, int position, logic [127:0] header, longint header_cycle);
+      for (int index = 0; index <= position; index++)
+        if (survivor)
+          void'(grid_optional.pop_front());
+        else
+          void'(grid_fragment_expect.pop_front());
+      grid_fragment_cycle = header_cycle;
+      log_packet(SENT_GRID, header_cycle);
+      if (survivor) begin
+        grid_survivors++;
+        if (header_cycle > grid_reset_cycle + GRID_RESET_REACH)
+          fail($sformatf("grid reset %0d: fragment %0d, formed before the fall, started on the link %0d cycles after it, after the clk_core side had taken the reset",
+                         grid_resets, grid_fragment_of(header), header_cycle - grid_reset_cycle));
+      end else begin
+        grid_fragments_seen++;
+        if (grid_optional.size() > 0) begin
+          if (report_survivors)
+            $display("after the grid reset %0d fragments formed before it still left, %0d did not", grid_survivors,
+                     grid_optional.size());
+          grid_optional.delete();
+        end
+      end
+    endfunction
+
+    // A data packet that is neither the next grid fragment nor a result. If its header names a fragment of the lap,
+    // report what is wrong with it against the beats that the tiles gave, and take it so that later fragments still
+    // line up.
+    function bit check_grid_fragment(logic [127:0] header, logic [127:0] first, logic [127:0] second,
+                                     longint header_cycle);
+      int fragment, position, ahead;
+      bit survivor;
+      logic [383:0] expected;
+      logic [127:0] given [2];
+      logic [127:0] sent [2];
+      string label;
+      fragment = grid_fragment_of(header);
+      if (fragment < 0)
+        return 1'b0;
+
+      // Find it among the fragments formed before the last grid reset, then among those expected
+      survivor = 1'b1;
+      position = grid_position(1'b1, header);
+      if (position < 0) begin
+        survivor = 1'b0;
+        position = grid_position(1'b0, header);
+      end
+      if (survivor)
+        label = $sformatf("grid reset %0d: fragment %0d, formed before the fall, left %0d cycles after it", grid_resets,
+                          fragment, header_cycle - grid_reset_cycle);
+      else if (grid_resets > 0)
+        label = $sformatf("grid reset %0d: fragment %0d of the lap given again after the fall", grid_resets, fragment);
+      else
+        label = $sformatf("fragment %0d of the lap", fragment);
+      if (position < 0) begin
+        fail($sformatf("%s left on the link, and no fragment with its header waits to leave", label));
+        return 1'b1;
+      end
+
+      // Check the order, then each payload flit against the two beats of the fragment as given
+      expected = survivor ? grid_optional[position] : grid_fragment_expect[position];
+      if (position > 0) begin
+        ahead = grid_fragment_of(survivor ? grid_optional[0][383:256] : grid_fragment_expect[0][383:256]);
+        fail($sformatf("%s ahead of fragment %0d, whose beats came before its own", label, ahead));
+      end
+      given = '{expected[255:128], expected[127:0]};
+      sent = '{first, second};
+      for (int flit = 0; flit < 2; flit++)
+        if (sent[flit] !== given[flit])
+          fail($sformatf("%s: payload flit %0d is %h, the tiles gave %h as beat %0d", label, flit + 1, sent[flit],
+                         given[flit], 2 * fragment + flit));
+      take_grid_fragment(survivor, position, header, header_cycle);
+      return 1'b1;
+    endfunction
+
     // Cycle in which the last of a pass's 64 results for a slot of this node came back on net_in_*, or -1 before then.
     // A pencil of the next pass in that slot cannot start earlier.
     function longint slot_input_cycle(int pass_index, int slot);
@@ -1564,8 +1670,18 @@
       grid_accepted = 0;
       out_beats_since_reset = 0;
       if (core_reset_n === 1'b1) begin
+        // Fragments formed before an earlier grid reset never leave once the clk_core side has taken it
+        if (grid_optional.size() > 0 && core_cycle > grid_reset_cycle + GRID_RESET_REACH) begin
+          if (report_survivors)
+            $display("after the grid reset %0d fragments formed before it still left, %0d did not", grid_survivors,
+                     grid_optional.size());
+          grid_optional.delete();
+        end
         while (grid_fragment_expect.size() > 0)
           grid_optional.push_back(grid_fragment_expect.pop_front());
+        grid_resets++;
+        grid_reset_cycle = core_cycle;
+        grid_formed_at_reset = grid_optional.size();
         grid_seen_at_reset = grid_fragments_seen;
         grid_survivors = 0;
         if (resync_on_grid_reset)
--- a/tb/masvingo_fft_tb.sv
+++ b/tb/masvingo_fft_tb.sv
@@ -2455,6 +2455,112 @@
     check_resent_lap(resent, 6);
   endtask
 
+  // Grid resets while the clk_core side drains the input FIFO at the link rate. The router grants 15 credits per VC and
+  // returns each in the next cycle, so a grid fragment leaves every 3 cycles while the tiles offer one every 2.5, and
+  // the FIFO stays nearly full. At a clk_core period of 1 ns the edges of both clocks repeat every 5 ns, so a fall drawn
+  // over 5 ns from a clk_grid edge can take any phase against both.
+  localparam int DRAIN_NODE = 'h35;
+  localparam int DRAIN_RESETS = 40;
+  localparam int DRAIN_GRANT = 15;
+  localparam int DRAIN_FILL = 64;
+  localparam int DRAIN_SPREAD = 96;
+  localparam int DRAIN_WINDOW_PS = 5000;
+  localparam int DRAIN_PULSE_PS = 3750;
+
+  // A reset pin that changes at the instant of a clock edge can be seen before or after the edge, by the block and by
+  // the bench alike, so the falls and rises are kept off every edge of both clocks
+  function automatic bit on_clock_edge(longint time_ps, longint grid_edge_ps);
+    real core_half, grid_half;
+    longint half;
+    core_half = period_ns * 500.0;
+    half = longint'(time_ps / core_half);
+    if (longint'(half * core_half) == time_ps)
+      return 1'b1;
+    grid_half = grid_period_ns * 500.0;
+    half = longint'((time_ps - grid_edge_ps) / grid_half);
+    return longint'(grid_edge_ps + half * grid_half) == time_ps;
+  endfunction
+
+  task automatic wait_lap_start(int seen, string what);
+    int waited;
+    waited = 0;
+    while (bench.grid_fragments_seen == seen) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 400)
+        give_up(what);
+    end
+  endtask
+
+  task automatic run_drain();
+    int last_pass, seen, sent, formed, offset, length, resent;
+    longint grid_edge_ps, fall_ps;
+    bit done;
+
+    // Give the router 15 credits per VC, each returned in the cycle after its flit
+    for (int vc = 0; vc < VCS; vc++)
+      bench.out_return[vc] += DRAIN_GRANT - bench.out_grant;
+    bench.out_grant = DRAIN_GRANT;
+    bench.out_latency = 1;
+    $display("router: %s", router_model());
+
+    // Configure the node with RUN at 0, so that no pencil starts and every fragment sent again meets its landed copy
+    bench.write_register(REG_NODE_ID, DRAIN_NODE);
+    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
+    for (int entry = 0; entry < 3; entry++)
+      bench.write_entry(entry, 1'b0, 1'b1, entry == 2, (entry + 1) % 3, DRAIN_NODE << 9, PENCIL_KMASK, PENCIL_SMASK);
+    bench.write_register(REG_CTRL, 0);
+    check_mirror();
+    last_pass = plan_gate_transform();
+    bench.queue_lap();
+    bench.report_survivors = 1'b0;
+    $display("cycle %0d: the tiles offer lap 0 with grid_in_valid held high", bench.core_cycle);
+
+    resent = 0;
+    seen = 0;
+    for (int reset = 1; reset <= DRAIN_RESETS; reset++) begin
+      // Let fragment 0 leave and the FIFO fill
+      wait_lap_start(seen, "fragment 0 of the lap");
+      wait_grid(DRAIN_FILL + bench.draw(STREAM_MAIN) % DRAIN_SPREAD);
+
+      // Draw the fall and the pulse length
+      grid_edge_ps = longint'($realtime * 1000.0);
+      offset = bench.draw(STREAM_MAIN) % DRAIN_WINDOW_PS;
+      while (on_clock_edge(grid_edge_ps + offset, grid_edge_ps))
+        offset++;
+      length = 1 + bench.draw(STREAM_MAIN) % DRAIN_PULSE_PS;
+      while (on_clock_edge(grid_edge_ps + offset + length, grid_edge_ps))
+        length++;
+      fall_ps = grid_edge_ps + offset;
+
+      // Pulse rst_grid_n, and offer the lap again from beat 0
+      #(offset / 1000.0);
+      rst_grid_n = 1'b0;
+      bench.grid_in_queue.delete();
+      bench.grid_pause_at = -1;
+      bench.queue_lap();
+      #(length / 1000.0);
+      rst_grid_n = 1'b1;
+      sent = bench.grid_seen_at_reset - seen;
+      formed = bench.grid_formed_at_reset;
+      seen = bench.grid_seen_at_reset;
+
+      // Fragment 0 of the lap given again closes the fragments formed before the fall
+      wait_lap_start(seen, $sformatf("fragment 0 of the lap after grid reset %0d", reset));
+      $display("cycle %0d: grid reset %0d at %0d ps, %0d ps after a clk_core edge and %0d ps after a clk_grid edge, low for %0d ps, after %0d fragments; %0d of %0d formed before it left after it",
+               bench.core_cycle, reset, fall_ps, (fall_ps - longint'(period_ns * 500.0)) % longint'(period_ns * 1000.0),
+               offset % longint'(grid_period_ns * 1000.0), length, sent, bench.grid_survivors, formed);
+      resent += sent + bench.grid_survivors;
+    end
+
+    // Let the lap leave in full, then run the transform
+    wait_grid_fragments(3000);
+    $display("cycle %0d: the lap was sent in full after the last grid reset", bench.core_cycle);
+    bench.write_register(REG_CTRL, 1);
+    expect_pass(last_pass, GATE_WAIT, "the transform", done);
+    check_resent_lap(resent, 3);
+  endtask
+
   // Grid reset with the output FIFO full, after an odd beat count, and at 0, 1, 7, 8, 10, 12 and 14 beats left
   task automatic take_output_until(int pass_index, int taken, int limit);
     int waited;
@@ -2906,6 +3012,8 @@
         run_lap_gate();
         start_part("lap_cut", "a grid reset that cuts the second lap after its fragment 0 has left");
         run_lap_cut();
+        start_part("drain", "grid resets at random phases while the grid input drains at the link rate");
+        run_drain();
       end
       "grid_reset_out": run_grid_reset_out();
       default: bench.fail($sformatf("no test named %s", test_name));
