// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real GRID_PERIOD = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  // Ports of the block. The resets start unknown, as at power-up.
  logic         clk_core = 1'b0;
  logic         clk_grid = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_grid_n = 1'bx;
  logic         net_in_valid = 1'b0;
  logic         net_in_head = 1'b0;
  logic [1:0]   net_in_vc = '0;
  logic [127:0] net_in_flit = '0;
  wire  [3:0]   net_in_credit;
  wire          net_out_valid;
  wire          net_out_head;
  wire  [1:0]   net_out_vc;
  wire  [127:0] net_out_flit;
  logic [3:0]   net_out_credit = '0;
  logic         grid_in_valid = 1'b0;
  wire          grid_in_ready;
  logic [127:0] grid_in_data = '0;
  wire          grid_out_valid;
  logic         grid_out_ready = 1'b0;
  wire  [127:0] grid_out_data;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  wire  [5:0]   scan_out;

  masvingo_fft dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_grid       (clk_grid),
    .rst_grid_n     (rst_grid_n),
    .net_in_valid   (net_in_valid),
    .net_in_head    (net_in_head),
    .net_in_vc      (net_in_vc),
    .net_in_flit    (net_in_flit),
    .net_in_credit  (net_in_credit),
    .net_out_valid  (net_out_valid),
    .net_out_head   (net_out_head),
    .net_out_vc     (net_out_vc),
    .net_out_flit   (net_out_flit),
    .net_out_credit (net_out_credit),
    .grid_in_valid  (grid_in_valid),
    .grid_in_ready  (grid_in_ready),
    .grid_in_data   (grid_in_data),
    .grid_out_valid (grid_out_valid),
    .grid_out_ready (grid_out_ready),
    .grid_out_data  (grid_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the clocks, the grid clock away from the core clock's edges
  initial begin
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    #0.37;
    forever #(GRID_PERIOD / 2.0) clk_grid = !clk_grid;
  end

  // Watch the control outputs once the resets are released
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_count = 0;
  bit reported [string];

  task automatic watch(string name, logic [7:0] value);
    checked_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("xprop: %s is %b at %0.2f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      watch("net_in_credit", 8'(net_in_credit));
      watch("net_out_valid", 8'(net_out_valid));
      watch("net_out_head", 8'(net_out_head));
      watch("net_out_vc", 8'(net_out_vc));
`ifndef XPROP_NETLIST
      watch("scan_out", 8'(scan_out));
`endif
    end
  end

  always @(negedge clk_grid) begin
    if (checking) begin
      watch("grid_in_ready", 8'(grid_in_ready));
      watch("grid_out_valid", 8'(grid_out_valid));
    end
  end

  // Count the flits that leave, and the credits granted on VC 3
  int out_flits = 0;
  int out_heads = 0;
  int credits_in = 0;
  logic [31:0] response_value = 'x;
  bit response_next = 1'b0;

  always @(posedge clk_core) begin
    if (checking && net_out_valid === 1'b1) begin
      out_flits++;
      if (response_next) begin
        response_value = net_out_flit[31:0];
      end
      response_next = (net_out_head === 1'b1) && (net_out_flit[3:0] === 4'd3);
      if (net_out_head === 1'b1) begin
        out_heads++;
      end
    end
    if (checking && net_in_credit[3] === 1'b1) begin
      credits_in++;
    end
  end

  // Send one flit on VC 3 of the network port
  task automatic send_flit(logic head, logic [127:0] flit);
    @(posedge clk_core);
    #0.1;
    net_in_valid = 1'b1;
    net_in_head = head;
    net_in_vc = 2'd3;
    net_in_flit = flit;
    @(posedge clk_core);
    #0.1;
    net_in_valid = 1'b0;
    net_in_head = 1'b0;
    net_in_flit = '0;
  endtask

  // Send one grid beat
  task automatic send_beat(logic [127:0] data);
    while (grid_in_ready !== 1'b1) begin
      @(posedge clk_grid);
      #0.1;
    end
    grid_in_valid = 1'b1;
    grid_in_data = data;
    @(posedge clk_grid);
    #0.1;
    grid_in_valid = 1'b0;
    grid_in_data = '0;
  endtask

  int waited;

  initial begin
    $display("xprop: resets unknown, then asserted for %0d core cycles", RESET_CYCLES);
    #(CORE_PERIOD * 2.3);
    rst_core_n = 1'b0;
    rst_grid_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD * 0.45);
    rst_core_n = 1'b1;
    rst_grid_n = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %0.2f ns, checking control outputs from here on", $realtime);

    // Return six credits on each VC of the output, once the block is out of
    // reset behind its synchronizers
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #0.1;
    net_out_credit = 4'b1111;
    repeat (6) @(posedge clk_core);
    #0.1;
    net_out_credit = 4'b0000;

    // Read the ID register once the receive path has granted credits
    waited = 0;
    while (credits_in < 3 && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    $display("xprop: %0d credits granted on VC 3, sending a status read", credits_in);
    send_flit(1'b1, {80'd0, 16'h0000, 14'd0, 7'd5, 7'd0, 4'd2});
    send_flit(1'b0, '0);
    send_flit(1'b0, '0);

    // Offer one grid fragment and take the grid output
    grid_out_ready = 1'b1;
    $display("xprop: sending one grid fragment");
    send_beat({64'h0000_0002_0000_0002, 64'h0000_0001_0000_0001});
    send_beat({64'h0000_0004_0000_0004, 64'h0000_0003_0000_0003});

    repeat (RUN_CYCLES) @(posedge clk_core);
    $display("xprop: %0d flits left, %0d of them headers, status response 0x%08h",
             out_flits, out_heads, response_value);
    $display("xprop: %0d output samples checked, %0d unknown", checked_count, unknown_count);

    if (unknown_count == 0 && out_heads == 2 && out_flits == 6 && response_value === 32'h4D46_4654) begin
      $display("PASS");
    end else begin
      if (out_heads != 2 || out_flits != 6 || response_value !== 32'h4D46_4654) begin
        $display("xprop: expected a status response holding the ID and one grid fragment on the link");
      end
      $display("FAIL");
    end
    $finish;
  end

endmodule
