// FFT engine partition

module fft_engine
  import eng_pkg::*;
#(
  parameter int PENCILS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ctl_slot_start,
  input  logic         ctl_restart,
  input  logic         ctl_pencil_start,
  input  logic [2:0]   ctl_slot,
  input  logic         ctl_inverse,
  input  logic         ctl_scale,
  input  logic [2:0]   ctl_tag,
  input  logic         ctl_pair,
  input  logic         land_valid,
  input  logic         land_pair,
  input  logic [2:0]   land_slot,
  input  logic [5:0]   land_index,
  input  logic [127:0] land_data,
  output logic         land_ready,
  output logic         res_valid,
  output logic [2:0]   res_slot,
  output logic [5:0]   res_index,
  output logic [2:0]   res_tag,
  output logic [63:0]  res_data,
  output logic         sts_busy,
  output logic         sts_freed,
  output logic [2:0]   sts_freed_slot,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // The banks hold 32 rows per pencil and the memory has 256 rows. Any other
  // PENCILS value names a module that does not exist, to stop elaboration.
  if (32 * PENCILS != 256) begin : g_depth_check
    sram_256x64_holds_only_8_pencils u_depth_check ();
  end

  // Tie off the scan outputs until the chains are stitched after placement
  assign scan_out = 2'b00;

  // Register the reset and the control inputs. The input registers need no
  // reset, because the top holds its outputs low while it is in reset, and so
  // a request in the first cycle after reset is kept.
  logic       rst_n;
  logic       slot_start_q;
  logic       restart_q;
  logic       pencil_start_q;
  logic [2:0] pencil_slot_q;
  logic       pencil_inverse_q;
  logic       pencil_scale_q;
  logic [2:0] pencil_tag_q;
  logic       pencil_pair_q;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
    slot_start_q <= ctl_slot_start;
    restart_q <= ctl_restart;
    pencil_start_q <= ctl_pencil_start;
    pencil_slot_q <= ctl_slot;
    pencil_inverse_q <= ctl_inverse;
    pencil_scale_q <= ctl_scale;
    pencil_tag_q <= ctl_tag;
    pencil_pair_q <= ctl_pair;
  end

  // Keep each landing write in the input register until the banks take it.
  // The top presents a write only while land_ready is 1 and never in two
  // consecutive cycles, so no write arrives while one waits. The register
  // loads in every cycle without a waiting write, which keeps land_valid to a
  // single load.
  logic         land_valid_q;
  logic         land_pair_q;
  logic [2:0]   land_slot_q;
  logic [5:0]   land_index_q;
  logic [127:0] land_data_q;
  logic         land_done;
  logic         land_waiting;

  assign land_waiting = land_valid_q && !land_done;

  always_ff @(posedge clk_core) begin
    if (!land_waiting) begin
      land_pair_q <= land_pair;
      land_slot_q <= land_slot;
      land_index_q <= land_index;
      land_data_q <= land_data;
    end
  end

  always_ff @(posedge clk_core) begin
    land_valid_q <= land_valid || land_waiting;
    land_ready <= rst_n && !land_waiting;
    if (!rst_n) begin
      land_valid_q <= 1'b0;
    end
  end

  // Schedule the streams
  token_t issue;
  logic   streams_live;

  eng_schedule u_schedule (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .slot_start      (slot_start_q),
    .restart         (restart_q),
    .pencil_start    (pencil_start_q),
    .pencil_slot     (pencil_slot_q),
    .pencil_inverse  (pencil_inverse_q),
    .pencil_scale    (pencil_scale_q),
    .pencil_tag      (pencil_tag_q),
    .pencil_pair     (pencil_pair_q),
    .issue           (issue),
    .streams_live    (streams_live)
  );

  // Carry each butterfly's token down the pipeline. The issue register reads
  // the banks and token stage 8 writes them, 8 cycles apart.
  localparam int WRITE_STAGE = 8;

  token_t [WRITE_STAGE:1] token;
  logic   [WRITE_STAGE:0] token_valid;

  always_ff @(posedge clk_core) begin
    token[1] <= issue;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      token[stage] <= token[stage-1];
    end
    if (!rst_n) begin
      for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
        token[stage].valid <= 1'b0;
      end
    end
  end

  always_comb begin
    token_valid[0] = issue.valid;
    for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
      token_valid[stage] = token[stage].valid;
    end
  end

  // Gate the datapath clock while no work is in flight
  logic datapath_clk;
  logic datapath_enable;

  assign datapath_enable = streams_live || (|token_valid[WRITE_STAGE-1:0]);

  clock_gate u_datapath_gate (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // Instantiate the bank pairs
  logic [5:0][63:0] bank_rdata;
  logic [63:0]      upper;
  logic [63:0]      lower;

  eng_banks u_banks (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .read_token  (issue),
    .write_token (token[WRITE_STAGE]),
    .write_upper (upper),
    .write_lower (lower),
    .land_valid  (land_valid_q),
    .land_pair   (land_pair_q),
    .land_slot   (land_slot_q),
    .land_index  (land_index_q),
    .land_data   (land_data_q),
    .land_done   (land_done),
    .bank_rdata  (bank_rdata)
  );

  // Run the butterfly datapath on the gated clock
  eng_butterfly u_butterfly (
    .clk        (datapath_clk),
    .bank_rdata (bank_rdata),
    .source     (token[3].source),
    .swap       (token[3].swap),
    .scale      (token[5].scale),
    .exponent   (token[5].exponent),
    .inverse    (token[5].inverse),
    .upper      (upper),
    .lower      (lower)
  );

  // Present stage 5 results, the upper one first
  logic        result_write;
  logic        lower_pending;
  logic [63:0] lower_data;
  logic [5:0]  upper_index;

  assign result_write = token[WRITE_STAGE].valid && (token[WRITE_STAGE].dest == PAIR_RESULT);

  // Point 2m sits at frequency bitrev6(2m), which is bitrev5(m) with a zero on top
  always_comb begin
    upper_index[5] = 1'b0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      upper_index[bit_index] = token[WRITE_STAGE].offset0[4-bit_index];
    end
  end

  always_ff @(posedge clk_core) begin
    if (result_write) begin
      res_slot <= token[WRITE_STAGE].slot;
      res_tag <= token[WRITE_STAGE].tag;
      res_index <= upper_index;
      res_data <= upper;
      lower_data <= lower;
    end else if (lower_pending) begin
      res_index[5] <= 1'b1;
      res_data <= lower_data;
    end
    res_valid <= result_write || lower_pending;
    lower_pending <= result_write;
    if (!rst_n) begin
      res_valid <= 1'b0;
      lower_pending <= 1'b0;
    end
  end

  // Report home rows freed by the last read of stage 4, and work in flight
  always_ff @(posedge clk_core) begin
    sts_freed <= token[1].valid && token[1].frees;
    sts_freed_slot <= token[1].slot;
    sts_busy <= streams_live || (|token_valid) || lower_pending;
    if (!rst_n) begin
      sts_freed <= 1'b0;
      sts_busy <= 1'b0;
    end
  end

  // Hold the checks off until a reset has acted. Both flags start at 0 in
  // simulation, whatever the start state, and only assertions read them, so
  // synthesis removes them. checking rises a cycle after the reset has acted,
  // because some simulators read a disable condition before the edge and
  // others after it.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen && rst_n;
  end

  // Check that only idle engines restart the slot count, at the port as the
  // top sees sts_busy, and again against the work in flight when it acts
  assert property (@(posedge clk_core) disable iff (!checking)
    !(ctl_slot_start && ctl_restart && sts_busy))
  else $error("ctl_restart with a slot start while sts_busy is 1");

  assert property (@(posedge clk_core) disable iff (!checking)
    !(slot_start_q && restart_q && (streams_live || (|token_valid) || lower_pending)))
  else $error("slot count restarted with a butterfly or result in flight");

  // Check the landing handshake
  logic       land_valid_last;
  logic [3:0] land_wait;

  always_ff @(posedge clk_core) begin
    land_valid_last <= land_valid && rst_n;
    if (land_valid) begin
      land_wait <= 4'd0;
    end else if (land_waiting && land_wait != 4'd15) begin
      land_wait <= land_wait + 4'd1;
    end
  end

  assert property (@(posedge clk_core) disable iff (!checking) !(land_valid && !land_ready))
  else $error("landing write while land_ready is low");

  assert property (@(posedge clk_core) disable iff (!checking) !(land_valid && land_valid_last))
  else $error("landing writes in consecutive cycles");

  // A write presented in cycle t reaches the bank input registers by cycle
  // t + 12, one write latency and four cycles. It waits longest, ten cycles,
  // when it arrives on the last writes of stage 1 or 3 to its pair and then
  // meets their writes in flight beside the first reads of stage 2 or 4.
  localparam int LAND_WAIT_LIMIT = WRITE_STAGE + 2;

  assert property (@(posedge clk_core) disable iff (!checking)
    !(land_waiting && land_wait >= 4'(LAND_WAIT_LIMIT)))
  else $error("landing write waited more than %0d cycles", LAND_WAIT_LIMIT);

  // Check that no landing write reaches the home rows of a running pencil.
  // A pencil's rows are taken from the cycle after its start is registered
  // until its slot is freed.
  logic [7:0] slot_running;
  logic [7:0] slot_running_pair;
  logic       land_arrived;

  always_ff @(posedge clk_core) begin
    land_arrived <= land_valid && rst_n;
    if (!rst_n) begin
      slot_running <= 8'd0;
    end else begin
      if (slot_start_q && pencil_start_q) begin
        slot_running[pencil_slot_q] <= 1'b1;
        slot_running_pair[pencil_slot_q] <= pencil_pair_q;
      end
      if (sts_freed) begin
        slot_running[sts_freed_slot] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk_core) disable iff (!checking)
    !(land_arrived && slot_running[land_slot_q] && (slot_running_pair[land_slot_q] == land_pair_q)))
  else $error("landing write into the rows of the running pencil in pair %s slot %0d",
              land_pair_q ? "B" : "A", land_slot_q);

endmodule
