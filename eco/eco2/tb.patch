--- a/tb/masvingo_bench_pkg.sv
+++ b/tb/masvingo_bench_pkg.sv
@@ -45,6 +45,11 @@
   // of a pass, as a real network's buffers are.
   localparam int NETWORK_PACKETS = 24;
 
+  // Output credits granted per VC, and cycles from a flit on net_out_* to its credit, of the router as the other runs
+  // model it
+  localparam int OUT_GRANT = 8;
+  localparam int OUT_LATENCY = 1;
+
   // Payload flits that the receive path buffers for each engine's landing writes
   localparam int LANDING_BUFFER = 3;
 
@@ -161,6 +166,8 @@
     realtime pass_last_beat_time [MAX_PASSES];
     longint pass_feed_cycle [MAX_PASSES];
     longint slot_first_cycle [MAX_PASSES][8];
+    int loop_slot_count [MAX_PASSES][8];
+    int loop_slot_flit [MAX_PASSES][8];
     int planned_passes = 0;
     int result_lookup [int];
 
@@ -260,11 +267,19 @@
     longint out_stall_until = 0;
     bit loopback = 1'b1;
 
+    // The router's grant per VC, its cycles from a flit to the flit's credit, and the cycle in which each credit that
+    // it owes for a flit is on net_out_credit
+    int out_grant = OUT_GRANT;
+    int out_latency = OUT_LATENCY;
+    longint out_due [VCS][$];
+    int late_credits = 0;
+
     // The network's buffer toward this node: flits of the node's own packets that it holds, per VC, and its size in
     // flits (0 for a buffer without limit). The router returns the credit for such a flit only once the flit has room
     // in that buffer, so the credits that it owes wait for flits to leave.
     int network_flits [VCS];
     int network_owed [VCS];
+    longint owed_cycle [VCS][$];
     int network_limit = 3 * NETWORK_PACKETS;
     bit receive_held = 1'b0;
 
@@ -280,6 +295,7 @@
     int grid_fragments_seen = 0;
     int grid_seen_at_reset = 0;
     int grid_survivors = 0;
+    longint grid_fragment_cycle = -1;
 
     // Grid port
     logic [127:0] grid_in_queue [$];
@@ -650,8 +666,11 @@
       pass_owed_before[pass_index] = -1;
       pass_router_backlog[pass_index] = -1;
       pass_feed_cycle[pass_index] = -1;
-      for (int slot_index = 0; slot_index < 8; slot_index++)
+      for (int slot_index = 0; slot_index < 8; slot_index++) begin
         slot_first_cycle[pass_index][slot_index] = -1;
+        loop_slot_count[pass_index][slot_index] = 0;
+        loop_slot_flit[pass_index][slot_index] = -1;
+      end
       pass_input[pass_index] = node_input;
       for (int index = 0; index < 512; index++)
         pass_seen[pass_index][index] = 1'b0;
@@ -888,6 +907,8 @@
         out_return[vc] = 0;
         network_flits[vc] = 0;
         network_owed[vc] = 0;
+        owed_cycle[vc].delete();
+        out_due[vc].delete();
         served_cycle[vc] = -100;
         present_header[vc] = '0;
       end
@@ -1067,7 +1088,7 @@
               link_up = 1'b1;
               if (out_auto)
                 for (int grant_vc = 0; grant_vc < VCS; grant_vc++)
-                  out_return[grant_vc] += 8;
+                  out_return[grant_vc] += out_grant;
             end
           end else begin
             credit_cycles[vc].push_back(core_cycle);
@@ -1200,12 +1221,13 @@
 
     function void handle_data(int vc, logic [127:0] header, logic [127:0] first, logic [127:0] second,
                               longint header_cycle);
-      int tag, landing, key, index, slot, frequency;
+      int tag, landing, key, index, slot, frequency, result_pass;
       bit matched;
       logic [127:0] expected_first, expected_second;
       tag = header[20:18];
       landing = landing_of(header[10:4], header[22:21], header[25:23], header[31:28]);
       matched = 1'b0;
