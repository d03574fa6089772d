// Sustained workload probe

`timescale 1ns/1ps

module workload_probe;

  masvingo_fft_tb bench_top ();

  localparam int PASS_CYCLES = 1536;
  localparam int STEADY_FROM = 3;

  bit         slots_verbose = 1'b0;
  longint     cycle = 0;
  int         errors = 0;
  int         staging_rows;
  int         hold_cycles = 0;
  logic [7:0] landed_last = '0;

  // Figures since the last pass start
  int         passes = 0;
  longint     last_start = -1;
  int         first_rows = -1;
  int         empty_slots = 0;
  int         held_slots = 0;
  int         out_busy = 0;
  int         out_idle_waiting = 0;
  int         in_busy = 0;
  int         rx_engine_stalls = 0;
  int         rx_slot_waits = 0;

  initial begin
    slots_verbose = $test$plusargs("probe_slots");
  end

  // Count the rows waiting in staging
  always_comb begin
    staging_rows = 0;
    for (int row = 0; row < 256; row++) begin
      staging_rows += int'(bench_top.dut.u_out_path.pending[row]);
    end
  end

  always @(posedge bench_top.clk_core) begin
    cycle++;

    if (bench_top.dut.core_rst_n) begin
      // Log each slot start in which a stream reaches stage 0
      if (bench_top.dut.u_pass_ctl.due && !bench_top.dut.u_pass_ctl.go) begin
        hold_cycles++;
      end
      if (bench_top.dut.u_pass_ctl.go && bench_top.dut.u_pass_ctl.run) begin
        if (bench_top.dut.u_pass_ctl.slot_phase <= 3'd1) begin
          if (!(bench_top.dut.u_pass_ctl.x_start || bench_top.dut.u_pass_ctl.y_start)) begin
            empty_slots++;
          end
          if (slots_verbose) begin
            $display("probe %0d: %s slot start, %s, next %0d.%0d, landed %08b, landing tag %0d, busy %0d, quarters free %04b, held %0d, staged %0d",
                     cycle, bench_top.dut.u_pass_ctl.slot_phase == 3'd0 ? "X" : "Y",
                     (bench_top.dut.u_pass_ctl.x_start || bench_top.dut.u_pass_ctl.y_start) ? "pencil" : "no pencil",
                     bench_top.dut.u_pass_ctl.order_tag, bench_top.dut.u_pass_ctl.order_slot,
                     bench_top.dut.u_pass_ctl.landed,
                     bench_top.dut.u_pass_ctl.base_tag[3*bench_top.dut.u_pass_ctl.order_slot +: 3],
                     bench_top.dut.u_pass_ctl.engines_busy, bench_top.dut.u_pass_ctl.quarter_empty,
                     hold_cycles, staging_rows);
          end
        end
        if (hold_cycles > 0) begin
          held_slots++;
        end
        hold_cycles = 0;
      end

      // Log landings and frees
      for (int slot = 0; slot < 8; slot++) begin
        if (slots_verbose && bench_top.dut.u_rx_steer.landed_q[slot] && !landed_last[slot]) begin
          $display("probe %0d: slot %0d landed tag %0d in pair %0d", cycle, slot, bench_top.dut.u_rx_steer.base_tag_q[slot], bench_top.dut.u_rx_steer.base_pair_q[slot]);
        end
        if (slots_verbose && bench_top.dut.u_rx_steer.freed_hit[slot]) begin
          $display("probe %0d: slot %0d freed from tag %0d", cycle, slot, bench_top.dut.u_rx_steer.base_tag_q[slot]);
        end
      end
      landed_last = bench_top.dut.u_rx_steer.landed_q;

      // Count output link cycles, and idle ones with a packet ready or staged
      if (bench_top.net_out_valid) begin
        out_busy++;
      end else if (bench_top.dut.u_net_tx.flits_left == 2'd0 && (bench_top.dut.op_valid || staging_rows > 0)) begin
        out_idle_waiting++;
      end

      // Count input link cycles and packets that the receive path holds back
      if (bench_top.net_in_valid) begin
        in_busy++;
      end
      for (int vc = 0; vc < 3; vc++) begin
        if (bench_top.dut.u_rx_steer.complete[vc] && !bench_top.dut.u_rx_steer.grant[vc]) begin
          if (bench_top.dut.u_rx_steer.verdict[vc] == 3'd0) begin
            rx_slot_waits++;
          end else begin
            rx_engine_stalls++;
          end
        end
      end

      // Report and check each pass start
      if (bench_top.dut.u_pass_ctl.pass_first) begin
        passes++;
        if (last_start < 0) begin
          $display("probe: pass  tag  interval  staged  out busy  out idle  in busy  rx stalls  rx waits  empty slots  held slots");
        end else begin
          $display("probe: %4d  %3d  %8d  %6d  %8d  %8d  %7d  %9d  %8d  %11d  %10d",
                   passes - 1, bench_top.dut.u_pass_ctl.pass_first_tag, cycle - last_start, staging_rows,
                   out_busy, out_idle_waiting, in_busy, rx_engine_stalls, rx_slot_waits, empty_slots, held_slots);
        end
        if (passes > STEADY_FROM) begin
          if (first_rows < 0) begin
            first_rows = staging_rows;
          end
          if (cycle - last_start != PASS_CYCLES) begin
            $display("ERROR: pass %0d started %0d cycles after the one before", passes - 1, cycle - last_start);
            errors++;
          end
          if (rx_engine_stalls != 0 || out_idle_waiting != 0 || in_busy != out_busy) begin
            $display("ERROR: pass %0d lost link cycles: %0d receive stalls, %0d output idle with work, %0d in and %0d out",
                     passes - 1, rx_engine_stalls, out_idle_waiting, in_busy, out_busy);
            errors++;
          end
          if (staging_rows != first_rows) begin
            $display("ERROR: pass %0d starts with %0d staged rows, the steady state had %0d",
                     passes - 1, staging_rows, first_rows);
            errors++;
          end
        end
        last_start = cycle;
        empty_slots = 0;
        held_slots = 0;
        out_busy = 0;
        out_idle_waiting = 0;
        in_busy = 0;
        rx_engine_stalls = 0;
        rx_slot_waits = 0;
      end
    end
  end

  // Give the verdict when the bench ends
  final begin
    if (passes <= STEADY_FROM + 1) begin
      $display("FAIL workload_probe: only %0d pass starts seen", passes);
    end else if (errors == 0) begin
      $display("PASS workload_probe: %0d steady passes of %0d cycles with no link cycle lost", passes - STEADY_FROM - 1, PASS_CYCLES);
    end else begin
      $display("FAIL workload_probe: %0d errors", errors);
    end
  end

endmodule
