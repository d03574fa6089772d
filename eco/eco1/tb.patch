--- a/tb/masvingo_bench_pkg.sv
+++ b/tb/masvingo_bench_pkg.sv
@@ -194,6 +194,11 @@
     int driven_vc = 0;
     int driven_kind = -1;
 
+    // Flits placed in a given cycle, by VC and position among the flits sent on it
+    int placed_vc [$];
+    int placed_index [$];
+    longint placed_cycle [$];
+
     // One record per flit sent with a credit, in order, until its credit returns
     longint record_present [VCS][$];
     longint record_reference [VCS][$];
@@ -446,6 +451,11 @@
       end
     endfunction
 
+    // A write of any value clears a drop counter
+    function bit clears_on_write(int address);
+      return address >= REG_DROP_DUP && address <= REG_DROP_STATUS;
+    endfunction
+
     function int reset_value(int address);
       if (address >= REG_PASS_CFG && address < REG_PASS_CFG + 32 && address % 4 == 0)
         return (((address - REG_PASS_CFG) / 4 + 1) % 8) << 4;
@@ -523,6 +533,38 @@
       push_flit(vc, 1'b0, second, ready + 2, 1'b0, returned);
     endfunction
 
+    // Present a flit in a given cycle. The caller keeps that cycle free of other flits and the VC within its credits.
+    function void place_flit(int vc, bit head, logic [127:0] flit, longint cycle);
+      placed_vc.push_back(vc);
+      placed_index.push_back(flits_sent[vc] + send_queue[vc].size());
+      placed_cycle.push_back(cycle);
+      push_flit(vc, head, flit, cycle - 1);
+    endfunction
+
+    function void place_packet(int vc, logic [127:0] header, logic [127:0] first, logic [127:0] second,
+                               longint header_cycle, longint first_cycle, longint last_cycle);
+      place_flit(vc, 1'b1, header, header_cycle);
+      place_flit(vc, 1'b0, first, first_cycle);
+      place_flit(vc, 1'b0, second, last_cycle);
+    endfunction
+
+    // Check that every placed flit was presented in its own cycle
+    function void check_placed();
+      int vc, index;
+      foreach (placed_vc[entry]) begin
+        vc = placed_vc[entry];
+        index = placed_index[entry];
+        if (flits_sent[vc] <= index)
+          fail($sformatf("the flit placed in cycle %0d on VC %0d was not presented", placed_cycle[entry], vc));
+        else if (flit_cycles[vc][index] != placed_cycle[entry])
+          fail($sformatf("the flit placed in cycle %0d on VC %0d was presented in cycle %0d", placed_cycle[entry], vc,
+                         flit_cycles[vc][index]));
+      end
+      placed_vc.delete();
+      placed_index.delete();
+      placed_cycle.delete();
+    endfunction
+
     function void write_register(int address, int value);
       push_packet(CONTROL_VC, header_flit(KIND_WRITE, node_id(), BENCH_NODE, 0, 0, 0, 0, address), {96'b0, value[31:0]},
                   '0);
--- a/tb/masvingo_fft_tb.sv
+++ b/tb/masvingo_fft_tb.sv
@@ -1163,6 +1163,416 @@
     expect_register(REG_PASS_COUNT, 1);
   endtask
 
+  // Drop counters cleared by a write
+
+  // Forms of a drop on VC 0, placed from a base cycle on: a fragment cut short after its first payload flit by the
+  // header of a fragment whose point is not a multiple of 4, a whole packet of an unknown type, a second copy of the
+  // point landed at the start of the part, and a fragment of tag 3. A whole packet is counted 5 cycles after its last
+  // flit, as is a write decoded, so only the cut packet can meet a clear in the cycle of its count. A duplicate or a
+  // fragment out of range could meet a clear only after waiting, and the ports give no cycle for that.
+  localparam int FORM_CUT = 0;
+  localparam int FORM_UNKNOWN = 1;
+  localparam int FORM_DUPLICATE = 2;
+  localparam int FORM_RANGE = 3;
+  localparam int CLEARS_NODE = 'h1c;
+
+  function automatic int form_counter(int form);
+    if (form == FORM_CUT || form == FORM_UNKNOWN)
+      return REG_DROP_BAD;
+    return form == FORM_DUPLICATE ? REG_DROP_DUP : REG_DROP_RANGE;
+  endfunction
+
+  // The packet that cuts a fragment short comes right after its payload flit and ends 4 cycles later. Its last flit
+  // stands apart from its header so that a count taken from the header would fall in another cycle.
+  localparam int CUT_HEADER = 2;
+  localparam int CUT_LAST = 7;
+
+  // Cycle of the count from the drop's first flit, as the interface gives it: 3 after the last flit of the packet
+  // that cuts a packet short, 5 after the last flit of a whole packet
+  function automatic int form_count(int form);
+    return form == FORM_CUT ? CUT_LAST + 3 : 3 + 5;
+  endfunction
+
+  // Cycles from the drop's first flit that its own flits take
+  function automatic bit form_uses(int form, int offset);
+    if (form == FORM_CUT)
+      return offset == 0 || offset == 1 || offset == CUT_HEADER || offset == CUT_HEADER + 1 || offset == CUT_LAST;
+    return offset == 0 || offset == 1 || offset == 3;
+  endfunction
+
+  function automatic string counter_name(int address);
+    case (address)
+      REG_DROP_DUP: return "DROP_DUP";
+      REG_DROP_RANGE: return "DROP_RANGE";
+      REG_DROP_BAD: return "DROP_BAD";
+      default: return "DROP_STATUS";
+    endcase
+  endfunction
+
+  function automatic logic [127:0] random_flit();
+    return {bench.random_sample(STREAM_MAIN, 32), bench.random_sample(STREAM_MAIN, 32)};
+  endfunction
+
+  // Duplicates are copies of the point landed at the start of the part, and tag 3 is out of range while every slot's
+  // base tag is 0
+  function automatic logic [127:0] dropped_header(int counter);
+    if (counter == REG_DROP_DUP)
+      return bench.fragment_header(bench.landing_of(bench.node_id(), 0, 0, 0), PEER_NODE, 0);
+    if (counter == REG_DROP_RANGE)
+      return bench.fragment_header(bench.landing_of(bench.node_id(), 2, 5, 7), PEER_NODE, 3);
+    return bench.header_flit(9, bench.node_id(), PEER_NODE, 0, 0, 0, 0, 0);
+  endfunction
+
+  function automatic void place_drop(int form, longint base);
+    logic [127:0] header;
+    if (form == FORM_CUT) begin
+      header = bench.fragment_header(bench.landing_of(bench.node_id(), 1, 2, 3), PEER_NODE, 3);
+      bench.place_flit(0, 1'b1, header, base);
+      bench.place_flit(0, 1'b0, random_flit(), base + 1);
+      header[31:26] = 10;
+      bench.place_packet(0, header, random_flit(), random_flit(), base + CUT_HEADER, base + CUT_HEADER + 1,
+                         base + CUT_LAST);
+    end else
+      bench.place_packet(0, dropped_header(form_counter(form)), random_flit(), random_flit(), base, base + 1, base + 3);
+  endfunction
+
+  // Wait until the router has sent everything, holds all its credits and the link has been quiet for 30 cycles
+  task automatic settle_link();
+    int waited, queued, credits;
+    waited = 0;
+    do begin
+      queued = 0;
+      credits = 0;
+      for (int vc = 0; vc < VCS; vc++) begin
+        queued += bench.send_queue[vc].size();
+        credits += bench.router_credit[vc];
+      end
+      if (queued == 0 && credits == 8 * VCS && bench.core_cycle - bench.last_flit_in >= 30)
+        break;
+      @(posedge clk_core);
+      waited++;
+      if (waited > 3000)
+        give_up("a quiet link with every credit back");
+    end while (1);
+  endtask
+
+  // A drop of the given form, with a clear or a read of its counter whose last flit comes at an offset from the
+  // drop's first flit. A clear follows an earlier drop, so that a counter that ignored it could not read 0 or 1. The
+  // value is the counter read after a clear, or what the read returned.
+  task automatic drop_trial(int form, bit clear, int offset, output int value);
+    longint base;
+    int counter;
+    logic [127:0] header;
+    counter = form_counter(form);
+    settle_link();
+    base = bench.core_cycle + 50;
+    if (clear)
+      place_drop(counter == REG_DROP_BAD ? FORM_UNKNOWN : counter == REG_DROP_DUP ? FORM_DUPLICATE : FORM_RANGE,
+                 base - 40);
+    place_drop(form, base);
+    header = bench.header_flit(clear ? KIND_WRITE : KIND_READ, bench.node_id(), BENCH_NODE, 0, 0, 0, 0, counter);
+    bench.place_packet(CONTROL_VC, header, clear ? {96'b0, bench.draw(STREAM_MAIN)} : '0, '0, base - 4, base - 3,
+                       base + offset);
+    wait_core(int'(base - bench.core_cycle) + 30);
+    bench.check_placed();
+    if (clear)
+      read_register(counter, value);
+    else
+      take_response(counter, value);
+  endtask
+
+  // A read decoded in cycle r sees the counts up to cycle r, and a read is decoded 5 cycles after its last flit.
+  // Reads decoded one cycle before the count, in its cycle and one cycle after hold the form to it.
+  task automatic check_count_cycle(int form);
+    int counter, counted, earlier, value, seen;
+    string relation;
+    counter = form_counter(form);
+    counted = form_count(form);
+    for (int offset = counted - 6; offset <= counted - 4; offset++) begin
+      if (form_uses(form, offset))
+        continue;
+      read_register(counter, earlier);
+      drop_trial(form, 1'b0, offset, value);
+      seen = offset + 5 >= counted;
+      relation = value == earlier ? "without" : "with";
+      $display("cycle %0d: a read decoded %0d cycles after the drop's first flit returned %s %0d, %s its count", bench.core_cycle,
+               offset + 5, counter_name(counter), value, relation);
+      if (value != earlier + seen)
+        bench.fail($sformatf("a read of %s decoded %0d cycles after the drop's first flit returned %0d, expected %0d",
+                             counter_name(counter), offset + 5, value, earlier + seen));
+    end
+  endtask
+
+  // Clear the counter one cycle before the count, in its cycle and one cycle after it: the clear acts first, so a
+  // drop counted in the cycle of the clear or later reads 1, one counted before it 0
+  task automatic clear_around_count(int form, int counted);
+    int counter, offset, value, expected;
+    string when;
+    counter = form_counter(form);
+    for (int shift = -1; shift <= 1; shift++) begin
+      when = shift < 0 ? "one cycle before" : shift == 0 ? "in the cycle of" : "one cycle after";
+      offset = counted + shift - 5;
+      if (form_uses(form, offset)) begin
+        $display("%s: a clear %s the count needs its last flit in a cycle that the drop's own flits take",
+                 counter_name(counter), when);
+        continue;
+      end
+      drop_trial(form, 1'b1, offset, value);
+      expected = shift <= 0;
+      $display("cycle %0d: %s cleared %s its count reads %0d", bench.core_cycle, counter_name(counter), when, value);
+      if (value != expected)
+        bench.fail($sformatf("%s reads %0d after a clear %s its count, expected %0d", counter_name(counter), value,
+                             when, expected));
+    end
+  endtask
+
+  // Keep status responses in the block: hold the output credits, spend those of VC 3 and fill the response buffer
+  task automatic hold_responses();
+    int value;
+    bench.out_auto = 1'b0;
+    for (int vc = 0; vc < VCS; vc++)
+      bench.out_return[vc] = 0;
+    while (bench.out_credit[CONTROL_VC] >= 3)
+      read_register(REG_ID, value);
+    bench.send_read(REG_ID);
+    bench.send_read(REG_ID);
+    wait_core(60);
+  endtask
+
+  task automatic release_responses();
+    int value;
+    bench.out_auto = 1'b1;
+    for (int vc = 0; vc < VCS; vc++)
+      bench.out_return[vc] = 8 - bench.out_credit[vc];
+    for (int index = 0; index < 2; index++) begin
+      take_response(REG_ID, value);
+      if (value != ID_VALUE)
+        bench.fail($sformatf("ID reads 0x%08x from the response buffer", value));
+    end
+    wait_core(50);
+    if (bench.response_queue.size() != 0)
+      bench.fail($sformatf("%0d status responses came back beyond the buffer's two", bench.response_queue.size()));
+  endtask
+
+  // A dropped read right before a clear and right after it. Both come in order on VC 3, so the count and the clear
+  // act at least two cycles apart.
+  task automatic clear_around_status_drop();
+    longint base;
+    int value, expected;
+    string when;
+    logic [127:0] read_header, write_header;
+    read_header = bench.header_flit(KIND_READ, bench.node_id(), BENCH_NODE, 0, 0, 0, 0, REG_NODE_ID);
+    write_header = bench.header_flit(KIND_WRITE, bench.node_id(), BENCH_NODE, 0, 0, 0, 0, REG_DROP_STATUS);
+    for (int order = 0; order < 2; order++) begin
+      hold_responses();
+      settle_link();
+      base = bench.core_cycle + 50;
+      bench.place_packet(CONTROL_VC, read_header, '0, '0, base - 40, base - 39, base - 38);
+      if (order == 0) begin
+        bench.place_packet(CONTROL_VC, read_header, '0, '0, base, base + 1, base + 2);
+        bench.place_packet(CONTROL_VC, write_header, {96'b0, bench.draw(STREAM_MAIN)}, '0, base + 3, base + 4, base + 5);
+      end else begin
+        bench.place_packet(CONTROL_VC, write_header, {96'b0, bench.draw(STREAM_MAIN)}, '0, base, base + 1, base + 2);
+        bench.place_packet(CONTROL_VC, read_header, '0, '0, base + 3, base + 4, base + 5);
+      end
+      wait_core(int'(base - bench.core_cycle) + 30);
+      bench.check_placed();
+      release_responses();
+      read_register(REG_DROP_STATUS, value);
+      expected = order;
+      when = order == 0 ? "right before" : "right after";
+      $display("cycle %0d: DROP_STATUS reads %0d after a read dropped %s a clear", bench.core_cycle, value, when);
+      if (value != expected)
+        bench.fail($sformatf("DROP_STATUS reads %0d after a read dropped %s a clear, expected %0d", value, when,
+                             expected));
+    end
+  endtask
+
+  task automatic expect_counters(int duplicates, int out_of_range, int malformed, int status_drops, bit dropped);
+    int value;
+    expect_register(REG_DROP_DUP, duplicates);
+    expect_register(REG_DROP_RANGE, out_of_range);
+    expect_register(REG_DROP_BAD, malformed);
+    expect_register(REG_DROP_STATUS, status_drops);
+    read_register(REG_STATUS, value);
+    if (value[4] != dropped)
+      bench.fail($sformatf("STATUS[4] reads %0d, expected %0d", value[4], dropped));
+  endtask
+
+  // Drops on every VC at once, each counter cleared in the middle of its own stream. The clears of DROP_DUP, DROP_BAD
+  // and DROP_RANGE act 9 cycles from the counts on either side, and that of DROP_STATUS 5 cycles after a dropped read
+  // is counted and 13 before the next. Status reads are dropped on VC 3 throughout.
+  localparam int STREAM_PERIOD = 18;
+  localparam int STREAM_PACKETS = 12;
+
+  task automatic clear_in_traffic();
+    longint base, start;
+    logic [127:0] read_header, range_header;
+    read_header = bench.header_flit(KIND_READ, bench.node_id(), BENCH_NODE, 0, 0, 0, 0, REG_GRID_TAG);
+    range_header = bench.fragment_header(bench.landing_of(bench.node_id(), 3, 1, 12), PEER_NODE, 5);
+    hold_responses();
+    settle_link();
+    base = bench.core_cycle + 50;
+    for (int index = 0; index < STREAM_PACKETS; index++) begin
+      start = base + STREAM_PERIOD * index;
+      bench.place_packet(0, dropped_header(REG_DROP_DUP), random_flit(), random_flit(), start, start + 1, start + 2);
+      bench.place_packet(1, dropped_header(REG_DROP_BAD), random_flit(), random_flit(), start + 6, start + 7,
+                         start + 8);
+      bench.place_packet(2, range_header, random_flit(), random_flit(), start + 12, start + 13, start + 14);
+      if (index == 5 || index == 9)
+        bench.place_packet(CONTROL_VC, bench.header_flit(KIND_WRITE, bench.node_id(), BENCH_NODE, 0, 0, 0, 0,
+                                                         index == 5 ? REG_DROP_STATUS : REG_DROP_RANGE),
+                           {96'b0, bench.draw(STREAM_MAIN)}, '0, start + 3, start + 4, start + 5);
+      if (index == 4)
+        bench.place_packet(CONTROL_VC, bench.header_flit(KIND_WRITE, bench.node_id(), BENCH_NODE, 0, 0, 0, 0,
+                                                         REG_DROP_DUP),
+                           {96'b0, bench.draw(STREAM_MAIN)}, '0, start + 9, start + 10, start + 11);
+      if (index == 6)
+        bench.place_packet(CONTROL_VC, bench.header_flit(KIND_WRITE, bench.node_id(), BENCH_NODE, 0, 0, 0, 0,
+                                                         REG_DROP_BAD),
+                           {96'b0, bench.draw(STREAM_MAIN)}, '0, start + 15, start + 16, start + 17);
+      else
+        bench.place_packet(CONTROL_VC, read_header, '0, '0, start + 15, start + 16, start + 17);
+    end
+    $display("cycle %0d: %0d drops queued on each VC, DROP_DUP cleared after the 5th, DROP_STATUS after the 5th, DROP_BAD after the 7th and DROP_RANGE after the 9th",
+             bench.core_cycle, STREAM_PACKETS);
+    wait_core(int'(base - bench.core_cycle) + STREAM_PERIOD * STREAM_PACKETS + 30);
+    bench.check_placed();
+    release_responses();
+    expect_counters(STREAM_PACKETS - 5, STREAM_PACKETS - 9, STREAM_PACKETS - 7, 6, 1'b1);
+    $display("cycle %0d: each counter holds exactly the drops counted from its clear on", bench.core_cycle);
+  endtask
+
+  // Clear each counter in turn, with 0, all ones and other values, and check that no other register moves
+  task automatic clear_each(int duplicates, int out_of_range, int malformed, int status_drops, bit dropped);
+    int counts [4];
+    int values [4];
+    counts = '{duplicates, out_of_range, malformed, status_drops};
+    values = '{0, 'hffff_ffff, bench.draw(STREAM_MAIN), 1};
+    expect_counters(counts[0], counts[1], counts[2], counts[3], dropped);
+    for (int index = 0; index < 4; index++) begin
+      bench.write_register(REG_DROP_DUP + index, values[index]);
+      counts[index] = 0;
+      expect_counters(counts[0], counts[1], counts[2], counts[3], dropped);
+      check_mirror();
+      expect_register(REG_ID, ID_VALUE);
+      expect_register(REG_PASS_COUNT, 0);
+      expect_register(REG_DIM_CYCLES, 0);
+      $display("cycle %0d: a write of 0x%08x cleared %s and no other register, STATUS[4] stays %0d", bench.core_cycle,
+               values[index], counter_name(REG_DROP_DUP + index), dropped);
+    end
+  endtask
+
+  task automatic run_clears();
+    int forms [4];
+    bench.write_register(REG_NODE_ID, CLEARS_NODE);
+    bench.write_grid_map(3, WEAVE_KMASK, WEAVE_SMASK);
+    bench.write_entry(4, 1'b1, 1'b0, 1'b1, 5, 'h1234, FOLD_KMASK, FOLD_SMASK);
+    check_mirror();
+
+    // Land the point of which the duplicates are copies, then give three counters distinct counts
+    bench.push_random_fragment(dropped_header(REG_DROP_DUP));
+    wait_core(30);
+    expect_register(REG_DROP_DUP, 0);
+    for (int index = 0; index < 7; index++) begin
+      if (index < 3)
+        bench.push_random_fragment(dropped_header(REG_DROP_DUP));
+      if (index < 5)
+        bench.push_random_fragment(bench.fragment_header(bench.landing_of(CLEARS_NODE, index % 4, 6, 11), PEER_NODE, 5));
+      bench.push_packet(1, dropped_header(REG_DROP_BAD), '0, '0);
+    end
+    settle_link();
+    clear_each(3, 5, 7, 0, 1'b0);
+
+    // Hold each form to its count cycle, and clear the counter around it
+    forms = '{FORM_CUT, FORM_UNKNOWN, FORM_DUPLICATE, FORM_RANGE};
+    foreach (forms[index]) begin
+      check_count_cycle(forms[index]);
+      clear_around_count(forms[index], form_count(forms[index]));
+    end
+    clear_around_status_drop();
+
+    clear_in_traffic();
+    clear_each(STREAM_PACKETS - 5, STREAM_PACKETS - 9, STREAM_PACKETS - 7, 6, 1'b1);
+  endtask
+
+  // A clear as the first packet that the credits allow after a core reset, queued while rst_core_n is low, and a
+  // drop right behind it, which counts from 0. The block holds no output credits after the reset, so that a third
+  // read finds the response buffer full.
+  task automatic clear_after_reset(int counter);
+    int waited, value, drop_vc;
+    longint granted, cleared, dropped;
+    #(period_ns * 0.3);
+    rst_core_n = 1'b0;
+    wait_core(4);
+    bench.out_auto = counter != REG_DROP_STATUS;
+    bench.write_register(counter, bench.draw(STREAM_MAIN));
+    wait_core(4);
+    #(period_ns * 0.45);
+    rst_core_n = 1'b1;
+
+    // Queue the drop once the clear's header has gone
+    waited = 0;
+    while (bench.flits_sent[CONTROL_VC] == 0) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 200)
+        give_up("the clear after the reset");
+    end
+    case (counter)
+      REG_DROP_DUP: begin
+        bench.push_random_fragment(bench.fragment_header(bench.landing_of(0, 2, 3, 4), PEER_NODE, 0));
+        bench.push_random_fragment(bench.fragment_header(bench.landing_of(0, 2, 3, 4), PEER_NODE, 0));
+        drop_vc = 0;
+      end
+      REG_DROP_RANGE: begin
+        bench.push_random_fragment(bench.fragment_header(bench.landing_of(0, 1, 4, 9), PEER_NODE, 5));
+        drop_vc = 2;
+      end
+      REG_DROP_BAD: begin
+        bench.push_packet(1, bench.header_flit(9, 0, PEER_NODE, 0, 0, 0, 0, 0), '0, '0);
+        drop_vc = 1;
+      end
+      default: begin
+        for (int index = 0; index < 3; index++)
+          bench.send_read(REG_ID);
+        drop_vc = CONTROL_VC;
+      end
+    endcase
+    wait_link();
+    granted = bench.grant_last[CONTROL_VC] - 7;
+    cleared = bench.flit_cycles[CONTROL_VC][0];
+    if (cleared != granted + 1)
+      bench.fail($sformatf("the clear of %s was presented in cycle %0d, the first credit came in cycle %0d",
+                           counter_name(counter), cleared, granted));
+    waited = 0;
+    while (bench.send_queue[drop_vc].size() > 0 || bench.core_cycle - bench.last_flit_in < 30) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 400)
+        give_up("the drop after the clear");
+    end
+    dropped = bench.flit_cycles[drop_vc][bench.flits_sent[drop_vc] - 1];
+    $display("cycle %0d: the clear of %s came in cycles %0d to %0d, the first credit in cycle %0d, the drop's last flit in cycle %0d",
+             bench.core_cycle, counter_name(counter), cleared, bench.flit_cycles[CONTROL_VC][2], granted, dropped);
+    if (dropped <= bench.flit_cycles[CONTROL_VC][2])
+      bench.fail("the drop after the clear ended before the clear");
+    if (counter == REG_DROP_STATUS) begin
+      bench.out_auto = 1'b1;
+      for (int vc = 0; vc < VCS; vc++)
+        bench.out_return[vc] = 8;
+      for (int index = 0; index < 2; index++)
+        take_response(REG_ID, value);
+    end
+    expect_register(counter, 1);
+  endtask
+
+  task automatic run_clear_after_reset();
+    for (int counter = REG_DROP_DUP; counter <= REG_DROP_STATUS; counter++)
+      clear_after_reset(counter);
+    expect_counters(0, 0, 0, 1, 1'b1);
+  endtask
+
   // Register access rules, status reads with a full response buffer, and dropped fragments
   task automatic run_drops();
     int node, value, first_pass, last_pass, waited, quiet, early_count, early_vc, sent_flits, bad_expected, landing;
@@ -1177,33 +1587,45 @@
       if (bench.listed(address))
         expect_register(address, bench.reset_value(address));
 
+    // Count a fragment whose point is not a multiple of 4 and a packet of an unknown type, for the writes to clear
+    header = bench.fragment_header(bench.landing_of(bench.node_id(), 1, 6, 3), PEER_NODE, 0);
+    header[31:26] = 14;
+    bench.push_random_fragment(header);
+    bench.push_packet(1, bench.header_flit(9, bench.node_id(), BENCH_NODE, 0, 0, 0, 0, 0), '0, '0);
+    wait_core(30);
+    expect_register(REG_DROP_RANGE, 1);
+    expect_register(REG_DROP_BAD, 1);
+
     // Fill every writable register with a value of its own, so that a read decoded to the wrong register shows
     for (int address = 0; address <= REG_DIM_CYCLES; address++)
       if (bench.writable_bits(address) != 0)
         bench.write_register(address, bench.draw(STREAM_MAIN) | 1);
 
-    // Write all ones to every read-only register and to every unlisted address one bit away from a listed one
+    // Write all ones to every read-only register, every drop counter and every unlisted address one bit away from a
+    // listed one
     bench.list_unlisted(unlisted, 32);
     for (int address = 0; address <= REG_DIM_CYCLES; address++)
       if (bench.listed(address) && bench.writable_bits(address) == 0)
         bench.write_register(address, 'hffff_ffff);
     foreach (unlisted[index])
       bench.write_register(unlisted[index], 'hffff_ffff);
-    $display("every writable register filled, all ones written to %0d unlisted and 8 read-only addresses",
+    $display("every writable register filled, all ones written to %0d unlisted addresses, 4 read-only registers and the 4 drop counters",
              unlisted.size());
 
-    // Check that the unlisted addresses read as 0 and that every register kept its value
+    // Check that the unlisted addresses read as 0, that the drop counters were cleared and that every other register
+    // kept its value
     foreach (unlisted[index])
       expect_register(unlisted[index], 0);
     for (int address = 0; address <= REG_DIM_CYCLES; address++)
       if (bench.listed(address) && address != REG_STATUS)
-        expect_register(address, bench.writable_bits(address) != 0 ? bench.mirror(address) : bench.reset_value(address));
+        expect_register(address, bench.writable_bits(address) != 0 ? bench.mirror(address)
+                                 : bench.clears_on_write(address) ? 0 : bench.reset_value(address));
 
     // The tag of an idle block is not specified
     read_register(REG_STATUS, value);
     if ((value & ~'he) != 0)
       bench.fail($sformatf("STATUS reads 0x%08x before any pass, with no status dropped", value));
-    $display("%0d unlisted addresses read as 0, and no write to them or to a read-only register changed a register",
+    $display("%0d unlisted addresses read as 0, the writes cleared the drop counters and changed no other register",
              unlisted.size());
 
     // Put the reset values back
@@ -1383,6 +1805,23 @@
     $display("cycle %0d: all of them sent", bench.core_cycle);
     expect_register(REG_DROP_BAD, 'hffff);
     expect_register(REG_DROP_DUP, 1);
+
+    // Clear DROP_BAD at 0xFFFF in the cycle in which a cut packet is counted: the clear acts first, so it reads 1
+    drop_trial(FORM_CUT, 1'b1, form_count(FORM_CUT) - 5, value);
+    $display("cycle %0d: DROP_BAD cleared at 0xFFFF in the cycle of a count reads %0d", bench.core_cycle, value);
+    if (value != 1)
+      bench.fail($sformatf("DROP_BAD reads %0d after a clear at 0xFFFF in the cycle of a count, expected 1", value));
+    bench.push_packet(2, bench.header_flit(9, node, BENCH_NODE, 0, 0, 0, 0, 0), '0, '0);
+    wait_core(30);
+    expect_register(REG_DROP_BAD, 2);
+    bench.write_register(REG_DROP_BAD, 'hffff);
+    expect_register(REG_DROP_BAD, 0);
+    expect_register(REG_DROP_DUP, 1);
+    expect_register(REG_DROP_RANGE, 2 + 64 + 1);
+    expect_register(REG_DROP_STATUS, 3);
+    read_register(REG_STATUS, value);
+    if (value[4] != 1'b1)
+      bench.fail("STATUS[4] fell when DROP_BAD was cleared");
   endtask
 
   // Wait until a VC has no flits left to send and the link has been quiet for 50 cycles
@@ -1437,6 +1876,59 @@
     expect_register(REG_PASS_COUNT, 3);
   endtask
 
+  // Copies of two landed fragments, one of the base pass on VC 0 and one of the pass after it on VC 1, alternate
+  // until DROP_DUP has counted past 0x4000. VC 2 carries none, because a fragment of tag 2 would be two passes ahead
+  // and wait. At three flits a copy the stream takes about 49,000 cycles.
+  localparam int COPIES_PAST = 'h4000 + 21;
+  localparam int COPIES_AFTER_CLEAR = 5;
+
+  task automatic send_copies(logic [127:0] originals [2], int count, string what);
+    int waited;
+    for (int index = 0; index < count; index++)
+      bench.push_random_fragment(originals[index % 2]);
+    waited = 0;
+    while (bench.send_queue[0].size() + bench.send_queue[1].size() > 0
+           || bench.core_cycle - bench.last_flit_in < 30) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 4 * count + 200)
+        give_up(what);
+    end
+  endtask
+
+  task automatic run_duplicate_count();
+    int node;
+    longint start;
+    logic [127:0] originals [2];
+    node = 'h2d;
+    bench.write_register(REG_NODE_ID, node);
+    expect_register(REG_NODE_ID, node);
+
+    // Land the two originals
+    originals[0] = bench.fragment_header(bench.landing_of(node, 1, 4, 5), PEER_NODE, 0);
+    originals[1] = bench.fragment_header(bench.landing_of(node, 2, 6, 9), PEER_NODE, bench.next_of(0));
+    send_copies(originals, 2, "the two originals");
+    expect_register(REG_DROP_DUP, 0);
+
+    // Count past 0x4000
+    start = bench.core_cycle;
+    send_copies(originals, COPIES_PAST, "the copies past 0x4000");
+    $display("cycle %0d: %0d copies sent on VCs 0 and 1 in %0d cycles", bench.core_cycle, COPIES_PAST,
+             bench.core_cycle - start);
+    expect_register(REG_DROP_DUP, COPIES_PAST);
+    expect_register(REG_DROP_RANGE, 0);
+    expect_register(REG_DROP_BAD, 0);
+    $display("cycle %0d: DROP_DUP counted all %0d copies", bench.core_cycle, COPIES_PAST);
+
+    // Clear, then count from 0 again
+    bench.write_register(REG_DROP_DUP, bench.draw(STREAM_MAIN));
+    expect_register(REG_DROP_DUP, 0);
+    send_copies(originals, COPIES_AFTER_CLEAR, "the copies after the clear");
+    expect_register(REG_DROP_DUP, COPIES_AFTER_CLEAR);
+    $display("cycle %0d: DROP_DUP cleared from 0x%04x and counted %0d copies from 0", bench.core_cycle, COPIES_PAST,
+             COPIES_AFTER_CLEAR);
+  endtask
+
   // Core reset at each flit position, inbound and outbound, in mid-traffic
   logic [127:0] cut_tail [$];
   int cut_vc = 0;
@@ -2147,8 +2639,17 @@
         run_drops();
         start_part("duplicates", "a second copy of every fragment of a pass on each data VC");
         run_duplicates();
+        start_part("duplicate_count", "copies of two landed fragments until DROP_DUP passes 0x4000, then a clear");
+        run_duplicate_count();
+      end
+      "core_reset": begin
+        start_part("core_reset", "core reset at each flit position, inbound and outbound, in mid-traffic");
+        run_core_reset();
+        start_part("clears", "writes that clear the drop counters, against the count cycles, in traffic and alone");
+        run_clears();
+        start_part("clear_after_reset", "a clear as the first packet after the credit grant, with a drop behind it");
+        run_clear_after_reset();
       end
-      "core_reset": run_core_reset();
       "grid_reset_in": begin
         start_part("grid_reset_in", "grid resets with the input path at each fill");
         run_grid_reset_in();
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -31,14 +31,18 @@
   exit
 fi
 
-# Sources and runs from design.json
+# Sources and runs from design.json. A patched copy's design.json names its files from the project's root, so look
+# for them in the folders above too.
 read_design() {
   python3 - "$1" <<'EOF'
-import json, sys
+import json, os, sys
 design = json.load(open("design.json"))
 bench = design.get("bench") or {}
 if sys.argv[1] == "sources":
-    print("\n".join(design["files"] + bench.get("files", [])))
+    root = os.environ["PWD"]
+    while not os.path.exists(os.path.join(root, design["files"][0])) and root != "/":
+        root = os.path.dirname(root)
+    print("\n".join(os.path.join(root, path) for path in design["files"] + bench.get("files", [])))
 elif sys.argv[1] == "top":
     print(bench["top"])
 else:
