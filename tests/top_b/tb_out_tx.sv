// Output path and transmit smoke test

`timescale 1ns / 1ps

module tb_out_tx;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Engine results and pass settings
  logic [3:0]   res_valid = '0;
  logic [11:0]  res_slot = '0;
  logic [23:0]  res_index = '0;
  logic [11:0]  res_tag = '0;
  logic [255:0] res_data = '0;
  logic [6:0]   node_id = 7'd21;
  logic         ctl_pencil_start = 1'b0;
  logic [2:0]   ctl_slot = '0;
  logic [2:0]   ctl_tag = '0;
  logic         pass_first = 1'b0;
  logic [2:0]   pass_first_tag = '0;
  logic [7:0]   pass_last = '0;
  logic [23:0]  pass_next = '0;
  logic [127:0] map_base = '0;
  logic [127:0] map_kmask = '0;
  logic [127:0] map_smask = '0;
  logic [3:0]   quarter_empty;

  // Between the two units
  logic         op_valid;
  logic [1:0]   op_vc;
  logic [127:0] op_header;
  logic [127:0] op_flit1;
  logic [127:0] op_flit2;
  logic         op_ready;
  logic         go_valid;
  logic [255:0] go_data;
  logic         go_ready = 1'b0;

  // Status responses and grid packets
  logic         rsp_valid = 1'b0;
  logic [6:0]   rsp_dst = '0;
  logic [15:0]  rsp_addr = '0;
  logic [31:0]  rsp_data = '0;
  logic         rsp_ready;
  logic         gp_valid = 1'b0;
  logic [1:0]   gp_vc = '0;
  logic [127:0] gp_header = '0;
  logic [127:0] gp_flit1 = '0;
  logic [127:0] gp_flit2 = '0;
  logic         gp_ready;

  // Link
  logic         net_out_valid;
  logic         net_out_head;
  logic [1:0]   net_out_vc;
  logic [127:0] net_out_flit;
  logic [3:0]   net_out_credit = '0;

  out_path u_out (
    .clk_core       (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_index      (res_index),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .node_id        (node_id),
    .ctl_pencil_start (ctl_pencil_start),
    .ctl_slot       (ctl_slot),
    .ctl_tag        (ctl_tag),
    .pass_first     (pass_first),
    .pass_first_tag (pass_first_tag),
    .pass_last      (pass_last),
    .pass_next      (pass_next),
    .map_base       (map_base),
    .map_kmask      (map_kmask),
    .map_smask      (map_smask),
    .quarter_empty  (quarter_empty),
    .op_valid       (op_valid),
    .op_vc          (op_vc),
    .op_header      (op_header),
    .op_flit1       (op_flit1),
    .op_flit2       (op_flit2),
    .op_ready       (op_ready),
    .go_valid       (go_valid),
    .go_data        (go_data),
    .go_ready       (go_ready)
  );

  net_tx u_tx (
    .clk_core       (clk),
    .rst_n          (rst_n),
    .net_out_valid  (net_out_valid),
    .net_out_head   (net_out_head),
    .net_out_vc     (net_out_vc),
    .net_out_flit   (net_out_flit),
    .net_out_credit (net_out_credit),
    .node_id        (node_id),
    .rsp_valid      (rsp_valid),
    .rsp_dst        (rsp_dst),
    .rsp_addr       (rsp_addr),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .op_valid       (op_valid),
    .op_vc          (op_vc),
    .op_header      (op_header),
    .op_flit1       (op_flit1),
    .op_flit2       (op_flit2),
    .op_ready       (op_ready),
    .gp_valid       (gp_valid),
    .gp_vc          (gp_vc),
    .gp_header      (gp_header),
    .gp_flit1       (gp_flit1),
    .gp_flit2       (gp_flit2),
    .gp_ready       (gp_ready)
  );

  int errors = 0;
  int inject = 0;

  // Independent landing address
  function automatic logic [15:0] deposit(input logic [15:0] value, input logic [15:0] mask);
    int pos;
    deposit = '0;
    pos = 0;
    for (int b = 0; b < 16; b++) begin
      if (mask[b]) begin
        deposit[b] = value[pos];
        pos++;
      end
    end
  endfunction

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    for (int b = 0; b < 6; b++) begin
      bitrev6[b] = value[5 - b];
    end
  endfunction

  function automatic logic [63:0] sample(input int slot, input int k, input int engine, input int tag);
    sample = {8'hA5, 8'(tag), 8'(slot), 8'(k), 8'(engine), 24'(slot * 4099 + k * 77 + engine * 13 + tag)};
  endfunction

  // Expected packets, keyed by tag and landing address
  logic [255:0] expect_data [int];
  logic [1:0]   expect_vc [int];
  int           network_packets = 0;
  int           response_packets = 0;
  int           grid_packets = 0;
  string        kinds = "";

  logic [15:0]  table_base [8];
  logic [15:0]  table_kmask [8];
  logic [15:0]  table_smask [8];
  logic [2:0]   table_next [8];

  task automatic expect_slot(input int slot, input int tag);
    logic [15:0] dest;
    logic [255:0] data;
    int key;
    for (int k = 0; k < 64; k++) begin
      dest = table_base[tag] | deposit(16'(k), table_kmask[tag]) | deposit(16'(slot), table_smask[tag]);
      key = {13'd0, table_next[tag], dest};
      data = {sample(slot, k, 3, tag), sample(slot, k, 2, tag), sample(slot, k, 1, tag), sample(slot, k, 0, tag)};
      if (expect_data.exists(key)) begin
        $display("TB ERROR: two expected packets at key %h", key);
        errors++;
      end
      expect_data[key] = data;
      expect_vc[key] = 2'(table_next[tag] % 3);
    end
  endtask

  // Find the packet of slot 5 of pass 4 with a header worked out by hand
  task automatic check_by_hand(input int k, input logic [31:0] header, input string what);
    logic [255:0] data;
    data = {sample(5, k, 3, 4), sample(5, k, 2, 4), sample(5, k, 1, 4), sample(5, k, 0, 4)};
    if (!payload_by_header.exists(header)) begin
      $display("TB ERROR: no packet with header %h (%s)", header, what);
      errors++;
    end else if (payload_by_header[header] != data) begin
      $display("TB ERROR: header %h (%s) carries another packet", header, what);
      errors++;
    end else begin
      $display("TB: header %h for k %0d, %s", header, k, what);
    end
  endtask

  // Start a pass as the pass controller does
  task automatic start_pass(input int tag, input logic last);
    @(posedge clk);
    pass_first <= 1'b1;
    pass_first_tag <= 3'(tag);
    pass_last[tag] <= last;
    pass_next[3*tag +: 3] <= table_next[tag];
    map_base[16*tag +: 16] <= table_base[tag];
    map_kmask[16*tag +: 16] <= table_kmask[tag];
    map_smask[16*tag +: 16] <= table_smask[tag];
    @(posedge clk);
    pass_first <= 1'b0;
    // Scramble the registers to show that the latched copy is used
    map_base[16*tag +: 16] <= 16'hFFFF;
    map_kmask[16*tag +: 16] <= 16'h0;
    pass_next[3*tag +: 3] <= 3'd0;
  endtask

  // The k of each step of a walk over a window
  function automatic int window_k(input int step);
    return (inject == 6) ? step : (step % 2) * 32 + step / 2;
  endfunction

  // Compare the staged packets of slots 4 and 5 on the link with the order
  // of a walk over their window
  task automatic check_window_order();
    logic [15:0] window_order [$];
    int straight_seen [logic [15:0]];
    int wrong;
    for (int i = 0; i < straight_count; i++) begin
      straight_seen[link_order[i]] = 1;
    end
    for (int step = 0; step < 64; step++) begin
      for (int slot = 4; slot < 6; slot++) begin
        if (!straight_seen.exists({8'(slot), 8'(window_k(step))})) begin
          window_order.push_back({8'(slot), 8'(window_k(step))});
        end
      end
    end
    wrong = 0;
    for (int i = 0; i < window_order.size(); i++) begin
      if (link_order.size() != straight_count + window_order.size()
          || link_order[straight_count + i] != window_order[i]) begin
        wrong++;
      end
    end
    $display("TB: %0d packets went straight, %0d left staging in window order with %0d out of place",
             straight_count, window_order.size(), wrong);
    if (wrong != 0 || window_order.size() < 100) begin
      $display("TB ERROR: staged packets of slots 4 and 5 left out of window order");
      errors++;
    end
  endtask

  // Start a pencil as the pass controller does, five slots before its
  // results
  bit started [8];

  task automatic start_pencil(input int slot, input int tag);
    @(posedge clk);
    ctl_pencil_start <= 1'b1;
    ctl_slot <= 3'(slot);
    ctl_tag <= 3'(tag);
    @(posedge clk);
    ctl_pencil_start <= 1'b0;
    started[slot] = 1'b1;
  endtask

  // One stage 5 slot: 64 results in the engine's order
  task automatic produce_slot(input int slot, input int tag);
    int k;
    if (!started[slot]) begin
      start_pencil(slot, tag);
    end
    started[slot] = 1'b0;
    while (!quarter_empty[slot % 4]) begin
      @(posedge clk);
    end
    for (int n = 0; n < 64; n++) begin
      k = (n % 2 == 0) ? int'(bitrev6(6'(n))) : int'(bitrev6(6'(n - 1))) + 32;
      @(posedge clk);
      res_valid <= 4'b1111;
      for (int e = 0; e < 4; e++) begin
        res_slot[3*e +: 3] <= 3'(slot);
        res_index[6*e +: 6] <= 6'(k);
        res_tag[3*e +: 3] <= 3'(tag);
        res_data[64*e +: 64] <= sample(slot, k, e, tag);
      end
    end
    @(posedge clk);
    res_valid <= 4'b0000;
  endtask

  // Router: credits held by the block, returned after a delay, and held
  // back per VC on request
  int credit_held [4];
  int credit_delay = 6;
  logic [3:0] credit_stop = '0;
  int return_queue [4][$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (!credit_stop[v] && return_queue[v].size() > 0 && return_queue[v][0] <= cycle) begin
        void'(return_queue[v].pop_front());
        net_out_credit[v] <= 1'b1;
        credit_held[v]++;
      end else begin
        net_out_credit[v] <= 1'b0;
      end
    end
  end

  task automatic grant_credits(input int count);
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < count; i++) begin
        return_queue[v].push_back(0);
      end
    end
  endtask

  // Link monitor
  int           flit_index = 0;
  logic [1:0]   packet_vc;
  logic [127:0] packet_flits [3];
  int           vc_packets [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (rst_n && net_out_valid) begin
      credit_held[net_out_vc]--;
      if (credit_held[net_out_vc] < 0) begin
        $display("TB ERROR: flit sent on VC %0d without a credit", net_out_vc);
        errors++;
      end
      return_queue[net_out_vc].push_back(cycle + credit_delay);
      if (net_out_head != (flit_index == 0)) begin
        $display("TB ERROR: head bit %0d on flit %0d of a packet", net_out_head, flit_index);
        errors++;
      end
      if (flit_index > 0 && net_out_vc != packet_vc) begin
        $display("TB ERROR: packet changed VC");
        errors++;
      end
      packet_vc = net_out_vc;
      packet_flits[flit_index] = net_out_flit;
      if (flit_index == 2) begin
        vc_packets[packet_vc]++;
        check_packet();
        flit_index = 0;
      end else begin
        flit_index++;
      end
    end else if (rst_n && flit_index != 0) begin
      $display("TB ERROR: gap inside a packet");
      errors++;
      flit_index = 0;
    end
  end

  // Payloads of engine packets by header, for the checks by hand, and the
  // slot and k of every engine packet in link order
  logic [255:0] payload_by_header [logic [31:0]];
  logic [15:0]  link_order [$];

  task automatic check_packet();
    logic [127:0] header;
    logic [15:0] dest;
    int key;
    header = packet_flits[0];
    if (header[3:0] == 4'd3) begin
      response_packets++;
      kinds = {kinds, "r"};
      if (header[10:4] != rsp_dst || header[17:11] != node_id || header[47:32] != rsp_addr
          || packet_flits[1] != {96'd0, rsp_data} || packet_flits[2] != '0 || packet_vc != 2'd3) begin
        $display("TB ERROR: bad status response %h", header);
        errors++;
      end
      return;
    end
    if (header[17:11] == 7'd99) begin
      grid_packets++;
      kinds = {kinds, "g"};
      if (packet_vc != gp_vc) begin
        $display("TB ERROR: grid packet on VC %0d, offered on VC %0d", packet_vc, gp_vc);
        errors++;
      end
      return;
    end
    kinds = {kinds, "e"};
    network_packets++;
    link_order.push_back({packet_flits[1][47:40], packet_flits[1][39:32]});
    if (header[3:0] != 4'd0 || header[17:11] != node_id || header[27:26] != 2'b00 || header[127:32] != '0) begin
      $display("TB ERROR: bad data header %h", header);
      errors++;
    end
    dest = {header[10:4], header[22], header[25:23], header[31:28], header[21]};
    payload_by_header[header[31:0]] = {packet_flits[2], packet_flits[1]};
    key = {13'd0, header[20:18], dest};
    if (!expect_data.exists(key)) begin
      $display("TB ERROR: unexpected packet tag %0d dest %h", header[20:18], dest);
      errors++;
      return;
    end
    if ({packet_flits[2], packet_flits[1]} != expect_data[key] || packet_vc != expect_vc[key]) begin
      $display("TB ERROR: payload or VC differs for tag %0d dest %h", header[20:18], dest);
      errors++;
    end
    expect_data.delete(key);
  endtask

  // Grid output monitor
  logic [255:0] grid_expect [$];

  always @(posedge clk) begin
    if (rst_n && go_valid && go_ready) begin
      if (grid_expect.size() == 0) begin
        $display("TB ERROR: unexpected grid output packet");
        errors++;
      end else if (go_data != grid_expect[0]) begin
        $display("TB ERROR: grid output out of order: got slot %0d k %0d", go_data[47:40], go_data[39:32]);
        errors++;
        void'(grid_expect.pop_front());
      end else begin
        void'(grid_expect.pop_front());
      end
    end
  end

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((expect_data.size() > 0 || grid_expect.size() > 0 || quarter_empty != 4'b1111) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (expect_data.size() > 0 || grid_expect.size() > 0 || quarter_empty != 4'b1111) begin
      $display("TB ERROR: %0d network and %0d grid packets missing, quarters empty %b",
               expect_data.size(), grid_expect.size(), quarter_empty);
      errors++;
    end
  endtask

  // Response and grid packet sources
  int rsp_request = 0;
  int rsp_sent = 0;
  int gp_request = 0;
  int gp_sent = 0;
  int rsp_wait = 0;

  always @(posedge clk) begin
    int sent;
    sent = rsp_sent + ((rsp_valid && rsp_ready) ? 1 : 0);
    rsp_sent <= sent;
    rsp_valid <= (sent < rsp_request);
    sent = gp_sent + ((gp_valid && gp_ready) ? 1 : 0);
    gp_sent <= sent;
    gp_valid <= (sent < gp_request);
    if (rsp_valid && !rsp_ready) begin
      rsp_wait <= rsp_wait + 1;
    end
  end

  int straight_count = 0;
  int staged_count = 0;

  // Staging reads within one walk over a window go by butterfly, k[4:0]
  // ascending with k before k + 32, and for each k the earlier quarter first
  int order_errors = 0;
  int walk_position = -1;

  always @(posedge clk) begin
    int position;
    if (rst_n && !u_out.walking) begin
      walk_position = -1;
    end
    if (rst_n && u_out.stage_read) begin
      position = u_out.walk_last ? int'(u_out.read_k) : 2 * int'(u_out.read_k[4:0]) + int'(u_out.read_k[5]);
      position = 2 * position + int'(u_out.read_half);
      if (position <= walk_position) begin
        $display("TB ERROR: staging read of quarter %0d k %0d out of window order", u_out.read_quarter, u_out.read_k);
        order_errors++;
      end
      walk_position = position;
    end
  end

  // Engine and grid packets alternate where both could start, so neither
  // goes twice in a row past the other
  int alternation_errors = 0;
  bit last_was_grid = 1'b0;

  always @(posedge clk) begin
    if (rst_n && (u_tx.op_ready || u_tx.gp_ready)) begin
      if (u_tx.op_go && u_tx.gp_go && (u_tx.gp_ready == last_was_grid)) begin
        $display("TB ERROR: %s packet again while a %s packet could start", u_tx.gp_ready ? "grid" : "engine",
                 u_tx.gp_ready ? "engine" : "grid");
        alternation_errors++;
      end
      last_was_grid = u_tx.gp_ready;
    end
  end

  always @(posedge clk) begin
    if (rst_n && u_out.formed_valid) begin
      if (u_out.straight) begin
        straight_count++;
      end else begin
        staged_count++;
      end
    end
  end

  initial begin
    int counted [4];
    if ($value$plusargs("inject=%d", inject)) begin
      $display("TB: fault injection %0d", inject);
    end
    for (int t = 0; t < 8; t++) begin
      table_base[t] = 16'(t * 16'h0200 + 16'h0A00);
      table_kmask[t] = 16'h011F;
      table_smask[t] = 16'h00E0;
      table_next[t] = 3'((t + 1) % 8);
    end
    table_kmask[1] = 16'h031E;
    table_base[4] = {node_id, 9'd0};
    if (inject == 1) begin
      table_smask[0] = 16'h0E00;
    end
    if (inject == 4) begin
      force u_out.odd_partner = 1'b0;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // No credits: every packet waits in staging, then leaves in ascending k
    $display("TB: pass 1 with no credits after reset");
    start_pass(1, 1'b0);
    expect_slot(2, 1);
    expect_slot(6, 1);
    produce_slot(2, 1);
    repeat (10) @(posedge clk);
    if (network_packets != 0 || staged_count != 64) begin
      $display("TB ERROR: %0d packets sent without credits, %0d of 64 staged", network_packets, staged_count);
      errors++;
    end
    grant_credits(2);
    repeat (20) @(posedge clk);
    if (network_packets != 0) begin
      $display("TB ERROR: a packet started with two credits");
      errors++;
    end
    grant_credits(13);
    produce_slot(6, 1);
    wait_drained(3000);

    // Straight and staged packets with credits flowing
    $display("TB: two slots of pass 0 with credits returning after %0d cycles", credit_delay);
    straight_count = 0;
    staged_count = 0;
    start_pass(0, 1'b0);
    expect_slot(0, 0);
    expect_slot(1, 0);
    produce_slot(0, 0);
    produce_slot(1, 0);
    wait_drained(3000);
    $display("TB: %0d packets went straight and %0d through staging", straight_count, staged_count);
    if (straight_count == 0 || staged_count == 0) begin
      $display("TB ERROR: expected both straight and staged packets");
      errors++;
    end

    // Status responses first, then engine and grid packets in turn
    $display("TB: responses and grid packets beside engine packets");
    kinds = "";
    start_pass(2, 1'b0);
    expect_slot(0, 2);
    expect_slot(1, 2);
    fork
      begin
        produce_slot(0, 2);
        produce_slot(1, 2);
      end
      begin
        repeat (40) @(posedge clk);
        gp_header <= {96'd0, 14'd0, 7'd99, 11'd0};
        gp_vc <= 2'd1;
        gp_request = 12;
        repeat (30) @(posedge clk);
        rsp_dst <= 7'd5;
        rsp_addr <= 16'h0041;
        rsp_data <= 32'h1234_5678;
        rsp_request = 1;
      end
    join
    wait_drained(3000);
    $display("TB: packet kinds %s", kinds);
    if (rsp_wait > 3) begin
      $display("TB ERROR: the status response waited %0d cycles", rsp_wait);
      errors++;
    end
    if (grid_packets != 12 || response_packets != 1) begin
      $display("TB ERROR: %0d grid packets and %0d responses", grid_packets, response_packets);
      errors++;
    end
    if (alternation_errors != 0) begin
      $display("TB ERROR: %0d packets broke the alternation of engine and grid packets", alternation_errors);
      errors++;
    end

    // Loopback map: compare headers with fields worked out by hand
    $display("TB: loopback map, header fields of slot 5");
    start_pass(4, 1'b0);
    expect_slot(5, 4);
    produce_slot(5, 4);
    wait_drained(3000);
    check_by_hand(33, 32'h02F4_A950, "engine 3 from k[5] and k[0]");
    check_by_hand(1, 32'h02B4_A950, "engine 1 from k[0]");
    check_by_hand(32, 32'h02D4_A950, "engine 2 from k[5]");
    check_by_hand(2, 32'h1294_A950, "point 4 from k[1]");
    check_by_hand(63, 32'hF2F4_A950, "point 60 in engine 3");

    // A source whose VC lacks credits holds up neither of the others
    $display("TB: engine packets without credits on VC 0 beside grid packets and a response");
    kinds = "";
    counted = vc_packets;
    credit_stop[0] = 1'b1;
    if (inject == 3) begin
      credit_stop[2] = 1'b1;
    end
    start_pass(5, 1'b0);
    expect_slot(4, 5);
    fork
      produce_slot(4, 5);
      begin
        repeat (60) @(posedge clk);
        gp_vc <= 2'd2;
        gp_request = gp_sent + 10;
        rsp_addr <= 16'h0042;
        rsp_data <= 32'h0000_0007;
        rsp_request = rsp_sent + 1;
      end
    join
    repeat (300) @(posedge clk);
    $display("TB: %0d packets on VC 0, %0d on VC 2 and %0d on VC 3 while VC 0 had no credits returned",
             vc_packets[0] - counted[0], vc_packets[2] - counted[2], vc_packets[3] - counted[3]);
    if (gp_sent != gp_request || rsp_sent != rsp_request) begin
      $display("TB ERROR: grid packets (%0d of %0d) or the response (%0d of %0d) waited behind VC 0",
               gp_sent, gp_request, rsp_sent, rsp_request);
      errors++;
    end
    if (expect_data.size() == 0) begin
      $display("TB ERROR: every engine packet left although VC 0 had no credits returned");
      errors++;
    end
    credit_stop[0] = 1'b0;
    credit_stop[2] = 1'b0;
    wait_drained(3000);
    if (vc_packets[1] == 0 || vc_packets[2] == 0 || vc_packets[3] == 0 || vc_packets[0] == 0) begin
      $display("TB ERROR: packets per VC %0d %0d %0d %0d, every VC should have carried some",
               vc_packets[0], vc_packets[1], vc_packets[2], vc_packets[3]);
      errors++;
    end

    // Staged packets keep their map when the two passes after theirs start
    $display("TB: pass 6 waits in staging while passes 0 and 7 start with other maps");
    credit_stop = 4'hF;
    start_pass(6, 1'b0);
    expect_slot(3, 6);
    produce_slot(3, 6);
    repeat (10) @(posedge clk);
    if (quarter_empty[3]) begin
      $display("TB ERROR: no packet of pass 6 waits in staging");
      errors++;
    end
    table_base[0] = 16'h5A00;
    table_kmask[0] = 16'h01F8;
    table_smask[0] = 16'h0007;
    table_next[0] = 3'd3;
    start_pass(0, 1'b0);
    start_pencil(2, 0);
    table_base[7] = 16'h6600;
    table_kmask[7] = 16'h003F;
    table_smask[7] = 16'h01C0;
    start_pass(7, 1'b0);
    expect_slot(2, 0);
    produce_slot(2, 0);
    repeat (10) @(posedge clk);
    $display("TB: %0d rows wait in staging when the credits return", $countones(u_out.pending));
    credit_stop = 4'h0;
    wait_drained(3000);

    // A window's two quarters leave together by butterfly once the credits
    // are spent: for each k[4:0], k then k + 32, and for each k the packet
    // of slot 4, then that of slot 5. On request the check expects the
    // order of plain ascending k instead, and must fail.
    $display("TB: window order of slots 4 and 5 of pass 2 with the credits on VC 0 spent");
    credit_stop[0] = 1'b1;
    straight_count = 0;
    start_pass(2, 1'b0);
    expect_slot(4, 2);
    expect_slot(5, 2);
    start_pencil(4, 2);
    start_pencil(5, 2);
    link_order.delete();
    produce_slot(4, 2);
    produce_slot(5, 2);
    repeat (20) @(posedge clk);
    credit_stop[0] = 1'b0;
    wait_drained(3000);
    check_window_order();

    // Two passes in a row whose tags share a parity keep their own maps
    $display("TB: passes 1 and 3 in a row, pencil 7 of pass 1 after pass 3 starts");
    table_base[1] = 16'h1C00;
    table_kmask[1] = 16'h011F;
    table_smask[1] = 16'h00E0;
    table_next[1] = 3'd3;
    table_base[3] = 16'h7400;
    table_kmask[3] = 16'h00FC;
    table_smask[3] = 16'h0103;
    table_next[3] = 3'd5;
    if (inject == 5) begin
      $assertoff;
      force u_out.result_copy = u_out.result_tag[0];
    end
    start_pass(1, 1'b0);
    start_pencil(7, 1);
    start_pass(3, 1'b0);
    start_pencil(0, 3);
    expect_slot(7, 1);
    expect_slot(0, 3);
    produce_slot(7, 1);
    produce_slot(0, 3);
    wait_drained(3000);
    release u_out.result_copy;
    $asserton;

    // Last pass: all through staging to the grid output, slot and k in order
    $display("TB: last pass to the grid output, slots produced out of order");
    start_pass(3, 1'b1);
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 64; k++) begin
        grid_expect.push_back({sample(s, k, 3, 3), sample(s, k, 2, 3), sample(s, k, 1, 3), sample(s, k, 0, 3)});
      end
    end
    if (inject == 2) begin
      grid_expect[5] = '0;
    end
    fork
      begin
        produce_slot(0, 3);
        produce_slot(2, 3);
        produce_slot(1, 3);
        produce_slot(3, 3);
        produce_slot(4, 3);
        produce_slot(5, 3);
        produce_slot(6, 3);
        produce_slot(7, 3);
      end
      begin
        while (grid_expect.size() > 0) begin
          @(posedge clk);
          go_ready <= ($urandom_range(0, 2) != 0);
        end
      end
    join
    wait_drained(5000);
    if (network_packets != 896) begin
      $display("TB ERROR: %0d network packets instead of 896", network_packets);
      errors++;
    end
    if (order_errors != 0) begin
      $display("TB ERROR: %0d staging reads out of window order", order_errors);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_out_tx");
    end else begin
      $display("FAIL tb_out_tx (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_out_tx (time-out)");
    $finish;
  end

endmodule
