// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  localparam int MAX_CHAINS = 6;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int EXTRA_BITS = 64;

  logic                  clk_core = 1'b0;
  logic                  clk_grid = 1'b0;
  logic                  scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  // Hold the resets released and every functional input low
`ifdef SCAN_TOP
  masvingo_fft dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_grid       (clk_grid),
    .rst_grid_n     (1'b1),
    .net_in_valid   (1'b0),
    .net_in_head    (1'b0),
    .net_in_vc      (2'b0),
    .net_in_flit    (128'b0),
    .net_in_credit  (),
    .net_out_valid  (),
    .net_out_head   (),
    .net_out_vc     (),
    .net_out_flit   (),
    .net_out_credit (4'b0),
    .grid_in_valid  (1'b0),
    .grid_in_ready  (),
    .grid_in_data   (128'b0),
    .grid_out_valid (),
    .grid_out_ready (1'b0),
    .grid_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  fft_engine dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .ctl_slot_start   (1'b0),
    .ctl_restart      (1'b0),
    .ctl_pencil_start (1'b0),
    .ctl_slot         (3'b0),
    .ctl_inverse      (1'b0),
    .ctl_scale        (1'b0),
    .ctl_tag          (3'b0),
    .ctl_pair         (1'b0),
    .land_valid       (1'b0),
    .land_pair        (1'b0),
    .land_slot        (3'b0),
    .land_index       (6'b0),
    .land_data        (128'b0),
    .land_ready       (),
    .res_valid        (),
    .res_slot         (),
    .res_index        (),
    .res_tag          (),
    .res_data         (),
    .sts_busy         (),
    .sts_freed        (),
    .sts_freed_slot   (),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );
`endif

  int    chain_count;
  int    length [MAX_CHAINS];
  int    invert [MAX_CHAINS];
  string clock_name [MAX_CHAINS];
  bit    pattern [MAX_CHAINS][$];
  int    compared [MAX_CHAINS];
  int    mismatches [MAX_CHAINS];
  bit    shifted [MAX_CHAINS];

  // Read the chains that the netlist trace derived
  task automatic read_settings();
    if (!$value$plusargs("chains=%d", chain_count) || chain_count < 1 || chain_count > MAX_CHAINS) begin
      $fatal(1, "scan: no usable +chains setting");
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name[chain])) begin
        $fatal(1, "scan: chain %0d lacks its length, inversion or clock", chain);
      end
    end
  endtask

  // Draw a chain's pattern from its own 32-bit LFSR
  task automatic make_pattern(int chain, int bits);
    logic [31:0] state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    pattern[chain] = {};
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern[chain].push_back(state[0]);
    end
  endtask

  // Give one clock a full period
  task automatic pulse(string clock);
    #(SHIFT_PERIOD / 2.0);
    if (clock == "clk_core") clk_core = 1'b1;
    else clk_grid = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    if (clock == "clk_core") clk_core = 1'b0;
    else clk_grid = 1'b0;
  endtask

  // Shift every chain of one clock while the other clock is held low, so
  // that a flop of the other domain on a chain breaks it. The bit presented
  // before edge n leaves a chain of L flops after edge n + L - 1.
  task automatic shift(string clock);
    int members[$];
    int cycles = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (clock_name[chain] == clock) begin
        members.push_back(chain);
        cycles = (length[chain] + EXTRA_BITS > cycles) ? length[chain] + EXTRA_BITS : cycles;
      end
    end
    if (members.size() == 0) return;
    foreach (members[position]) make_pattern(members[position], cycles);
    $display("scan: shifting %0d chains on %s for %0d cycles, the other clock held", members.size(), clock, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Compare the bit leaving each chain, then present the next one
      foreach (members[position]) begin
        automatic int chain = members[position];
        if (cycle >= length[chain]) begin
          automatic logic expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("scan: chain %0d after %0d edges: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
        $display("scan: %s cycle %0d of %0d", clock, cycle, cycles);
      end
      pulse(clock);
    end
    foreach (members[position]) shifted[members[position]] = 1'b1;
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    read_settings();

    // Let the scan enable settle before the first edge
    #(SHIFT_PERIOD);
    shift("clk_core");
    shift("clk_grid");

    // Report each chain
    for (int chain = 0; chain < chain_count; chain++) begin
      automatic bit good = shifted[chain] && compared[chain] >= EXTRA_BITS && mismatches[chain] == 0;
      $display("scan: chain %0d on %s: %0d flops, %s, %0d bits compared, %0d wrong: %s", chain, clock_name[chain],
               length[chain], invert[chain][0] ? "inverting" : "non-inverting", compared[chain],
               mismatches[chain], good ? "PASS" : "FAIL");
      if (good) passed++;
      else failed++;
    end
    $display("scan: %0d of %0d chains flushed", passed, chain_count);
    if (failed > 0) $error("scan: %0d chains failed", failed);
    $finish;
  end

endmodule
