// Receive path smoke test

`timescale 1ns / 1ps

module tb_rx;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Link
  logic         net_in_valid = 1'b0;
  logic         net_in_head = 1'b0;
  logic         net_in_vc = 1'b0;
  logic [127:0] net_in_flit = '0;
  logic [1:0]   net_in_credit;

  // Between the units
  logic [1:0]   fifo_valid;
  logic [1:0]   fifo_head;
  logic [127:0] fifo_flit0;
  logic [127:0] fifo_flit1;
  logic [1:0]   fifo_pop;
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
  logic [11:0]  land_slot;
  logic [23:0]  land_index;
  logic [511:0] land_data;
  logic         freed = 1'b0;
  logic [2:0]   freed_slot = '0;
  logic [7:0]   landed;
  logic [23:0]  land_tag;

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
    .fifo_flit0    (fifo_flit0),
    .fifo_flit1    (fifo_flit1),
    .fifo_pop      (fifo_pop),
    .rx_lost       (rx_lost)
  );

  rx_steer u_rx_steer (
    .clk_core     (clk),
    .rst_n        (rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_head    (fifo_head),
    .fifo_flit0   (fifo_flit0),
    .fifo_flit1   (fifo_flit1),
    .fifo_pop     (fifo_pop),
    .rx_lost      (rx_lost),
    .node_id      (node_id),
    .pass_next    (pass_next),
    .land_valid   (land_valid),
    .land_slot    (land_slot),
    .land_index   (land_index),
    .land_data    (land_data),
    .freed        (freed),
    .freed_slot   (freed_slot),
    .landed       (landed),
    .land_tag     (land_tag),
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

  int errors = 0;
  int cycle = 0;

  // Router model: a queue of flits per VC, sent while credits last
  typedef struct {
    logic         head;
    logic [127:0] flit;
    logic         stored;
    logic         unchecked;
  } flit_t;

  flit_t queue0 [$];
  flit_t queue1 [$];
  int    credits [2] = '{0, 0};
  int    grant_seen [2] = '{0, 0};
  int    presented0 [$];
  int    presented1 [$];
  int    unchecked0 [$];
  int    unchecked1 [$];
  int    worst [2] = '{0, 0};
  bit    prefer_one = 1'b0;
  bit    ignore_credits = 1'b0;
  bit    sending = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  // Present one flit per cycle, alternating VCs when both can send
  always @(negedge clk) begin
    bit can0;
    bit can1;
    bit pick;
    flit_t entry;
    can0 = sending && (queue0.size() != 0) && (ignore_credits || (credits[0] > 0));
    can1 = sending && (queue1.size() != 0) && (ignore_credits || (credits[1] > 0));
    net_in_valid = 1'b0;
    net_in_head = 1'b0;
    if (can0 || can1) begin
      pick = can1 && (!can0 || prefer_one);
      prefer_one = !pick;
      if (pick) begin
        entry = queue1.pop_front();
      end else begin
        entry = queue0.pop_front();
      end
      net_in_valid = 1'b1;
      net_in_head = entry.head;
      net_in_vc = pick;
      net_in_flit = entry.flit;
      if (!ignore_credits) begin
        credits[pick] = credits[pick] - 1;
      end
      if (entry.stored) begin
        if (pick) begin
          presented1.push_back(cycle);
          unchecked1.push_back(entry.unchecked);
        end else begin
          presented0.push_back(cycle);
          unchecked0.push_back(entry.unchecked);
        end
      end
    end
  end

  // Take credits and measure their latency after the first eight
  always @(posedge clk) begin
    if (rst_n) begin
      for (int v = 0; v < 2; v++) begin
        if (net_in_credit[v]) begin
          credits[v] = credits[v] + 1;
          if (grant_seen[v] < 8) begin
            grant_seen[v] = grant_seen[v] + 1;
          end else begin
            int sent;
            int skip;
            if (v == 0) begin
              sent = presented0.pop_front();
              skip = unchecked0.pop_front();
            end else begin
              sent = presented1.pop_front();
              skip = unchecked1.pop_front();
            end
            if ((skip == 0) && (cycle - sent > worst[v])) begin
              worst[v] = cycle - sent;
            end
          end
        end
      end
    end
  end

  // Count duplicate and out-of-range drops without a status read, which a waiting fragment
  // on VC 0 would hold up
  int range_pulses = 0;
  int dup_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && cnt_range) begin
      range_pulses++;
    end
    if (rst_n && cnt_dup) begin
      dup_pulses++;
    end
  end

  // Engine model: store landing writes and check their spacing
  logic [63:0] memory [4][8][64];
  int          writes [4] = '{0, 0, 0, 0};
  int          last_write [4] = '{-10, -10, -10, -10};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 4; e++) begin
        if (land_valid[e]) begin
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
          memory[e][land_slot[3*e +: 3]][land_index[6*e +: 6]] = land_data[128*e +: 64];
          memory[e][land_slot[3*e +: 3]][land_index[6*e +: 6] + 1] = land_data[128*e + 64 +: 64];
        end
      end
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
                      input bit unchecked = 1'b0);
    flit_t entry;
    entry.head = head;
    entry.flit = flit;
    entry.stored = stored;
    entry.unchecked = unchecked;
    if (vc == 0) begin
      queue0.push_back(entry);
    end else begin
      queue1.push_back(entry);
    end
  endtask

  task automatic send_fragment(input int vc, input int tag, input int engine, input int slot, input int point,
                               input int seed, input logic [6:0] dst = NODE, input bit unchecked = 1'b0);
    push(vc, 1'b1, header(4'd0, dst, tag, engine, slot, point, 16'd0), 1'b1, unchecked);
    push(vc, 1'b0, {sample(tag, engine, slot, point + 1, seed), sample(tag, engine, slot, point, seed)}, 1'b1, unchecked);
    push(vc, 1'b0, {sample(tag, engine, slot, point + 3, seed), sample(tag, engine, slot, point + 2, seed)}, 1'b1, unchecked);
  endtask

  task automatic send_write(input logic [15:0] addr, input logic [31:0] value);
    push(0, 1'b1, header(4'd1, NODE, 0, 0, 0, 0, addr));
    push(0, 1'b0, {96'd0, value});
    push(0, 1'b0, 128'd0);
  endtask

  task automatic send_read(input logic [15:0] addr);
    push(0, 1'b1, header(4'd2, NODE, 0, 0, 0, 0, addr));
    push(0, 1'b0, 128'd0);
    push(0, 1'b0, 128'd0);
  endtask

  task automatic drain(input int extra = 20);
    while ((queue0.size() != 0) || (queue1.size() != 0)) begin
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

  // Check the landed data of one slot of one engine
  task automatic check_slot(input int engine, input int slot, input int tag, input int seed, input string what);
    int wrong;
    wrong = 0;
    for (int p = 0; p < 64; p++) begin
      if (memory[engine][slot][p] !== sample(tag, engine, slot, p, seed)) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: engine %0d slot %0d holds the sent points (%0d wrong)", what, engine, slot, wrong));
  endtask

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
    queue0.delete();
    queue1.delete();
    presented0.delete();
    presented1.delete();
    unchecked0.delete();
    unchecked1.delete();
    credits[0] = 0;
    credits[1] = 0;
    grant_seen[0] = 0;
    grant_seen[1] = 0;
    worst[0] = 0;
    worst[1] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    sending = 1'b1;
  endtask

  // Send a whole pass for one slot in result order, engines from k[5] and k[0]
  task automatic send_slot(input int vc, input int tag, input int slot, input int seed);
    for (int k = 0; k < 64; k++) begin
      send_fragment(vc, tag, {k[5], k[0]}, slot, 4 * k[4:1], seed);
    end
  endtask

  initial begin
    logic [31:0] value;
    int pulses;
    int first_pulse;
    int earlier;

    $display("tb_rx: reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Credits after reset
    $display("tb_rx: credit grant after reset");
    pulses = 0;
    first_pulse = -1;
    sending = 1'b0;
    repeat (20) begin
      @(posedge clk);
      if (net_in_credit == 2'b11) begin
        if (first_pulse < 0) begin
          first_pulse = cycle;
        end
        pulses++;
      end else if (net_in_credit != 2'b00) begin
        $display("ERROR: grant pulses differ between the VCs");
        errors++;
      end
    end
    sending = 1'b1;
    check(pulses == 8, $sformatf("%0d credit pulses on both VCs after reset", pulses));

    // Configuration
    $display("tb_rx: configuration writes and status reads");
    push(0, 1'b1, header(4'd1, 7'd0, 0, 0, 0, 0, 16'h0001));
    push(0, 1'b0, {96'd0, 32'(NODE)});
    push(0, 1'b0, 128'd0);
    drain();
    check(node_id == NODE, $sformatf("NODE_ID set to %0d", node_id));
    expect_register(16'h0000, 32'h4D46_4654, "ID");
    expect_register(16'h0001, 32'(NODE), "NODE_ID");
    expect_register(16'h0014, 32'h0000_0020, "PASS_CFG1 after reset");
    send_write(16'h0014, 32'h0000_0037);
    expect_register(16'h0014, 32'h0000_0027, "PASS_CFG1 with NEXT[0] fixed");
    send_write(16'h0014, 32'h0000_0020);
    expect_register(16'h0007, 32'h0, "unlisted address");
    send_write(16'h0000, 32'h1234_5678);
    expect_register(16'h0000, 32'h4D46_4654, "ID after a write");
    check_latency(0, "configuration");

    // Land slot 0 in all four engines
    $display("tb_rx: landing slot 0 of pass 0");
    worst = '{0, 0};
    send_slot(0, 0, 0, 1);
    drain();
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 0, 0, 1, "pass 0");
    end
    check(landed == 8'h01, $sformatf("landed is 0x%02h", landed));
    check(writes[0] + writes[1] + writes[2] + writes[3] == 128, "128 landing writes");
    check_latency(0, "streamed fragments");

    // Duplicate and out-of-range fragments
    $display("tb_rx: duplicate and out-of-range fragments");
    earlier = writes[0] + writes[1] + writes[2] + writes[3];
    send_fragment(0, 0, 2, 0, 8, 7);
    send_fragment(1, 5, 1, 3, 0, 7);
    send_fragment(0, 0, 1, 3, 6, 7);
    drain();
    check(writes[0] + writes[1] + writes[2] + writes[3] == earlier, "dropped fragments wrote nothing");
    check_slot(2, 0, 0, 1, "after the duplicate");
    expect_register(16'h0041, 32'd1, "DROP_DUP");
    expect_register(16'h0042, 32'd2, "DROP_RANGE");

    // The same fragment on both VCs at once lands only once
    $display("tb_rx: duplicate on the other VC while the first is in flight");
    earlier = writes[1];
    send_fragment(0, 0, 1, 7, 0, 9);
    send_fragment(1, 0, 1, 7, 0, 10);
    drain();
    check(writes[1] == earlier + 2, $sformatf("engine 1 took %0d landing writes", writes[1] - earlier));
    expect_register(16'h0041, 32'd2, "DROP_DUP");

    // A next-pass fragment waits while the other VC flows
    $display("tb_rx: next-pass fragment waits in its VC");
    worst = '{0, 0};
    send_fragment(1, 1, 0, 0, 0, 2, NODE, 1'b1);
    repeat (10) @(posedge clk);
    earlier = writes[0] + writes[1] + writes[2] + writes[3];
    send_slot(0, 0, 2, 3);
    drain();
    check(writes[0] + writes[1] + writes[2] + writes[3] == earlier + 128, "slot 2 landed past the waiting fragment");
    check(landed == 8'h05, $sformatf("landed is 0x%02h", landed));
    check_latency(0, "while VC 1 waits");
    check(fifo_valid[1] == 1'b1, "the waiting fragment is still at the head of VC 1");

    // Free slot 0 and let the waiting fragment land
    $display("tb_rx: freeing slot 0");
    free_slot(0);
    repeat (20) @(posedge clk);
    check(land_tag[2:0] == 3'd1, $sformatf("slot 0 lands tag %0d", land_tag[2:0]));
    check(landed == 8'h04, $sformatf("landed is 0x%02h", landed));
    check(memory[0][0][0] == sample(1, 0, 0, 0, 2), "the waiting fragment landed");
    worst = '{0, 0};
    for (int k = 1; k < 64; k++) begin
      send_fragment(1, 1, {k[5], k[0]}, 0, 4 * k[4:1], 2);
    end
    drain();
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 0, 1, 2, "pass 1");
    end
    check(landed == 8'h05, $sformatf("landed is 0x%02h", landed));
    check_latency(1, "pass 1 on VC 1");

    // Malformed packets
    $display("tb_rx: malformed packets");
    earlier = writes[0] + writes[1] + writes[2] + writes[3];
    push(0, 1'b0, 128'd1);
    push(0, 1'b0, 128'd2);
    push(0, 1'b1, header(4'd0, NODE, 0, 0, 4, 0, 16'd0));
    push(0, 1'b0, 128'd3);
    send_fragment(0, 0, 0, 4, 0, 4);
    push(0, 1'b1, header(4'd5, NODE, 0, 0, 0, 0, 16'd0));
    push(0, 1'b0, 128'd0);
    push(0, 1'b0, 128'd0);
    push(0, 1'b1, header(4'd3, NODE, 0, 0, 0, 0, 16'd0));
    push(0, 1'b0, 128'd0);
    push(0, 1'b0, 128'd0);
    send_fragment(0, 0, 1, 4, 0, 4, 7'd3);
    drain();
    check(writes[0] + writes[1] + writes[2] + writes[3] == earlier + 2, "only the complete fragment landed");
    check(memory[0][4][0] == sample(0, 0, 4, 0, 4), "the fragment after a cut header landed");
    expect_register(16'h0043, 32'd5, "DROP_BAD");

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
    $display("tb_rx: lost flit");
    send_fragment(1, 1, 0, 6, 0, 5, NODE, 1'b1);
    drain();
    @(negedge clk);
    ignore_credits = 1'b1;
    send_fragment(1, 1, 0, 6, 4, 5, NODE, 1'b1);
    send_fragment(1, 1, 0, 6, 8, 5, NODE, 1'b1);
    push(1, 1'b1, header(4'd0, NODE, 1, 0, 6, 12, 16'd0), 1'b1, 1'b1);
    push(1, 1'b0, 128'd0, 1'b0);
    drain();
    @(negedge clk);
    ignore_credits = 1'b0;
    expect_register(16'h0043, 32'd6, "DROP_BAD after a lost flit");

    // Core reset in the middle of a packet
    $display("tb_rx: reset in the middle of a packet");
    push(0, 1'b1, header(4'd0, NODE, 0, 1, 5, 0, 16'd0));
    push(0, 1'b0, 128'd0);
    repeat (3) @(posedge clk);
    reset_block();
    repeat (12) @(posedge clk);
    push(0, 1'b0, 128'd9);
    push(1, 1'b0, 128'd9);
    drain();
    check((fifo_valid == 2'b00), "payload flits after reset were dropped before the FIFOs");
    check((credits[0] == 8) && (credits[1] == 8),
          $sformatf("the dropped flits' credits came back (%0d and %0d held)", credits[0], credits[1]));
    check_latency(0, "dropped before a header");
    check_latency(1, "dropped before a header");
    push(0, 1'b1, header(4'd1, 7'd0, 0, 0, 0, 0, 16'h0001));
    push(0, 1'b0, {96'd0, 32'(NODE)});
    push(0, 1'b0, 128'd0);
    drain();
    expect_register(16'h0043, 32'd0, "DROP_BAD after reset");
    check(land_tag == 24'd0, "landing tags back to 0");
    check(landed == 8'h00, "no slot landed after reset");

    // Both VCs at once
    $display("tb_rx: both VCs interleaved");
    worst = '{0, 0};
    for (int k = 0; k < 64; k++) begin
      send_fragment(0, 0, {k[5], k[0]}, 1, 4 * k[4:1], 6);
      send_fragment(1, 0, {~k[5], ~k[0]}, 3, 4 * k[4:1], 6);
    end
    drain();
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 1, 0, 6, "interleaved VC 0");
      check_slot(e, 3, 0, 6, "interleaved VC 1");
    end
    check(landed == 8'h0A, $sformatf("landed is 0x%02h", landed));
    check_latency(0, "interleaved");
    check_latency(1, "interleaved");

    // Fragments for one engine back to back outrun its landing rate
    $display("tb_rx: one engine at full rate (contention, latency reported only)");
    worst = '{0, 0};
    for (int q = 0; q < 16; q++) begin
      send_fragment(0, 0, 3, 5, 4 * q, 8);
    end
    drain();
    check_slot(3, 5, 0, 8, "one engine");
    $display("  note  worst credit latency with one engine %0d cycles", worst[0]);

    // A fragment two passes ahead waits through two frees, and one three
    // passes ahead is out of range
    $display("tb_rx: fragment two passes ahead waits");
    send_slot(0, 0, 6, 11);
    drain();
    check(landed == 8'h4A, $sformatf("landed is 0x%02h", landed));
    earlier = range_pulses;
    send_fragment(0, 2, 1, 6, 8, 12, NODE, 1'b1);
    repeat (30) @(posedge clk);
    check(fifo_valid[0] && (u_rx_steer.header[0][20:18] == 3'd2), "the tag 2 fragment waits at the head of VC 0");
    free_slot(6);
    repeat (20) @(posedge clk);
    check(land_tag[20:18] == 3'd1, $sformatf("slot 6 lands tag %0d", land_tag[20:18]));
    check(fifo_valid[0] && (u_rx_steer.header[0][20:18] == 3'd2), "the tag 2 fragment still waits one pass ahead");
    worst = '{0, 0};
    send_slot(1, 1, 6, 13);
    drain();
    check(landed == 8'h4A, $sformatf("landed is 0x%02h with tag 1 in slot 6", landed));
    check_latency(1, "tag 1 past the waiting fragment");
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 6, 1, 13, "pass 1 past the waiting fragment");
    end
    free_slot(6);
    repeat (20) @(posedge clk);
    check(land_tag[20:18] == 3'd2, $sformatf("slot 6 lands tag %0d", land_tag[20:18]));
    check(memory[1][6][8] == sample(2, 1, 6, 8, 12) && memory[1][6][11] == sample(2, 1, 6, 11, 12),
          "the tag 2 fragment landed");
    check(range_pulses == earlier, $sformatf("%0d fragments counted out of range", range_pulses - earlier));
    send_fragment(1, 3, 2, 2, 0, 14);
    drain();
    check(range_pulses == earlier + 1, "a tag 3 fragment for a slot that lands tag 0 is out of range");

    // A copy right behind its fragment on the same VC is decoded before the
    // first copy's mask bit is set, and is still dropped
    $display("tb_rx: duplicate right behind its fragment on one VC");
    earlier = dup_pulses;
    send_fragment(1, 0, 2, 7, 20, 15);
    send_fragment(1, 0, 2, 7, 20, 16);
    drain();
    check(dup_pulses == earlier + 1, $sformatf("%0d duplicates counted", dup_pulses - earlier));
    check(memory[2][7][20] == sample(0, 2, 7, 20, 15) && memory[2][7][23] == sample(0, 2, 7, 23, 15),
          "engine 2 slot 7 keeps the first copy");

    // Two fragments in a row for one engine fit its buffer, so pairs of them
    // at the link rate keep the link busy in every cycle
    $display("tb_rx: pairs of fragments for one engine at the link rate");
    worst = '{0, 0};
    link_first = -1;
    link_flits = 0;
    measure = 1'b1;
    for (int k = 0; k < 64; k++) begin
      send_fragment(0, 0, k[2:1], 2, 4 * (2 * (k >> 3) + k[0]), 17);
    end
    drain();
    measure = 1'b0;
    for (int e = 0; e < 4; e++) begin
      check_slot(e, 2, 0, 17, "engine pairs");
    end
    check(landed[2], "slot 2 landed");
    check(link_last - link_first + 1 == link_flits,
          $sformatf("%0d flits in %0d cycles", link_flits, link_last - link_first + 1));
    check_latency(0, "engine pairs");

    if (errors == 0) begin
      $display("PASS tb_rx");
    end else begin
      $display("FAIL tb_rx: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_rx: time-out");
    $finish;
  end

endmodule
