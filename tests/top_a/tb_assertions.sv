// Top assertions against broken rules

`timescale 1ns/1ps

module tb_assertions;

  logic         clk_core = 1'b0;
  logic         clk_grid = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_grid_n = 1'b0;
  logic [3:0]   net_out_credit = '0;
  wire  [3:0]   net_in_credit;
  wire          net_out_valid;
  wire          net_out_head;
  wire  [1:0]   net_out_vc;
  wire  [127:0] net_out_flit;
  wire          grid_in_ready;
  wire          grid_out_valid;
  wire  [127:0] grid_out_data;
  wire  [5:0]   scan_out;

  masvingo_fft dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_grid       (clk_grid),
    .rst_grid_n     (rst_grid_n),
    .net_in_valid   (1'b0),
    .net_in_head    (1'b0),
    .net_in_vc      (2'd0),
    .net_in_flit    (128'd0),
    .net_in_credit  (net_in_credit),
    .net_out_valid  (net_out_valid),
    .net_out_head   (net_out_head),
    .net_out_vc     (net_out_vc),
    .net_out_flit   (net_out_flit),
    .net_out_credit (net_out_credit),
    .grid_in_valid  (1'b0),
    .grid_in_ready  (grid_in_ready),
    .grid_in_data   (128'd0),
    .grid_out_valid (grid_out_valid),
    .grid_out_ready (1'b0),
    .grid_out_data  (grid_out_data),
    .scan_en        (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk_core = !clk_core;

  initial begin
    #0.37;
    forever #0.625 clk_grid = !clk_grid;
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Make the engines present one result in every engine. The idle value is
  // forced for a cycle before the release, because a released variable keeps
  // the forced value until its next assignment.
  logic [2:0] result_slot;
  logic [5:0] result_k;
  logic [2:0] result_tag;

  task automatic result(logic [2:0] slot, logic [5:0] k, logic [2:0] tag);
    result_slot = slot;
    result_k = k;
    result_tag = tag;
    force dut.res_valid = 4'b1111;
    force dut.res_slot = {4{result_slot}};
    force dut.res_index = {4{result_k}};
    force dut.res_tag = {4{result_tag}};
    cycles(1);
    force dut.res_valid = 4'b0000;
    cycles(1);
    release dut.res_valid;
    release dut.res_slot;
    release dut.res_index;
    release dut.res_tag;
  endtask

  string rule = "none";

  initial begin
    void'($value$plusargs("break=%s", rule));

    // Reset, and let the credit grant finish
    cycles(16);
    rst_core_n = 1'b1;
    rst_grid_n = 1'b1;
    cycles(24);
    $display("tb_assertions: breaking %s", rule);

    case (rule)
      "none": begin
      end

      // Receive FIFOs
      "net_rx_pop0": begin
        force dut.fifo_pop = 4'b0001;
        cycles(1);
        release dut.fifo_pop;
      end
      "net_rx_pop2": begin
        force dut.fifo_pop = 4'b0100;
        cycles(1);
        release dut.fifo_pop;
      end
      "net_rx_pop3": begin
        force dut.fifo_pop = 4'b1000;
        cycles(1);
        release dut.fifo_pop;
      end

      // Output credits, returned with nothing sent
      "net_tx_credit0": begin
        net_out_credit = 4'b0001;
        cycles(20);
        net_out_credit = 4'b0000;
      end
      "net_tx_credit1": begin
        net_out_credit = 4'b0010;
        cycles(20);
        net_out_credit = 4'b0000;
      end
      "net_tx_credit3": begin
        net_out_credit = 4'b1000;
        cycles(20);
        net_out_credit = 4'b0000;
      end

      // Engine 1 frees a slot alone
      "top_freed": begin
        force dut.sts_freed = 4'b0010;
        cycles(1);
        release dut.sts_freed;
      end

      // Receive steering
      "rx_close": begin
        force dut.u_rx_steer.land_spaced = 4'b0001;
        force dut.u_rx_steer.land_valid = 4'b0001;
        cycles(1);
        release dut.u_rx_steer.land_spaced;
        release dut.u_rx_steer.land_valid;
      end
      "rx_ready": begin
        force dut.land_ready = 4'b0000;
        force dut.u_rx_steer.land_valid = 4'b0001;
        cycles(1);
        release dut.land_ready;
        release dut.u_rx_steer.land_valid;
      end
      "rx_full": begin
        force dut.u_rx_steer.dispatch_engine = 4'b0001;
        force dut.u_rx_steer.engine_free = 4'b0000;
        cycles(1);
        release dut.u_rx_steer.dispatch_engine;
        release dut.u_rx_steer.engine_free;
      end
      "rx_grant": begin
        force dut.u_rx_steer.dispatch_engine = 4'b0001;
        force dut.u_rx_steer.select = 2'd1;
        cycles(1);
        release dut.u_rx_steer.dispatch_engine;
        release dut.u_rx_steer.select;
      end
      "rx_landed_steer": begin
        force dut.u_rx_steer.dispatch_engine = 4'b0001;
        force dut.u_rx_steer.select_verdict = 3'd1;
        force dut.u_rx_steer.landed_q = 8'h01;
        cycles(1);
        release dut.u_rx_steer.dispatch_engine;
        release dut.u_rx_steer.select_verdict;
        release dut.u_rx_steer.landed_q;
      end
      "rx_landed_write": begin
        force dut.u_rx_steer.issue_second = 4'b0001;
        force dut.u_rx_steer.landed_q = 8'h01;
        cycles(1);
        release dut.u_rx_steer.issue_second;
        release dut.u_rx_steer.landed_q;
      end
      "rx_freed_landing": begin
        force dut.u_rx_steer.accept = 4'b0001;
        force dut.u_rx_steer.freed_hit = 8'h01;
        cycles(1);
        release dut.u_rx_steer.accept;
        release dut.u_rx_steer.freed_hit;
      end
      "rx_pair": begin
        force dut.u_rx_steer.accept = 4'b0001;
        force dut.u_rx_steer.base_pair_q = 8'h01;
        cycles(1);
        release dut.u_rx_steer.accept;
        release dut.u_rx_steer.base_pair_q;
      end
      "rx_freed_early": begin
        force dut.sts_freed = 4'b1111;
        force dut.sts_freed_slot = 12'd0;
        cycles(1);
        release dut.sts_freed;
        release dut.sts_freed_slot;
        cycles(1);
      end

      // Pass control
      "pass_short": begin
        force dut.u_pass_ctl.go = 1'b1;
        cycles(2);
        release dut.u_pass_ctl.go;
      end
      "pass_unlanded": begin
        force dut.u_pass_ctl.x_start = 1'b1;
        cycles(1);
        release dut.u_pass_ctl.x_start;
      end
      "pass_busy_hold": begin
        force dut.eng_busy = 1'b1;
        force dut.u_pass_ctl.engines_busy = 1'b0;
        cycles(3);
        release dut.eng_busy;
        release dut.u_pass_ctl.engines_busy;
      end
      "pass_restart_busy": begin
        force dut.u_pass_ctl.restart = 1'b1;
        force dut.u_pass_ctl.x_hold = 1'b0;
        force dut.u_pass_ctl.y_hold = 1'b0;
        force dut.u_pass_ctl.go = 1'b1;
        force dut.eng_busy = 1'b1;
        cycles(1);
        release dut.u_pass_ctl.restart;
        release dut.u_pass_ctl.x_hold;
        release dut.u_pass_ctl.y_hold;
        release dut.u_pass_ctl.go;
        release dut.eng_busy;
      end
      "pass_both": begin
        force dut.landed = 8'hFF;
        force dut.u_pass_ctl.x_start = 1'b1;
        force dut.u_pass_ctl.y_start = 1'b1;
        cycles(1);
        release dut.landed;
        release dut.u_pass_ctl.x_start;
        release dut.u_pass_ctl.y_start;
      end

      // Output path and staging
      "out_valid": begin
        force dut.res_valid = 4'b0010;
        cycles(1);
        release dut.res_valid;
      end
      "out_lockstep": begin
        force dut.res_valid = 4'b1111;
        force dut.res_slot = 12'o0010;
        force dut.res_index = 24'd0;
        force dut.res_tag = 12'd0;
        cycles(1);
        release dut.res_valid;
        release dut.res_slot;
        release dut.res_index;
        release dut.res_tag;
      end
      "out_map": begin
        result(3'd0, 6'd0, 3'd2);
      end
      "out_bank": begin
        force dut.u_out_path.bank_write = 1'b1;
        force dut.u_out_path.stage_read = 1'b1;
        cycles(1);
        release dut.u_out_path.bank_write;
        release dut.u_out_path.stage_read;
      end
      "out_row": begin
        force dut.u_out_path.pending = '1;
        force dut.u_out_path.formed_row = 8'd0;
        force dut.u_out_path.stage_write = 1'b1;
        cycles(1);
        release dut.u_out_path.pending;
        release dut.u_out_path.formed_row;
        release dut.u_out_path.stage_write;
      end
      "out_quarter": begin
        result(3'd0, 6'd0, 3'd0);
        cycles(2);
        result(3'd4, 6'd1, 3'd0);
        cycles(2);
      end
      "out_release": begin
        force dut.u_out_path.finish_quarter = 1'b1;
        cycles(1);
        release dut.u_out_path.finish_quarter;
      end
      "out_record": begin
        force dut.u_out_path.formed_valid = 1'b1;
        force dut.u_out_path.formed_row = 8'd0;
        force dut.u_out_path.formed_tag = 3'd2;
        cycles(1);
        release dut.u_out_path.formed_valid;
        release dut.u_out_path.formed_row;
        release dut.u_out_path.formed_tag;
      end

      default: begin
        $display("FAIL tb_assertions: no rule %s", rule);
        $finish;
      end
    endcase

    cycles(10);
    $display("PASS tb_assertions: no assertion failed");
    $finish;
  end

endmodule
