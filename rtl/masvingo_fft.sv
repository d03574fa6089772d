// Masvingo-FFT top

module masvingo_fft (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_grid,
  input  logic         rst_grid_n,

  input  logic         net_in_valid,
  input  logic         net_in_head,
  input  logic [1:0]   net_in_vc,
  input  logic [127:0] net_in_flit,
  output logic [3:0]   net_in_credit,

  output logic         net_out_valid,
  output logic         net_out_head,
  output logic [1:0]   net_out_vc,
  output logic [127:0] net_out_flit,
  input  logic [3:0]   net_out_credit,

  input  logic         grid_in_valid,
  output logic         grid_in_ready,
  input  logic [127:0] grid_in_data,
  output logic         grid_out_valid,
  input  logic         grid_out_ready,
  output logic [127:0] grid_out_data,

  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // Receive FIFOs to steering
  logic [3:0]   fifo_valid;
  logic [3:0]   fifo_head;
  logic [3:0]   fifo_three;
  logic [511:0] fifo_flit;
  logic [3:0]   fifo_pop;
  logic         rx_lost;

  // Landing writes and slot records
  logic [3:0]   land_valid;
  logic [3:0]   land_pair;
  logic [11:0]  land_slot;
  logic [23:0]  land_index;
  logic [511:0] land_data;
  logic [3:0]   land_ready;
  logic [7:0]   landed;
  logic [23:0]  base_tag;
  logic [7:0]   base_pair;

  // Configuration and status
  logic         cfg_wr_valid;
  logic [15:0]  cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic         cfg_rd_valid;
  logic [15:0]  cfg_rd_addr;
  logic [6:0]   cfg_rd_src;
  logic         cnt_dup;
  logic         cnt_range;
  logic         cnt_bad;
  logic [6:0]   node_id;
  logic         run;
  logic [2:0]   grid_tag;
  logic [15:0]  grid_base;
  logic [15:0]  grid_kmask;
  logic [15:0]  grid_smask;
  logic [7:0]   pass_inverse;
  logic [7:0]   pass_scale;
  logic [7:0]   pass_last;
  logic [23:0]  pass_next;
  logic [127:0] map_base;
  logic [127:0] map_kmask;
  logic [127:0] map_smask;
  logic         busy;
  logic [2:0]   running_tag;
  logic [15:0]  pass_count;
  logic [15:0]  dim_cycles;
  logic         rsp_valid;
  logic [6:0]   rsp_dst;
  logic [15:0]  rsp_addr;
  logic [31:0]  rsp_data;
  logic         rsp_ready;

  // Engine control
  logic         ctl_slot_start;
  logic         ctl_restart;
  logic         ctl_pencil_start;
  logic [2:0]   ctl_slot;
  logic         ctl_inverse;
  logic         ctl_scale;
  logic [2:0]   ctl_tag;
  logic         ctl_pair;
  logic         eng_busy;
  logic [3:0]   quarter_empty;
  logic         pass_first;
  logic [2:0]   pass_first_tag;
  logic         last_pass_start;

  // Engine results and status
  logic [3:0]   res_valid;
  logic [11:0]  res_slot;
  logic [23:0]  res_index;
  logic [11:0]  res_tag;
  logic [255:0] res_data;
  logic [3:0]   sts_busy;
  logic [3:0]   sts_freed;
  logic [11:0]  sts_freed_slot;
  logic [7:0]   engine_scan_out;

  // Output side
  logic         op_valid;
  logic [1:0]   op_vc;
  logic [127:0] op_header;
  logic [127:0] op_flit1;
  logic [127:0] op_flit2;
  logic         op_ready;
  logic         go_valid;
  logic [255:0] go_data;
  logic         go_ready;
  logic         gp_valid;
  logic [1:0]   gp_vc;
  logic [127:0] gp_header;
  logic [127:0] gp_flit1;
  logic [127:0] gp_flit2;
  logic         gp_ready;

  // Reset synchronizers
  logic         core_rst_n;
  logic         grid_rst_n;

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

  // Scan chains are stitched after placement
  assign scan_out = 6'd0;

  // Receive path
  net_rx u_net_rx (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .net_in_valid  (net_in_valid),
    .net_in_head   (net_in_head),
    .net_in_vc     (net_in_vc),
    .net_in_flit   (net_in_flit),
    .net_in_credit (net_in_credit),
    .fifo_valid    (fifo_valid),
    .fifo_head     (fifo_head),
    .fifo_three    (fifo_three),
    .fifo_flit     (fifo_flit),
    .fifo_pop      (fifo_pop),
    .rx_lost       (rx_lost)
  );

  rx_steer u_rx_steer (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_head    (fifo_head),
    .fifo_three   (fifo_three),
    .fifo_flit    (fifo_flit),
    .fifo_pop     (fifo_pop),
    .rx_lost      (rx_lost),
    .node_id      (node_id),
    .pass_next    (pass_next),
    .land_valid   (land_valid),
    .land_pair    (land_pair),
    .land_slot    (land_slot),
    .land_index   (land_index),
    .land_data    (land_data),
    .land_ready   (land_ready),
    .freed        (sts_freed[0]),
    .freed_slot   (sts_freed_slot[2:0]),
    .landed       (landed),
    .base_tag     (base_tag),
    .base_pair    (base_pair),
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

  // Registers and pass control
  cfg u_cfg (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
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
    .busy         (busy),
    .running_tag  (running_tag),
    .pass_count   (pass_count),
    .dim_cycles   (dim_cycles),
    .rsp_valid    (rsp_valid),
    .rsp_dst      (rsp_dst),
    .rsp_addr     (rsp_addr),
    .rsp_data     (rsp_data),
    .rsp_ready    (rsp_ready)
  );

  assign eng_busy = |sts_busy;

  pass_ctl u_pass_ctl (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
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

  // Engines 0 to 3
  fft_engine u_engine_nw (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_restart      (ctl_restart),
    .ctl_pencil_start (ctl_pencil_start),
    .ctl_slot         (ctl_slot),
    .ctl_inverse      (ctl_inverse),
    .ctl_scale        (ctl_scale),
    .ctl_tag          (ctl_tag),
    .ctl_pair         (ctl_pair),
    .land_valid       (land_valid[0]),
    .land_pair        (land_pair[0]),
    .land_slot        (land_slot[2:0]),
    .land_index       (land_index[5:0]),
    .land_data        (land_data[127:0]),
    .land_ready       (land_ready[0]),
    .res_valid        (res_valid[0]),
    .res_slot         (res_slot[2:0]),
    .res_index        (res_index[5:0]),
    .res_tag          (res_tag[2:0]),
    .res_data         (res_data[63:0]),
    .sts_busy         (sts_busy[0]),
    .sts_freed        (sts_freed[0]),
    .sts_freed_slot   (sts_freed_slot[2:0]),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (engine_scan_out[1:0])
  );

  fft_engine u_engine_ne (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_restart      (ctl_restart),
    .ctl_pencil_start (ctl_pencil_start),
    .ctl_slot         (ctl_slot),
    .ctl_inverse      (ctl_inverse),
    .ctl_scale        (ctl_scale),
    .ctl_tag          (ctl_tag),
    .ctl_pair         (ctl_pair),
    .land_valid       (land_valid[1]),
    .land_pair        (land_pair[1]),
    .land_slot        (land_slot[5:3]),
    .land_index       (land_index[11:6]),
    .land_data        (land_data[255:128]),
    .land_ready       (land_ready[1]),
    .res_valid        (res_valid[1]),
    .res_slot         (res_slot[5:3]),
    .res_index        (res_index[11:6]),
    .res_tag          (res_tag[5:3]),
    .res_data         (res_data[127:64]),
    .sts_busy         (sts_busy[1]),
    .sts_freed        (sts_freed[1]),
    .sts_freed_slot   (sts_freed_slot[5:3]),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (engine_scan_out[3:2])
  );

  fft_engine u_engine_sw (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_restart      (ctl_restart),
    .ctl_pencil_start (ctl_pencil_start),
    .ctl_slot         (ctl_slot),
    .ctl_inverse      (ctl_inverse),
    .ctl_scale        (ctl_scale),
    .ctl_tag          (ctl_tag),
    .ctl_pair         (ctl_pair),
    .land_valid       (land_valid[2]),
    .land_pair        (land_pair[2]),
    .land_slot        (land_slot[8:6]),
    .land_index       (land_index[17:12]),
    .land_data        (land_data[383:256]),
    .land_ready       (land_ready[2]),
    .res_valid        (res_valid[2]),
    .res_slot         (res_slot[8:6]),
    .res_index        (res_index[17:12]),
    .res_tag          (res_tag[8:6]),
    .res_data         (res_data[191:128]),
    .sts_busy         (sts_busy[2]),
    .sts_freed        (sts_freed[2]),
    .sts_freed_slot   (sts_freed_slot[8:6]),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (engine_scan_out[5:4])
  );

  fft_engine u_engine_se (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_restart      (ctl_restart),
    .ctl_pencil_start (ctl_pencil_start),
    .ctl_slot         (ctl_slot),
    .ctl_inverse      (ctl_inverse),
    .ctl_scale        (ctl_scale),
    .ctl_tag          (ctl_tag),
    .ctl_pair         (ctl_pair),
    .land_valid       (land_valid[3]),
    .land_pair        (land_pair[3]),
    .land_slot        (land_slot[11:9]),
    .land_index       (land_index[23:18]),
    .land_data        (land_data[511:384]),
    .land_ready       (land_ready[3]),
    .res_valid        (res_valid[3]),
    .res_slot         (res_slot[11:9]),
    .res_index        (res_index[23:18]),
    .res_tag          (res_tag[11:9]),
    .res_data         (res_data[255:192]),
    .sts_busy         (sts_busy[3]),
    .sts_freed        (sts_freed[3]),
    .sts_freed_slot   (sts_freed_slot[11:9]),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (engine_scan_out[7:6])
  );

  // Result packets and staging
  out_path u_out_path (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_index      (res_index),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .node_id        (node_id),
    .ctl_pencil_start (ctl_pencil_start),
    .ctl_slot       (ctl_slot),
    .ctl_tag        (ctl_tag),
    .pass_first     (pass_first),
    .pass_first_tag (pass_first_tag),
    .pass_last      (pass_last),
    .pass_next      (pass_next),
    .map_base       (map_base),
    .map_kmask      (map_kmask),
    .map_smask      (map_smask),
    .quarter_empty  (quarter_empty),
    .op_valid       (op_valid),
    .op_vc          (op_vc),
    .op_header      (op_header),
    .op_flit1       (op_flit1),
    .op_flit2       (op_flit2),
    .op_ready       (op_ready),
    .go_valid       (go_valid),
    .go_data        (go_data),
    .go_ready       (go_ready)
  );

  // Transmit
  net_tx u_net_tx (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .net_out_valid  (net_out_valid),
    .net_out_head   (net_out_head),
    .net_out_vc     (net_out_vc),
    .net_out_flit   (net_out_flit),
    .net_out_credit (net_out_credit),
    .node_id        (node_id),
    .rsp_valid      (rsp_valid),
    .rsp_dst        (rsp_dst),
    .rsp_addr       (rsp_addr),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .op_valid       (op_valid),
    .op_vc          (op_vc),
    .op_header      (op_header),
    .op_flit1       (op_flit1),
    .op_flit2       (op_flit2),
    .op_ready       (op_ready),
    .gp_valid       (gp_valid),
    .gp_vc          (gp_vc),
    .gp_header      (gp_header),
    .gp_flit1       (gp_flit1),
    .gp_flit2       (gp_flit2),
    .gp_ready       (gp_ready)
  );

  // Grid port
  grid_if u_grid_if (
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

  // Hold the check off until a reset has acted. The flag starts at 0 in
  // simulation, whatever the start state, and only the assertion reads it, so
  // synthesis removes it. The engines take their reset a cycle late, which is
  // covered, because the synchronizer holds core_rst_n low for two edges or more.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the engines free their slots together
  always_ff @(posedge clk_core) begin
    if (reset_seen && core_rst_n) begin
      assert (sts_freed == 4'b0000 || (sts_freed == 4'b1111
              && sts_freed_slot[5:3] == sts_freed_slot[2:0]
              && sts_freed_slot[8:6] == sts_freed_slot[2:0]
              && sts_freed_slot[11:9] == sts_freed_slot[2:0]))
        else $error("masvingo_fft: engines freed different slots");
    end
  end

endmodule
