// Grid interface smoke test

`timescale 1ns / 1ps

module tb_grid_if;

  logic         clk_core = 1'b0;
  logic         clk_grid = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_grid_n = 1'b0;
  logic         core_rst_n;
  logic         grid_rst_n;

  always #0.5 clk_core = !clk_core;

  initial begin
    #0.21;
    forever #0.625 clk_grid = !clk_grid;
  end

  logic         grid_in_valid = 1'b0;
  logic         grid_in_ready;
  logic [127:0] grid_in_data = '0;
  logic         grid_out_valid;
  logic         grid_out_ready = 1'b0;
  logic [127:0] grid_out_data;
  logic [6:0]   node_id = 7'd37;
  logic [2:0]   grid_tag = 3'd6;
  logic [15:0]  grid_base = 16'h2000;
  logic [15:0]  grid_kmask = 16'h011F;
  logic [15:0]  grid_smask = 16'h00E0;
  logic         go_valid = 1'b0;
  logic [255:0] go_data = '0;
  logic         go_ready;
  logic         last_pass_start = 1'b0;
  logic         gp_valid;
  logic [1:0]   gp_vc;
  logic [127:0] gp_header;
  logic [127:0] gp_flit1;
  logic [127:0] gp_flit2;
  logic         gp_ready = 1'b0;

  // Resets as the top synchronizes them
  reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_grid_rst_sync (
    .clk       (clk_grid),
    .rst_in_n  (rst_grid_n),
    .rst_out_n (grid_rst_n)
  );

  grid_if u_grid (
    .clk_core       (clk_core),
    .clk_grid       (clk_grid),
    .core_rst_n     (core_rst_n),
    .grid_rst_n     (grid_rst_n),
    .grid_in_valid  (grid_in_valid),
    .grid_in_ready  (grid_in_ready),
    .grid_in_data   (grid_in_data),
    .grid_out_valid (grid_out_valid),
    .grid_out_ready (grid_out_ready),
    .grid_out_data  (grid_out_data),
    .node_id        (node_id),
    .grid_tag       (grid_tag),
    .grid_base      (grid_base),
    .grid_kmask     (grid_kmask),
    .grid_smask     (grid_smask),
    .last_pass_start (last_pass_start),
    .go_valid       (go_valid),
    .go_data        (go_data),
    .go_ready       (go_ready),
    .gp_valid       (gp_valid),
    .gp_vc          (gp_vc),
    .gp_header      (gp_header),
    .gp_flit1       (gp_flit1),
    .gp_flit2       (gp_flit2),
    .gp_ready       (gp_ready)
  );

  int errors = 0;
  int inject = 0;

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

  // Traffic controls
  int in_rate = 100;
  int gp_rate = 100;
  int go_rate = 100;
  int out_rate = 100;
  int in_limit = 1 << 30;
  logic in_burst_hold = 1'b0;

  // Grid input source, every beat numbered
  int beats_offered = 0;
  int epoch = 0;
  int epoch_beats = 0;
  logic [127:0] accepted [$];

  function automatic logic [127:0] in_beat(input int number, input int era);
    in_beat = {32'hB0B0_0000 | 32'(era), 32'(number), 32'(number * 7 + 1), 32'(number ^ 32'h5A5A)};
  endfunction

  always @(posedge clk_grid) begin
    if (grid_in_valid && grid_in_ready) begin
      accepted.push_back(grid_in_data);
      epoch_beats++;
      beats_offered <= beats_offered + 1;
      if ($urandom_range(1, 100) <= in_rate && beats_offered + 1 < in_limit) begin
        grid_in_valid <= 1'b1;
        grid_in_data <= in_beat(beats_offered + 1, epoch);
      end else begin
        grid_in_valid <= 1'b0;
      end
    end else if (!grid_in_valid && $urandom_range(1, 100) <= in_rate && beats_offered < in_limit) begin
      grid_in_valid <= 1'b1;
      grid_in_data <= in_beat(beats_offered, epoch);
    end
  end

  // Fragment sink on the core side, with a model of the lap: open after
  // either reset and after each LAST pass start, closed by fragment 0
  int fragment = 0;
  int fragments_seen = 0;
  int literal_checks = 0;
  bit lap_open_model = 1'b1;
  bit auto_lap = 1'b1;
  bit lap_pulsed = 1'b0;
  bit pulse_request = 1'b0;
  int lap_errors = 0;
  int both_seen = 0;

  // Start a LAST pass once in the middle of each lap while auto_lap is set
  always @(posedge clk_core) begin
    if ((auto_lap && !lap_pulsed && ((fragment >= 256) || (fragment == 0 && !lap_open_model))) || pulse_request) begin
      last_pass_start <= (inject != 2);
      lap_pulsed = 1'b1;
      pulse_request = 1'b0;
    end else begin
      last_pass_start <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    logic [15:0] dest;
    logic [31:0] header;
    logic [2:0]  tag;
    logic [31:0] literal;
    bit          first_sent;
    gp_ready <= ($urandom_range(1, 100) <= gp_rate);
    first_sent = gp_valid && gp_ready && (fragment == 0);
    if (first_sent && last_pass_start) begin
      both_seen++;
    end
    if (gp_valid && gp_ready) begin
      if (fragment == 0) begin
        if (!lap_open_model) begin
          $display("TB ERROR: fragment 0 of a lap sent while the lap was closed");
          errors++;
          lap_errors++;
        end
        lap_open_model = 1'b0;
        lap_pulsed = 1'b0;
      end
      fragments_seen++;
      tag = (inject == 1) ? grid_tag ^ 3'd1 : grid_tag;
      dest = grid_base | deposit(16'(fragment % 64), grid_kmask) | deposit(16'((fragment / 64) % 8), grid_smask);
      header = {dest[4:1], 2'b00, dest[7:5], dest[8], dest[0], tag, node_id, dest[15:9], 4'd0};
      if (accepted.size() < 2) begin
        $display("TB ERROR: fragment %0d without two accepted beats", fragment);
        errors++;
      end else begin
        if (gp_flit1 != accepted[0] || gp_flit2 != accepted[1]) begin
          $display("TB ERROR: fragment %0d payload differs", fragment);
          errors++;
        end
        void'(accepted.pop_front());
        void'(accepted.pop_front());
      end
      if (gp_header != {96'd0, header} || gp_vc != 2'(tag % 3)) begin
        $display("TB ERROR: fragment %0d header %h, expected %h", fragment, gp_header[31:0], header);
        errors++;
      end
      // Compare two headers with fields worked out by hand: fragment 33 lands
      // in engine 3 (k[5] and k[0]), fragment 70 at point 12 of slot 1
      if (fragment == 33 || fragment == 70) begin
        literal = (fragment == 33) ? 32'h0079_2900 : 32'h3099_2900;
        if (gp_header[31:0] != literal) begin
          $display("TB ERROR: fragment %0d header %h, fields by hand give %h", fragment, gp_header[31:0], literal);
          errors++;
        end
        literal_checks++;
      end
      fragment = (fragment + 1) % 512;
    end
    if ((last_pass_start && !first_sent) || ((inject == 2) && lap_pulsed && !lap_open_model && (fragment >= 256))) begin
      lap_open_model = 1'b1;
    end
  end

  // Result packets from staging, and the grid output sink
  int packets_handed = 0;
  int out_beat = 0;
  int beats_out = 0;

  function automatic logic [127:0] out_beat_data(input int number);
    out_beat_data = {32'hC0DE_0000, 32'(number), 32'(number * 3), 32'(~number)};
  endfunction

  always @(posedge clk_core) begin
    int handed;
    handed = packets_handed + ((go_valid && go_ready) ? 1 : 0);
    packets_handed <= handed;
    if (go_valid && !go_ready) begin
      go_valid <= 1'b1;
    end else if ($urandom_range(1, 100) <= go_rate) begin
      go_valid <= 1'b1;
      go_data <= {out_beat_data(2 * handed + 1), out_beat_data(2 * handed)};
    end else begin
      go_valid <= 1'b0;
    end
  end

  always @(posedge clk_grid) begin
    grid_out_ready <= ($urandom_range(1, 100) <= out_rate);
    if (grid_out_valid && grid_out_ready) begin
      beats_out++;
      if (grid_out_data != out_beat_data(out_beat)) begin
        $display("TB ERROR: grid output beat %0d differs (got %0d)", out_beat, grid_out_data[95:64]);
        errors++;
      end
      out_beat++;
    end
  end

  // Ports stay closed while either reset is low
  always @(rst_core_n or rst_grid_n or grid_in_ready or grid_out_valid or gp_valid or go_ready) begin
    #0.001;
    if ((!rst_core_n || !rst_grid_n) && (grid_in_ready || grid_out_valid)) begin
      $display("TB ERROR: grid port open during a reset at %0t", $time);
      errors++;
    end
    if ((!rst_core_n || !rst_grid_n) && (gp_valid || go_ready)) begin
      $display("TB ERROR: core side of the grid interface open during a reset at %0t", $time);
      errors++;
    end
  end

  // Reset one domain in the middle of traffic
  task automatic reset_domain(input string name, input int length);
    time released;
    int saved_rate;
    $display("TB: %s reset with %0d accepted beats waiting, %0d fragments and %0d output beats so far",
             name, accepted.size(), fragments_seen, beats_out);
    #0.37;
    if (name == "core") begin
      rst_core_n = 1'b0;
    end else begin
      rst_grid_n = 1'b0;
    end
    #0.001;
    // Everything in flight is dropped, and the result packet on offer is sent again
    accepted.delete();
    epoch_beats = 0;
    fragment = 0;
    lap_open_model = 1'b1;
    lap_pulsed = 1'b0;
    epoch++;
    out_beat = 2 * packets_handed;
    // Offer a beat in every cycle across the release
    saved_rate = in_rate;
    in_rate = 100;
    #(length);
    if (name == "core") begin
      rst_core_n = 1'b1;
    end else begin
      rst_grid_n = 1'b1;
    end
    released = $time;
    while (!grid_in_ready) begin
      #0.001;
    end
    $display("TB: grid_in_ready rose %0.3f ns after the %s reset ended", real'($time - released), name);
    @(posedge clk_grid);
    if (!(grid_in_valid && grid_in_ready) || accepted.size() != 0) begin
      $display("TB ERROR: no beat taken in the first open cycle");
      errors++;
    end
    in_rate = saved_rate;
  endtask

  int held_from;
  string lap_resets [2] = '{"grid", "core"};

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  initial begin
    if ($value$plusargs("inject=%d", inject)) begin
      $display("TB: fault injection %0d", inject);
    end
    #10.3;
    rst_core_n = 1'b1;
    #3.1;
    rst_grid_n = 1'b1;

    // Traffic both ways
    $display("TB: random traffic both ways");
    in_rate = 70;
    gp_rate = 40;
    go_rate = 60;
    out_rate = 50;
    settle(3000);

    // Core reset with the input FIFO full
    gp_rate = 0;
    settle(100);
    reset_domain("core", 20);
    gp_rate = 50;
    settle(600);

    // Grid reset with the output FIFO full
    out_rate = 0;
    settle(100);
    reset_domain("grid", 20);
    out_rate = 60;
    settle(600);

    // Each reset in mid-traffic, after an odd beat count
    for (int round = 0; round < 6; round++) begin
      settle($urandom_range(50, 400));
      reset_domain((round % 2 == 0) ? "core" : "grid", $urandom_range(3, 30));
    end
    settle(1000);

    // Wrap the fragment count past 511
    $display("TB: long run past fragment 511");
    in_rate = 100;
    gp_rate = 100;
    settle(4000);

    // The next lap waits for a LAST pass, and one LAST pass opens one lap
    $display("TB: next lap held until a LAST pass starts");
    auto_lap = 1'b0;
    in_rate = 100;
    gp_rate = 100;
    out_rate = 100;
    while (!(fragment == 0 && !lap_open_model)) begin
      settle(1);
    end
    held_from = fragments_seen;
    settle(400);
    if (fragments_seen != held_from || grid_in_ready) begin
      $display("TB ERROR: %0d fragments sent and grid_in_ready %0d while the lap was closed",
               fragments_seen - held_from, grid_in_ready);
      errors++;
    end else begin
      $display("TB: no fragment for 400 cycles and grid_in_ready low with the lap closed");
    end
    pulse_request = 1'b1;
    settle(3);
    pulse_request = 1'b1;
    settle(40);
    if (fragments_seen == held_from) begin
      $display("TB ERROR: fragment 0 not sent after a LAST pass started");
      errors++;
    end
    while (!(fragment == 0 && !lap_open_model)) begin
      settle(1);
    end
    held_from = fragments_seen;
    settle(400);
    if (fragments_seen != held_from) begin
      $display("TB ERROR: two LAST pass starts opened two laps");
      errors++;
    end else begin
      $display("TB: two LAST pass starts before fragment 0 opened one lap");
    end

    // A LAST pass that starts in the cycle in which fragment 0 leaves opens
    // no lap after it
    $display("TB: LAST pass start in the cycle in which fragment 0 leaves");
    while (!(fragment == 0 && !lap_open_model)) begin
      settle(1);
    end
    gp_rate = 0;
    pulse_request = 1'b1;
    while (!(gp_valid && u_grid.fragment_first)) begin
      settle(1);
    end
    @(negedge clk_core);
    gp_rate = 100;
    pulse_request = 1'b1;
    @(negedge clk_core);
    gp_rate = 0;
    @(negedge clk_core);
    if (inject == 4) begin
      force u_grid.lap_open = 1'b1;
    end
    if (fragment != 1 || lap_open_model || (both_seen != 1)) begin
      $display("TB ERROR: fragment 0 and the LAST pass start did not meet in one cycle");
      errors++;
    end
    gp_rate = 100;
    settle(40);
    release u_grid.lap_open;
    while (!(fragment == 0 && !lap_open_model)) begin
      settle(1);
    end
    held_from = fragments_seen;
    settle(300);
    if (fragments_seen != held_from) begin
      $display("TB ERROR: the next lap was sent without another LAST pass");
      errors++;
    end else begin
      $display("TB: the next lap waits for another LAST pass");
    end
    pulse_request = 1'b1;
    while (fragments_seen == held_from) begin
      settle(1);
    end

    // Either reset with the next lap held starts a first lap, which is sent
    // at once without a LAST pass
    foreach (lap_resets[i]) begin
      $display("TB: %s reset while the next lap waits", lap_resets[i]);
      while (!(fragment == 0 && !lap_open_model)) begin
        settle(1);
      end
      held_from = fragments_seen;
      settle(200);
      if (fragments_seen != held_from) begin
        $display("TB ERROR: fragment 0 sent before the %s reset with the lap closed", lap_resets[i]);
        errors++;
      end
      if (inject == 3) begin
        force u_grid.lap_open = 1'b0;
      end
      reset_domain(lap_resets[i], 10);
      held_from = fragments_seen;
      settle(300);
      if (fragments_seen - held_from < 20) begin
        $display("TB ERROR: %0d fragments sent after the %s reset, the first lap did not start",
                 fragments_seen - held_from, lap_resets[i]);
        errors++;
      end else begin
        $display("TB: %0d fragments of a first lap sent after the %s reset", fragments_seen - held_from,
                 lap_resets[i]);
      end
      release u_grid.lap_open;
    end
    auto_lap = 1'b1;
    settle(1500);

    // Drain
    in_limit = 0;
    go_rate = 0;
    out_rate = 100;
    settle(200);
    // An odd beat waits for its pair
    if (accepted.size() != epoch_beats % 2) begin
      $display("TB ERROR: %0d accepted beats never left as fragments", accepted.size());
      errors++;
    end
    if (out_beat != 2 * packets_handed) begin
      $display("TB ERROR: %0d of %0d output beats delivered", out_beat, 2 * packets_handed);
      errors++;
    end
    $display("TB: %0d fragments, %0d result packets, %0d output beats", fragments_seen, packets_handed, beats_out);
    if (literal_checks < 2) begin
      $display("TB ERROR: only %0d headers compared with fields by hand", literal_checks);
      errors++;
    end
    if (fragments_seen < 1000 || beats_out < 1000) begin
      $display("TB ERROR: too little traffic");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_grid_if");
    end else begin
      $display("FAIL tb_grid_if (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL tb_grid_if (time-out)");
    $finish;
  end

endmodule
