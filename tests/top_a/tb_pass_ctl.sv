// Pass control smoke test

`timescale 1ns / 1ps

module tb_pass_ctl;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic        run = 1'b0;
  logic [7:0]  pass_inverse = 8'b0000_0010;
  logic [7:0]  pass_scale = 8'b0000_0011;
  logic [7:0]  pass_last = 8'b0000_0010;
  logic [23:0] pass_next;
  logic [7:0]  landed;
  logic [7:0]  arrived = '0;
  logic [7:0]  withheld = '0;
  logic [23:0] base_tag = '0;
  logic [7:0]  base_pair = 8'hAA;
  logic        eng_busy;
  logic [3:0]  quarter_empty = 4'hF;

  logic        ctl_slot_start;
  logic        ctl_restart;
  logic        ctl_pencil_start;
  logic [2:0]  ctl_slot;
  logic        ctl_inverse;
  logic        ctl_scale;
  logic [2:0]  ctl_tag;
  logic        ctl_pair;
  logic        pass_first;
  logic [2:0]  pass_first_tag;
  logic        last_pass_start;
  logic        busy;
  logic [2:0]  running_tag;
  logic [15:0] pass_count;
  logic [15:0] dim_cycles;

  pass_ctl u_pass_ctl (
    .clk_core         (clk),
    .rst_n            (rst_n),
    .run              (run),
    .pass_inverse     (pass_inverse),
    .pass_scale       (pass_scale),
    .pass_last        (pass_last),
    .pass_next        (pass_next),
    .landed           (landed),
    .base_tag         (base_tag),
    .base_pair        (base_pair),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_restart      (ctl_restart),
    .ctl_pencil_start (ctl_pencil_start),
    .ctl_slot         (ctl_slot),
    .ctl_inverse      (ctl_inverse),
    .ctl_scale        (ctl_scale),
    .ctl_tag          (ctl_tag),
    .ctl_pair         (ctl_pair),
    .eng_busy         (eng_busy),
    .quarter_empty    (quarter_empty),
    .pass_first       (pass_first),
    .pass_first_tag   (pass_first_tag),
    .last_pass_start  (last_pass_start),
    .busy             (busy),
    .running_tag      (running_tag),
    .pass_count       (pass_count),
    .dim_cycles       (dim_cycles)
  );

  assign landed = arrived & ~withheld;

  // Passes alternate between tags 0 and 1
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      pass_next[3*t +: 3] = 3'(t ^ 1);
    end
  end

  int errors = 0;
  int cycle = 0;
  int inject = 0;
  int slots = 0;
  int last_start = -1;
  int longest = 0;
  int order_slot = 0;
  int order_tag = 0;
  int pass_ordinal = -1;

  // Record of every slot start
  int start_cycle [$];
  int start_pencil [$];
  int start_tag [$];
  bit start_restart [$];
  int first_cycle [$];
  int phase = -1;
  int restarts = 0;

  // Engine and landing model. A slot is freed when its pencil's stage 4
  // ends, and its next pencil counts as landed land_delay cycles later, or,
  // with pencil 7 as the source, only once pencil 7's results are out.
  int  land_delay = 10;
  int  late_slot = -1;
  int  late_delay = 2500;
  bit  needs_seven = 1'b0;
  int  seven_end = -1;
  int  seven_delay = 60;
  int  started_at_slot [8];
  bit  in_flight [8];
  int  stage5_end [8];
  int  free_at [8];
  int  land_at [8];

  initial begin
    for (int s = 0; s < 8; s++) begin
      in_flight[s] = 1'b0;
      stage5_end[s] = -1;
      free_at[s] = -1;
      land_at[s] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A pencil keeps the engines busy until 92 cycles into its stage 5 slot
  always_comb begin
    eng_busy = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (in_flight[s] || (cycle < stage5_end[s])) begin
        eng_busy = 1'b1;
      end
    end
  end

  // Note when the engines last went idle
  int idle_from = 0;

  always @(posedge clk) begin
    if (eng_busy) begin
      idle_from <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && ctl_slot_start) begin
      if (last_start >= 0) begin
        if ((cycle - last_start < 64) || (((cycle - last_start) % 2) != 0)) begin
          $display("ERROR: slot starts %0d cycles apart", cycle - last_start);
          errors++;
        end
        if (cycle - last_start > longest) begin
          longest = cycle - last_start;
        end
      end
      last_start = cycle;
      start_cycle.push_back(cycle);
      start_pencil.push_back(ctl_pencil_start ? int'(ctl_slot) : -1);
      start_tag.push_back(int'(ctl_tag));
      start_restart.push_back(ctl_restart);
      if (pass_first) begin
        first_cycle.push_back(cycle);
      end

      // Follow the engines' slot count, which a restart sets to X's stage 0.
      // A restart must find the engines idle and X next in order, and idle
      // engines with X next must restart.
      if (!ctl_restart && (phase >= 0) && ((phase + 1) % 6 != 0) && ((order_slot % 2) == 0)
          && (cycle - idle_from >= 4) && !eng_busy) begin
        $display("ERROR: no restart at cycle %0d, the engines idle since cycle %0d and X's pencil %0d next",
                 cycle, idle_from, order_slot);
        errors++;
      end
      phase = ctl_restart ? 0 : (phase + 1) % 6;
      if (ctl_restart) begin
        restarts++;
        if (eng_busy) begin
          $display("ERROR: slot count restarted at cycle %0d with a pencil in flight", cycle);
          errors++;
        end
        if ((order_slot % 2) != 0) begin
          $display("ERROR: slot count restarted at cycle %0d with Y's pencil %0d next", cycle, order_slot);
          errors++;
        end
      end

      // Check the stream rules
      if (ctl_pencil_start) begin
        if (phase != int'(ctl_slot[0])) begin
          $display("ERROR: pencil %0d started in slot %0d, stage %0d of X", ctl_slot, slots, phase);
          errors++;
        end
        if (!landed[ctl_slot] || (base_tag[3*ctl_slot +: 3] != ctl_tag)) begin
          $display("ERROR: pencil %0d started without its landing", ctl_slot);
          errors++;
        end
        if (ctl_slot == 3'd0) begin
          pass_ordinal++;
        end
        if ((ctl_pair != base_pair[ctl_slot]) || (int'(ctl_pair) != (pass_ordinal + int'(ctl_slot)) % 2)) begin
          $display("ERROR: pencil %0d of pass %0d started with home pair %0d, it landed in %0d", ctl_slot,
                   pass_ordinal, ctl_pair, base_pair[ctl_slot]);
          errors++;
        end
        if ((int'(ctl_slot) != order_slot) || (int'(ctl_tag) != order_tag)) begin
          $display("ERROR: pencil %0d of pass %0d started, pencil %0d of pass %0d is next in order",
                   ctl_slot, ctl_tag, order_slot, order_tag);
          errors++;
        end
        order_slot = (int'(ctl_slot) + 1) % 8;
        order_tag = (ctl_slot == 3'd7) ? int'(pass_next[3*ctl_tag +: 3]) : int'(ctl_tag);
        if ((ctl_inverse != pass_inverse[ctl_tag]) || (ctl_scale != pass_scale[ctl_tag])) begin
          $display("ERROR: pencil %0d started with the wrong settings", ctl_slot);
          errors++;
        end
        in_flight[ctl_slot] = 1'b1;
        started_at_slot[ctl_slot] = slots;
      end
      if (pass_first && (!ctl_pencil_start || (ctl_slot != 3'd0) || (pass_first_tag != ctl_tag))) begin
        $display("ERROR: pass_first without pencil 0");
        errors++;
      end
      for (int s = 0; s < 8; s++) begin
        if (in_flight[s] && (slots - started_at_slot[s] == 5)) begin
          stage5_end[s] = cycle + 92;
          in_flight[s] = 1'b0;
          free_at[s] = cycle + 2;
          if (s == 7) begin
            seven_end = cycle + 92;
          end
        end
      end
      slots++;
    end
  end

  // Free a slot once stage 0 has read it, and land the next pass later
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (cycle == free_at[s]) begin
          arrived[s] <= 1'b0;
          base_tag[3*s +: 3] <= base_tag[3*s +: 3] ^ 3'd1;
          base_pair[s] <= (inject == 1) ? base_pair[s] : !base_pair[s];
          land_at[s] = cycle + ((s == late_slot) ? late_delay : land_delay);
          if (needs_seven && (s == 0)) begin
            land_at[s] = -2;
          end
        end
        if (cycle == land_at[s]) begin
          arrived[s] <= 1'b1;
        end
        if ((land_at[s] == -2) && (seven_end > 0) && (cycle == seven_end + seven_delay)) begin
          arrived[s] <= 1'b1;
          land_at[s] = -1;
        end
      end
    end
  end

  // A slot start that is due but held for landing must find the engines
  // idle. Holds for staging are left out, and the engines' busy flag is
  // taken a cycle late, as pass control takes it.
  int  since_start = 0;
  int  staging_free_for = 0;
  int  busy_holds = 0;
  bit  busy_before = 1'b0;
  int  last_starts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ctl_slot_start) begin
        since_start = 0;
      end else begin
        since_start++;
      end
      staging_free_for = (quarter_empty == 4'hF) ? staging_free_for + 1 : 0;
      if ((since_start > 66) && busy_before && (staging_free_for > 4) && run) begin
        busy_holds++;
        if (busy_holds == 1) begin
          $display("ERROR: slot start held at cycle %0d while a pencil is in flight", cycle);
          errors++;
        end
      end
      busy_before = eng_busy;
      if (last_pass_start) begin
        last_starts++;
        if (!pass_first || !pass_last[pass_first_tag]) begin
          $display("ERROR: last pass start without the first pencil of a LAST pass");
          errors++;
        end
      end else if (pass_first && pass_last[pass_first_tag]) begin
        $display("ERROR: a LAST pass started without last_pass_start");
        errors++;
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("  ok    %s", what);
    end else begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  task automatic wait_slots(input int count);
    int target;
    target = slots + count;
    while (slots < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_pencil(input int pencil);
    int seen;
    seen = slots;
    forever begin
      @(negedge clk);
      if ((slots != seen) && (start_pencil[slots - 1] == pencil)) begin
        break;
      end
      seen = slots;
    end
  endtask

  // Pencils started in the recorded slots from index first on
  function automatic string pencils(input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count; i++) begin
      if (start_pencil[i] < 0) begin
        text = {text, "-"};
      end else begin
        text = {text, $sformatf("%0d", start_pencil[i])};
      end
    end
    return text;
  endfunction

  function automatic int started(input int first, input int count);
    int total;
    total = 0;
    for (int i = first; i < first + count; i++) begin
      if (start_pencil[i] >= 0) begin
        total++;
      end
    end
    return total;
  endfunction

  initial begin
    int mark;
    int gap;

    if ($value$plusargs("inject=%d", inject)) begin
      $display("tb_pass_ctl: fault injection %0d", inject);
    end
    if (inject == 2) begin
      force u_pass_ctl.engines_busy = 1'b0;
    end
    if (inject == 3) begin
      force u_pass_ctl.restart = 1'b0;
    end

    $display("tb_pass_ctl: reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // No slot starts without RUN and a landed pencil 0
    $display("tb_pass_ctl: hold before RUN and landing");
    repeat (300) @(negedge clk);
    check(slots == 0, $sformatf("%0d slot starts before RUN", slots));
    run = 1'b1;
    repeat (300) @(negedge clk);
    check(slots == 0, $sformatf("%0d slot starts before pencil 0 landed", slots));

    // Land the whole first pass and run two passes back to back
    $display("tb_pass_ctl: two passes with every pencil landed in time");
    arrived = 8'hFF;
    wait_slots(50);
    check(pencils(0, 24) == "01----23----45----67----", $sformatf("pencil order %s", pencils(0, 24)));
    check(pencils(24, 24) == "01----23----45----67----", $sformatf("pencil order %s", pencils(24, 24)));
    check(start_tag[24] == 1, $sformatf("second pass runs tag %0d", start_tag[24]));
    check(first_cycle.size() >= 3, $sformatf("%0d pass starts", first_cycle.size()));
    check(first_cycle[1] - first_cycle[0] == 1536, $sformatf("pass starts %0d cycles apart", first_cycle[1] - first_cycle[0]));
    check(longest == 64, $sformatf("longest slot %0d cycles", longest));
    check(dim_cycles == 16'd1536, $sformatf("DIM_CYCLES %0d", dim_cycles));
    check(pass_count == 16'(first_cycle.size()), $sformatf("PASS_COUNT %0d", pass_count));
    check(busy == 1'b1, "BUSY while pencils run");
    check(last_starts == (first_cycle.size() / 2), $sformatf("%0d last pass starts for %0d passes, every second with LAST",
                                                              last_starts, first_cycle.size()));

    // A pencil that lands late while the engines are busy: its turn is
    // skipped, and once the engines are idle the slot count restarts at X's
    // stage 0 and holds until the pencil lands
    $display("tb_pass_ctl: late pencil 2 with the engines busy, then a restart on idle engines");
    wait_pencil(0);
    withheld[2] = 1'b1;
    mark = slots;
    repeat (64 * 12) @(negedge clk);
    check(slots == mark + 7, $sformatf("%0d slot starts before the hold, 7 expected", slots - mark));
    withheld[2] = 1'b0;
    gap = cycle;
    wait_slots(2);
    check(pencils(mark - 1, 10) == "01------23", $sformatf("pencil order %s", pencils(mark - 1, 10)));
    check(start_restart[mark + 7] && !start_restart[mark + 8], "the slot of pencil 2 restarted the count");
    check(start_cycle[mark + 7] - gap <= 6, $sformatf("pencil 2 started %0d cycles after it landed",
                                                         start_cycle[mark + 7] - gap));

    // Pencil 3 lands late: stream X must not start pencil 4 ahead of it, and
    // no restart is made for Y
    $display("tb_pass_ctl: late pencil 3 stalls stream X in pencil order");
    wait_pencil(0);
    withheld[3] = 1'b1;
    mark = slots;
    wait_slots(8);
    withheld[3] = 1'b0;
    wait_slots(12);
    check(pencils(mark - 1, 20) == "01----2------3----45", $sformatf("pencil order %s", pencils(mark - 1, 20)));

    // Pencil 0 of the next pass lands late: one slot start skips it while
    // the engines are busy, the next restarts the count and holds
    $display("tb_pass_ctl: pencil 0 late, first with the engines busy, then idle");
    @(posedge pass_first);
    @(negedge clk);
    late_slot = 0;
    mark = slots + 24;
    @(posedge pass_first);
    wait_slots(2);
    late_slot = -1;
    check(pencils(mark, 4) == "--01", $sformatf("pencil order %s", pencils(mark, 4)));
    check(start_restart[mark + 2], "the slot of pencil 0 restarted the count");
    gap = start_cycle[mark + 2] - start_cycle[mark + 1];
    check(gap > 64 && (gap % 2) == 0, $sformatf("slot start held for %0d cycles", gap));
    check(dim_cycles == 16'(first_cycle[first_cycle.size() - 1] - first_cycle[first_cycle.size() - 2]),
          $sformatf("DIM_CYCLES %0d after the hold", dim_cycles));

    // Pencil 0 of the next pass needs the results of pencil 7, as with a
    // spreading map: the engines must not be held while pencil 7 is in
    // flight, and pencil 0 starts as soon as it lands after them
    $display("tb_pass_ctl: pencil 0 of the next pass needs pencil 7's results");
    @(posedge pass_first);
    @(negedge clk);
    needs_seven = 1'b1;
    seven_end = -1;
    mark = slots + 24;
    @(posedge pass_first);
    needs_seven = 1'b0;
    wait_slots(2);
    check(pencils(mark, 4) == "--01", $sformatf("pencil order %s", pencils(mark, 4)));
    check(seven_end > 0 && start_cycle[mark + 2] >= seven_end + seven_delay,
          $sformatf("pencil 0 started %0d cycles after pencil 7's results", start_cycle[mark + 2] - seven_end));
    check(start_cycle[mark + 2] <= seven_end + seven_delay + 6,
          $sformatf("pencil 0 started %0d cycles after it landed", start_cycle[mark + 2] - seven_end - seven_delay));
    check(busy_holds == 0, "no slot start held while a pencil was in flight");

    // Staging quarter still in use before a stage 5 slot
    $display("tb_pass_ctl: staging quarter hold");
    wait_pencil(0);
    quarter_empty = 4'hE;
    mark = slots;
    repeat (64 * 5 + 300) @(negedge clk);
    check(slots == mark + 4, $sformatf("%0d slots ran while the quarter was in use", slots - mark));
    @(negedge clk);
    quarter_empty = 4'hF;
    wait_slots(2);
    gap = start_cycle[mark + 4] - start_cycle[mark + 3];
    check(gap > 64 && (gap % 2) == 0, $sformatf("slot start held for %0d cycles", gap));

    // RUN cleared: pencils in flight finish, then the block holds
    $display("tb_pass_ctl: RUN cleared");
    run = 1'b0;
    mark = slots;
    repeat (64 * 20) @(negedge clk);
    check(started(mark, slots - mark) == 0, $sformatf("no pencil after RUN cleared (%s)", pencils(mark, slots - mark)));
    check(eng_busy == 1'b0, "engines idle");
    mark = slots;
    repeat (500) @(negedge clk);
    check(slots == mark, "slot starts hold with RUN cleared and the engines idle");
    check(busy == 1'b0, "BUSY clear");
    check(busy_holds == 0, $sformatf("%0d cycles held for landing with a pencil in flight", busy_holds));

    if (errors == 0) begin
      $display("PASS tb_pass_ctl");
    end else begin
      $display("FAIL tb_pass_ctl: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL tb_pass_ctl: time-out");
    $finish;
  end

endmodule