+      result_pass = -1;
       if (vc != data_vc(tag))
         fail($sformatf("data packet with tag %0d sent on VC %0d", tag, vc));
       if (header[27:26] != 0)
@@ -1217,6 +1239,7 @@
       if (grid_fragment_expect.size() > 0 && same_fragment(grid_fragment_expect[0], {header, first, second})) begin
         void'(grid_fragment_expect.pop_front());
         grid_fragments_seen++;
+        grid_fragment_cycle = header_cycle;
         matched = 1'b1;
         log_packet(SENT_GRID, header_cycle);
         if (grid_optional.size() > 0) begin
@@ -1227,6 +1250,7 @@
       end else if (grid_optional.size() > 0 && same_fragment(grid_optional[0], {header, first, second})) begin
         void'(grid_optional.pop_front());
         grid_survivors++;
+        grid_fragment_cycle = header_cycle;
         matched = 1'b1;
         log_packet(SENT_GRID, header_cycle);
       end
@@ -1248,6 +1272,7 @@
                              first, second, expected_first, expected_second));
             pass_seen[pass_index][index] = 1'b1;
             pass_seen_count[pass_index]++;
+            result_pass = pass_index;
             if (slot_first_cycle[pass_index][slot] < 0)
               slot_first_cycle[pass_index][slot] = header_cycle;
             if (slot == 7 && landing_slot(landing) == 0 && landing_node(landing) == node_id())
@@ -1268,9 +1293,26 @@
       if (!matched)
         fail($sformatf("unexpected data packet, header %h", header));
 
-      // Return the packet to this node after the network's latency
-      if (loopback && header[10:4] == node_id())
+      // Return the packet to this node after the network's latency, noting the last flit that each slot takes
+      if (loopback && header[10:4] == node_id()) begin
         push_packet(data_vc(tag), header, first, second, header_cycle + LOOP_LATENCY, network_limit > 0);
