// Masvingo-FFT top-level testbench

`timescale 1ns/1ps

module masvingo_fft_tb;
  import fft_reference_pkg::*;
  import masvingo_bench_pkg::*;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real grid_period_ns = 1.25;
  string part_name = "";
  int part_number = 0;

  // Ports of the block
  logic clk_core = 1'b0;
  logic clk_grid = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_grid_n = 1'b0;
  logic net_in_valid = 1'b0;
  logic net_in_head = 1'b0;
  logic [VC_BITS-1:0] net_in_vc = '0;
  logic [127:0] net_in_flit = '0;
  wire [VCS-1:0] net_in_credit;
  wire net_out_valid;
  wire net_out_head;
  wire [VC_BITS-1:0] net_out_vc;
  wire [127:0] net_out_flit;
  logic [VCS-1:0] net_out_credit = '0;
  logic grid_in_valid = 1'b0;
  wire grid_in_ready;
  logic [127:0] grid_in_data = '0;
  wire grid_out_valid;
  logic grid_out_ready = 1'b0;
  wire [127:0] grid_out_data;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  masvingo_fft dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_grid(clk_grid),
    .rst_grid_n(rst_grid_n),
    .net_in_valid(net_in_valid),
    .net_in_head(net_in_head),
    .net_in_vc(net_in_vc),
    .net_in_flit(net_in_flit),
    .net_in_credit(net_in_credit),
    .net_out_valid(net_out_valid),
    .net_out_head(net_out_head),
    .net_out_vc(net_out_vc),
    .net_out_flit(net_out_flit),
    .net_out_credit(net_out_credit),
    .grid_in_valid(grid_in_valid),
    .grid_in_ready(grid_in_ready),
    .grid_in_data(grid_in_data),
    .grid_out_valid(grid_out_valid),
    .grid_out_ready(grid_out_ready),
    .grid_out_data(grid_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;

    // Place each edge at its own multiple of half the period. A delay of half the period is rounded to the 1 ps step
    // every time, which would run 0.909 ns as 0.910 ns.
    for (longint half = 1; ; half++) begin
      #(half * period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // Start the grid clock away from the core clock's edges, since the two are asynchronous
  initial begin : grid_clock
    #0.37;
    forever #(grid_period_ns / 2.0) clk_grid = ~clk_grid;
  end

  // Models of the router and the compute tiles, with the reference
  masvingo_bench bench = new();

  always @(posedge clk_core) begin : network
    bench.core_edge(rst_core_n, rst_grid_n, net_in_credit, net_out_valid, net_out_head, net_out_vc, net_out_flit);
    net_in_valid <= bench.drive_in_valid;
    net_in_head <= bench.drive_in_head;
    net_in_vc <= bench.drive_in_vc;
    net_in_flit <= bench.drive_in_flit;
    net_out_credit <= bench.drive_out_credit;
  end

  always @(negedge rst_grid_n or negedge rst_core_n)
    bench.grid_reset_event(rst_core_n);

  always @(posedge clk_grid) begin : tiles
    bench.grid_edge(rst_core_n, rst_grid_n, grid_in_ready, grid_out_valid, grid_out_data);
    grid_in_valid <= bench.drive_grid_valid;
    grid_in_data <= bench.drive_grid_data;
    grid_out_ready <= bench.drive_grid_ready;
  end

  // Steps that wait

  task automatic print_summary();
    $display("summary%s: %0d errors; %0d receive credits held to the bound (longest %0d cycles), %0d under contention",
             part_name == "" ? "" : {" of part ", part_name}, bench.error_count, bench.credits_checked,
             bench.longest_credit, bench.credits_exempt);
  endtask

  task automatic finish_run();
    print_summary();
    if (bench.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", bench.error_count);
    $finish;
  endtask

  task automatic give_up(string what);
    bench.fail($sformatf("timed out waiting for %s", what));
    report_hang();
    finish_run();
  endtask

  // Print the link and the grid port as the ports show them
  task automatic report_hang();
    bench.report_link();
    $display("  grid port: %0d input beats still to offer, grid_in_ready %b, %0d grid fragments and %0d output beats still expected, grid_out_valid %b",
             bench.grid_in_queue.size(), grid_in_ready, bench.grid_fragment_expect.size(),
             bench.grid_out_expect.size(), grid_out_valid);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_grid(int cycles);
    repeat (cycles) @(posedge clk_grid);
  endtask

  task automatic wait_link();
    int waited;
    waited = 0;
    while (!(bench.link_up && bench.grant_pulses.sum() == 8 * VCS)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200)
        give_up("the initial credit grant");
    end
  endtask

  // Apply the run's options to fresh models
  task automatic configure_bench(int stream_seed);
    void'($value$plusargs("trace_from=%d", bench.trace_from));
    void'($value$plusargs("trace_to=%d", bench.trace_to));
    if ($test$plusargs("whole_packets"))
      bench.whole_packets = 1'b1;
    if ($test$plusargs("swap_grid_beats"))
      bench.swap_grid_beats = 1'b1;
    if ($value$plusargs("network_packets=%d", bench.network_limit))
      bench.network_limit = 3 * bench.network_limit;
    bench.seed_streams(stream_seed);
  endtask

  task automatic start_bench();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("run test=%s seed=%0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    fft_reference::load_twiddles();
    configure_bench(seed);
    if (test_name == "grid_reset_in") begin
      bench.out_auto = 1'b0;
      bench.loopback = 1'b0;
    end
    wait_core(16);
    #(period_ns * 0.45);
    rst_grid_n = 1'b1;
    rst_core_n = 1'b1;
    wait_link();
    $display("cycle %0d: both resets released, 8 credits granted on each VC", bench.core_cycle);
  endtask

  // Start one part of a run that holds several. Every part after the first begins with both resets and with fresh
  // models of the router and the tiles, seeded with the run's seed plus the part's number. Only the error count and
  // the cycle count carry over.
  task automatic start_part(string name, string what);
    int errors;
    longint cycle;
    logic [127:0] reset_data;
    bit reset_seen;
    if (part_number > 0) begin
      print_summary();
      #(period_ns * 0.3);
      rst_core_n = 1'b0;
      rst_grid_n = 1'b0;
      wait_core(4);
      #(period_ns * 0.3);
      errors = bench.error_count;
      cycle = bench.core_cycle;
      reset_data = bench.reset_out_data;
      reset_seen = bench.reset_out_seen;
      bench = new();
      bench.error_count = errors;
      bench.core_cycle = cycle;
      bench.reset_out_data = reset_data;
      bench.reset_out_seen = reset_seen;
      configure_bench(seed + part_number);
    end
    part_name = name;
    $display("part %s: %s, from cycle %0d (%0.1f ns)", name, what, bench.core_cycle, $realtime);
    if (part_number > 0) begin
      wait_core(12);
      #(period_ns * 0.45);
      rst_grid_n = 1'b1;
      rst_core_n = 1'b1;
      wait_link();
      $display("cycle %0d: both resets released again, 8 credits granted on each VC", bench.core_cycle);
    end
    part_number++;
  endtask

  task automatic take_response(int address, output int value);
    int waited;
    logic [47:0] response;
    waited = 0;
    while (bench.response_queue.size() == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 3000)
        give_up($sformatf("the status response to a read of 0x%04x", address));
    end
    response = bench.response_queue.pop_front();
    if (response[47:32] != address)
      bench.fail($sformatf("status response for address 0x%04x, the read was of 0x%04x", response[47:32], address));
    value = response[31:0];
  endtask

  task automatic read_register(int address, output int value);
    bench.send_read(address);
    take_response(address, value);
  endtask

  task automatic expect_register(int address, int expected);
    int value;
    read_register(address, value);
    if (value != expected)
      bench.fail($sformatf("register 0x%04x reads 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  // Read back every register that the bench has written
  task automatic check_mirror();
    int addresses [$];
    int value;
    bench.list_mirror(addresses);
    foreach (addresses[index]) begin
      read_register(addresses[index], value);
      if (value != bench.mirror(addresses[index]))
        bench.fail($sformatf("register 0x%04x reads 0x%08x, written as 0x%08x", addresses[index], value,
                             bench.mirror(addresses[index])));
    end
  endtask

  task automatic wait_pass(int pass_index, int limit);
    int waited;
    waited = 0;
    while (!bench.pass_complete(pass_index)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        give_up($sformatf("the results of pass %0d (%0d packets, %0d grid beats seen)", pass_index,
                          bench.pass_seen_count[pass_index], bench.pass_grid_count[pass_index]));
    end
  endtask

  task automatic wait_first_result(int pass_index, int limit);
    int waited;
    waited = 0;
    while (!bench.pass_started_output(pass_index)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        give_up($sformatf("the first result of pass %0d", pass_index));
    end
  endtask

  // Wait until the queued grid beats have all left as fragments
  task automatic wait_grid_fragments(int limit);
    int waited;
    waited = 0;
    while (bench.grid_fragment_expect.size() > 0 || bench.grid_in_queue.size() > 0 && bench.grid_pause_at < 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        give_up($sformatf("the grid fragments (%0d beats queued, %0d fragments outstanding)",
                          bench.grid_in_queue.size(), bench.grid_fragment_expect.size()));
    end
  endtask

  // Assert resets between clock edges, hold them, and release them
  task automatic apply_reset(bit core, bit grid, int hold_cycles);
    #(period_ns * 0.3);
    if (core)
      rst_core_n = 1'b0;
    if (grid)
      rst_grid_n = 1'b0;
    wait_core(hold_cycles);
    #(period_ns * 0.45);
    if (grid)
      rst_grid_n = 1'b1;
    if (core)
      rst_core_n = 1'b1;
  endtask

  // Runs

  // Sustained workload: forward x, y, z and inverse z, y, x, every packet returned to this node through the router's
  // finite buffers. In the main workload every odd entry has a map that sends each result slot to all eight landing
  // slots, so that every second pass needs the whole previous pass before its first pencil can start.
  localparam int WORKLOAD_PASSES = 19;
  localparam int STEADY_FROM = 3;
  localparam int DIMENSION_LIMIT = 1700;

  // Read DIM_CYCLES between two reads of PASS_COUNT that agree, so that the interval it holds is known
  task automatic read_dimension_cycles(output int count, output int cycles);
    int again;
    for (int attempt = 0; attempt < 3; attempt++) begin
      read_register(REG_PASS_COUNT, count);
      read_register(REG_DIM_CYCLES, cycles);
      read_register(REG_PASS_COUNT, again);
      if (again == count)
        return;
      $display("a pass started between the reads (PASS_COUNT %0d, then %0d); reading again", count, again);
    end
    bench.fail("PASS_COUNT changed across every read of DIM_CYCLES");
  endtask

  task automatic run_workload(bit spread);
    int node, interval, worst, value, last, count, measured, growing, waiting, period, window;
    int kmask [6];
    int smask [6];
    longint total;
    string phase, figure;
    node = 'h2a;
    last = WORKLOAD_PASSES - 1;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    kmask = '{PENCIL_KMASK, TRANSPOSE_KMASK, PENCIL_KMASK, TRANSPOSE_KMASK, PENCIL_KMASK, TRANSPOSE_KMASK};
    smask = '{PENCIL_SMASK, TRANSPOSE_SMASK, PENCIL_SMASK, TRANSPOSE_SMASK, PENCIL_SMASK, TRANSPOSE_SMASK};
    for (int entry = 0; entry < 6; entry++)
      bench.write_entry(entry, entry >= 3, entry < 3, 1'b0, (entry + 1) % 6, node << 9,
                        spread ? kmask[entry] : PENCIL_KMASK, spread ? smask[entry] : PENCIL_SMASK);
    check_mirror();
    $display("configured node %0d with the six-pass loop, %s; the router buffers %0d packets per VC", node,
             spread ? "odd entries spreading each slot over all slots" : "every entry keeping slot s in slot s",
             bench.network_limit / 3);

    bench.new_grid_lap(32);
    bench.land_grid_lap();
    for (int index = 0; index <= last; index++)
      void'(bench.plan_pass(index % 6));
    bench.write_register(REG_CTRL, 1);
    bench.queue_lap();

    // STATUS shows a pass in flight and its tag, two slots after that pass's first result
    wait_first_result(3, 8000);
    wait_core(128);
    read_register(REG_STATUS, value);
    if (value[0] != 1'b1 || value[3:1] != bench.pass_entry[3])
      bench.fail($sformatf("STATUS reads 0x%02x while pass 3 with tag %0d runs", value, bench.pass_entry[3]));

    for (int pass_index = 0; pass_index < last; pass_index++)
      wait_pass(pass_index, 6000);
    wait_first_result(last, 6000);

    // Print each pass with the backlog that the ports show when its first result leaves
    for (int pass_index = 1; pass_index <= last; pass_index++) begin
      interval = int'(bench.pass_first_cycle[pass_index] - bench.pass_first_cycle[pass_index - 1]);
      phase = pass_index < STEADY_FROM ? "start-up" : "steady";
      $display("pass %0d (%s): first result in cycle %0d, %0d cycles after pass %0d; pass %0d still owed %0d packets, %0d flits waited in the router",
               pass_index, phase, bench.pass_first_cycle[pass_index], interval, pass_index - 1, pass_index - 1,
               bench.pass_owed_before[pass_index], bench.pass_router_backlog[pass_index]);
    end

    // Hold the steady state to the limit: every interval, or with spreading maps every two intervals, which repeat
    worst = 0;
    total = 0;
    period = spread ? 2 : 1;
    for (int pass_index = STEADY_FROM; pass_index <= last; pass_index++) begin
      interval = int'(bench.pass_first_cycle[pass_index] - bench.pass_first_cycle[pass_index - 1]);
      total += interval;
      if (interval > worst)
        worst = interval;
      if ((pass_index - STEADY_FROM) % period == period - 1) begin
        window = int'(bench.pass_first_cycle[pass_index] - bench.pass_first_cycle[pass_index - period]);
        if (window > DIMENSION_LIMIT * period)
          bench.fail($sformatf("passes %0d to %0d took %0d cycles, over the limit of %0d a pass", pass_index - period,
                               pass_index, window, DIMENSION_LIMIT));
      end
    end
    measured = last - STEADY_FROM + 1;
    $display("steady state over %0d intervals: mean %0d cycles, longest %0d", measured, int'(total / measured), worst);

    // A backlog that grows at each of the last four periods shows that the run has not settled
    growing = 0;
    waiting = 0;
    for (int pass_index = last - 3; pass_index <= last; pass_index++) begin
      if (bench.pass_owed_before[pass_index] > bench.pass_owed_before[pass_index - period])
        growing++;
      if (bench.pass_router_backlog[pass_index] > bench.pass_router_backlog[pass_index - period])
        waiting++;
    end
    if (growing == 4)
      bench.fail($sformatf("the result backlog grows at each of the last four passes, from %0d to %0d packets",
                           bench.pass_owed_before[last - 4], bench.pass_owed_before[last]));
    if (waiting == 4)
      bench.fail($sformatf("the flits waiting in the router grow at each of the last four passes, from %0d to %0d",
                           bench.pass_router_backlog[last - 4], bench.pass_router_backlog[last]));
    if (growing < 4 && waiting < 4)
      $display("neither backlog grows at each of the last four passes: %0d packets owed and %0d flits waiting at pass %0d",
               bench.pass_owed_before[last], bench.pass_router_backlog[last], last);

    // Compare DIM_CYCLES with the last interval seen at the ports
    read_dimension_cycles(count, value);
    $display("PASS_COUNT reads %0d and DIM_CYCLES %0d", count, value);
    if (count != last + 1)
      bench.fail($sformatf("PASS_COUNT reads %0d once pass %0d has started", count, last));
    else begin
      interval = int'(bench.pass_first_cycle[last] - bench.pass_first_cycle[last - 1]);
      if (value - interval > 3 || interval - value > 3)
        bench.fail($sformatf("DIM_CYCLES reads %0d, the ports show %0d cycles from pass %0d to pass %0d", value,
                             interval, last - 1, last));
    end
    figure = spread ? "dimension_cycles" : "dimension_cycles_pencil";
    $display("FIGURE %s %0d", figure, int'(total / measured));
    $display("FIGURE %s_worst %0d", figure, worst);
  endtask

  // One forward transform and its inverse, grid in to grid out, with an idle time between them, then grid laps that
  // leave for other nodes
  localparam int IDLE_CYCLES = 20000;

  task automatic run_transform();
    int node, forward_last, inverse_last, value, count, cycles, least, most, polls;
    node = 'h15;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(1, 1'b0, 1'b1, 1'b0, 2, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(2, 1'b0, 1'b1, 1'b1, 3, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(3, 1'b1, 1'b0, 1'b0, 4, node << 9, STRIDE_KMASK, STRIDE_SMASK);
    bench.write_entry(4, 1'b1, 1'b0, 1'b0, 5, node << 9, WEAVE_KMASK, WEAVE_SMASK);
    bench.write_entry(5, 1'b1, 1'b0, 1'b1, 0, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    check_mirror();

    // Forward
    bench.new_grid_lap(24);
    bench.land_grid_lap();
    void'(bench.plan_pass(0));
    void'(bench.plan_pass(1));
    forward_last = bench.plan_pass(2);
    bench.write_register(REG_CTRL, 1);
    bench.queue_lap();
    wait_pass(forward_last, 12000);
    $display("FIGURE transform_cycles %0d",
             $rtoi((bench.pass_last_beat_time[forward_last] - bench.grid_first_beat_time) / period_ns));
    $display("FIGURE last_pass_cycles %0d",
             $rtoi((bench.pass_last_beat_time[forward_last] - bench.pass_first_beat_time[forward_last]) / period_ns));

    // Inverse, from the forward results, with other maps for the grid and the first two passes
    bench.write_grid_map(3, FOLD_KMASK, FOLD_SMASK);
    expect_register(REG_GRID_TAG, 3);
    bench.grid_lap_from_pass(forward_last);
    bench.land_grid_lap();
    void'(bench.plan_pass(3));
    void'(bench.plan_pass(4));
    inverse_last = bench.plan_pass(5);

    // Hold the inverse input back, as the tiles do between the transforms of a step, so that DIM_CYCLES needs 15 bits
    wait_core(IDLE_CYCLES);
    bench.grid_first_beat_seen = 1'b0;
    bench.queue_lap();

    // Read DIM_CYCLES once pass 3 has started, before its results can start pass 4
    polls = 0;
    do begin
      read_register(REG_PASS_COUNT, count);
      polls++;
      if (polls > 400)
        give_up("PASS_COUNT to reach 4");
    end while (count < 4);
    most = int'(bench.core_cycle - bench.pass_first_cycle[1]);
    read_dimension_cycles(count, cycles);
    least = $rtoi((bench.grid_first_beat_time - bench.pass_last_beat_time[forward_last]) / period_ns);
    $display("DIM_CYCLES reads %0d across the idle time, which the ports bound to %0d to %0d cycles", cycles, least, most);
    if (count != 4)
      bench.fail($sformatf("PASS_COUNT reads %0d before pass 3 has any result", count));
    else if (cycles < least || cycles > most)
      bench.fail($sformatf("DIM_CYCLES reads %0d between passes 2 and 3, outside %0d to %0d", cycles, least, most));

    wait_pass(inverse_last, 12000);
    $display("the inverse transform took %0d cycles from the first grid beat to the last",
             $rtoi((bench.pass_last_beat_time[inverse_last] - bench.grid_first_beat_time) / period_ns));
    expect_register(REG_PASS_COUNT, 6);

    // Idle and waiting for the next grid input; the tag field of an idle block is not specified
    read_register(REG_STATUS, value);
    if (value[0] != 1'b0 || value[4] != 1'b0)
      bench.fail($sformatf("STATUS reads 0x%02x after the last pass", value));

    // Send three more laps to other nodes, each with a grid map that takes node bits from k and s. The first follows
    // the inverse transform's last pass. Each later one must wait until a last pass has started, which the peers'
    // input for entry 0 and then entry 1, both made last passes, provides.
    for (int lap = 0; lap < 3; lap++) begin
      bench.write_register(REG_GRID_TAG, lap);
      bench.write_register(REG_GRID_BASE, FAR_GRID_BASE[lap]);
      bench.write_register(REG_GRID_KMASK, FAR_GRID_KMASK[lap]);
      bench.write_register(REG_GRID_SMASK, FAR_GRID_SMASK[lap]);
      expect_register(REG_GRID_SMASK, FAR_GRID_SMASK[lap]);
      bench.new_grid_lap(32);
      bench.queue_lap();
      if (lap > 0)
        release_lap(lap - 1, node);
      wait_grid_fragments(6000);
      $display("cycle %0d: lap %0d left for other nodes with base 0x%04x, k mask 0x%04x and s mask 0x%04x",
               bench.core_cycle, lap, FAR_GRID_BASE[lap], FAR_GRID_KMASK[lap], FAR_GRID_SMASK[lap]);
    end
    expect_register(REG_DROP_DUP, 0);
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_PASS_COUNT, 8);
  endtask

  // A core reset pulse shorter than a cycle, while the engines present results. The synchronizer stretches it to two
  // edges of the top's logic, and the engines take it one edge later, so an engine register that misses its reset
  // acts after the top has left reset and shows at the ports.
  localparam int SHORT_RESET_DELAY = 20;
  localparam int SHORT_RESET_QUIET = 600;

  // Configure one forward pass whose results go to a peer, and send it a grid lap
  task automatic start_peer_pass(output int pass_index);
    bench.write_register(REG_NODE_ID, 'h0b);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, PEER_NODE << 9, PENCIL_KMASK, PENCIL_SMASK);
    check_mirror();
    bench.new_grid_lap(24);
    bench.land_grid_lap();
    pass_index = bench.plan_pass(0);
    bench.write_register(REG_CTRL, 1);
    bench.queue_lap();
  endtask

  task automatic run_short_reset();
    int pass_index, errors, value;
    longint cycle;
    logic [127:0] reset_data;
    bit reset_seen;
    start_peer_pass(pass_index);
    wait_first_result(pass_index, 6000);
    wait_core(SHORT_RESET_DELAY);

    // Pulse rst_core_n between two rising edges
    #(period_ns * 0.2);
    rst_core_n = 1'b0;
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    $display("cycle %0d: rst_core_n low for %0.1f ns between two edges, after %0d result packets of pass %0d",
             bench.core_cycle, period_ns * 0.4, bench.pass_seen_count[pass_index], pass_index);

    // Take fresh models of the router and the tiles once the reset has acted, since the link starts again. They
    // expect no packet, so any result that the engines still present after the reset fails the run.
    @(posedge clk_core);
    #(period_ns * 0.1);
    errors = bench.error_count;
    cycle = bench.core_cycle;
    reset_data = bench.reset_out_data;
    reset_seen = bench.reset_out_seen;
    bench = new();
    bench.error_count = errors;
    bench.core_cycle = cycle;
    bench.reset_out_data = reset_data;
    bench.reset_out_seen = reset_seen;
    configure_bench(seed + part_number);
    bench.checks_armed = 1'b1;
    wait_link();
    $display("cycle %0d: 8 credits granted again on each VC", bench.core_cycle);

    // Check that nothing leaves and that the block shows no pass
    wait_core(SHORT_RESET_QUIET);
    expect_register(REG_NODE_ID, 0);
    expect_register(REG_PASS_COUNT, 0);
    read_register(REG_STATUS, value);
    if (value[0] != 1'b0)
      bench.fail("STATUS shows a pencil in flight after the short reset");
    $display("cycle %0d: the link watched for stray results for %0d cycles after the short reset", bench.core_cycle,
             SHORT_RESET_QUIET);

    // Run the pass again, which shows any result that the reset left in staging
    start_peer_pass(pass_index);
    wait_pass(pass_index, 8000);
    expect_register(REG_PASS_COUNT, 1);
    $display("cycle %0d: the pass after the short reset is correct", bench.core_cycle);
  endtask

  // Hold a queued grid lap until a last pass starts: make the entry a last pass and send it input from the peers
  localparam int LAP_HOLD_CYCLES = 3000;

  task automatic release_lap(int entry, int node);
    int seen, waited, vc, pencil_flit, pass_index;
    longint first_fragment;
    seen = bench.grid_fragments_seen;
    wait_core(LAP_HOLD_CYCLES);
    if (bench.grid_fragments_seen != seen)
      bench.fail($sformatf("%0d fragments of a later grid lap left with no last pass started",
                           bench.grid_fragments_seen - seen));
    $display("cycle %0d: the next lap is held, with %0d beats taken and grid_in_ready %b", bench.core_cycle,
             bench.grid_accepted % 1024, grid_in_ready);
    bench.write_entry(entry, 1'b0, 1'b1, 1'b1, entry + 1, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.random_input(30);
    pass_index = bench.plan_pass(entry);
    vc = bench.data_vc(entry);
    pencil_flit = bench.flits_sent[vc] + bench.send_queue[vc].size() + 3 * 64 - 1;
    bench.inject_input(entry);

    // The lap may leave only once pencil 0 of that pass has all of its input
    waited = 0;
    while (bench.grid_fragments_seen == seen) begin
      @(posedge clk_core);
      waited++;
      if (waited > 6000)
        give_up("a held grid lap after its last pass started");
    end
    first_fragment = bench.core_cycle;
    if (bench.flits_sent[vc] <= pencil_flit || bench.flit_cycles[vc][pencil_flit] >= first_fragment)
      bench.fail($sformatf("the held lap left in cycle %0d, before pencil 0 of the last pass had its input",
                           first_fragment));
    else
      $display("cycle %0d: the lap left, %0d cycles after pencil 0 of the last pass had its input", first_fragment,
               first_fragment - bench.flit_cycles[vc][pencil_flit]);
    wait_pass(pass_index, 8000);
  endtask

  // Random stalls on every port with flow control, and maps that spread each slot over all slots
  task automatic run_backpressure();
    int node, last_pass;
    node = 'h33;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, SPLIT_KMASK, SPLIT_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, SPREAD_KMASK, SPREAD_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b0, 2, node << 9, FOLD_KMASK, FOLD_SMASK);
    bench.write_entry(2, 1'b0, 1'b0, 1'b1, 3, node << 9, SPREAD_KMASK, SPREAD_SMASK);
    check_mirror();
    bench.out_stall_percent = 4;
    bench.input_gap_percent = 20;
    bench.grid_in_gap_percent = 30;
    bench.grid_out_ready_percent = 50;

    bench.new_grid_lap(20);
    bench.land_grid_lap();
    void'(bench.plan_pass(0));
    void'(bench.plan_pass(1));
    last_pass = bench.plan_pass(2);
    bench.write_register(REG_CTRL, 1);
    bench.queue_lap();
    wait_pass(last_pass, 30000);
    bench.out_stall_percent = 0;
    expect_register(REG_PASS_COUNT, 3);
  endtask

  // Scaling and direction that change from pass to pass, and writes while passes run
  task automatic run_scaling();
    int node, pass_index, value, polls, took_new;
    string choices;
    node = 'h0b;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(1, 1'b0, 1'b0, 1'b0, 2, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(2, 1'b1, 1'b1, 1'b0, 3, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(3, 1'b1, 1'b0, 1'b0, 4, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(4, 1'b0, 1'b1, 1'b1, 5, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    check_mirror();

    bench.new_grid_lap(26);
    bench.land_grid_lap();
    void'(bench.plan_pass(0));
    void'(bench.plan_pass(1));
    bench.write_register(REG_CTRL, 1);
    bench.queue_lap();

    // Unrelated writes while pass 0 runs, once the grid lap has left
    wait_first_result(0, 6000);
    wait_grid_fragments(4000);
    bench.write_register(REG_GRID_TAG, 6);
    bench.write_register(REG_GRID_SMASK, 'h1234);
    bench.write_register(REG_PASS_CFG + 4 * 6 + 1, 'h5555);
    expect_register(REG_GRID_TAG, 6);

    // The running pass keeps its map; the next pass takes new settings
    wait_first_result(1, 6000);
    bench.write_register(REG_PASS_CFG + 4 * 1 + 2, SPREAD_KMASK);
    bench.write_register(REG_PASS_CFG + 4 * 1 + 3, SPREAD_SMASK);
    bench.write_register(REG_PASS_CFG + 4 * 2, (3 << 4) | 1);
    bench.write_register(REG_PASS_CFG + 4 * 2 + 2, SPREAD_KMASK);
    bench.write_register(REG_PASS_CFG + 4 * 2 + 3, SPREAD_SMASK);
    expect_register(REG_PASS_CFG + 4 * 2, (3 << 4) | 1);
    $display("pass 1 keeps its map; entry 2 is now inverse without scaling, with the spread map");
    pass_index = bench.plan_pass(2);

    wait_first_result(2, 8000);
    bench.write_register(REG_PASS_CFG + 4 * 3, (4 << 4) | 2);
    expect_register(REG_PASS_CFG + 4 * 3, (4 << 4) | 2);
    $display("entry 3 is now forward with scaling");
    pass_index = bench.plan_pass(3);

    wait_first_result(3, 8000);
    pass_index = bench.plan_pass(4);
    bench.plan_alternative(pass_index, 1'b1, 1'b0);

    // Once pass 4 has started, switch its entry between forward with scaling and inverse without, every 70 cycles
    // and ending on inverse. Each pencil must keep the setting that it read at its start.
    polls = 0;
    do begin
      read_register(REG_PASS_COUNT, value);
      polls++;
      if (polls > 400)
        give_up("pass 4 to start");
    end while (value < 5);
    $display("cycle %0d: pass 4 has started; entry 4 now switches direction and scaling every 70 cycles",
             bench.core_cycle);
    for (int write = 0; write < 13; write++) begin
      bench.write_register(REG_PASS_CFG + 4 * 4, write % 2 == 0 ? 'h55 : 'h56);
      wait_core(70);
    end

    // Check that the first pencil kept the planned setting and that some pencil took the new one
    wait_pass(pass_index, 12000);
    for (int slot = 0; slot < 8; slot++)
      choices = {choices, bench.alternate_choice[slot] == 1 ? "F" : bench.alternate_choice[slot] == 2 ? "I" : "?"};
    $display("pass 4 ran slots 0 to 7 as %s (F forward with scaling, I inverse without)", choices);
    if (bench.alternate_choice[0] != 1)
      bench.fail("slot 0 of pass 4 did not keep the setting that its pass started with");
    took_new = 0;
    for (int slot = 1; slot < 8; slot++)
      if (bench.alternate_choice[slot] == 2)
        took_new++;
    if (took_new == 0)
      bench.fail("no pencil of pass 4 took the setting written while the pass ran");
    read_register(REG_PASS_COUNT, value);
    if (value != 5)
      bench.fail($sformatf("PASS_COUNT reads %0d after 5 passes", value));
  endtask

  // A fragment of the next pass arrives before the current pass's input is complete, and lands at once. A
  // fragment two passes ahead then waits on its own VC while a read goes past it.
  task automatic run_early_fragment();
    int node, early_landing, first_pass, last_pass, waited, checked_before, early_vc, early_flit, late_vc, late_flit;
    node = 'h27;
    bench.write_register(REG_NODE_ID, node);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b1, 2, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    check_mirror();

    bench.random_input(32);
    bench.save_input();
    first_pass = bench.plan_pass(0);
    last_pass = bench.plan_pass(1);
    bench.restore_input();

    // Send half of the input, then the next pass's fragment for slot 7 on its own VC
    bench.inject_input(0);
    waited = 0;
    while (bench.send_queue[bench.data_vc(0)].size() > 768) begin
      @(posedge clk_core);
      waited++;
      if (waited > 5000)
        give_up("the injected input");
    end
    checked_before = bench.credits_checked_on[bench.data_vc(0)];
    early_landing = bench.landing_of(node, 2, 7, 5);
    early_vc = bench.data_vc(1);
    early_flit = bench.flits_sent[early_vc] + bench.send_queue[early_vc].size();
    bench.push_planned(early_landing, 1);
    $display("cycle %0d: a pass 1 fragment for slot 7 sent on VC %0d ahead of pass 0's last %0d input fragments",
             bench.core_cycle, early_vc, bench.send_queue[bench.data_vc(0)].size() / 3);

    // The rest of the input flows on VC 0, and the early fragment lands with its credits back in 8 cycles
    while (bench.send_queue[bench.data_vc(0)].size() > 0 || bench.credit_cycles[early_vc].size() < early_flit + 3) begin
      @(posedge clk_core);
      waited++;
      if (waited > 8000)
        give_up("the rest of the injected input and the early fragment's credits");
    end
    for (int index = early_flit; index < early_flit + 3; index++)
      if (bench.credit_cycles[early_vc][index] > bench.flit_cycles[early_vc][index] + 8)
        bench.fail($sformatf("flit %0d of the early fragment, presented in cycle %0d, was credited only in cycle %0d",
                             index - early_flit, bench.flit_cycles[early_vc][index],
                             bench.credit_cycles[early_vc][index]));
    $display("the early fragment's flits came in cycles %0d to %0d and were credited in cycles %0d to %0d",
             bench.flit_cycles[early_vc][early_flit], bench.flit_cycles[early_vc][early_flit + 2],
             bench.credit_cycles[early_vc][early_flit], bench.credit_cycles[early_vc][early_flit + 2]);
    wait_core(20);
    $display("%0d credits on VC 0 returned within 8 cycles around the early fragment",
             bench.credits_checked_on[bench.data_vc(0)] - checked_before);
    if (bench.credits_checked_on[bench.data_vc(0)] - checked_before < 3 * 200)
      bench.fail("too few credits on VC 0 were held to the bound around the early fragment");

    // Start the passes, then send a fragment two passes ahead, which waits on its VC while a read goes past
    bench.write_register(REG_CTRL, 1);
    late_vc = bench.data_vc(2);
    late_flit = bench.flits_sent[late_vc] + bench.send_queue[late_vc].size();
    bench.push_random_fragment(bench.fragment_header(bench.landing_of(node, 1, 3, 9), PEER_NODE, 2));
    wait_core(40);
    expect_register(REG_CTRL, 1);
    if (bench.credit_cycles[late_vc].size() > late_flit + 2)
      bench.fail($sformatf("the fragment two passes ahead left VC %0d in cycle %0d, before the read behind it was answered",
                           late_vc, bench.credit_cycles[late_vc][late_flit + 2]));
    else
      $display("cycle %0d: a read was answered while the fragment two passes ahead waits on VC %0d", bench.core_cycle,
               late_vc);
    wait_pass(first_pass, 8000);
    wait_pass(last_pass, 8000);
    expect_register(REG_DROP_DUP, 1);
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_DROP_BAD, 0);
  endtask

  // Pencils that land one at a time, each once the one before has left the engines. With the engines idle, the slot
  // start is held in steps of two cycles until the pencil has landed, so its first result follows its last input flit
  // by the same count wherever the slot count stands. The gap before each pencil's input grows by 24 cycles, so that
  // the pencils land at eight places in the slot.
  localparam int IDLE_GAP = 200;
  localparam int IDLE_STEP = 24;
  localparam int IDLE_SPREAD = 4;

  task automatic run_idle_start();
    int node, pass_index, last_flit, waited, least, most;
    int delay [8];
    node = 'h2e;
    bench.write_register(REG_NODE_ID, node);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, FAR_EVEN_BASE, FAR_EVEN_KMASK, FAR_EVEN_SMASK);
    bench.write_register(REG_CTRL, 1);
    check_mirror();
    bench.random_input(30);
    pass_index = bench.plan_pass(0);

    for (int slot = 0; slot < 8; slot++) begin
      wait_core(IDLE_GAP + IDLE_STEP * slot);
      last_flit = bench.flits_sent[0] + bench.send_queue[0].size() + 3 * 64 - 1;
      for (int part = 0; part < 16; part++)
        for (int engine = 0; engine < 4; engine++)
          bench.push_input_fragment(pass_index, 0, engine, slot, part);

      // Wait until every result of the pencil has left, so that the engines are idle again
      waited = 0;
      while (bench.pass_seen_count[pass_index] < 64 * (slot + 1)) begin
        @(posedge clk_core);
        waited++;
        if (waited > 3000)
          give_up($sformatf("the results of pencil %0d", slot));
      end
      delay[slot] = int'(bench.slot_first_cycle[pass_index][slot] - bench.flit_cycles[0][last_flit]);
      $display("cycle %0d: pencil %0d's last input flit came in cycle %0d and its first result left %0d cycles later",
               bench.core_cycle, slot, bench.flit_cycles[0][last_flit], delay[slot]);
    end

    // Check that every pencil took the same time from its input to its first result
    least = delay[0];
    most = delay[0];
    foreach (delay[slot]) begin
      if (delay[slot] < least)
        least = delay[slot];
      if (delay[slot] > most)
        most = delay[slot];
    end
    if (most - least > IDLE_SPREAD)
      bench.fail($sformatf("pencils landed on idle engines gave their first result %0d to %0d cycles after their input, more than %0d apart",
                           least, most, IDLE_SPREAD));
    expect_register(REG_PASS_COUNT, 1);
    expect_register(REG_DROP_DUP, 0);
    expect_register(REG_DROP_RANGE, 0);
  endtask

  // Exchange model findings M1 and P1 at the ports: a fragment two passes ahead of its slot waits on its own VC
  // while the next pass's fragments land at once and a write and a read go past it, and duplicates come right behind
  // their fragments
  task automatic run_exchange();
    int node, early_vc, early_flit, last_tag1_flit, waited, landed_past;
    int passes [3];
    int duplicate_flit [$];
    longint early_credit, response_cycle, freed_bound;
    logic [47:0] response;
    node = 'h35;
    bench.write_register(REG_NODE_ID, node);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, FAR_EVEN_BASE, FAR_EVEN_KMASK, FAR_EVEN_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b0, 2, FAR_ODD_BASE, FAR_ODD_KMASK, FAR_ODD_SMASK);
    bench.write_entry(2, 1'b0, 1'b1, 1'b1, 3, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_register(REG_CTRL, 1);
    check_mirror();

    // Plan three passes, each with input of its own from the peers
    for (int index = 0; index < 3; index++) begin
      bench.random_input(30);
      passes[index] = bench.plan_pass(index);
    end

    // Tag 0 input, with a duplicate right behind one fragment and behind the last fragment of slot 0
    for (int slot = 0; slot < 8; slot++)
      for (int part = 0; part < 16; part++)
        for (int engine = 0; engine < 4; engine++) begin
          bench.push_input_fragment(passes[0], 0, engine, slot, part);
          if ((engine == 1 && slot == 2 && part == 5) || (engine == 3 && slot == 0 && part == 15)) begin
            duplicate_flit.push_back(bench.flits_sent[0] + bench.send_queue[0].size());
            bench.push_random_fragment(bench.fragment_header(bench.landing_of(node, engine, slot, part), PEER_NODE, 0));
          end
        end

    // Once the tag 0 input has gone, a tag 2 fragment for engine 0, slot 7, point 0 while slot 7 still holds tag 0
    // data, then the rest of tag 2
    waited = 0;
    while (bench.send_queue[0].size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000)
        give_up("the tag 0 input");
    end
    early_vc = bench.data_vc(2);
    early_flit = bench.flits_sent[early_vc] + bench.send_queue[early_vc].size();
    bench.push_input_fragment(passes[2], 2, 0, 7, 0);
    for (int slot = 0; slot < 8; slot++)
      for (int part = 0; part < 16; part++)
        for (int engine = 0; engine < 4; engine++)
          if (engine != 0 || slot != 7 || part != 0)
            bench.push_input_fragment(passes[2], 2, engine, slot, part);

    // A write and a read, and the tag 1 input, once the tag 2 fragment is at the block
    waited = 0;
    while (bench.flits_sent[early_vc] <= early_flit) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000)
        give_up("the tag 2 fragment");
    end
    bench.write_register(REG_GRID_TAG, 5);
    bench.send_read(REG_GRID_TAG);
    $display("cycle %0d: a tag 2 fragment for slot 7 sent on VC %0d, with a write and a read on VC %0d behind it",
             bench.core_cycle, early_vc, CONTROL_VC);
    for (int slot = 0; slot < 8; slot++)
      for (int part = 0; part < 16; part++)
        for (int engine = 0; engine < 4; engine++)
          bench.push_input_fragment(passes[1], 1, engine, slot, part);
    last_tag1_flit = bench.flits_sent[1] + bench.send_queue[1].size() - 1;

    // Each duplicate header came in the cycle after the last flit of its fragment
    waited = 0;
    while (bench.flits_sent[0] <= duplicate_flit[1]) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000)
        give_up("the duplicates in the tag 0 input");
    end
    foreach (duplicate_flit[index])
      if (bench.flit_cycles[0][duplicate_flit[index]] != bench.flit_cycles[0][duplicate_flit[index] - 1] + 1)
        bench.fail($sformatf("duplicate %0d was presented in cycle %0d, not right behind its fragment's last flit (cycle %0d)",
                             index, bench.flit_cycles[0][duplicate_flit[index]],
                             bench.flit_cycles[0][duplicate_flit[index] - 1]));
      else
        $display("duplicate %0d presented in cycle %0d, right behind its fragment", index,
                 bench.flit_cycles[0][duplicate_flit[index]]);

    // Wait for the response, the credits of the tag 2 fragment and of the last tag 1 flit, and pass 0's first result
    waited = 0;
    response_cycle = -1;
    while (response_cycle < 0 || bench.credit_cycles[early_vc].size() <= early_flit + 2
           || bench.credit_cycles[1].size() <= last_tag1_flit || !bench.pass_started_output(passes[0])) begin
      if (response_cycle < 0 && bench.response_queue.size() > 0) begin
        response = bench.response_queue.pop_front();
        response_cycle = bench.core_cycle;
        if (response[47:32] != REG_GRID_TAG || response[31:0] != 5)
          bench.fail($sformatf("the read sent behind the tag 2 fragment returned 0x%08x from 0x%04x, expected 5 from 0x%04x",
                               response[31:0], response[47:32], REG_GRID_TAG));
      end
      @(posedge clk_core);
      waited++;
      if (waited > 12000)
        give_up("the status response and the credits of the tag 2 fragment");
    end

    // Slot 7 is freed when stage 4 of pass 0's pencil 7 has read it, at least 17 slots after pass 0's first result
    freed_bound = bench.pass_first_cycle[passes[0]] + 17 * 64;
    $display("the tag 2 fragment came in cycles %0d to %0d, its credits in cycles %0d, %0d and %0d; pass 0's first result in cycle %0d, so slot 7 is freed after cycle %0d",
             bench.flit_cycles[early_vc][early_flit], bench.flit_cycles[early_vc][early_flit + 2],
             bench.credit_cycles[early_vc][early_flit], bench.credit_cycles[early_vc][early_flit + 1],
             bench.credit_cycles[early_vc][early_flit + 2], bench.pass_first_cycle[passes[0]], freed_bound);
    $display("the last tag 1 flit was credited in cycle %0d, the read answered in cycle %0d",
             bench.credit_cycles[1][last_tag1_flit], response_cycle);

    // Check that the header and first payload flit were credited while the fragment waited
    for (int index = 0; index < 2; index++) begin
      early_credit = bench.credit_cycles[early_vc][early_flit + index];
      if (early_credit >= freed_bound)
        bench.fail($sformatf("flit %0d of the tag 2 fragment was credited in cycle %0d, only once slot 7 could be freed",
                             index, early_credit));
    end

    // Check that the second payload flit stayed in its VC until slot 7 could have been freed
    early_credit = bench.credit_cycles[early_vc][early_flit + 2];
    if (early_credit <= freed_bound)
      bench.fail($sformatf("flit 2 of the tag 2 fragment was credited in cycle %0d, before slot 7 could be freed",
                           early_credit));

    // The read is answered while the fragment waits, and the tag 1 input lands past it
    if (response_cycle >= early_credit)
      bench.fail($sformatf("the read sent behind the tag 2 fragment was answered in cycle %0d, only after the fragment left VC %0d",
                           response_cycle, early_vc));
    landed_past = 0;
    for (int index = 0; index <= last_tag1_flit; index++)
      if (bench.credit_cycles[1][index] < early_credit)
        landed_past++;
    $display("%0d of the %0d tag 1 flits were credited while the tag 2 fragment waited", landed_past,
             last_tag1_flit + 1);
    if (landed_past == 0)
      bench.fail("no tag 1 flit was credited while the tag 2 fragment waited");

    // Check every pass, pass 0 against the first copies and pass 2 with the fragment that waited
    for (int index = 0; index < 3; index++)
      wait_pass(passes[index], 8000);
    expect_register(REG_DROP_DUP, 2);
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_DROP_BAD, 0);
    expect_register(REG_PASS_COUNT, 3);
  endtask

  function automatic string kind_letter(int kind);
    if (kind == SENT_RESPONSE)
      return "S";
    if (kind == SENT_RESULT)
      return "R";
    return "G";
  endfunction

  // Status responses first, then result packets and grid fragments in turn, when all three wait for the link
  task automatic run_transmit();
    int node, value, pass_index, waited, results_before;
    string order;
    node = 'h1e;
    bench.write_register(REG_NODE_ID, node);
    bench.write_register(REG_GRID_TAG, 0);
    bench.write_register(REG_GRID_BASE, PEER_NODE << 9);
    bench.write_register(REG_GRID_KMASK, PENCIL_KMASK);
    bench.write_register(REG_GRID_SMASK, PENCIL_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, FAR_SEND_BASE, FAR_SEND_KMASK, FAR_SEND_SMASK);
    check_mirror();

    // Stop returning output credits, and spend VC 3's on reads until 2 are left
    bench.out_auto = 1'b0;
    for (int vc = 0; vc < VCS; vc++)
      bench.out_return[vc] = 0;
    while (bench.out_credit[CONTROL_VC] >= 3)
      read_register(REG_ID, value);

    // Results spend the credits of their VC down to 2 as well, and so do grid fragments; responses wait on VC 3
    bench.random_input(32);
    pass_index = bench.plan_pass(0);
    bench.new_grid_lap(30);
    bench.write_register(REG_CTRL, 1);
    bench.inject_input(0);
    bench.queue_lap();
    bench.send_read(REG_NODE_ID);
    bench.send_read(REG_GRID_BASE);
    waited = 0;
    while (bench.send_queue[0].size() > 0 || bench.pass_seen_count[pass_index] < 2) begin
      @(posedge clk_core);
      waited++;
      if (waited > 6000)
        give_up("the input and the first two result packets");
    end
    wait_core(1000);
    if (bench.out_credit[0] != 2 || bench.out_credit[1] != 2 || bench.out_credit[CONTROL_VC] != 2)
      bench.fail($sformatf("the block holds %0d, %0d and %0d output credits on VCs 0, 1 and %0d, expected 2 on each",
                           bench.out_credit[0], bench.out_credit[1], bench.out_credit[CONTROL_VC], CONTROL_VC));
    results_before = bench.pass_seen_count[pass_index];
    if (results_before != 2 || bench.response_queue.size() != 0 || bench.grid_fragments_seen != 2)
      bench.fail($sformatf("%0d results, %0d responses and %0d grid fragments left, expected 2, 0 and 2",
                           results_before, bench.response_queue.size(), bench.grid_fragments_seen));
    $display("cycle %0d: results, grid fragments and two responses wait; credits return on every VC from now on",
             bench.core_cycle);

    // Return credits on every VC in the same cycles, so that all three become ready at once
    bench.log_packets = 1'b1;
    bench.out_auto = 1'b1;
    for (int vc = 0; vc < VCS; vc++)
      bench.out_return[vc] = 13;
    waited = 0;
    while (bench.sent_kind.size() < 26) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400)
        give_up("26 packets after the credits returned");
    end
    order = "";
    for (int index = 0; index < 26; index++)
      order = {order, kind_letter(bench.sent_kind[index])};
    $display("first packets after the credits returned: %s (S status response, R result, G grid fragment)", order);
    for (int index = 0; index < 26; index++) begin
      if (index < 2 && bench.sent_kind[index] != SENT_RESPONSE)
        bench.fail($sformatf("packet %0d after the credits returned is not one of the two waiting status responses",
                             index));
      if (index >= 2 && bench.sent_kind[index] == SENT_RESPONSE)
        bench.fail($sformatf("packet %0d after the credits returned is a status response, two were waiting", index));
      if (index >= 3 && bench.sent_kind[index] == bench.sent_kind[index - 1])
        bench.fail($sformatf("packets %0d and %0d after the credits returned are both of kind %s", index - 1, index,
                             kind_letter(bench.sent_kind[index])));
    end
    bench.log_packets = 1'b0;

    // Check the responses and everything that waited
    take_response(REG_NODE_ID, value);
    if (value != node)
      bench.fail($sformatf("NODE_ID reads 0x%x, expected 0x%x", value, node));
    take_response(REG_GRID_BASE, value);
    if (value != PEER_NODE << 9)
      bench.fail($sformatf("GRID_BASE reads 0x%x, expected 0x%x", value, PEER_NODE << 9));

    // Starve the VCs of results and grid fragments, then give credits to one VC at a time
    bench.out_auto = 1'b0;
    for (int vc = 0; vc < VCS; vc++)
      bench.out_return[vc] = 0;
    waited = 0;
    while (bench.out_credit[0] >= 3 || bench.out_credit[1] >= 3 || bench.core_cycle - bench.last_flit_out < 40) begin
      @(posedge clk_core);
      waited++;
      if (waited > 3000)
        give_up("the results and grid fragments to spend their credits");
    end
    bench.sent_kind.delete();
    bench.log_packets = 1'b1;
    bench.send_read(REG_NODE_ID);
    wait_core(100);
    bench.out_return[0] = 6;
    wait_core(100);
    bench.out_return[1] = 6;
    wait_core(100);
    order = "";
    foreach (bench.sent_kind[index])
      order = {order, kind_letter(bench.sent_kind[index])};
    $display("with credits on VC %0d only, then VC 0, then VC 1: %s", CONTROL_VC, order);
    if (order != "SGGRR")
      bench.fail($sformatf("packets left as %s, expected SGGRR: a source without credits held up another", order));
    bench.log_packets = 1'b0;
    bench.out_auto = 1'b1;
    for (int vc = 0; vc < VCS; vc++)
      bench.out_return[vc] = 15 - bench.out_credit[vc];
    take_response(REG_NODE_ID, value);
    wait_pass(pass_index, 8000);
    wait_grid_fragments(8000);
    expect_register(REG_DROP_STATUS, 0);
    expect_register(REG_PASS_COUNT, 1);
  endtask

  // Register access rules, status reads with a full response buffer, and dropped fragments
  task automatic run_drops();
    int node, value, first_pass, last_pass, waited, quiet, early_count, early_vc, sent_flits, bad_expected, landing;
    int headers;
    int unlisted [$];
    logic [127:0] header;
    logic [130:0] entry;
    node = 'h3c;

    // Reset values
    for (int address = 0; address <= REG_DIM_CYCLES; address++)
      if (bench.listed(address))
        expect_register(address, bench.reset_value(address));

    // Fill every writable register with a value of its own, so that a read decoded to the wrong register shows
    for (int address = 0; address <= REG_DIM_CYCLES; address++)
      if (bench.writable_bits(address) != 0)
        bench.write_register(address, bench.draw(STREAM_MAIN) | 1);

    // Write all ones to every read-only register and to every unlisted address one bit away from a listed one
    bench.list_unlisted(unlisted, 32);
    for (int address = 0; address <= REG_DIM_CYCLES; address++)
      if (bench.listed(address) && bench.writable_bits(address) == 0)
        bench.write_register(address, 'hffff_ffff);
    foreach (unlisted[index])
      bench.write_register(unlisted[index], 'hffff_ffff);
    $display("every writable register filled, all ones written to %0d unlisted and 8 read-only addresses",
             unlisted.size());

    // Check that the unlisted addresses read as 0 and that every register kept its value
    foreach (unlisted[index])
      expect_register(unlisted[index], 0);
    for (int address = 0; address <= REG_DIM_CYCLES; address++)
      if (bench.listed(address) && address != REG_STATUS)
        expect_register(address, bench.writable_bits(address) != 0 ? bench.mirror(address) : bench.reset_value(address));

    // The tag of an idle block is not specified
    read_register(REG_STATUS, value);
    if ((value & ~'he) != 0)
      bench.fail($sformatf("STATUS reads 0x%08x before any pass, with no status dropped", value));
    $display("%0d unlisted addresses read as 0, and no write to them or to a read-only register changed a register",
             unlisted.size());

    // Put the reset values back
    for (int address = 0; address <= REG_DIM_CYCLES; address++)
      if (bench.writable_bits(address) != 0)
        bench.write_register(address, bench.reset_value(address));

    // Read-only registers ignore writes, and fields keep only their own bits
    bench.write_register(REG_ID, 'h1234_5678);
    bench.write_register(REG_PASS_COUNT, 'hffff);
    bench.write_register(REG_NODE_ID, 'hffff_ffff);
    bench.write_register(REG_PASS_CFG + 4, 'hffff_ffff);
    bench.write_register(REG_PASS_CFG, 2 << 4);
    bench.write_register(REG_GRID_TAG, 'hffff_fffd);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_PASS_COUNT, 0);
    expect_register(REG_NODE_ID, 'h7f);
    expect_register(REG_PASS_CFG + 4, 'h77);
    expect_register(REG_PASS_CFG, 2 << 4);
    expect_register(REG_GRID_TAG, 5);
    bench.write_register(REG_NODE_ID, node);
    bench.write_register(REG_PASS_CFG + 4, 2 << 4);

    // A write and reads of one register run in arrival order
    bench.write_register(REG_GRID_TAG, 4);
    bench.send_read(REG_GRID_TAG);
    bench.write_register(REG_GRID_TAG, 2);
    bench.send_read(REG_GRID_TAG);
    take_response(REG_GRID_TAG, value);
    if (value != 4)
      bench.fail($sformatf("a read after a write of 4 returned %0d", value));
    take_response(REG_GRID_TAG, value);
    if (value != 2)
      bench.fail($sformatf("a read after a write of 2 returned %0d", value));
    $display("register reset values, access rules and ordering checked");

    // Status reads while the responses cannot leave
    bench.out_auto = 1'b0;
    for (int vc = 0; vc < VCS; vc++)
      bench.out_return[vc] = 0;
    while (bench.out_credit[CONTROL_VC] >= 3) begin
      read_register(REG_ID, value);
      wait_core(10);
    end
    $display("output credits on VC %0d held at %0d", CONTROL_VC, bench.out_credit[CONTROL_VC]);
    for (int index = 0; index < 5; index++) begin
      bench.send_read(REG_CTRL + index);
      wait_core(30);
    end
    wait_core(50);
    if (bench.response_queue.size() != 0)
      bench.fail("a status response left without credits");
    bench.out_auto = 1'b1;
    for (int vc = 0; vc < VCS; vc++)
      bench.out_return[vc] = 8 - bench.out_credit[vc];
    take_response(REG_CTRL, value);
    take_response(REG_CTRL + 1, value);
    wait_core(100);
    if (bench.response_queue.size() != 0)
      bench.fail($sformatf("%0d status responses came back beyond the buffer's two", bench.response_queue.size()));
    bench.response_queue.delete();
    expect_register(REG_DROP_STATUS, 3);
    read_register(REG_STATUS, value);
    if (value[4] != 1'b1)
      bench.fail("STATUS[4] does not show the dropped status responses");
    $display("status reads with a full response buffer checked");

    // Pass 0 input from another node, pass 1 back to this node and out on the grid
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b1, 2, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.random_input(32);
    bench.save_input();
    first_pass = bench.plan_pass(0);
    last_pass = bench.plan_pass(1);
    bench.restore_input();
    bench.inject_input(0);

    // Fragments out of range on their own VC, interleaved flit by flit with the input on VC 0
    for (int index = 0; index < 64; index++)
      bench.push_random_fragment(bench.fragment_header(bench.landing_of(node, index % 4, 0, index / 4), PEER_NODE, 5));

    // Duplicate with other data, tag out of range, point not a multiple of 4
    bench.push_random_fragment(bench.fragment_header(bench.landing_of(node, 1, 3, 6), PEER_NODE, 0));
    bench.push_random_fragment(bench.fragment_header(bench.landing_of(node, 2, 0, 1), PEER_NODE, 4));
    header = bench.fragment_header(bench.landing_of(node, 3, 4, 2), PEER_NODE, 0);
    header[31:26] = 10;
    bench.push_random_fragment(header);

    // Unknown type and stray payload flit on a data VC, header cut short and packet for another node on VC 3
    bench.push_packet(0, bench.header_flit(9, node, BENCH_NODE, 0, 0, 0, 0, 0), '1, '1);
    bench.push_flit(0, 1'b0, 128'h5a5a);
    bench.push_flit(CONTROL_VC, 1'b1, bench.header_flit(KIND_WRITE, node, BENCH_NODE, 0, 0, 0, 0, REG_GRID_TAG));
    bench.send_read(REG_GRID_TAG);
    bench.push_packet(CONTROL_VC, bench.header_flit(KIND_WRITE, node + 1, BENCH_NODE, 0, 0, 0, 0, REG_GRID_TAG), 7,
                      '0);
    take_response(REG_GRID_TAG, value);
    if (value != 2)
      bench.fail($sformatf("GRID_TAG reads %0d after a write that was cut short, expected 2", value));
    expect_register(REG_GRID_TAG, 2);
    bad_expected = 4;

    // Let VC 0 drain before the passes start, so that the duplicate meets its own pass
    waited = 0;
    while (bench.send_queue[0].size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 6000)
        give_up("the input on VC 0");
    end
    wait_core(50);

    // Fill the VC of tag 2 behind waiting fragments two passes ahead
    early_vc = bench.data_vc(2);
    early_count = 0;
    quiet = 0;
    waited = 0;
    while (quiet < 30) begin
      if (bench.send_queue[early_vc].size() == 0 && bench.router_credit[early_vc] > 0) begin
        landing = bench.landing_of(node, early_count / 16, 0, early_count % 16);
        bench.push_random_fragment(bench.fragment_header(landing, PEER_NODE, 2));
        early_count++;
      end
      @(posedge clk_core);
      quiet = (bench.router_credit[early_vc] == 0) ? quiet + 1 : 0;
      waited++;
      if (waited > 3000)
        give_up($sformatf("VC %0d to fill behind the waiting fragment", early_vc));
    end

    // Send the next flit without a credit: it is lost, and the fragment that it belonged to is cut short
    sent_flits = 3 * early_count - bench.send_queue[early_vc].size();
    if (bench.send_queue[early_vc].size() == 0)
      bench.push_flit(early_vc, 1'b1, bench.fragment_header(bench.landing_of(node, 3, 0, 15), PEER_NODE, 2), 0, 1'b1);
    else begin
      entry = bench.send_queue[early_vc].pop_front();
      bench.send_queue[early_vc].delete();
      bench.send_ready[early_vc].delete();
      bench.push_flit(early_vc, entry[128], entry[127:0], 0, 1'b1);
      bad_expected += 1;
    end
    bad_expected += 1;
    $display("VC %0d holds %0d flits behind the waiting fragment; one more is sent without a credit", early_vc,
             sent_flits);

    // End the cut fragment with the header of a whole one, since no other traffic uses this VC
    bench.push_random_fragment(bench.fragment_header(bench.landing_of(node, 0, 1, 0), PEER_NODE, 2));
    wait_core(20);

    bench.write_register(REG_CTRL, 1);
    wait_pass(first_pass, 8000);
    wait_pass(last_pass, 8000);
    expect_register(REG_DROP_DUP, 1);
    expect_register(REG_DROP_RANGE, 2 + 64);
    expect_register(REG_DROP_BAD, bad_expected);
    expect_register(REG_PASS_COUNT, 2);

    // Saturate DROP_BAD with headers of an unknown type on every VC, each cut short by the next one, and end each
    // VC with a whole packet so that its last one is counted too
    headers = 'hffff - bad_expected + 4;
    for (int index = 0; index < headers; index++) begin
      header = bench.header_flit(9, node, BENCH_NODE, 0, 0, 0, 0, 0);
      if (index >= headers - VCS)
        bench.push_packet(index % VCS, header, '0, '0);
      else
        bench.push_flit(index % VCS, 1'b1, header);
    end
    $display("cycle %0d: %0d packets of an unknown type queued, %0d more than DROP_BAD can count", bench.core_cycle,
             headers, headers + bad_expected - 'hffff);
    waited = 0;
    while (bench.send_queue[0].size() + bench.send_queue[1].size() + bench.send_queue[2].size()
           + bench.send_queue[3].size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000)
        give_up("the packets of an unknown type");
    end
    $display("cycle %0d: all of them sent", bench.core_cycle);
    expect_register(REG_DROP_BAD, 'hffff);
    expect_register(REG_DROP_DUP, 1);
  endtask

  // Wait until a VC has no flits left to send and the link has been quiet for 50 cycles
  task automatic wait_quiet_link(int vc, string what);
    int waited;
    waited = 0;
    while (bench.send_queue[vc].size() > 0 || bench.core_cycle - bench.last_flit_in < 50) begin
      @(posedge clk_core);
      waited++;
      if (waited > 6000)
        give_up(what);
    end
  endtask

  // Three passes, one on each data VC, whose input lands while RUN is 0, followed by a second copy of every fragment
  // with other data. Each copy meets its slot's base pass with the point landed, so all 512 are dropped and counted,
  // and the pass, started once they have gone, gives the results of the first copies.
  task automatic run_duplicates();
    int node, pass_index, vc;
    node = 'h31;
    bench.write_register(REG_NODE_ID, node);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, FAR_EVEN_BASE, FAR_EVEN_KMASK, FAR_EVEN_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b0, 2, FAR_ODD_BASE, FAR_ODD_KMASK, FAR_ODD_SMASK);
    bench.write_entry(2, 1'b0, 1'b1, 1'b0, 0, FAR_EVEN_BASE, FAR_EVEN_KMASK, FAR_EVEN_SMASK);
    check_mirror();
    for (int tag = 0; tag < 3; tag++) begin
      bench.random_input(30);
      pass_index = bench.plan_pass(tag);
      vc = bench.data_vc(tag);
      for (int slot = 0; slot < 8; slot++)
        for (int part = 0; part < 16; part++)
          for (int engine = 0; engine < 4; engine++)
            bench.push_input_fragment(pass_index, tag, engine, slot, part);
      wait_quiet_link(vc, $sformatf("the input of pass %0d", pass_index));

      // Send the second copies, then start the pass
      for (int slot = 0; slot < 8; slot++)
        for (int part = 0; part < 16; part++)
          for (int engine = 0; engine < 4; engine++)
            bench.push_random_fragment(bench.fragment_header(bench.landing_of(node, engine, slot, part), PEER_NODE,
                                                             tag));
      wait_quiet_link(vc, $sformatf("the second copies of pass %0d's input", pass_index));
      expect_register(REG_DROP_DUP, 512 * (tag + 1));
      $display("cycle %0d: 512 second copies on VC %0d dropped; pass %0d starts", bench.core_cycle, vc, pass_index);
      bench.write_register(REG_CTRL, 1);
      wait_pass(pass_index, 8000);
      bench.write_register(REG_CTRL, 0);
      expect_register(REG_CTRL, 0);
    end
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_DROP_BAD, 0);
    expect_register(REG_PASS_COUNT, 3);
  endtask

  // Core reset at each flit position, inbound and outbound, in mid-traffic
  logic [127:0] cut_tail [$];
  int cut_vc = 0;
  int fragments_at_reset = 0;

  // Configure node 0 once fragment 0 of the lap has left, then let the lap flow
  task automatic start_core_epoch(output int first_pass, output int last_pass);
    int waited;
    waited = 0;
    while (bench.grid_fragments_seen == fragments_at_reset) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400)
        give_up("grid fragment 0 after the reset");
    end
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, 0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b1, 2, 0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_register(REG_CTRL, 1);
    expect_register(REG_CTRL, 1);
    bench.restore_points();
    bench.land_grid_lap();
    first_pass = bench.plan_pass(0);
    last_pass = bench.plan_pass(1);
    bench.grid_pause_at = -1;
  endtask

  function automatic string describe_kind(logic [127:0] header);
    if (header[3:0] == KIND_RESPONSE)
      return "status response";
    if (header[3:0] != KIND_DATA)
      return $sformatf("packet of type %0d", header[3:0]);
    return "data packet";
  endfunction

  task automatic reset_core_at(int trigger, int first_pass);
    int waited, seen;
    bit found;
    string names [6];
    names = '{"inbound header", "inbound payload 1", "inbound payload 2", "outbound header",
              "outbound payload 1", "outbound payload 2"};
    seen = bench.grid_fragments_seen;
    waited = 0;
    if (trigger == 5)
      wait_first_result(first_pass, 4000);
    else
      while (bench.grid_fragments_seen < seen + 12) begin
        @(posedge clk_core);
        waited++;
        if (waited > 3000)
          give_up("grid traffic before the reset");
      end

    // Find the flit position between clock edges
    found = 1'b0;
    waited = 0;
    while (!found) begin
      @(negedge clk_core);
      waited++;
      if (waited > 3000)
        give_up($sformatf("an %s to reset at", names[trigger]));
      if (trigger < 3)
        found = net_in_valid && bench.driven_kind == KIND_DATA && bench.driven_position == trigger;
      else if (trigger == 3)
        found = net_out_valid === 1'b1 && net_out_head === 1'b1;
      else
        found = net_out_valid === 1'b1 && net_out_head === 1'b0 && bench.receive_position == trigger - 3;
    end

    // Keep the rest of a cut inbound packet, which the router sends after the link reset
    cut_tail.delete();
    cut_vc = bench.driven_vc;
    if (trigger < 3)
      for (int index = 0; index < 2 - trigger && index < bench.send_queue[cut_vc].size(); index++)
        if (!bench.send_queue[cut_vc][index][128])
          cut_tail.push_back(bench.send_queue[cut_vc][index][127:0]);
    if (trigger < 3)
      $display("cycle %0d: rst_core_n asserted during an %s", bench.core_cycle, names[trigger]);
    else
      $display("cycle %0d: rst_core_n asserted during an %s of a %s on VC %0d", bench.core_cycle, names[trigger],
               describe_kind(trigger == 3 ? net_out_flit : bench.receive_flits[0]), net_out_vc);
    bench.offer_new_lap(28, 2);
    fragments_at_reset = bench.grid_fragments_seen;
    rst_core_n = 1'b0;
    wait_core(3);

    // A packet that arrives during the reset is dropped
    if (trigger == 0) begin
      bench.push_packet(CONTROL_VC, bench.header_flit(KIND_WRITE, 0, BENCH_NODE, 0, 0, 0, 0, REG_GRID_TAG), 7, '0);
      bench.send_during_reset = 1'b1;
      wait_core(4);
      bench.send_during_reset = 1'b0;
      bench.send_queue[CONTROL_VC].delete();
      bench.send_ready[CONTROL_VC].delete();
    end

    // The rest of the cut packet, then a fragment out of range on its VC, and a read go out with the first credits
    // after the reset. The tag of that fragment is three more than its VC, so it is out of range after a reset.
    foreach (cut_tail[index])
      bench.push_flit(cut_vc, 1'b0, cut_tail[index]);
    if (cut_vc != CONTROL_VC && cut_tail.size() > 0)
      bench.push_packet(cut_vc, bench.header_flit(KIND_DATA, 0, PEER_NODE, cut_vc + 3, 0, 0, 0, 0), '0, '0);
    bench.send_read(REG_GRID_TAG);
    wait_core(4);
    #(period_ns * 0.45);
    rst_core_n = 1'b1;
    wait_link();
  endtask

  task automatic check_after_core_reset();
    int value;
    if (cut_tail.size() > 0)
      $display("%0d payload flits of the cut packet were sent with the first credits on VC %0d", cut_tail.size(),
               cut_vc);
    take_response(REG_GRID_TAG, value);
    if (value != 0)
      bench.fail($sformatf("GRID_TAG reads %0d after the reset", value));
    expect_register(REG_NODE_ID, 0);
    expect_register(REG_CTRL, 0);
    expect_register(REG_PASS_CFG, 1 << 4);
    expect_register(REG_PASS_CFG + 1, 0);
    expect_register(REG_PASS_COUNT, 0);
    expect_register(REG_DROP_DUP, 0);
    expect_register(REG_DROP_RANGE, cut_vc != CONTROL_VC && cut_tail.size() > 0 ? 1 : 0);
    read_register(REG_STATUS, value);
    if (value[0] != 1'b0)
      bench.fail("STATUS shows a pencil in flight after the reset");
    $display("the grid port stayed shut for two grid edges after each of %0d releases", bench.releases_checked);
  endtask

  task automatic run_core_reset();
    int first_pass, last_pass;
    bench.offer_new_lap(28, 2);
    for (int trigger = 0; trigger < 6; trigger++) begin
      start_core_epoch(first_pass, last_pass);
      reset_core_at(trigger, first_pass);
      check_after_core_reset();
    end
    start_core_epoch(first_pass, last_pass);
    wait_pass(first_pass, 8000);
    wait_pass(last_pass, 8000);
    $display("the transform after the last reset is correct");
  endtask

  // Grid reset with the input path at a given fill, with output credits held by the bench
  int grid_capacity = 0;

  task automatic drain_grid_fragments();
    int waited;
    waited = 0;
    while (bench.grid_accepted < bench.grid_pause_at) begin
      @(posedge clk_grid);
      waited++;
      if (waited > 400)
        give_up("the first grid beats after the reset");
    end
    waited = 0;
    while (bench.grid_fragment_expect.size() > 0) begin
      if (bench.out_credit[0] < 3 && bench.out_return[0] == 0 && bench.receive_position == 0)
        bench.out_return[0] = 3 - bench.out_credit[0];
      @(posedge clk_core);
      waited++;
      if (waited > 3000)
        give_up("the grid fragments after the grid reset");
    end
    wait_core(20);
  endtask

  task automatic reset_grid_with(int level, string what);
    int waited;
    if (level >= 0) begin
      bench.grid_pause_at = bench.grid_accepted + level;
      waited = 0;
      while (bench.grid_accepted < bench.grid_pause_at) begin
        @(posedge clk_grid);
        waited++;
        if (waited > 2000)
          give_up($sformatf("%0d grid beats", level));
      end
    end
    wait_grid(30);
    $display("cycle %0d: rst_grid_n asserted with %s (%0d beats inside)", bench.core_cycle, what,
             level >= 0 ? level : grid_capacity);
    bench.offer_new_lap(28, 4);
    apply_reset(1'b0, 1'b1, 8);
    wait_grid(3);
    drain_grid_fragments();
    if (2 * bench.grid_survivors > grid_capacity - 8)
      bench.fail($sformatf("%0d beats from before the grid reset still left, more than the %0d held beyond the FIFO",
                           2 * bench.grid_survivors, grid_capacity - 8));
  endtask

  task automatic run_grid_reset_in();
    int node, waited, stuck;
    node = 'h19;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    wait_core(100);

    // Fill the input path until grid_in_ready stays low
    bench.offer_new_lap(28, -1);
    stuck = 0;
    waited = 0;
    while (stuck < 40) begin
      @(posedge clk_grid);
      stuck = (grid_in_valid && grid_in_ready === 1'b0) ? stuck + 1 : 0;
      waited++;
      if (waited > 3000)
        give_up("the grid input to fill");
    end
    grid_capacity = bench.grid_accepted;
    $display("the grid input holds %0d beats while no output credits are granted", grid_capacity);
    if (grid_capacity < 8)
      bench.fail($sformatf("the grid input took only %0d beats, fewer than its FIFO's 8", grid_capacity));
    reset_grid_with(-1, "the input full");
    reset_grid_with(0, "the input empty");
    reset_grid_with(1, "one beat in the input");
    reset_grid_with(grid_capacity - 1, "the input one short of full");
    reset_grid_with(3, "an odd beat count");
  endtask

  // Grid reset in the middle of the first lap, which is then sent again from fragment 0. The grid map spreads every
  // slot over the whole lap, so no pencil can start before the fragments sent before the reset come back as duplicates.
  localparam int LAP_RESET_BEAT = 513;

  task automatic run_grid_reset_lap();
    int node, last_pass, waited, landed;
    longint reset_cycle;
    node = 'h2b;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, SPREAD_KMASK, SPREAD_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(1, 1'b0, 1'b1, 1'b0, 2, node << 9, SPREAD_KMASK, SPREAD_SMASK);
    bench.write_entry(2, 1'b0, 1'b1, 1'b1, 3, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_register(REG_CTRL, 1);
    check_mirror();

    bench.new_grid_lap(26);
    bench.land_grid_lap();
    void'(bench.plan_pass(0));
    void'(bench.plan_pass(1));
    last_pass = bench.plan_pass(2);
    bench.queue_lap();

    // Stop the lap after an odd beat, so that a fragment is half built
    bench.grid_pause_at = LAP_RESET_BEAT;
    waited = 0;
    while (bench.grid_accepted < LAP_RESET_BEAT) begin
      @(posedge clk_grid);
      waited++;
      if (waited > 4000)
        give_up($sformatf("%0d grid beats", LAP_RESET_BEAT));
    end

    // Offer the whole lap again from the reset on. Take the count of fragments sent from the reset's own event,
    // because a fragment can still finish on the link between the last grid edge and the reset.
    #(period_ns * 0.3);
    rst_grid_n = 1'b0;
    reset_cycle = bench.core_cycle;
    bench.grid_in_queue.delete();
    bench.grid_pause_at = -1;
    bench.queue_lap();
    wait_core(8);
    landed = bench.grid_seen_at_reset;
    $display("cycle %0d: rst_grid_n asserted after %0d beats of the lap, %0d fragments sent", reset_cycle,
             LAP_RESET_BEAT, landed);
    #(period_ns * 0.45);
    rst_grid_n = 1'b1;

    wait_grid_fragments(6000);
    landed += bench.grid_survivors;
    $display("cycle %0d: the lap was sent again in full; %0d fragments had left before it", bench.core_cycle, landed);
    wait_pass(last_pass, 12000);
    expect_register(REG_DROP_DUP, landed);
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_PASS_COUNT, 3);
    $display("the transform after the grid reset is correct, with %0d duplicates dropped", landed);
  endtask

  // Grid reset with the output FIFO full, after an odd beat count, and at 0, 1, 7, 8, 10, 12 and 14 beats left
  task automatic take_output_until(int pass_index, int taken, int limit);
    int waited;
    waited = 0;
    while (bench.pass_grid_count[pass_index] < taken) begin
      bench.grid_out_allow = taken - bench.pass_grid_count[pass_index];
      @(posedge clk_grid);
      waited++;
      if (waited > limit)
        give_up($sformatf("the grid output of pass %0d to reach %0d beats", pass_index, taken));
    end
    bench.grid_out_allow = 0;
    wait_grid(30);
  endtask

  // The FIFO holds at least 7 beats once it has refilled, or 8 when it started on a pair, and a pair may be in transit
  task automatic reset_output_midstream(string what, int least);
    bench.resync_on_grid_reset = 1'b1;
    bench.resync_least = least;
    bench.resync_most = 10;
    $display("cycle %0d: rst_grid_n asserted with %s", bench.core_cycle, what);
    apply_reset(1'b0, 1'b1, 8);
    bench.resync_on_grid_reset = 1'b0;
  endtask

  // Reset at the end of a pass's output with a known number of beats left, offering the next lap. The full FIFO's 8
  // beats are lost, and beats beyond them wait in staging and leave after the reset, after which the output idles on
  // a FIFO word that has not been written since the reset.
  task automatic reset_output_at_end(int pass_index, int left, bit next_lap);
    int dropped;
    $display("cycle %0d: rst_grid_n asserted with %0d beats of pass %0d left in the grid output", bench.core_cycle,
             left, pass_index);
    if (left > 8) begin
      bench.resync_on_grid_reset = 1'b1;
      bench.resync_least = 8;
      bench.resync_most = 8;
    end
    #(period_ns * 0.3);
    rst_grid_n = 1'b0;
    if (next_lap)
      bench.grid_pause_at = -1;
    if (left <= 8) begin
      dropped = bench.drop_rest_of_pass(pass_index);
      if (dropped != left)
        bench.fail($sformatf("pass %0d had %0d grid beats left, the bench meant %0d", pass_index, dropped, left));
    end
    wait_core(8);
    #(period_ns * 0.45);
    rst_grid_n = 1'b1;
    bench.resync_on_grid_reset = 1'b0;
    bench.grid_out_allow = -1;

    // Take the beats that waited in staging, and let the output idle
    if (left > 8) begin
      wait_pass(pass_index, 2000);
      wait_grid(40);
    end
  endtask

  localparam int OUTPUT_LAPS = 7;

  task automatic run_grid_reset_out();
    int node, value;
    int pass_index [OUTPUT_LAPS];
    int left [OUTPUT_LAPS];
    node = 'h2d;
    left = '{0, 1, 7, 8, 10, 12, 14};
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    for (int entry = 0; entry < OUTPUT_LAPS; entry++)
      bench.write_entry(entry, entry[0], entry < 2 || entry >= 4, 1'b1, entry + 1, node << 9, PENCIL_KMASK,
                        PENCIL_SMASK);
    bench.write_register(REG_CTRL, 1);
    check_mirror();

    bench.new_grid_lap(26);
    bench.land_grid_lap();
    pass_index[0] = bench.plan_pass(0);
    bench.grid_out_allow = 0;
    bench.queue_lap();
    for (int lap = 0; lap < OUTPUT_LAPS; lap++) begin
      bench.grid_out_allow = 0;
      wait_grid_fragments(4000);
      if (lap == 0) begin
        wait_grid(60);
        reset_output_midstream("the grid output FIFO full", 8);
        take_output_until(pass_index[0], 301, 4000);
        reset_output_midstream("an odd beat count taken from the grid output", 7);
      end
      take_output_until(pass_index[lap], 1024 - left[lap], 8000);

      // Ready the next lap, offered from the reset on
      if (lap < OUTPUT_LAPS - 1) begin
        bench.write_register(REG_GRID_TAG, lap + 1);
        expect_register(REG_GRID_TAG, lap + 1);
        bench.new_grid_lap(26);
        bench.land_grid_lap();
        pass_index[lap + 1] = bench.plan_pass(lap + 1);
        bench.grid_pause_at = 0;
        bench.queue_lap();
      end
      reset_output_at_end(pass_index[lap], left[lap], lap < OUTPUT_LAPS - 1);
    end
    wait_grid(100);
    if (bench.grid_out_expect.size() != 0)
      bench.fail($sformatf("%0d grid output beats are still expected", bench.grid_out_expect.size()));
    read_register(REG_PASS_COUNT, value);
    if (value != OUTPUT_LAPS)
      bench.fail($sformatf("PASS_COUNT reads %0d after %0d passes", value, OUTPUT_LAPS));
  endtask

  // Three passes in loopback whose first two maps send every result slot to all eight landing slots, so that the
  // first results of a pass are needed by every pencil of the next
  task automatic run_landing();
    int node;
    int passes [3];
    node = 'h24;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, SPREAD_KMASK, SPREAD_SMASK);
    bench.write_entry(1, 1'b0, 1'b1, 1'b0, 2, node << 9, FOLD_KMASK, FOLD_SMASK);
    bench.write_entry(2, 1'b1, 1'b0, 1'b1, 3, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    check_mirror();
    $display("configured node %0d: two spreading passes, then a last pass; the router buffers %0d packets per VC",
             node, bench.network_limit / 3);

    bench.new_grid_lap(24);
    bench.land_grid_lap();
    for (int index = 0; index < 3; index++)
      passes[index] = bench.plan_pass(index);
    bench.write_register(REG_CTRL, 1);
    bench.queue_lap();
    for (int index = 0; index < 3; index++) begin
      wait_pass(passes[index], 8000);
      $display("cycle %0d: pass %0d complete", bench.core_cycle, index);
    end
    expect_register(REG_DROP_DUP, 0);
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_PASS_COUNT, 3);
  endtask

  // A node that runs ahead: part of the x input is late, as if from a node C, while fragments of the pass two
  // ahead arrive, as if from a node B whose groups exclude this node. The write that sets RUN, and a read, go in
  // while B's fragments wait.
  task automatic run_run_ahead();
    int node, value, waited;
    int passes [3];
    bit answered;
    logic [47:0] response;
    node = 'h45;
    bench.write_register(REG_NODE_ID, node);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, FAR_EVEN_BASE, FAR_EVEN_KMASK, FAR_EVEN_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b0, 2, FAR_ODD_BASE, FAR_ODD_KMASK, FAR_ODD_SMASK);
    bench.write_entry(2, 1'b0, 1'b1, 1'b1, 3, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    check_mirror();
    for (int index = 0; index < 3; index++) begin
      bench.random_input(30);
      passes[index] = bench.plan_pass(index);
    end

    // Send the x input but C's points 48 to 63 of every pencil, then B's points 0 to 15 of the z input
    for (int slot = 0; slot < 8; slot++)
      for (int part = 0; part < 12; part++)
        for (int engine = 0; engine < 4; engine++)
          bench.push_input_fragment(passes[0], 0, engine, slot, part);
    for (int slot = 0; slot < 8; slot++)
      for (int part = 0; part < 4; part++)
        for (int engine = 0; engine < 4; engine++)
          bench.push_input_fragment(passes[2], 2, engine, slot, part);
    // Wait until the link has been quiet for 100 cycles
    waited = 0;
    while (bench.core_cycle - bench.last_flit_in < 100 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    $display("cycle %0d: the link is quiet with %0d flits in the router on VC %0d and %0d on VC %0d",
             bench.core_cycle, bench.send_queue[bench.data_vc(0)].size(), bench.data_vc(0),
             bench.send_queue[bench.data_vc(2)].size(), bench.data_vc(2));

    // Set RUN and read it back while B's fragments wait
    bench.write_register(REG_CTRL, 1);
    bench.send_read(REG_CTRL);
    answered = 1'b0;
    waited = 0;
    while (!answered && waited < 3000) begin
      @(posedge clk_core);
      waited++;
      if (bench.response_queue.size() > 0) begin
        response = bench.response_queue.pop_front();
        answered = 1'b1;
        $display("cycle %0d: the read was answered %0d cycles after it was queued, with 0x%0x", bench.core_cycle,
                 waited, response[31:0]);
        if (response[47:32] != REG_CTRL || response[31:0] != 1)
          bench.fail($sformatf("the read of CTRL returned 0x%08x from 0x%04x, expected 1", response[31:0],
                               response[47:32]));
      end
    end
    if (!answered) begin
      bench.fail("no answer in 3000 cycles to a status read sent while B's fragments wait");
      report_hang();
    end

    // Release C's fragments, then the y input and the rest of the z input
    for (int slot = 0; slot < 8; slot++)
      for (int part = 12; part < 16; part++)
        for (int engine = 0; engine < 4; engine++)
          bench.push_input_fragment(passes[0], 0, engine, slot, part);
    $display("cycle %0d: C's fragments released", bench.core_cycle);
    for (int slot = 0; slot < 8; slot++)
      for (int part = 0; part < 16; part++)
        for (int engine = 0; engine < 4; engine++)
          bench.push_input_fragment(passes[1], 1, engine, slot, part);
    for (int slot = 0; slot < 8; slot++)
      for (int part = 4; part < 16; part++)
        for (int engine = 0; engine < 4; engine++)
          bench.push_input_fragment(passes[2], 2, engine, slot, part);
    for (int index = 0; index < 3; index++) begin
      wait_pass(passes[index], 8000);
      $display("cycle %0d: pass %0d complete", bench.core_cycle, index);
    end
    expect_register(REG_DROP_DUP, 0);
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_PASS_COUNT, 3);
  endtask

  // A pass whose first pencil needs the last pencil of the pass before: a spreading map in loopback
  task automatic run_last_pencil();
    int node, first_pass, second_pass, gap;
    node = 'h3a;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, SPREAD_KMASK, SPREAD_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b0, 2, FAR_ODD_BASE, FAR_ODD_KMASK, FAR_ODD_SMASK);
    check_mirror();

    bench.new_grid_lap(28);
    bench.land_grid_lap();
    first_pass = bench.plan_pass(0);
    second_pass = bench.plan_pass(1);
    bench.write_register(REG_CTRL, 1);
    bench.queue_lap();
    wait_pass(first_pass, 8000);
    wait_pass(second_pass, 8000);

    // The first result of pass 1 must come after the last slot 7 result of pass 0 that its pencil 0 needs
    gap = int'(bench.pass_first_cycle[second_pass] - bench.pass_feed_cycle[first_pass]);
    $display("pass 1's first result left %0d cycles after the last slot 7 result of pass 0 that lands in slot 0, %0d cycles after pass 0's first result",
             gap, bench.pass_first_cycle[second_pass] - bench.pass_first_cycle[first_pass]);
    if (bench.pass_feed_cycle[first_pass] < 0 || gap <= 0)
      bench.fail("pass 1 gave a result before its first pencil could have landed");
    expect_register(REG_PASS_COUNT, 2);
  endtask

  // A loop of three entries, each with a map of its own. Entry 2 keeps slot s in slot s, so that entry 0's pass
  // starts while entry 2's last pencil still sends results, and tags 2 and 0 share their parity but not their map.
  task automatic run_loop_of_three();
    int node;
    int passes [8];
    node = 'h17;
    bench.write_register(REG_NODE_ID, node);
    bench.write_grid_map(0, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, node << 9, WEAVE_KMASK, WEAVE_SMASK);
    bench.write_entry(1, 1'b1, 1'b0, 1'b0, 2, node << 9, STRIDE_KMASK, STRIDE_SMASK);
    bench.write_entry(2, 1'b0, 1'b1, 1'b0, 0, node << 9, PENCIL_KMASK, PENCIL_SMASK);
    check_mirror();

    bench.new_grid_lap(30);
    bench.land_grid_lap();
    for (int index = 0; index < 8; index++)
      passes[index] = bench.plan_pass(index % 3);
    bench.write_register(REG_CTRL, 1);
    bench.queue_lap();
    for (int index = 0; index < 7; index++) begin
      wait_pass(passes[index], 8000);
      $display("cycle %0d: pass %0d of entry %0d complete", bench.core_cycle, index, index % 3);
    end
    expect_register(REG_DROP_DUP, 0);
    expect_register(REG_DROP_RANGE, 0);
  endtask

  // Arrival masks across a reset of clk_core. One fragment of the base pass and one of the pass after it land in
  // every engine and slot, and a second copy of each is counted as a duplicate. After a reset with rst_grid_n held
  // high, the same fragments must land again, since the reset clears both masks of every slot.
  localparam int MASK_NODE = 'h3c;

  task automatic send_mask_set(int expected, string what);
    int value, base_part, ahead_part;
    for (int slot = 0; slot < 8; slot++)
      for (int engine = 0; engine < 4; engine++) begin
        base_part = (engine + slot) % 16;
        ahead_part = (engine + 3 * slot + 5) % 16;
        bench.push_random_fragment(bench.fragment_header(bench.landing_of(MASK_NODE, engine, slot, base_part),
                                                         PEER_NODE, 0));
        bench.push_random_fragment(bench.fragment_header(bench.landing_of(MASK_NODE, engine, slot, ahead_part),
                                                         PEER_NODE, 1));
      end
    wait_quiet_link(bench.data_vc(0), what);
    wait_quiet_link(bench.data_vc(1), what);
    read_register(REG_DROP_DUP, value);
    $display("cycle %0d: %s sent, DROP_DUP reads %0d", bench.core_cycle, what, value);
    if (value != expected)
      bench.fail($sformatf("DROP_DUP reads %0d after %s, expected %0d", value, what, expected));
  endtask

  task automatic configure_mask_node();
    bench.write_register(REG_NODE_ID, MASK_NODE);
    bench.write_entry(0, 1'b0, 1'b1, 1'b0, 1, MASK_NODE << 9, PENCIL_KMASK, PENCIL_SMASK);
    bench.write_entry(1, 1'b0, 1'b1, 1'b0, 2, MASK_NODE << 9, PENCIL_KMASK, PENCIL_SMASK);
    check_mirror();
  endtask

  task automatic run_reset_masks();
    configure_mask_node();
    send_mask_set(0, "64 fragments of passes 0 and 1, one per engine and slot");
    send_mask_set(64, "a second copy of each");

    // Reset clk_core alone, then configure the node again
    apply_reset(1'b1, 1'b0, 8);
    wait_link();
    $display("cycle %0d: rst_core_n released, 8 credits granted on each VC; %0d releases checked at the grid port",
             bench.core_cycle, bench.releases_checked);
    expect_register(REG_DROP_DUP, 0);
    configure_mask_node();
    send_mask_set(0, "the same 64 fragments after the reset");
    send_mask_set(64, "a second copy of each after the reset");
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_DROP_BAD, 0);
  endtask

  // Fragments of two passes that meet at one engine. VC 1 sends all of its fragments to a busy engine, and VC 0 sends
  // two of every three there and the third to a spare engine, so the busy engine gets more than it can write. A
  // fragment for the spare engine is then granted while one on VC 1 still waits for the busy engine. Each round takes
  // another busy engine, and every fragment must land where its header says, which a second copy of each shows.
  localparam int SHARED_ROUNDS = 4;
  localparam int SHARED_PER_VC = 12;

  task automatic run_shared_engine();
    int busy, spare, engine, tag, index;
    int landed [2][4];
    logic [127:0] headers [$];
    configure_mask_node();
    for (int pass_tag = 0; pass_tag < 2; pass_tag++)
      for (int target = 0; target < 4; target++)
        landed[pass_tag][target] = 0;

    // Queue every round at once, one pass on each VC
    for (int round = 0; round < SHARED_ROUNDS; round++) begin
      busy = round;
      spare = (round + 3) % 4;
      for (int count = 0; count < 2 * SHARED_PER_VC; count++) begin
        tag = count % 2 == 0 ? 1 : 0;
        engine = tag == 0 && count % 6 == 5 ? spare : busy;
        index = landed[tag][engine]++;
        headers.push_back(bench.fragment_header(bench.landing_of(MASK_NODE, engine, index % 8, index / 8), PEER_NODE,
                                                tag));
      end
      $display("round %0d: engine %0d takes fragments from VCs 0 and 1, engine %0d every third one from VC 0", round,
               busy, spare);
    end
    foreach (headers[position])
      bench.push_random_fragment(headers[position]);
    wait_quiet_link(bench.data_vc(0), "the fragments for the shared engines");
    wait_quiet_link(bench.data_vc(1), "the fragments for the shared engines");
    read_register(REG_DROP_DUP, index);
    $display("cycle %0d: %0d fragments sent, DROP_DUP reads %0d", bench.core_cycle, headers.size(), index);
    if (index != 0)
      bench.fail($sformatf("DROP_DUP reads %0d after %0d distinct fragments", index, headers.size()));

    // A second copy of each must meet its landed first copy
    foreach (headers[position])
      bench.push_random_fragment(headers[position]);
    wait_quiet_link(bench.data_vc(0), "the second copies");
    wait_quiet_link(bench.data_vc(1), "the second copies");
    read_register(REG_DROP_DUP, index);
    $display("cycle %0d: second copies sent, DROP_DUP reads %0d", bench.core_cycle, index);
    if (index != headers.size())
      bench.fail($sformatf("DROP_DUP reads %0d after a second copy of %0d fragments", index, headers.size()));
    expect_register(REG_DROP_RANGE, 0);
    expect_register(REG_DROP_BAD, 0);
  endtask

  initial begin : main
    start_bench();
    case (test_name)
      "workload": begin
        start_part("workload_pencil", "the sustained workload with every entry keeping slot s in slot s");
        run_workload(1'b0);
        start_part("workload", "the sustained workload with odd entries spreading each slot over all slots");
        run_workload(1'b1);
      end
      "landing": begin
        start_part("landing", "two spreading passes in loopback, then a last pass");
        run_landing();
        start_part("last_pencil", "a pass whose first pencil needs the last pencil of the pass before");
        run_last_pencil();
        start_part("shared_engine", "fragments of two passes on two VCs that meet at one engine");
        run_shared_engine();
      end
      "transform": run_transform();
      "backpressure": run_backpressure();
      "scaling": begin
        start_part("scaling", "direction and scaling that change from pass to pass");
        run_scaling();
        start_part("loop_of_three", "a loop of three entries with a map each");
        run_loop_of_three();
      end
      "early_fragment": begin
        start_part("early_fragment", "a fragment of the next pass lands at once, one two passes ahead waits");
        run_early_fragment();
        start_part("idle_start", "pencils that land one at a time on idle engines");
        run_idle_start();
        start_part("short_reset", "a core reset shorter than a cycle while the engines present results");
        run_short_reset();
      end
      "exchange": begin
        start_part("exchange", "a fragment two passes ahead waits on its VC while others pass it");
        run_exchange();
        start_part("run_ahead", "late input from one peer while another runs two passes ahead");
        run_run_ahead();
      end
      "transmit": begin
        start_part("transmit", "the output arbiter, credits and packet order on the link");
        run_transmit();
        start_part("reset_masks", "fragments of two passes land in every engine and slot again after a core reset");
        run_reset_masks();
      end
      "drops": begin
        start_part("drops", "register access rules, full response buffer, dropped fragments and flits");
        run_drops();
        start_part("duplicates", "a second copy of every fragment of a pass on each data VC");
        run_duplicates();
      end
      "core_reset": run_core_reset();
      "grid_reset_in": begin
        start_part("grid_reset_in", "grid resets with the input path at each fill");
        run_grid_reset_in();
        start_part("grid_reset_lap", "a grid reset in the middle of the first lap");
        run_grid_reset_lap();
      end
      "grid_reset_out": run_grid_reset_out();
      default: bench.fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin : watchdog
    #400000;
    bench.fail("watchdog: the run did not finish in 400 us");
    report_hang();
    finish_run();
  end

endmodule
