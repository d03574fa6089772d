// Receive path smoke test

`timescale 1ns / 1ps

module tb_rx;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Link
  logic         net_in_valid = 1'b0;
  logic         net_in_head = 1'b0;
  logic [1:0]   net_in_vc = '0;
  logic [127:0] net_in_flit = '0;
  logic [3:0]   net_in_credit;

  // Between the units
  logic [3:0]   fifo_valid;
  logic [3:0]   fifo_head;
  logic [3:0]   fifo_three;
  logic [511:0] fifo_flit;
  logic [3:0]   fifo_pop;
  logic         rx_lost;
  logic [6:0]   node_id;
  logic [23:0]  pass_next;
  logic         cfg_wr_valid;
  logic [15:0]  cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic         cfg_rd_valid;
  logic [15:0]  cfg_rd_addr;
  logic [6:0]   cfg_rd_src;
  logic         cnt_dup;
  logic         cnt_range;
  logic         cnt_bad;

  // Engines
  logic [3:0]   land_valid;
  logic [3:0]   land_pair;
  logic [11:0]  land_slot;
  logic [23:0]  land_index;
  logic [511:0] land_data;
  logic [3:0]   land_ready = '0;
  logic         freed = 1'b0;
  logic [2:0]   freed_slot = '0;
  logic [7:0]   landed;
  logic [23:0]  base_tag;
  logic [7:0]   base_pair;

  // Registers
  logic         run;
  logic [2:0]   grid_tag;
  logic [15:0]  grid_base;
  logic [15:0]  grid_kmask;
  logic [15:0]  grid_smask;
  logic [7:0]   pass_inverse;
  logic [7:0]   pass_scale;
  logic [7:0]   pass_last;
  logic [127:0] map_base;
  logic [127:0] map_kmask;
  logic [127:0] map_smask;
  logic         rsp_valid;
  logic [6:0]   rsp_dst;
  logic [15:0]  rsp_addr;
  logic [31:0]  rsp_data;
  logic         rsp_ready = 1'b1;

  net_rx u_net_rx (
    .clk_core      (clk),
    .rst_n         (rst_n),
    .net_in_valid  (net_in_valid),
    .net_in_head   (net_in_head),
    .net_in_vc     (net_in_vc),
    .net_in_flit   (net_in_flit),
    .net_in_credit (net_in_credit),
    .fifo_valid    (fifo_valid),
    .fifo_head     (fifo_head),
    .fifo_three    (fifo_three),
    .fifo_flit     (fifo_flit),
    .fifo_pop      (fifo_pop),
    .rx_lost       (rx_lost)
  );

  rx_steer u_rx_steer (
    .clk_core     (clk),
    .rst_n        (rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_head    (fifo_head),
    .fifo_three   (fifo_three),
    .fifo_flit    (fifo_flit),
    .fifo_pop     (fifo_pop),
    .rx_lost      (rx_lost),
    .node_id      (node_id),
    .pass_next    (pass_next),
    .land_valid   (land_valid),
    .land_pair    (land_pair),
    .land_slot    (land_slot),
    .land_index   (land_index),
    .land_data    (land_data),
    .land_ready   (land_ready),
    .freed        (freed),
    .freed_slot   (freed_slot),
    .landed       (landed),
    .base_tag     (base_tag),
    .base_pair    (base_pair),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_rd_valid (cfg_rd_valid),
    .cfg_rd_addr  (cfg_rd_addr),
    .cfg_rd_src   (cfg_rd_src),
    .cnt_dup      (cnt_dup),
    .cnt_range    (cnt_range),
    .cnt_bad      (cnt_bad)
  );

  cfg u_cfg (
    .clk_core     (clk),
    .rst_n        (rst_n),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_rd_valid (cfg_rd_valid),
    .cfg_rd_addr  (cfg_rd_addr),
    .cfg_rd_src   (cfg_rd_src),
    .cnt_dup      (cnt_dup),
    .cnt_range    (cnt_range),
    .cnt_bad      (cnt_bad),
    .node_id      (node_id),
    .run          (run),
    .grid_tag     (grid_tag),
    .grid_base    (grid_base),
    .grid_kmask   (grid_kmask),
    .grid_smask   (grid_smask),
    .pass_inverse (pass_inverse),
    .pass_scale   (pass_scale),
    .pass_last    (pass_last),
    .pass_next    (pass_next),
    .map_base     (map_base),
    .map_kmask    (map_kmask),
    .map_smask    (map_smask),
    .busy         (1'b0),
    .running_tag  (3'd0),
    .pass_count   (16'd0),
    .dim_cycles   (16'd0),
    .rsp_valid    (rsp_valid),
    .rsp_dst      (rsp_dst),
    .rsp_addr     (rsp_addr),
    .rsp_data     (rsp_data),
    .rsp_ready    (rsp_ready)
  );

  localparam logic [6:0] NODE = 7'd21;
  localparam logic [6:0] PEER = 7'd99;
  localparam int CONFIG_VC = 3;

  int errors = 0;
  int cycle = 0;
  int inject = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Router model: a queue of flits per VC, sent while credits last
  typedef struct {
    logic         head;
    logic [127:0] flit;
    logic         stored;
    logic         unchecked;
    int           packet;
    logic         close;
  } flit_t;

  flit_t queue [4][$];
  int    credits [4] = '{0, 0, 0, 0};
  int    grant_seen [4] = '{0, 0, 0, 0};
  int    presented [4][$];
  int    unchecked [4][$];
  int    packet_of [4][$];
  int    packet_end [int];
  int    packets_built = 0;
  int    credit_pulses [4] = '{0, 0, 0, 0};
  int    worst [4] = '{0, 0, 0, 0};
  int    next_vc = 0;
  bit    ignore_credits = 1'b0;
  bit    sending = 1'b1;

  // Span of the flits presented while a run is measured
  bit    measure = 1'b0;
  int    link_first = -1;
  int    link_last = -1;
  int    link_flits = 0;

  always @(posedge clk) begin
    if (measure && net_in_valid) begin
      if (link_first < 0) begin
        link_first = cycle;
      end
      link_last = cycle;
      link_flits++;
    end
  end

  // Present one flit per cycle, taking the VCs in turn among those that can send
  always @(negedge clk) begin
    int pick;
    flit_t entry;
    pick = -1;
    for (int i = 0; i < 4; i++) begin
      int v;
      v = (next_vc + i) % 4;
      if (pick < 0 && sending && (queue[v].size() != 0) && (ignore_credits || (credits[v] > 0))) begin
        pick = v;
      end
    end
    net_in_valid = 1'b0;
    net_in_head = 1'b0;
    if (pick >= 0) begin
      next_vc = (pick + 1) % 4;
      entry = queue[pick].pop_front();
      net_in_valid = 1'b1;
      net_in_head = entry.head;
      net_in_vc = 2'(pick);
      net_in_flit = entry.flit;
      if (!ignore_credits) begin
        credits[pick] = credits[pick] - 1;
      end
      if (entry.close) begin
        packet_end[entry.packet] = cycle;
      end
      if (entry.stored) begin
        presented[pick].push_back(cycle);
        unchecked[pick].push_back(entry.unchecked);
        packet_of[pick].push_back(entry.packet);
      end
    end
  end

  // Take credits and measure their latency after the first eight. The
  // receive path starts on a packet only when all three of its flits are in
  // the FIFO, so the bound counts from the packet's last flit where that
  // came later.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int v = 0; v < 4; v++) begin
        if (net_in_credit[v]) begin
          credits[v] = credits[v] + 1;
          credit_pulses[v] = credit_pulses[v] + 1;
          if (grant_seen[v] < 8) begin
            grant_seen[v] = grant_seen[v] + 1;
          end else if (presented[v].size() == 0) begin
            $display("ERROR: credit on VC %0d without a flit", v);
            errors++;
          end else begin
            int sent;
            int skip;
            int packet;
            sent = presented[v].pop_front();
            skip = unchecked[v].pop_front();
            packet = packet_of[v].pop_front();
            if ((packet >= 0) && packet_end.exists(packet) && (packet_end[packet] > sent)) begin
              sent = packet_end[packet];
            end
            if ((skip == 0) && (cycle - sent > worst[v])) begin
              worst[v] = cycle - sent;
            end
          end
        end
      end
    end
  end

  // Count drops as they happen
  int range_pulses = 0;
  int dup_pulses = 0;
  int bad_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && cnt_range) begin
      range_pulses++;
    end
    if (rst_n && cnt_dup) begin
      dup_pulses++;
    end
    if (rst_n && cnt_bad) begin
      bad_pulses++;
    end
  end

  // Engine model: store landing writes by pair and check the handshake
  logic [63:0] memory [4][2][8][64];
  int          writes [4] = '{0, 0, 0, 0};
  int          last_write [4] = '{-10, -10, -10, -10};
  int          ready_percent [4] = '{100, 100, 100, 100};

  always @(negedge clk) begin
    for (int e = 0; e < 4; e++) begin
      land_ready[e] = rst_n && ($urandom_range(1, 100) <= ready_percent[e]);
    end
  end

  always @(posedge clk) begin
    logic pair;
    if (rst_n) begin
      for (int e = 0; e < 4; e++) begin
        if (land_valid[e]) begin
          if (!land_ready[e]) begin
            $display("ERROR: engine %0d landing write while it is not ready", e);
            errors++;
          end
          if (cycle - last_write[e] < 2) begin
            $display("ERROR: engine %0d landing writes %0d cycles apart", e, cycle - last_write[e]);
            errors++;
          end
          if (land_index[6*e] != 1'b0) begin
            $display("ERROR: engine %0d odd landing index %0d", e, land_index[6*e +: 6]);
            errors++;
          end
          last_write[e] = cycle;
          writes[e] = writes[e] + 1;
          pair = land_pair[e] ^ (inject == 1);
          memory[e][pair][land_slot[3*e +: 3]][land_index[6*e +: 6]] = land_data[128*e +: 64];
          memory[e][pair][land_slot[3*e +: 3]][land_index[6*e +: 6] + 1] = land_data[128*e + 64 +: 64];
        end
      end
    end
  end

  // Record the order in which fragments are steered to the engines
  int dispatch_vc [$];

  always @(posedge clk) begin
    if (rst_n && u_rx_steer.dispatch && (u_rx_steer.dispatch_engine != 4'd0)) begin
      dispatch_vc.push_back(int'(u_rx_steer.select));
    end
  end

  // Packet builders
  function automatic logic [63:0] sample(input int tag, input int engine, input int slot, input int point, input int seed);
    return {16'(seed), 8'(tag), 8'(engine), 8'(slot), 8'(point), 16'hC0DE};
  endfunction

  function automatic logic [127:0] header(input logic [3:0] kind, input logic [6:0] dst, input int tag,
                                          input int engine, input int slot, input int point, input logic [15:0] addr);
    return {80'd0, addr, 6'(point), 3'(slot), 2'(engine), 3'(tag), PEER, dst, kind};
  endfunction

  task automatic push(input int vc, input logic head, input logic [127:0] flit, input bit stored = 1'b1,
                      input bit skip = 1'b0, input int packet = -1, input bit close = 1'b0);
    flit_t entry;
    entry.head = head;
    entry.flit = flit;
    entry.stored = stored;
    entry.unchecked = skip;
    entry.packet = packet;
    entry.close = close;
    queue[vc].push_back(entry);
  endtask

  task automatic send_fragment(input int vc, input int tag, input int engine, input int slot, input int point,
                               input int seed, input logic [6:0] dst = NODE, input bit skip = 1'b0);
    int packet;
    packet = packets_built++;
    push(vc, 1'b1, header(4'd0, dst, tag, engine, slot, point, 16'd0), 1'b1, skip, packet);
    push(vc, 1'b0, {sample(tag, engine, slot, point + 1, seed), sample(tag, engine, slot, point, seed)}, 1'b1, skip,
         packet);
    push(vc, 1'b0, {sample(tag, engine, slot, point + 3, seed), sample(tag, engine, slot, point + 2, seed)}, 1'b1, skip,
         packet, 1'b1);
  endtask

  // A fragment on the VC of its tag
  task automatic send_tagged(input int tag, input int engine, input int slot, input int point, input int seed,
                             input bit skip = 1'b0);
    send_fragment(tag % 3, tag, engine, slot, point, seed, NODE, skip);
  endtask

  task automatic send_write(input logic [15:0] addr, input logic [31:0] value, input int vc = CONFIG_VC,
                            input logic [6:0] dst = NODE);
    int packet;
    packet = packets_built++;
    push(vc, 1'b1, header(4'd1, dst, 0, 0, 0, 0, addr), 1'b1, 1'b0, packet);
    push(vc, 1'b0, {96'd0, value}, 1'b1, 1'b0, packet);
    push(vc, 1'b0, 128'd0, 1'b1, 1'b0, packet, 1'b1);
  endtask

  task automatic send_read(input logic [15:0] addr);
    int packet;
    packet = packets_built++;
    push(CONFIG_VC, 1'b1, header(4'd2, NODE, 0, 0, 0, 0, addr), 1'b1, 1'b0, packet);
    push(CONFIG_VC, 1'b0, 128'd0, 1'b1, 1'b0, packet);
    push(CONFIG_VC, 1'b0, 128'd0, 1'b1, 1'b0, packet, 1'b1);
  endtask

  // Wait until the given VCs have sent everything
  task automatic drain(input int extra = 20, input logic [3:0] vcs = 4'hF);
    forever begin
      bit busy;
      busy = 1'b0;
      for (int v = 0; v < 4; v++) begin
        if (vcs[v] && queue[v].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      @(negedge clk);
    end
    repeat (extra) @(negedge clk);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("  ok    %s", what);
    end else begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  task automatic clear_latency();
    for (int v = 0; v < 4; v++) begin
      worst[v] = 0;
    end
  endtask

  task automatic check_latency(input int vc, input string what);
    check(worst[vc] <= 8, $sformatf("%s: worst credit latency on VC %0d is %0d cycles", what, vc, worst[vc]));
  endtask

  // Read a register through a status read and its response
  task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
    int waited;
    send_read(addr);
    waited = 0;
    @(negedge clk);
    while (!(rsp_valid && rsp_ready && (rsp_addr == addr)) && (waited < 200)) begin
      @(negedge clk);
      waited++;
    end
    value = rsp_data;
    if (waited >= 200) begin
      $display("ERROR: no response to the read of 0x%04h", addr);
      errors++;
    end else if (rsp_dst != PEER) begin
      $display("ERROR: response to node %0d, expected %0d", rsp_dst, PEER);
      errors++;
    end
    @(posedge clk);
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(addr, value);
    check(value == expected, $sformatf("%s reads 0x%08h (expected 0x%08h)", name, value, expected));
  endtask

  // Check the landed data of one slot of one engine in one pair
  task automatic check_slot(input int engine, input int pair, input int slot, input int tag, input int seed,
                            input string what);
    int wrong;
    wrong = 0;
    for (int p = 0; p < 64; p++) begin
      if (memory[engine][pair][slot][p] !== sample(tag, engine, slot, p, seed)) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: engine %0d pair %s slot %0d holds the sent points (%0d wrong)",
                                what, engine, pair ? "B" : "A", slot, wrong));
  endtask

  function automatic bit holds(input int engine, input int pair, input int slot, input int point, input int tag,
                               input int seed);
    for (int p = point; p < point + 4; p++) begin
      if (memory[engine][pair][slot][p] !== sample(tag, engine, slot, p, seed)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int total_writes();
    return writes[0] + writes[1] + writes[2] + writes[3];
  endfunction

  task automatic free_slot(input int slot);
    @(negedge clk);
    freed = 1'b1;
    freed_slot = 3'(slot);
    @(negedge clk);
    freed = 1'b0;
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    sending = 1'b0;
    for (int v = 0; v < 4; v++) begin
      queue[v].delete();
      presented[v].delete();
      unchecked[v].delete();
      packet_of[v].delete();
      credits[v] = 0;
      grant_seen[v] = 0;
      worst[v] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    sending = 1'b1;
  endtask

  // Send a whole pass for one slot in result order, engines from k[5] and k[0]
  task automatic send_slot(input int tag, input int slot, input int seed);
    for (int k = 0; k < 64; k++) begin
      send_tagged(tag, {k[5], k[0]}, slot, 4 * k[4:1], seed);
    end
  endtask

  function automatic int slot_tag(input int slot);
    return int'(base_tag[3*slot +: 3]);
  endfunction

  initial begin
    logic [31:0] value;
    int packet;
    int pulses;
    int first_pulse;
    int earlier;
    int dups;
    int ranges;
    int bads;
    bit rotating;
    string order_text;

    // Break the bench on request: store landing writes in the other pair, or
    // take the data VCs in a fixed order
    if ($value$plusargs("inject=%d", inject)) begin
      $display("tb_rx: fault injection %0d", inject);
    end
    if (inject == 2) begin
      force u_rx_steer.turn = 2'd2;
    end
    if (inject == 3) begin
      force u_cfg.pass_next[0] = 1'b1;
      force u_cfg.pass_next[3] = 1'b0;
      force u_cfg.pass_next[6] = 1'b1;
      force u_cfg.pass_next[9] = 1'b0;
      force u_cfg.pass_next[12] = 1'b1;
      force u_cfg.pass_next[15] = 1'b0;
      force u_cfg.pass_next[18] = 1'b1;
      force u_cfg.pass_next[21] = 1'b0;
    end
    if (inject == 4) begin
      force u_rx_steer.fifo_three = 4'b1111;
    end
    if (inject == 5) begin
      force u_rx_steer.in_flight = 3'b000;
    end

    $display("tb_rx: reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Credits after reset
    $display("tb_rx: credit grant after reset on all four VCs");
    pulses = 0;
    first_pulse = -1;
    sending = 1'b0;
    repeat (20) begin
      @(posedge clk);
      if (net_in_credit == 4'b1111) begin
        if (first_pulse < 0) begin
          first_pulse = cycle;
        end
        pulses++;
      end else if (net_in_credit != 4'b0000) begin
        $display("ERROR: grant pulses differ between the VCs (%b)", net_in_credit);
        errors++;
      end
    end
    sending = 1'b1;
    check(pulses == 8, $sformatf("%0d credit pulses on all four VCs after reset", pulses));

    // Configuration on VC 3
    $display("tb_rx: configuration writes and status reads on VC 3");
    send_write(16'h0001, 32'(NODE), CONFIG_VC, 7'd0);
    drain();
    check(node_id == NODE, $sformatf("NODE_ID set to %0d", node_id));
    expect_register(16'h0000, 32'h4D46_4654, "ID");
    expect_register(16'h0001, 32'(NODE), "NODE_ID");
    for (int t = 0; t < 8; t++) begin
      expect_register(16'(16'h0010 + 4 * t), 32'(((t + 1) % 8) << 4), $sformatf("PASS_CFG%0d after reset", t));
    end
    send_write(16'h0014, 32'h0000_0037);
    expect_register(16'h0014, 32'h0000_0037, "PASS_CFG1 with NEXT = 3 written");
    send_write(16'h0014, 32'h0000_0020);
    expect_register(16'h0007, 32'h0, "unlisted address");
    send_write(16'h0000, 32'h1234_5678);
    expect_register(16'h0000, 32'h4D46_4654, "ID after a write");
    check_latency(CONFIG_VC, "configuration");

    // Packets on the wrong kind of VC are malformed
    $display("tb_rx: a configuration write on a data VC and a fragment on VC 3");
    send_write(16'h0003, 32'h5, 1);
    push(CONFIG_VC, 1'b1, header(4'd0, NODE, 0, 0, 4, 0, 16'd0));
    push(CONFIG_VC, 1'b0, 128'd0);
    push(CONFIG_VC, 1'b0, 128'd0);
    drain();
    check(grid_tag == 3'd0, "GRID_TAG unchanged by the write on VC 1");
    check(total_writes() == 0, "the fragment on VC 3 wrote nothing");
    expect_register(16'h0043, 32'd2, "DROP_BAD");

    // Land slot 0 of pass 0 in all four engines
    $display("tb_rx: landing slot 0 of pass 0 in pair A");
    clear_latency();
    send_slot(0, 0, 1);
    drain(40);
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 0, 0, 0, 1, "pass 0");
    end
    check(landed == 8'h01, $sformatf("landed is 0x%02h", landed));
    check(total_writes() == 128, "128 landing writes");
    check(base_tag == 24'd0 && base_pair == 8'hAA, $sformatf("base tags 0x%06h, base pairs 0x%02h", base_tag, base_pair));
    check_latency(0, "streamed fragments");

    // The next pass lands at once in the other pair
    $display("tb_rx: pass 1 lands in slot 0 of pair B while pass 0 still occupies pair A");
    clear_latency();
    earlier = total_writes();
    send_slot(1, 0, 2);
    drain(40);
    check(total_writes() == earlier + 128, "pass 1 took 128 landing writes at once");
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 1, 0, 1, 2, "pass 1 ahead");
      check_slot(e, 0, 0, 0, 1, "pass 0 kept");
    end
    check(landed == 8'h01 && slot_tag(0) == 0, $sformatf("landed is 0x%02h, slot 0 base tag %0d", landed, slot_tag(0)));
    check_latency(1, "pass 1 ahead on VC 1");
    free_slot(0);
    repeat (4) @(negedge clk);
    check(slot_tag(0) == 1 && base_pair[0] == 1'b1, $sformatf("slot 0 base tag %0d in pair %0d after the free",
                                                              slot_tag(0), base_pair[0]));
    check(landed == 8'h01, $sformatf("slot 0 landed with pass 1 (landed 0x%02h)", landed));

    // A fragment two passes ahead waits while the other VCs flow
    $display("tb_rx: pass 3 waits on VC 0 while VCs 1, 2 and 3 flow");
    clear_latency();
    earlier = total_writes();
    send_tagged(3, 1, 0, 8, 3, 1'b1);
    send_tagged(0, 1, 2, 0, 4, 1'b1);
    repeat (20) @(negedge clk);
    check(fifo_valid[0] && (u_rx_steer.header[0][20:18] == 3'd3), "the tag 3 fragment waits at the head of VC 0");
    for (int q = 0; q < 16; q++) begin
      send_tagged(2, 1, 0, 4 * q, 5);
      send_tagged(1, 2, 1, 4 * q, 6);
    end
    expect_register(16'h0040, 32'h0, "STATUS read past the waiting fragment");
    drain(30, 4'b1110);
    check(total_writes() == earlier + 64, $sformatf("%0d landing writes past the waiting fragment", total_writes() - earlier));
    check(holds(1, 0, 0, 0, 2, 5) && holds(1, 0, 0, 60, 2, 5), "pass 2 landed ahead in slot 0 of pair A");
    check(holds(2, 0, 1, 0, 1, 6) && holds(2, 0, 1, 60, 1, 6), "pass 1 landed ahead in slot 1 of pair A");
    check(fifo_valid[0] && (u_rx_steer.header[0][20:18] == 3'd3), "the tag 3 fragment still waits");
    check(!holds(1, 0, 2, 0, 0, 4), "the fragment behind it on VC 0 has not landed");
    check_latency(1, "past the waiting fragment");
    check_latency(2, "past the waiting fragment");
    check_latency(CONFIG_VC, "past the waiting fragment");

    // Free slot 0 and let the waiting fragment land in pair B
    $display("tb_rx: freeing slot 0 lets pass 3 land ahead in pair B");
    free_slot(0);
    drain(30);
    check(slot_tag(0) == 2 && base_pair[0] == 1'b0, $sformatf("slot 0 base tag %0d in pair %0d", slot_tag(0), base_pair[0]));
    check(holds(1, 1, 0, 8, 3, 3), "the tag 3 fragment landed in pair B");
    check(holds(1, 0, 2, 0, 0, 4), "the fragment behind it landed");
    check(landed == 8'h00, $sformatf("landed is 0x%02h", landed));

    // Duplicates in both masks, out-of-range tags and points
    $display("tb_rx: duplicate and out-of-range fragments");
    earlier = total_writes();
    dups = dup_pulses;
    ranges = range_pulses;
    send_tagged(2, 1, 0, 12, 7);
    send_tagged(3, 1, 0, 8, 7);
    send_tagged(0, 3, 6, 4, 7);
    send_tagged(5, 3, 0, 4, 7);
    send_tagged(3, 3, 2, 4, 7);
    send_fragment(2, 2, 0, 0, 6, 7);
    drain();
    check(total_writes() == earlier + 2, $sformatf("%0d landing writes, only the first pass 0 fragment lands",
                                                   total_writes() - earlier));
    check(holds(1, 0, 0, 12, 2, 5), "the base pass copy is kept");
    check(holds(1, 1, 0, 8, 3, 3), "the ahead pass copy is kept");
    check(dup_pulses - dups == 2, $sformatf("%0d duplicates, one in each mask", dup_pulses - dups));
    check(range_pulses - ranges == 3, $sformatf("%0d out of range (tag 5 at base 2, tag 3 at base 0, point 6)",
                                                range_pulses - ranges));
    expect_register(16'h0041, 32'd2, "DROP_DUP");
    expect_register(16'h0042, 32'd3, "DROP_RANGE");

    // The same fragment on two VCs at once lands only once
    $display("tb_rx: the same fragment on two data VCs");
    earlier = writes[1];
    dups = dup_pulses;
    send_fragment(0, 0, 1, 7, 0, 9);
    send_fragment(1, 0, 1, 7, 0, 10);
    drain();
    check(writes[1] == earlier + 2, $sformatf("engine 1 took %0d landing writes", writes[1] - earlier));
    check(dup_pulses == dups + 1, "one copy counted as a duplicate");

    // A copy right behind its fragment on one VC is decoded before the
    // first copy's mask bit is set, and is still dropped
    $display("tb_rx: duplicate right behind its fragment on one VC");
    dups = dup_pulses;
    send_tagged(0, 2, 7, 20, 15);
    send_tagged(0, 2, 7, 20, 16);
    drain();
    check(dup_pulses == dups + 1, $sformatf("%0d duplicates counted", dup_pulses - dups));
    check(holds(2, 1, 7, 20, 0, 15), "engine 2 slot 7 keeps the first copy");

    // Round robin over the data VCs with an engine that stops taking writes
    $display("tb_rx: round robin over three data VCs");
    ready_percent[0] = 0;
    dispatch_vc.delete();
    for (int q = 0; q < 4; q++) begin
      send_tagged(0, 0, 1, 4 * q, 20);
      send_tagged(1, 0, 1, 4 * q, 21);
      send_tagged(2, 0, 0, 16 + 4 * q, 22);
    end
    repeat (80) @(negedge clk);
    check(dispatch_vc.size() == 1, $sformatf("%0d fragments taken while engine 0 is not ready", dispatch_vc.size()));
    check(land_valid[0] == 1'b0, "no landing write to engine 0 while it is not ready");
    ready_percent[0] = 100;
    drain(60);
    rotating = 1'b1;
    order_text = "";
    for (int i = 0; i < dispatch_vc.size(); i++) begin
      order_text = {order_text, $sformatf("%0d", dispatch_vc[i])};
    end
    for (int i = 2; i < 10; i++) begin
      if (dispatch_vc[i] != (dispatch_vc[i - 1] + 1) % 3) begin
        rotating = 1'b0;
      end
    end
    check(dispatch_vc.size() == 12 && rotating, $sformatf("VCs taken in turn while all three wait: %s", order_text));
    for (int q = 0; q < 4; q++) begin
      check(holds(0, 1, 1, 4 * q, 0, 20) && holds(0, 0, 1, 4 * q, 1, 21) && holds(0, 0, 0, 16 + 4 * q, 2, 22),
            $sformatf("point %0d of passes 0, 1 and 2 landed in their pairs", 4 * q));
    end

    // An ahead fragment still in its engine's buffer when its slot is freed
    // lands in the pair it was steered to and counts for the new base pass
    $display("tb_rx: slot freed while a pass 1 fragment waits in the engine buffer");
    for (int k = 0; k < 64; k++) begin
      if (!(k[5] == 1'b1 && k[0] == 1'b1 && k[4:1] == 4'd9)) begin
        send_tagged(0, {k[5], k[0]}, 3, 4 * k[4:1], 30);
      end
    end
    for (int k = 0; k < 64; k++) begin
      if (!(k[5] == 1'b1 && k[0] == 1'b1 && k[4:1] == 4'd5)) begin
        send_tagged(1, {k[5], k[0]}, 3, 4 * k[4:1], 31);
      end
    end
    drain(40);
    send_tagged(0, 3, 3, 36, 30);
    drain(40);
    check(landed[3], "slot 3 landed with pass 0");
    ready_percent[3] = 0;
    send_tagged(1, 3, 3, 20, 31);
    repeat (30) @(negedge clk);
    check(u_rx_steer.entry_valid[3] != 3'd0, "the pass 1 fragment waits in engine 3's buffer");
    free_slot(3);
    repeat (4) @(negedge clk);
    // Break the bench on request: mark the fragment in the mask of the
    // class it had when it was decoded, with the pair check off
    if (inject == 6) begin
      $assertoff;
      force u_rx_steer.issue_ahead = 4'b1000;
    end
    ready_percent[3] = 100;
    repeat (10) @(negedge clk);
    release u_rx_steer.issue_ahead;
    $asserton;
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 0, 3, 1, 31, "pass 1 after the free");
    end
    check(landed[3] && slot_tag(3) == 1, $sformatf("slot 3 landed with pass %0d", slot_tag(3)));

    // Landing writes while the engines are ready only now and then
    $display("tb_rx: slot 5 lands while each engine is ready in 40%% of cycles");
    for (int e = 0; e < 4; e++) begin
      ready_percent[e] = 40;
    end
    send_slot(0, 5, 40);
    drain(200);
    for (int e = 0; e < 4; e++) begin
      ready_percent[e] = 100;
      check_slot(e, 1, 5, 0, 40, "ready now and then");
    end
    check(landed[5], "slot 5 landed");

    // Malformed packets on VC 1
    $display("tb_rx: malformed packets");
    earlier = total_writes();
    bads = bad_pulses;
    push(1, 1'b0, 128'd1);
    push(1, 1'b0, 128'd2);
    push(1, 1'b1, header(4'd0, NODE, 1, 0, 4, 0, 16'd0));
    push(1, 1'b0, 128'd3);
    send_tagged(1, 0, 4, 0, 4);
    push(1, 1'b1, header(4'd5, NODE, 1, 0, 4, 4, 16'd0));
    push(1, 1'b0, 128'd0);
    push(1, 1'b0, 128'd0);
    push(1, 1'b1, header(4'd3, NODE, 1, 0, 4, 4, 16'd0));
    push(1, 1'b0, 128'd0);
    push(1, 1'b0, 128'd0);
    send_fragment(1, 1, 1, 4, 0, 4, 7'd3);
    drain();
    check(total_writes() == earlier + 2, "only the complete fragment landed");
    check(holds(0, 1, 4, 0, 1, 4), "the fragment after a cut header landed");
    check(bad_pulses - bads == 5, $sformatf("%0d malformed packets counted", bad_pulses - bads));
    expect_register(16'h0043, 32'd7, "DROP_BAD");

    // Status response buffer
    $display("tb_rx: status reads with the response buffer full");
    @(negedge clk);
    rsp_ready = 1'b0;
    send_read(16'h0000);
    send_read(16'h0001);
    send_read(16'h0002);
    drain();
    @(negedge clk);
    rsp_ready = 1'b1;
    repeat (5) @(posedge clk);
    expect_register(16'h0044, 32'd1, "DROP_STATUS");
    expect_register(16'h0040, 32'h0000_0010, "STATUS");

    // A flit beyond the credits is lost
    $display("tb_rx: lost flit on VC 2");
    send_tagged(2, 0, 6, 0, 5, 1'b1);
    drain();
    @(negedge clk);
    ignore_credits = 1'b1;
    send_tagged(2, 0, 6, 4, 5, 1'b1);
    send_tagged(2, 0, 6, 8, 5, 1'b1);
    push(2, 1'b1, header(4'd0, NODE, 2, 0, 6, 12, 16'd0), 1'b1, 1'b1);
    push(2, 1'b0, 128'd0, 1'b0);
    drain();
    @(negedge clk);
    ignore_credits = 1'b0;
    expect_register(16'h0043, 32'd8, "DROP_BAD after a lost flit");

    // Core reset in the middle of a packet
    $display("tb_rx: reset in the middle of a packet");
    push(0, 1'b1, header(4'd0, NODE, 0, 1, 5, 0, 16'd0));
    push(0, 1'b0, 128'd0);
    repeat (3) @(posedge clk);
    reset_block();
    repeat (12) @(posedge clk);
    for (int v = 0; v < 4; v++) begin
      push(v, 1'b0, 128'd9);
    end
    drain();
    check((fifo_valid == 4'b0000), "payload flits after reset were dropped before the FIFOs");
    check((credits[0] == 8) && (credits[1] == 8) && (credits[2] == 8) && (credits[3] == 8),
          $sformatf("the dropped flits' credits came back (%0d, %0d, %0d and %0d held)",
                    credits[0], credits[1], credits[2], credits[3]));
    for (int v = 0; v < 4; v++) begin
      check_latency(v, "dropped before a header");
    end
    send_write(16'h0001, 32'(NODE), CONFIG_VC, 7'd0);
    drain();
    expect_register(16'h0043, 32'd0, "DROP_BAD after reset");
    check(base_tag == 24'd0 && base_pair == 8'hAA, "landing records back to their reset values");
    check(landed == 8'h00, "no slot landed after reset");

    // All three data VCs at once, with slot 0 moved on to pass 1 first
    $display("tb_rx: three data VCs interleaved");
    send_slot(0, 0, 5);
    drain(40);
    free_slot(0);
    clear_latency();
    for (int k = 0; k < 64; k++) begin
      send_tagged(0, {k[5], k[0]}, 1, 4 * k[4:1], 6);
      send_tagged(1, {~k[5], ~k[0]}, 3, 4 * k[4:1], 7);
      send_tagged(2, {k[0], ~k[5]}, 0, 4 * k[4:1], 8);
    end
    drain(40);
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 1, 1, 0, 6, "interleaved VC 0, slot 1 base");
      check_slot(e, 0, 3, 1, 7, "interleaved VC 1, slot 3 ahead");
      check_slot(e, 0, 0, 2, 8, "interleaved VC 2, slot 0 ahead");
    end
    check(landed == 8'h02, $sformatf("landed is 0x%02h", landed));
    check_latency(0, "interleaved");
    check_latency(1, "interleaved");
    check_latency(2, "interleaved");

    // Fragments for one engine back to back outrun its landing rate
    $display("tb_rx: one engine at full rate (contention, latency reported only)");
    clear_latency();
    for (int q = 0; q < 16; q++) begin
      send_tagged(0, 3, 5, 4 * q, 8);
    end
    drain();
    check(holds(3, 1, 5, 0, 0, 8) && holds(3, 1, 5, 60, 0, 8), "one engine's slot landed");
    $display("  note  worst credit latency with one engine %0d cycles", worst[0]);

    // Two fragments in a row for one engine fit its buffer, so pairs of them
    // at the link rate keep the link busy in every cycle
    $display("tb_rx: pairs of fragments for one engine at the link rate");
    clear_latency();
    link_first = -1;
    link_flits = 0;
    measure = 1'b1;
    for (int k = 0; k < 64; k++) begin
      send_tagged(0, k[2:1], 2, 4 * (2 * (k >> 3) + k[0]), 17);
    end
    drain();
    measure = 1'b0;
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 0, 2, 0, 17, "engine pairs");
    end
    check(link_last - link_first + 1 == link_flits,
          $sformatf("%0d flits in %0d cycles", link_flits, link_last - link_first + 1));
    check_latency(0, "engine pairs");

    // A packet whose last flit comes late is started only when it arrives
    $display("tb_rx: a fragment's header waits in the FIFO for its last flit");
    clear_latency();
    earlier = writes[1];
    pulses = credit_pulses[0];
    packet = packets_built++;
    push(0, 1'b1, header(4'd0, NODE, 0, 1, 4, 0, 16'd0), 1'b1, 1'b0, packet);
    push(0, 1'b0, {sample(0, 1, 4, 1, 60), sample(0, 1, 4, 0, 60)}, 1'b1, 1'b0, packet);
    repeat (40) @(negedge clk);
    check(credit_pulses[0] == pulses, $sformatf("%0d credits returned before the last flit", credit_pulses[0] - pulses));
    check(u_net_rx.count[0] == 4'd2 && u_rx_steer.held[0] == 2'd0, "header and first payload flit stay in the FIFO");
    push(0, 1'b0, {sample(0, 1, 4, 3, 60), sample(0, 1, 4, 2, 60)}, 1'b1, 1'b0, packet, 1'b1);
    drain();
    check(writes[1] == earlier + 2 && holds(1, 0, 4, 0, 0, 60), "the fragment landed once complete");
    check_latency(0, "from the last flit");

    // A copy on another VC while the first copy's writes still wait in its
    // engine's buffer is a duplicate, and so is a copy behind it. Both are
    // dropped at once, without waiting for the engine.
    $display("tb_rx: copies of a fragment whose landing writes wait in the buffer");
    clear_latency();
    if (inject == 7) begin
      force u_rx_steer.copied = 3'b000;
    end
    ready_percent[2] = 0;
    earlier = writes[2];
    dups = dup_pulses;
    send_fragment(0, 0, 2, 4, 8, 50);
    repeat (20) @(negedge clk);
    send_fragment(1, 0, 2, 4, 8, 51);
    send_fragment(0, 0, 2, 4, 8, 52);
    repeat (40) @(negedge clk);
    check(u_rx_steer.entry_valid[2] != 3'd0 && writes[2] == earlier, "the first copy waits in engine 2's buffer");
    check(dup_pulses == dups + 2, $sformatf("%0d copies dropped as duplicates while it waits", dup_pulses - dups));
    check_latency(0, "copies behind a waiting landing write");
    check_latency(1, "copies behind a waiting landing write");
    ready_percent[2] = 100;
    drain(40);
    check(writes[2] == earlier + 2, $sformatf("engine 2 took %0d landing writes", writes[2] - earlier));
    check(dup_pulses == dups + 2, $sformatf("%0d copies counted as duplicates", dup_pulses - dups));
    check(holds(2, 0, 4, 8, 0, 50), "engine 2 slot 4 keeps the first copy");

    // A table whose NEXT fields have any parity judges the landing by them
    $display("tb_rx: pass table 0, 2, 4 decides landing and waiting");
    reset_block();
    repeat (12) @(negedge clk);
    send_write(16'h0001, 32'(NODE), CONFIG_VC, 7'd0);
    send_write(16'h0010, 32'h0000_0020);
    send_write(16'h0018, 32'h0000_0040);
    send_write(16'h0020, 32'h0000_0000);
    drain();
    expect_register(16'h0010, 32'h0000_0020, "PASS_CFG0 with NEXT = 2");
    expect_register(16'h0018, 32'h0000_0040, "PASS_CFG2 with NEXT = 4");
    expect_register(16'h0020, 32'h0000_0000, "PASS_CFG4 with NEXT = 0");
    check(pass_next[2:0] == 3'd2 && pass_next[8:6] == 3'd4 && pass_next[14:12] == 3'd0,
          $sformatf("NEXT of entries 0, 2 and 4 is %0d, %0d and %0d", pass_next[2:0], pass_next[8:6], pass_next[14:12]));
    send_slot(0, 6, 60);
    drain(40);
    check(landed == 8'h40, $sformatf("slot 6 landed with pass 0 (landed 0x%02h)", landed));
    earlier = total_writes();
    ranges = range_pulses;
    send_tagged(2, 0, 6, 0, 61);
    send_tagged(1, 2, 6, 4, 62);
    send_tagged(4, 3, 6, 8, 63);
    repeat (60) @(negedge clk);
    check(holds(0, 1, 6, 0, 2, 61), "the tag 2 fragment landed ahead in pair B");
    check(range_pulses == ranges + 1, "the tag 1 fragment is out of range");
    check(fifo_valid[1] && (u_rx_steer.header[1][20:18] == 3'd4), "the tag 4 fragment waits at the head of VC 1");
    free_slot(6);
    drain(30);
    check(holds(3, 0, 6, 8, 4, 63), "after the free the tag 4 fragment landed ahead in pair A");
    check(total_writes() == earlier + 4, $sformatf("%0d landing writes", total_writes() - earlier));

    if (errors == 0) begin
      $display("PASS tb_rx");
    end else begin
      $display("FAIL tb_rx: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #300000;
    $display("FAIL tb_rx: time-out");
    $finish;
  end

endmodule