+        if (result_pass >= 0) begin
+          slot = landing_slot(landing);
+          loop_slot_count[result_pass][slot]++;
+          loop_slot_flit[result_pass][slot] = flits_sent[data_vc(tag)] + send_queue[data_vc(tag)].size() - 1;
+        end
+      end
+    endfunction
+
+    // Cycle in which the last of a pass's 64 results for a slot of this node came back on net_in_*, or -1 before then.
+    // A pencil of the next pass in that slot cannot start earlier.
+    function longint slot_input_cycle(int pass_index, int slot);
+      int vc, index;
+      vc = data_vc(pass_result_tag[pass_index]);
+      index = loop_slot_flit[pass_index][slot];
+      if (loop_slot_count[pass_index][slot] < 64 || index < 0 || flits_sent[vc] <= index)
+        return -1;
+      return flit_cycles[vc][index];
     endfunction
 
     function void handle_packet(int vc, logic [127:0] header, logic [127:0] first, logic [127:0] second,
@@ -1333,12 +1375,13 @@
           out_credit[vc]--;
         if (receive_held) begin
           network_flits[vc]++;
-          if (network_flits[vc] > network_limit)
+          if (network_flits[vc] > network_limit) begin
             network_owed[vc]++;
-          else if (out_auto)
-            out_return[vc]++;
+            owed_cycle[vc].push_back(core_cycle);
+          end else if (out_auto)
+            out_due[vc].push_back(core_cycle + out_latency);
         end else if (out_auto)
-          out_return[vc]++;
+          out_due[vc].push_back(core_cycle + out_latency);
       end else begin
         if (valid !== 1'b0)
           fail("net_out_valid is unknown");
@@ -1348,21 +1391,44 @@
       end
     endfunction
 
+    // A credit driven now is on net_out_credit in the next cycle. Credits due from flits go first, those that a test
+    // grants by hand in any free cycle. Credits still due when a test stops the automatic returns are dropped, since
+    // the test then sets the credits to return itself.
     function void return_out_credits();
+      bit due;
       drive_out_credit = '0;
       if (out_stall_percent > 0 && core_cycle >= out_stall_until && chance(STREAM_NETWORK, out_stall_percent))
         out_stall_until = core_cycle + 1 + draw(STREAM_NETWORK) % 40;
-      if (core_cycle >= out_stall_until)
-        for (int vc = 0; vc < VCS; vc++)
-          if (out_return[vc] > 0 && out_credit[vc] < 15) begin
-            drive_out_credit[vc] = 1'b1;
+      for (int vc = 0; vc < VCS; vc++) begin
+        if (!out_auto)
+          out_due[vc].delete();
+        if (core_cycle < out_stall_until || out_credit[vc] >= 15)
+          continue;
+        due = out_due[vc].size() > 0 && out_due[vc][0] <= core_cycle + 1;
+        if (due || out_return[vc] > 0) begin
+          drive_out_credit[vc] = 1'b1;
+          out_credit[vc]++;
+          if (due) begin
+            if (out_due[vc].pop_front() < core_cycle + 1)
+              late_credits++;
+          end else
             out_return[vc]--;
-            out_credit[vc]++;
-          end
+        end
+      end
+    endfunction
+
+    // Keep the credits due in order, for a credit that the network's buffer held back
+    function void add_due(int vc, longint cycle);
+      int position;
+      position = out_due[vc].size();
+      while (position > 0 && out_due[vc][position - 1] > cycle)
+        position--;
+      out_due[vc].insert(position, cycle);
     endfunction
 
     function void drive_flit();
       int chosen, vc;
+      longint held;
       logic [130:0] entry;
       chosen = -1;
       if (!(input_gap_percent > 0 && chance(STREAM_NETWORK, input_gap_percent)))
@@ -1385,8 +1451,9 @@
           network_flits[chosen]--;
           if (network_owed[chosen] > 0) begin
             network_owed[chosen]--;
+            held = owed_cycle[chosen].pop_front();
             if (out_auto)
-              out_return[chosen]++;
+              add_due(chosen, held + out_latency > core_cycle + 2 ? held + out_latency : core_cycle + 2);
           end
         end
         drive_in_flit = entry[127:0];
@@ -1474,7 +1541,7 @@
           state = $sformatf("packet of type %0d", header[3:0]);
         $display("  VC %0d: router holds %0d flits for the node (%0d of them its own) and %0d of its credits; node holds %0d output credits, %0d more owed to it; last packet presented: %s",
                  vc, send_queue[vc].size(), network_flits[vc], router_credit[vc], out_credit[vc],
-                 out_return[vc] + network_owed[vc], state);
+                 out_return[vc] + out_due[vc].size() + network_owed[vc], state);
       end
       state = "";
       for (int slot = 0; slot < 8; slot++)
--- a/tb/masvingo_fft_tb.sv
+++ b/tb/masvingo_fft_tb.sv
@@ -156,8 +156,39 @@
     end
   endtask
 
+  // The router grants C output credits per VC, 8 to 15, and returns each within C - 5 cycles of its flit. The workload
+  // runs on the slowest router that this allows, the other runs on one that returns each credit in the next cycle.
+  localparam int SLOW_GRANT = 15;
+  localparam int SLOW_LATENCY = 10;
+  localparam int LEAST_GRANT = 8;
+  localparam int GRANT_MARGIN = 5;
+
+  function automatic string router_model();
+    string verdict, unit;
+    if (bench.out_grant < LEAST_GRANT || bench.out_grant > 15 || bench.out_latency > bench.out_grant - GRANT_MARGIN)
+      verdict = "outside the contract";
+    else if (bench.out_grant == SLOW_GRANT && bench.out_latency == SLOW_LATENCY)
+      verdict = "the slowest within the contract";
+    else
+      verdict = "within the contract";
+    unit = "cycles";
+    if (bench.out_latency == 1)
+      unit = "cycle";
+    return $sformatf("%0d output credits per VC, each pulsed %0d %s after its flit (%s)", bench.out_grant,
+                     bench.out_latency, unit, verdict);
+  endfunction
+
   // Apply the run's options to fresh models
   task automatic configure_bench(int stream_seed);
+    if (test_name == "workload") begin
+      bench.out_grant = SLOW_GRANT;
+      bench.out_latency = SLOW_LATENCY;
+    end
+    void'($value$plusargs("out_credit_grant=%d", bench.out_grant));
+    void'($value$plusargs("out_credit_latency=%d", bench.out_latency));
+    if (bench.out_grant < 3 || bench.out_grant > 15 || bench.out_latency < 1)
+      bench.fail($sformatf("the router model cannot grant %0d output credits per VC with a latency of %0d cycles",
+                           bench.out_grant, bench.out_latency));
     void'($value$plusargs("trace_from=%d", bench.trace_from));
     void'($value$plusargs("trace_to=%d", bench.trace_to));
     if ($test$plusargs("whole_packets"))
@@ -175,6 +206,7 @@
     $display("run test=%s seed=%0d, clk_core period %0.3f ns", test_name, seed, period_ns);
     fft_reference::load_twiddles();
     configure_bench(seed);
+    $display("router: %s", router_model());
     if (test_name == "grid_reset_in") begin
       bench.out_auto = 1'b0;
       bench.loopback = 1'b0;
@@ -357,9 +389,9 @@
       bench.write_entry(entry, entry >= 3, entry < 3, 1'b0, (entry + 1) % 6, node << 9,
                         spread ? kmask[entry] : PENCIL_KMASK, spread ? smask[entry] : PENCIL_SMASK);
     check_mirror();
-    $display("configured node %0d with the six-pass loop, %s; the router buffers %0d packets per VC", node,
-             spread ? "odd entries spreading each slot over all slots" : "every entry keeping slot s in slot s",
-             bench.network_limit / 3);
+    $display("configured node %0d with the six-pass loop, %s; the router buffers %0d packets per VC and grants %s",
+             node, spread ? "odd entries spreading each slot over all slots" : "every entry keeping slot s in slot s",
+             bench.network_limit / 3, router_model());
 
     bench.new_grid_lap(32);
     bench.land_grid_lap();
@@ -368,8 +400,9 @@
     bench.write_register(REG_CTRL, 1);
     bench.queue_lap();
 
-    // STATUS shows a pass in flight and its tag, two slots after that pass's first result
-    wait_first_result(3, 8000);
+    // STATUS shows a pass in flight and its tag, two slots after that pass's first result. The wait allows for a router
+    // too slow for the block, so that the run still measures the passes.
+    wait_first_result(3, 16000);
     wait_core(128);
     read_register(REG_STATUS, value);
     if (value[0] != 1'b1 || value[3:1] != bench.pass_entry[3])
@@ -437,6 +470,7 @@
         bench.fail($sformatf("DIM_CYCLES reads %0d, the ports show %0d cycles from pass %0d to pass %0d", value,
                              interval, last - 1, last));
     end
+    $display("output credits that the router returned late while its network was full: %0d", bench.late_credits);
     figure = spread ? "dimension_cycles" : "dimension_cycles_pencil";
     $display("FIGURE %s %0d", figure, int'(total / measured));
     $display("FIGURE %s_worst %0d", figure, worst);
@@ -1343,7 +1377,7 @@
     int value;
     bench.out_auto = 1'b1;
     for (int vc = 0; vc < VCS; vc++)
-      bench.out_return[vc] = 8 - bench.out_credit[vc];
+      bench.out_return[vc] = bench.out_grant - bench.out_credit[vc];
     for (int index = 0; index < 2; index++) begin
       take_response(REG_ID, value);
       if (value != ID_VALUE)
@@ -1560,7 +1594,7 @@
     if (counter == REG_DROP_STATUS) begin
       bench.out_auto = 1'b1;
       for (int vc = 0; vc < VCS; vc++)
-        bench.out_return[vc] = 8;
+        bench.out_return[vc] = bench.out_grant;
       for (int index = 0; index < 2; index++)
         take_response(REG_ID, value);
     end
@@ -1680,7 +1714,7 @@
       bench.fail("a status response left without credits");
     bench.out_auto = 1'b1;
     for (int vc = 0; vc < VCS; vc++)
-      bench.out_return[vc] = 8 - bench.out_credit[vc];
+      bench.out_return[vc] = bench.out_grant - bench.out_credit[vc];
     take_response(REG_CTRL, value);
     take_response(REG_CTRL + 1, value);
     wait_core(100);
@@ -2208,6 +2242,219 @@
     $display("the transform after the grid reset is correct, with %0d duplicates dropped", landed);
   endtask
 
+  // Lap gate across a grid reset. One node in loopback runs entries 0 to 2 with the last pass on entry 2, and its grid
+  // map takes the landing slot from k[5:3], so that every pencil of a lap needs fragments from all of it.
+  localparam int GATE_NODE = 'h2e;
+  localparam int GATE_WAIT = 12000;
+
+  // The cut lap stops after an odd beat, early enough that the last pass has no grid output before the reset
+  localparam int CUT_BEATS = 61;
+  localparam int CUT_START_LIMIT = 200;
+
+  task automatic configure_gate_node();
+    bench.write_register(REG_NODE_ID, GATE_NODE);
+    bench.write_grid_map(0, SPLIT_KMASK, SPLIT_SMASK);
+    for (int entry = 0; entry < 3; entry++)
+      bench.write_entry(entry, 1'b0, 1'b1, entry == 2, (entry + 1) % 3, GATE_NODE << 9, PENCIL_KMASK, PENCIL_SMASK);
+    bench.write_register(REG_CTRL, 1);
+    check_mirror();
+  endtask
+
+  // Plan the transform of a new lap through the three entries, and return its last pass
+  function automatic int plan_gate_transform();
+    bench.new_grid_lap(30);
+    bench.save_points();
+    bench.land_grid_lap();
+    void'(bench.plan_pass(0));
+    void'(bench.plan_pass(1));
+    return bench.plan_pass(2);
+  endfunction
+
+  // Pulse rst_grid_n for 100 to 5,000 ps, and offer the lap planned last again from beat 0
+  task automatic pulse_grid_reset(string what);
+    int length;
+    length = 100 + bench.draw(STREAM_MAIN) % 4901;
+    #(period_ns * 0.3);
+    rst_grid_n = 1'b0;
+    bench.grid_in_queue.delete();
+    bench.grid_pause_at = -1;
+    bench.restore_points();
+    bench.queue_lap();
+    #(length / 1000.0);
+    rst_grid_n = 1'b1;
+    $display("cycle %0d: rst_grid_n low for %0d ps %s, after %0d grid fragments; the tiles offer the lap again from beat 0",
+             bench.core_cycle, length, what, bench.grid_seen_at_reset);
+  endtask
+
+  task automatic wait_grid_ready(output longint cycle);
+    int waited;
+    waited = 0;
+    do begin
+      @(posedge clk_grid);
+      waited++;
+      if (waited > 100)
+        give_up("grid_in_ready after the grid reset");
+    end while (grid_in_ready !== 1'b1);
+    cycle = bench.core_cycle;
+    $display("cycle %0d: grid_in_ready is high again", cycle);
+  endtask
+
+  // Wait for a pass's results, and fail without ending the run if they do not come
+  task automatic expect_pass(int pass_index, int limit, string what, output bit done);
+    int waited;
+    waited = 0;
+    done = 1'b1;
+    while (!bench.pass_complete(pass_index)) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > limit) begin
+        bench.fail($sformatf("%s: pass %0d gave %0d of its 1024 grid beats in %0d cycles", what, pass_index,
+                             bench.pass_grid_count[pass_index], limit));
+        report_hang();
+        done = 1'b0;
+        return;
+      end
+    end
+    $display("cycle %0d: %s is complete and matches the reference", bench.core_cycle, what);
+  endtask
+
+  // Check the counters at the end of a part. Every fragment of the resent lap that had left before is a duplicate.
+  task automatic check_resent_lap(int resent, int passes);
+    int value;
+    read_register(REG_DROP_DUP, value);
+    $display("cycle %0d: DROP_DUP reads %0d, %0d fragments of the lap had left before it was sent again",
+             bench.core_cycle, value, resent);
+    if (value != resent)
+      bench.fail($sformatf("DROP_DUP reads %0d, expected %0d", value, resent));
+    expect_register(REG_DROP_RANGE, 0);
+    read_register(REG_PASS_COUNT, value);
+    if (value != passes) begin
+      bench.fail($sformatf("PASS_COUNT reads %0d, expected %0d", value, passes));
+      read_register(REG_STATUS, value);
+      $display("STATUS reads 0x%02x", value);
+    end
+  endtask
+
+  // Lap 1 waits at the gate when a grid reset comes between the laps. It is not cut, so it must still wait for the
+  // last pass 2, and both transforms come out whole.
+  task automatic run_lap_gate();
+    int first_last, second_last, stuck, waited, value, resent, read_flit;
+    longint ready_cycle, input_cycle, left_cycle;
+    bit done;
+    configure_gate_node();
+    first_last = plan_gate_transform();
+    bench.queue_lap();
+    second_last = plan_gate_transform();
+    bench.queue_lap();
+    $display("cycle %0d: the tiles offer lap 0 and go straight on with lap 1", bench.core_cycle);
+
+    // Wait until lap 0 has left and lap 1 fills the input
+    stuck = 0;
+    waited = 0;
+    while (bench.grid_fragments_seen < 512 || stuck < 40) begin
+      @(posedge clk_grid);
+      stuck = (bench.grid_accepted > 1024 && grid_in_valid && grid_in_ready === 1'b0) ? stuck + 1 : 0;
+      waited++;
+      if (waited > 4000)
+        give_up("lap 0 to leave and lap 1 to fill the input");
+    end
+    read_register(REG_PASS_COUNT, value);
+    $display("cycle %0d: lap 0 has left and lap 1 waits with %0d beats taken; PASS_COUNT reads %0d", bench.core_cycle,
+             bench.grid_accepted - 1024, value);
+    if (bench.grid_fragments_seen != 512)
+      bench.fail($sformatf("%0d fragments of lap 1 left before a last pass started", bench.grid_fragments_seen - 512));
+    if (bench.slot_input_cycle(first_last - 1, 0) >= 0)
+      bench.fail("the last pass could start before the grid reset, which must come between the laps");
+
+    pulse_grid_reset("between the laps");
+    resent = bench.grid_seen_at_reset - 512;
+    wait_grid_ready(ready_cycle);
+
+    // Check that the first fragment of lap 1 leaves only after the last pass has started, which a read of PASS_COUNT
+    // right behind it shows too
+    waited = 0;
+    while (bench.grid_fragments_seen == bench.grid_seen_at_reset && bench.grid_survivors == 0) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > GATE_WAIT)
+        give_up("the first fragment of lap 1");
+    end
+    left_cycle = bench.grid_fragment_cycle;
+    input_cycle = bench.slot_input_cycle(first_last - 1, 0);
+    if (input_cycle < 0 || input_cycle >= left_cycle)
+      bench.fail($sformatf("the first fragment of lap 1 left in cycle %0d, before pencil 0 of the last pass %0d had its input",
+                           left_cycle, first_last));
+    else
+      $display("cycle %0d: the first fragment of lap 1 left, %0d cycles after pencil 0 of the last pass %0d had its input",
+               left_cycle, left_cycle - input_cycle, first_last);
+    read_flit = bench.flits_sent[CONTROL_VC] + bench.send_queue[CONTROL_VC].size() + 2;
+    read_register(REG_PASS_COUNT, value);
+    $display("cycle %0d: PASS_COUNT reads %0d in a read decoded %0d cycles after the first fragment of lap 1 left",
+             bench.core_cycle, value, bench.flit_cycles[CONTROL_VC][read_flit] + 5 - left_cycle);
+    if (value != 3)
+      bench.fail($sformatf("PASS_COUNT reads %0d once lap 1 has begun to leave, expected 3 with the last pass started",
+                           value));
+
+    expect_pass(first_last, GATE_WAIT, "the first transform", done);
+    if (done)
+      expect_pass(second_last, GATE_WAIT, "the second transform", done);
+    resent += bench.grid_survivors;
+    check_resent_lap(resent, 6);
+  endtask
+
+  // A grid reset that cuts lap 1 after its fragment 0 has left. The lap goes again at once and in full, with no
+  // other last pass to open the gate.
+  task automatic run_lap_cut();
+    int first_last, second_last, waited, resent;
+    longint ready_cycle;
+    bit done;
+    configure_gate_node();
+    first_last = plan_gate_transform();
+    bench.queue_lap();
+    second_last = plan_gate_transform();
+    bench.queue_lap();
+    bench.grid_pause_at = 1024 + CUT_BEATS;
+
+    // Let lap 1 stop after an odd beat once the gate has opened, and its whole fragments leave
+    waited = 0;
+    while (bench.grid_accepted < bench.grid_pause_at || bench.grid_fragment_expect.size() > 0) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > GATE_WAIT)
+        give_up($sformatf("%0d beats of lap 1", CUT_BEATS));
+    end
+    wait_core(20);
+    if (bench.pass_started_output(first_last))
+      bench.fail("the grid output of the last pass began before the grid reset, which must come ahead of it");
+
+    pulse_grid_reset($sformatf("with %0d beats of lap 1 taken", CUT_BEATS));
+    resent = bench.grid_seen_at_reset - 512;
+    wait_grid_ready(ready_cycle);
+
+    // Check that fragment 0 of the cut lap leaves again at once
+    waited = 0;
+    while (bench.grid_fragments_seen == bench.grid_seen_at_reset) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > CUT_START_LIMIT) begin
+        bench.fail($sformatf("the cut lap is held, its fragment 0 had not left %0d cycles after grid_in_ready rose",
+                             CUT_START_LIMIT));
+        report_hang();
+        return;
+      end
+    end
+    $display("cycle %0d: fragment 0 of the cut lap left again, %0d cycles after grid_in_ready rose",
+             bench.grid_fragment_cycle, bench.grid_fragment_cycle - ready_cycle);
+    wait_grid_fragments(3000);
+    $display("cycle %0d: the cut lap was sent again in full", bench.core_cycle);
+
+    expect_pass(first_last, GATE_WAIT, "the first transform", done);
+    if (done)
+      expect_pass(second_last, GATE_WAIT, "the second transform", done);
+    resent += bench.grid_survivors;
+    check_resent_lap(resent, 6);
+  endtask
+
   // Grid reset with the output FIFO full, after an odd beat count, and at 0, 1, 7, 8, 10, 12 and 14 beats left
   task automatic take_output_until(int pass_index, int taken, int limit);
     int waited;
@@ -2655,6 +2902,10 @@
         run_grid_reset_in();
         start_part("grid_reset_lap", "a grid reset in the middle of the first lap");
         run_grid_reset_lap();
+        start_part("lap_gate", "a grid reset between two laps, the second held at the lap gate");
+        run_lap_gate();
+        start_part("lap_cut", "a grid reset that cuts the second lap after its fragment 0 has left");
+        run_lap_cut();
       end
       "grid_reset_out": run_grid_reset_out();
       default: bench.fail($sformatf("no test named %s", test_name));
