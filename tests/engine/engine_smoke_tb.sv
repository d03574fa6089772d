// Engine smoke test

`timescale 1ns / 1ps

module engine_smoke_tb;

  localparam int PASSES = 6;
  localparam int SKIPPED_PASS = 1;
  localparam int SKIPPED_SLOT = 3;

  // Passes 0 to 3 run from the first slot start. The engines then go idle,
  // the slot count restarts once without a pencil, and it restarts again with
  // pass 4's first pencil where X would have entered stage 3. Passes 4 and 5
  // run from there.
  localparam int RESTART_PASS = 4;
  localparam int IDLE_RESTART = 98;
  localparam int PASS_RESTART = 101;
  localparam int RESTART_GAP = 98;
  localparam int SLOT_STARTS = PASS_RESTART + 24 * (PASSES - RESTART_PASS) + 1;

  // Clock and reset. The reset starts unknown, as it does behind the top's
  // synchronizer, and is asserted from the second cycle on. The bench acts
  // and judges only once it has released the reset.
  logic clk_core = 1'b0;
  logic rst_core_n;
  bit   out_of_reset = 1'b0;

  always #0.5 clk_core = !clk_core;

  // Count cycles at the rising edge, so that the drivers can read the count
  // at the falling edge
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  // Engine ports
  logic         ctl_slot_start = 1'b0;
  logic         ctl_restart = 1'b0;
  logic         ctl_pencil_start = 1'b0;
  logic [2:0]   ctl_slot = '0;
  logic         ctl_inverse = 1'b0;
  logic         ctl_scale = 1'b0;
  logic [2:0]   ctl_tag = '0;
  logic         ctl_pair = 1'b0;
  logic         land_valid = 1'b0;
  logic         land_pair = 1'b0;
  logic [2:0]   land_slot = '0;
  logic [5:0]   land_index = '0;
  logic [127:0] land_data = '0;
  logic         land_ready;
  logic         res_valid;
  logic [2:0]   res_slot;
  logic [5:0]   res_index;
  logic [2:0]   res_tag;
  logic [63:0]  res_data;
  logic         sts_busy;
  logic         sts_freed;
  logic [2:0]   sts_freed_slot;
  logic [1:0]   scan_out;

  fft_engine dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_restart      (ctl_restart),
    .ctl_pencil_start (ctl_pencil_start),
    .ctl_slot         (ctl_slot),
    .ctl_inverse      (ctl_inverse),
    .ctl_scale        (ctl_scale),
    .ctl_tag          (ctl_tag),
    .ctl_pair         (ctl_pair),
    .land_valid       (land_valid),
    .land_pair        (land_pair),
    .land_slot        (land_slot),
    .land_index       (land_index),
    .land_data        (land_data),
    .land_ready       (land_ready),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_index        (res_index),
    .res_tag          (res_tag),
    .res_data         (res_data),
    .sts_busy         (sts_busy),
    .sts_freed        (sts_freed),
    .sts_freed_slot   (sts_freed_slot),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // Bit-exact butterfly arithmetic
  function automatic longint wrap32(longint value);
    int low;
    low = int'(value);
    return longint'(low);
  endfunction

  function automatic int bitrev6(int index);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (index[bit_index]) begin
        result = result | (1 << (5 - bit_index));
      end
    end
    return result;
  endfunction

  function automatic longint twiddle_wr(int exponent);
    return longint'(65536.0 * $cos(2.0 * 3.14159265358979323846 * exponent / 64.0));
  endfunction

  function automatic longint twiddle_wi(int exponent);
    return longint'(-65536.0 * $sin(2.0 * 3.14159265358979323846 * exponent / 64.0));
  endfunction

  typedef logic [63:0] pencil_t [64];

  function automatic pencil_t transform(pencil_t samples, bit inverse, bit scale);
    longint re [64];
    longint im [64];
    pencil_t result;
    for (int point = 0; point < 64; point++) begin
      re[point] = longint'(signed'(samples[point][63:32]));
      im[point] = longint'(signed'(samples[point][31:0]));
    end
    for (int stage = 0; stage < 6; stage++) begin
      int span;
      span = 32 >> stage;
      for (int butterfly = 0; butterfly < 32; butterfly++) begin
        int group;
        int offset;
        int point0;
        int point1;
        int exponent;
        longint wr;
        longint wi;
        longint sum_re;
        longint sum_im;
        longint diff_re;
        longint diff_im;
        longint prod_re;
        longint prod_im;
        group = butterfly / span;
        offset = butterfly % span;
        point0 = 2 * span * group + offset;
        point1 = point0 + span;
        exponent = offset << stage;
        wr = twiddle_wr(exponent);
        wi = inverse ? -twiddle_wi(exponent) : twiddle_wi(exponent);
        sum_re = re[point0] + re[point1];
        sum_im = im[point0] + im[point1];
        diff_re = re[point0] - re[point1];
        diff_im = im[point0] - im[point1];
        if (scale) begin
          sum_re = (sum_re + 1) >>> 1;
          sum_im = (sum_im + 1) >>> 1;
          diff_re = (diff_re + 1) >>> 1;
          diff_im = (diff_im + 1) >>> 1;
        end
        sum_re = wrap32(sum_re);
        sum_im = wrap32(sum_im);
        diff_re = wrap32(diff_re);
        diff_im = wrap32(diff_im);
        prod_re = diff_re * wr - diff_im * wi;
        prod_im = diff_re * wi + diff_im * wr;
        re[point0] = sum_re;
        im[point0] = sum_im;
        re[point1] = wrap32((prod_re + 32768) >>> 16);
        im[point1] = wrap32((prod_im + 32768) >>> 16);
      end
    end
    for (int frequency = 0; frequency < 64; frequency++) begin
      result[frequency][63:32] = re[bitrev6(frequency)][31:0];
      result[frequency][31:0] = im[bitrev6(frequency)][31:0];
    end
    return result;
  endfunction

  // Check the model against a floating-point transform
  function automatic int model_error(pencil_t samples, bit inverse);
    pencil_t result;
    int errors;
    errors = 0;
    result = transform(samples, inverse, 1'b1);
    for (int frequency = 0; frequency < 64; frequency++) begin
      real acc_re;
      real acc_im;
      real angle;
      acc_re = 0.0;
      acc_im = 0.0;
      for (int point = 0; point < 64; point++) begin
        real x_re;
        real x_im;
        x_re = real'(signed'(samples[point][63:32]));
        x_im = real'(signed'(samples[point][31:0]));
        angle = 2.0 * 3.14159265358979323846 * ((point * frequency) % 64) / 64.0;
        if (!inverse) begin
          angle = -angle;
        end
        acc_re += x_re * $cos(angle) - x_im * $sin(angle);
        acc_im += x_re * $sin(angle) + x_im * $cos(angle);
      end
      acc_re = acc_re / 64.0;
      acc_im = acc_im / 64.0;
      if ((acc_re - real'(signed'(result[frequency][63:32])) > 131072.0) ||
          (real'(signed'(result[frequency][63:32])) - acc_re > 131072.0) ||
          (acc_im - real'(signed'(result[frequency][31:0])) > 131072.0) ||
          (real'(signed'(result[frequency][31:0])) - acc_im > 131072.0)) begin
        errors++;
      end
    end
    return errors;
  endfunction

  // Pencil data and settings, by pass and slot
  pencil_t input_data [PASSES][8];
  pencil_t expected [PASSES][8];
  bit      pencil_inverse [PASSES][8];
  bit      pencil_scale [PASSES][8];
  bit      pencil_runs [PASSES][8];
  int      results_seen [PASSES][8];
  bit      seen [PASSES][8][64];
  int      failures = 0;
  int      results_checked = 0;

  function automatic logic [63:0] random_sample(int magnitude_bits);
    int re;
    int im;
    re = $urandom;
    im = $urandom;
    re = re >>> (32 - magnitude_bits);
    im = im >>> (32 - magnitude_bits);
    return {re, im};
  endfunction

  initial begin
    void'($urandom(7));
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int slot = 0; slot < 8; slot++) begin
        pencil_inverse[pass][slot] = (slot % 3 == pass % 3);
        pencil_scale[pass][slot] = (slot != 5);
        pencil_runs[pass][slot] = !(pass == SKIPPED_PASS && slot == SKIPPED_SLOT);
        for (int point = 0; point < 64; point++) begin
          input_data[pass][slot][point] = random_sample(pencil_scale[pass][slot] ? 31 : 24);
        end
        if (pass == 0 && slot == 2) begin
          for (int point = 0; point < 64; point++) begin
            input_data[pass][slot][point] = (point == 0) ? 64'h4000_0000_0000_0000 : 64'd0;
          end
        end
        expected[pass][slot] = transform(input_data[pass][slot], pencil_inverse[pass][slot],
                                         pencil_scale[pass][slot]);
      end
    end

    // Spoil one expected sample on request, to see the check fail
    if ($test$plusargs("spoil_expected")) begin
      expected[0][4][9] = expected[0][4][9] ^ 64'd1;
      $display("expected sample of pass 0 slot 4 index 9 spoiled on request");
    end
  end

  // Tag of a pass as seen on the result port
  function automatic int pass_tag(int pass);
    return pass + 1;
  endfunction

  // Home pair of a pencil, 0 for A and 1 for B
  function automatic bit home_pair(int pass, int slot);
    return 1'((pass + slot) % 2);
  endfunction

  // Landing requests, presented by one driver only while land_ready is 1 and
  // never in two consecutive cycles. Inputs change on the falling edge to keep
  // the bench free of races with the engine's registers.
  typedef struct {
    bit           pair;
    int           slot;
    int           index;
    logic [127:0] data;
    bit           next_at_once;
  } landing_t;

  landing_t landing_queue [$];
  int       landings_presented = 0;
  int       landings_queued = 0;
  bit       unready_done = 1'b0;
  bit       landed [PASSES][8];

  // The last write of pencil 0 of passes 4 and 5 is held back and presented
  // a set number of cycles before the slot start of that pencil: one before
  // the restart, when the engines are idle, and two before the pass boundary,
  // when Y's last pencil reads the same pair and makes the write wait a
  // cycle. Either way the write is accepted before the slot start and must
  // be performed before the pencil's first read. The bad input late_landing
  // presents the first one two cycles after the restart instead.
  landing_t held_write [PASSES];
  bit       held_pending [PASSES];
  int       held_lead [PASSES];
  int       release_cycle [PASSES];
  int       held_presented = 0;
  int       held_on_port = -1;

  initial begin
    for (int pass = 0; pass < PASSES; pass++) begin
      held_pending[pass] = 1'b0;
      held_lead[pass] = 0;
      release_cycle[pass] = -1;
    end
    held_lead[RESTART_PASS] = $test$plusargs("late_landing") ? -2 : 1;
    held_lead[RESTART_PASS + 1] = 2;
  end

  function automatic int held_release_near();
    for (int pass = 0; pass < PASSES; pass++) begin
      if (held_pending[pass] && release_cycle[pass] >= cycle && release_cycle[pass] <= cycle + 20) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic queue_landing(bit pair, int slot, int index, logic [127:0] data, bit next_at_once);
    landing_t request;
    request.pair = pair;
    request.slot = slot;
    request.index = index;
    request.data = data;
    request.next_at_once = next_at_once;
    landing_queue.push_back(request);
    landings_queued++;
  endtask

  initial begin : landing_driver
    landing_t request;
    bit       at_once;
    int       held_pass;
    at_once = 1'b0;
    forever begin
      if (!at_once) begin
        @(negedge clk_core);
      end

      // Present a held write in its own cycle, and keep the queue back for
      // a while before it, so that land_ready is 1 then
      held_pass = -1;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (held_pending[pass] && release_cycle[pass] == cycle) begin
          held_pass = pass;
        end
      end
      if (held_pass >= 0) begin
        if (!land_ready) begin
          $display("FAIL: [%0t] land_ready low when the held write of pass %0d is due", $time, held_pass);
          failures++;
        end
        request = held_write[held_pass];
        held_pending[held_pass] = 1'b0;
        held_on_port = held_pass;
        landed[held_pass][0] = 1'b1;
        $display("[%0t] pass %0d slot 0 landed in pair %s by its held write", $time, held_pass,
                 request.pair ? "B" : "A");
      end else if (held_release_near()) begin
        at_once = 1'b0;
        continue;
      end else if (landing_queue.size() != 0 && (land_ready || at_once)) begin
        request = landing_queue.pop_front();
      end else if (landing_queue.size() != 0 && landings_presented > 300 && !unready_done &&
                   $test$plusargs("land_unready")) begin
        request = landing_queue.pop_front();
        unready_done = 1'b1;
        $display("[%0t] landing write while land_ready is low, on request", $time);
      end else begin
        at_once = 1'b0;
        continue;
      end
      land_valid <= 1'b1;
      land_pair <= request.pair;
      land_slot <= 3'(request.slot);
      land_index <= 6'(request.index);
      land_data <= request.data;
      @(negedge clk_core);
      if (held_pass >= 0) begin
        held_presented++;
        held_on_port = -1;
      end else begin
        landings_presented++;
      end
      at_once = request.next_at_once;
      if (!at_once) begin
        land_valid <= 1'b0;
        repeat ($urandom_range(0, 3)) @(negedge clk_core);
      end
    end
  end

  // Land pencils in pass and slot order, each as soon as its home rows are
  // free. Rows are taken from the first landing write until the engine frees
  // them after the pencil's last read in stage 4.
  int occupant [2][8];
  int started_pass [8];
  int started_number [8];
  int freed_count = 0;

  task automatic land_pencil(int pass, int slot);
    bit pair;
    bit held;
    pair = home_pair(pass, slot);
    held = (held_lead[pass] != 0 && slot == 0);
    for (int point = 0; point < 64; point += 2) begin
      if (held && point == 62) begin
        held_write[pass].pair = pair;
        held_write[pass].slot = slot;
        held_write[pass].index = point;
        held_write[pass].data = {input_data[pass][slot][point+1], input_data[pass][slot][point]};
        held_write[pass].next_at_once = 1'b0;
        held_pending[pass] = 1'b1;
      end else begin
        queue_landing(pair, slot, point, {input_data[pass][slot][point+1], input_data[pass][slot][point]},
                      pass == 0 && slot == 3 && point == 10 && $test$plusargs("close_landing"));
      end
    end
    wait (landings_presented == landings_queued);
  endtask

  initial begin : landing
    for (int pair = 0; pair < 2; pair++) begin
      for (int slot = 0; slot < 8; slot++) begin
        occupant[pair][slot] = -1;
      end
    end
    wait (out_of_reset);
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (pencil_runs[pass][slot]) begin
          wait (occupant[home_pair(pass, slot)][slot] < 0);
          occupant[home_pair(pass, slot)][slot] = pass;
          land_pencil(pass, slot);
          if (held_pending[pass] && slot == 0) begin
            $display("[%0t] pass %0d slot %0d landed in pair %s but for its held write", $time, pass, slot,
                     home_pair(pass, slot) ? "B" : "A");
          end else begin
            landed[pass][slot] = 1'b1;
            $display("[%0t] pass %0d slot %0d landed in pair %s", $time, pass, slot,
                     home_pair(pass, slot) ? "B" : "A");
          end
        end
      end
    end
  end

  // Freed slots. The engine frees a pencil's home rows at the end of its
  // stage 4 slot, which can be just after the next slot start.
  int slots_started = 0;

  always @(negedge clk_core) begin
    if (out_of_reset && sts_freed) begin
      int pass;
      int slot;
      bit pair;
      slot = int'(sts_freed_slot);
      pass = started_pass[slot];
      if (pass < 0) begin
        $display("FAIL: [%0t] slot %0d freed with no pencil running in it", $time, slot);
        failures++;
      end else begin
        pair = home_pair(pass, slot);
        if (slots_started < started_number[slot] + 5 || slots_started > started_number[slot] + 6) begin
          $display("FAIL: [%0t] pass %0d slot %0d freed after %0d slot starts, expected %0d or %0d",
                   $time, pass, slot, slots_started, started_number[slot] + 5, started_number[slot] + 6);
          failures++;
        end
        occupant[pair][slot] = -1;
        started_pass[slot] = -1;
        freed_count++;
      end
    end
  end

  // Pass and slot of the pencil that starts stage 0 at a slot start, or a
  // pass of -1 where none does
  function automatic void pencil_at(int number, output int pass, output int slot);
    int relative;
    int first_pass;
    if (number >= PASS_RESTART) begin
      relative = number - PASS_RESTART;
      first_pass = RESTART_PASS;
    end else begin
      relative = number;
      first_pass = 0;
    end
    pass = first_pass + relative / 24;
    slot = 2 * ((relative % 24) / 6) + (relative % 6);
    if ((relative % 6) >= 2 || pass >= PASSES || (number < PASS_RESTART && pass >= RESTART_PASS)) begin
      pass = -1;
    end
  endfunction

  // Slot starts, with an even hold now and then and the two restarts
  initial begin : slots
    int pass;
    int slot;
    int hold;
    int next_start;
    int next_pass;
    int next_slot;
    int entered_stage;
    bit restart;
    for (int index = 0; index < 8; index++) begin
      started_pass[index] = -1;
    end
    repeat (2) @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n <= 1'b1;
    out_of_reset = 1'b1;
    wait (landed[0][7]);
    $display("[%0t] pass 0 landed, starting slots", $time);
    @(negedge clk_core);
    next_start = cycle;
    for (int number = 0; number < SLOT_STARTS; number++) begin
      while (cycle < next_start) begin
        @(negedge clk_core);
      end
      ctl_slot_start <= 1'b1;
      ctl_pencil_start <= 1'b0;

      // Restart the slot count on idle engines
      restart = (number == IDLE_RESTART || number == PASS_RESTART);
      if (restart) begin
        entered_stage = (dut.u_schedule.x_stage == 3'd5) ? 0 : int'(dut.u_schedule.x_stage) + 1;
        $display("[%0t] slot start %0d restarts the slot count where X would have entered stage %0d, sts_busy %b",
                 $time, number, entered_stage, sts_busy);
        if (sts_busy) begin
          $display("FAIL: engines busy at the restart");
          failures++;
        end
        if (number == PASS_RESTART && entered_stage != 3) begin
          $display("FAIL: restart with a pencil not where X would have entered stage 3");
          failures++;
        end
        if (number == PASS_RESTART && $test$plusargs("skip_restart")) begin
          restart = 1'b0;
          $display("[%0t] restart left out on request", $time);
        end
      end
      if (number == 40 && ($test$plusargs("restart_busy") || $test$plusargs("restart_in_flight"))) begin
        restart = 1'b1;
        $display("[%0t] slot count restarted in the middle of pass 1 on request", $time);
      end
      if (number == 40 && $test$plusargs("restart_in_flight")) begin
        force dut.sts_busy = 1'b0;
        $display("[%0t] sts_busy shown as 0 at that restart on request", $time);
      end
      ctl_restart <= restart;

      // Start the pencil whose stage 0 slot this is
      pencil_at(number, pass, slot);
      if (pass >= 0 && pencil_runs[pass][slot]) begin
        if (!landed[pass][slot]) begin
          $display("FAIL: pass %0d slot %0d not landed in time", pass, slot);
          failures++;
        end
        ctl_pencil_start <= 1'b1;
        ctl_slot <= 3'(slot);
        ctl_inverse <= pencil_inverse[pass][slot];
        ctl_scale <= pencil_scale[pass][slot];
        ctl_tag <= 3'(pass_tag(pass));
        ctl_pair <= home_pair(pass, slot);
        started_pass[slot] = pass;
        started_number[slot] = number;
        if (number == 7 && $test$plusargs("pair_clash")) begin
          ctl_pair <= !home_pair(pass, slot);
          $display("[%0t] pencil start in the home pair of the other stream, on request", $time);
        end
        $display("[%0t] slot start %0d: pass %0d pencil in slot %0d starts on stream %s in pair %s",
                 $time, number, pass, slot, (slot % 2) == 0 ? "X" : "Y",
                 home_pair(pass, slot) ? "B" : "A");
      end
      if (number == 2 && $test$plusargs("misplaced_start")) begin
        ctl_pencil_start <= 1'b1;
        $display("[%0t] pencil start in a stage 2 slot on request", $time);
      end

      // Plan the next slot start, and the release of a held landing write
      // for it
      hold = (number % 5 == 3) ? 2 * (number % 4) : 0;
      if (number == 10 && $test$plusargs("odd_hold")) begin
        hold = 1;
        $display("[%0t] holding slot start 11 by an odd number of cycles on request", $time);
      end
      next_start = cycle + 64 + hold;
      if (number + 1 == PASS_RESTART) begin
        next_start = cycle + RESTART_GAP;
      end
      pencil_at(number + 1, next_pass, next_slot);
      if (next_pass >= 0 && next_slot == 0 && held_lead[next_pass] != 0) begin
        release_cycle[next_pass] = next_start - held_lead[next_pass];
      end

      @(negedge clk_core);
      ctl_slot_start <= 1'b0;
      ctl_restart <= 1'b0;
      ctl_pencil_start <= 1'b0;
      slots_started++;
      if (number == 40 && $test$plusargs("restart_in_flight")) begin
        release dut.sts_busy;
      end
    end
    $display("[%0t] all %0d slot starts issued", $time, SLOT_STARTS);
  end

  // Land into the rows of a running pencil on request. Pencil 2 of pass 1
  // starts with slot start 30.
  initial begin : land_running
    landing_t request;
    if ($test$plusargs("land_running")) begin
      wait (slots_started == 31);
      request.pair = home_pair(1, 2);
      request.slot = 2;
      request.index = 0;
      request.data = '0;
      request.next_at_once = 1'b0;
      landing_queue.push_front(request);
      landings_queued++;
      $display("[%0t] landing into the rows of running pass 1 slot 2 on request", $time);
    end
  end

  // Break the engine on request: take landing writes whatever the streams do,
  // free pencil 2 of pass 1 two slots early, while pass 3 waits to land in its
  // rows, keep the held write of the restart pencil from the banks until its
  // pencil reads, or stop taking landing writes for a while
  initial begin : break_landing
    if ($test$plusargs("land_busy")) begin
      wait (slots_started == 1);
      force dut.u_banks.land_blocked = 1'b0;
      $display("[%0t] landing writes taken in busy cycles, on request", $time);
    end
    if ($test$plusargs("early_freed")) begin
      wait (slots_started == 33);
      @(negedge clk_core);
      #0.2;
      force dut.sts_freed = 1'b1;
      force dut.sts_freed_slot = 3'd2;
      $display("[%0t] slot 2 reported freed in stage 3, on request", $time);
      @(negedge clk_core);
      #0.2;
      release dut.sts_freed;
      release dut.sts_freed_slot;
    end
    if ($test$plusargs("held_stuck")) begin
      wait (held_on_port == RESTART_PASS);
      @(negedge clk_core);
      force dut.u_banks.land_blocked = 1'b1;
      $display("[%0t] held write of pass %0d kept from the banks for 6 cycles, on request", $time, RESTART_PASS);
      repeat (6) @(negedge clk_core);
      release dut.u_banks.land_blocked;
    end
    if ($test$plusargs("stall_landing")) begin
      wait (slots_started == 3);
      force dut.u_banks.land_blocked = 1'b1;
      $display("[%0t] landing writes stopped for 16 cycles, on request", $time);
      repeat (16) @(negedge clk_core);
      release dut.u_banks.land_blocked;
    end
  end

  // Measure how long each accepted landing write waits, from land_ready. A
  // write accepted at one edge shows its first wait in land_ready two edges
  // later. Count the cycles in which a stream read and a stream write held a
  // write back, and the waits of two cycles or more, which only the slot
  // boundaries after stages 1 and 3 give.
  int accept_age = 0;
  int wait_cycles = 0;
  int longest_wait = 0;
  int long_waits = 0;
  int waits [11];
  int blocked_by_read = 0;
  int blocked_by_write = 0;
  bit measuring = 1'b0;

  always @(posedge clk_core) begin
    if (measuring) begin
      if (accept_age >= 2) begin
        if (!land_ready) begin
          wait_cycles++;
        end else begin
          measuring = 1'b0;
          waits[wait_cycles > 10 ? 10 : wait_cycles]++;
          if (wait_cycles >= 2) begin
            long_waits++;
          end
          if (wait_cycles > longest_wait) begin
            longest_wait = wait_cycles;
          end
        end
      end
      accept_age++;
    end
    if (out_of_reset && land_valid) begin
      measuring = 1'b1;
      accept_age = 1;
      wait_cycles = 0;
    end
    if (out_of_reset && dut.u_banks.land_valid) begin
      if (dut.u_banks.land_pair ? dut.u_banks.pair_read[2] : dut.u_banks.pair_read[0]) begin
        blocked_by_read++;
      end
      if (dut.u_banks.land_pair ? dut.u_banks.pair_write[2] : dut.u_banks.pair_write[0]) begin
        blocked_by_write++;
      end
    end
  end

  // Follow each held write from the edge that accepts it to the edge at
  // which its pencil first reads slot 0 of the pair, and require that the
  // write reached the banks at an earlier edge
  int held_watch = -1;
  int held_age = 0;
  int held_performed_age = -1;
  int held_followed = 0;

  always @(posedge clk_core) begin
    if (held_watch >= 0) begin
      held_age++;
      if (dut.u_banks.land_done && dut.u_banks.land_slot == 3'd0 && held_performed_age < 0) begin
        held_performed_age = held_age;
      end
      if (dut.u_banks.pair_read[home_pair(held_watch, 0) ? 2 : 0] && dut.u_banks.read_token.slot == 3'd0) begin
        $display("[%0t] held write of pass %0d, accepted %0d cycles before its slot start: performed %0d and first read %0d cycles after it was accepted",
                 $time, held_watch, held_lead[held_watch], held_performed_age, held_age);
        if (held_performed_age < 0 || held_performed_age >= held_age) begin
          $display("FAIL: held write of pass %0d performed after its pencil's first read", held_watch);
          failures++;
        end
        held_followed++;
        held_watch = -1;
      end
    end
    if (out_of_reset && land_valid && held_on_port >= 0) begin
      held_watch = held_on_port;
      held_age = 0;
      held_performed_age = -1;
    end
  end

  // Check that the control outputs are known from the second cycle after reset
  int cycles_out_of_reset = 0;

  always @(posedge clk_core) begin
    cycles_out_of_reset <= out_of_reset ? cycles_out_of_reset + 1 : 0;
    if (cycles_out_of_reset >= 2) begin
      if ($isunknown({res_valid, sts_busy, sts_freed, land_ready}) ||
          (res_valid && $isunknown({res_slot, res_index, res_tag})) ||
          (sts_freed && $isunknown(sts_freed_slot))) begin
        failures++;
        if (failures < 20) begin
          $display("FAIL: [%0t] unknown control output: res_valid %b sts_busy %b sts_freed %b land_ready %b",
                   $time, res_valid, sts_busy, sts_freed, land_ready);
        end
      end
    end
  end

  // Compare every result with the model
  always @(posedge clk_core) begin
    if (out_of_reset && res_valid) begin
      int pass;
      pass = int'(res_tag) - 1;
      if (pass < 0 || pass >= PASSES) begin
        $display("FAIL: result with unknown tag %0d", res_tag);
        failures++;
      end else if (seen[pass][res_slot][res_index]) begin
        $display("FAIL: pass %0d slot %0d index %0d delivered twice", pass, res_slot, res_index);
        failures++;
      end else begin
        seen[pass][res_slot][res_index] = 1'b1;
        results_seen[pass][res_slot]++;
        results_checked++;
        if (res_data !== expected[pass][res_slot][res_index]) begin
          failures++;
          if (failures < 20) begin
            $display("FAIL: pass %0d slot %0d index %0d: got %h expected %h", pass, res_slot,
                     res_index, res_data, expected[pass][res_slot][res_index]);
          end
        end
        if (results_seen[pass][res_slot] == 64) begin
          $display("[%0t] pass %0d slot %0d: 64 results checked", $time, pass, res_slot);
        end
      end
    end
  end

  // Finish and report
  initial begin : finish
    int model_errors;
    model_errors = 0;
    #1;
    model_errors += model_error(input_data[0][0], 1'b0);
    model_errors += model_error(input_data[0][1], 1'b1);
    model_errors += model_error(input_data[0][2], 1'b0);
    $display("model against floating point: %0d points out of tolerance", model_errors);
    if (model_errors != 0) begin
      failures++;
    end
    wait (slots_started == SLOT_STARTS);
    repeat (100) @(posedge clk_core);
    if (sts_busy) begin
      $display("FAIL: engine still busy after the last pencil");
      failures++;
    end
    if (!land_ready || landing_queue.size() != 0 || landings_presented != landings_queued ||
        held_presented != 2) begin
      $display("FAIL: landing not drained: land_ready %b, %0d of %0d writes and %0d of 2 held writes presented",
               land_ready, landings_presented, landings_queued, held_presented);
      failures++;
    end
    if (held_followed != 2) begin
      $display("FAIL: %0d of 2 held writes followed to their pencil's first read", held_followed);
      failures++;
    end
    if (freed_count != 8 * PASSES - 1) begin
      $display("FAIL: %0d pencils freed, expected %0d", freed_count, 8 * PASSES - 1);
      failures++;
    end

    // Report the landing waits and require both kinds of stream access and a
    // slot boundary among them
    $display("landing writes: %0d presented, waits of 0 to 10 cycles: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             landings_presented, waits[0], waits[1], waits[2], waits[3], waits[4], waits[5],
             waits[6], waits[7], waits[8], waits[9], waits[10]);
    $display("landing held by a stream read in %0d cycles and by a stream write in %0d, longest wait %0d",
             blocked_by_read, blocked_by_write, longest_wait);
    if (blocked_by_read == 0 || blocked_by_write == 0 || long_waits == 0) begin
      $display("FAIL: landing handshake not exercised on both parities and across a slot boundary");
      failures++;
    end
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (results_seen[pass][slot] != (pencil_runs[pass][slot] ? 64 : 0)) begin
          $display("FAIL: pass %0d slot %0d gave %0d results", pass, slot, results_seen[pass][slot]);
          failures++;
        end
      end
    end
    $display("%0d results checked, %0d failures", results_checked, failures);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL");
    end
  end

  // Stop a hung run
  initial begin : watchdog
    #30000;
    $fatal(1, "FAIL: watchdog expired");
  end

endmodule
