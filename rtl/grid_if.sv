// Grid port interface

module grid_if (
  input  logic         clk_core,
  input  logic         clk_grid,
  input  logic         core_rst_n,
  input  logic         grid_rst_n,

  input  logic         grid_in_valid,
  output logic         grid_in_ready,
  input  logic [127:0] grid_in_data,
  output logic         grid_out_valid,
  input  logic         grid_out_ready,
  output logic [127:0] grid_out_data,

  input  logic [6:0]   node_id,
  input  logic [2:0]   grid_tag,
  input  logic [15:0]  grid_base,
  input  logic [15:0]  grid_kmask,
  input  logic [15:0]  grid_smask,
  input  logic         last_pass_start,

  input  logic         go_valid,
  input  logic [255:0] go_data,
  output logic         go_ready,

  output logic         gp_valid,
  output logic [1:0]   gp_vc,
  output logic [127:0] gp_header,
  output logic [127:0] gp_flit1,
  output logic [127:0] gp_flit2,
  input  logic         gp_ready
);

  // Tag modulo 3, the VC of a data fragment
  function automatic logic [1:0] tag_lane(input logic [2:0] tag);
    case (tag)
      3'd0, 3'd3, 3'd6: tag_lane = 2'd0;
      3'd1, 3'd4, 3'd7: tag_lane = 2'd1;
      default: tag_lane = 2'd2;
    endcase
  endfunction

  logic         core_rst_at_grid_n;
  logic         grid_rst_at_core_n;
  logic         grid_rst_back_n;
  logic         core_run;
  logic         grid_run;

  logic         in_grid_ready;
  logic         in_core_valid;
  logic         in_core_pop;
  logic [127:0] in_core_data;

  logic         out_core_valid;
  logic         out_core_ready;
  logic [127:0] out_core_data;
  logic         out_grid_valid;
  logic         out_upper;

  logic         beat_odd;
  logic         fragment_valid;
  logic         fragment_first;
  logic         lap_open;
  logic [8:0]   fragment;
  logic [15:0]  dest;
  logic [31:0]  header_low;

  // Carry each reset into the other domain
  reset_sync u_core_rst_to_grid (
    .clk       (clk_grid),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_at_grid_n)
  );

  reset_sync u_grid_rst_to_core (
    .clk       (clk_core),
    .rst_in_n  (grid_rst_n),
    .rst_out_n (grid_rst_at_core_n)
  );

  // The grid side waits until the core side has left the grid reset too, so
  // that neither port opens before both domains run.
  reset_sync u_grid_rst_back (
    .clk       (clk_grid),
    .rst_in_n  (grid_rst_at_core_n),
    .rst_out_n (grid_rst_back_n)
  );

  assign core_run = core_rst_n && grid_rst_at_core_n;
  assign grid_run = grid_rst_n && core_rst_at_grid_n && grid_rst_back_n;

  // Grid input FIFO
  assign grid_in_ready = grid_run && in_grid_ready;

  async_fifo #(
    .WIDTH     (128),
    .ADDR_BITS (3)
  ) u_in_fifo (
    .wr_clk   (clk_grid),
    .wr_rst_n (grid_run),
    .wr_valid (grid_in_valid),
    .wr_ready (in_grid_ready),
    .wr_data  (grid_in_data),
    .rd_clk   (clk_core),
    .rd_rst_n (core_run),
    .rd_valid (in_core_valid),
    .rd_ready (in_core_pop),
    .rd_data  (in_core_data)
  );

  // Pair beats into fragments
  assign in_core_pop = core_run && in_core_valid && !fragment_valid;

  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      beat_odd <= 1'b0;
      fragment <= '0;
      fragment_valid <= 1'b0;
      fragment_first <= 1'b0;
      gp_flit1 <= '0;
      gp_flit2 <= '0;
      header_low <= '0;
      gp_vc <= '0;
    end else begin
      if (gp_valid && gp_ready) begin
        fragment_valid <= 1'b0;
      end
      if (in_core_pop && !beat_odd) begin
        beat_odd <= 1'b1;
        gp_flit1 <= in_core_data;
      end
      if (in_core_pop && beat_odd) begin
        beat_odd <= 1'b0;
        fragment <= fragment + 1'b1;
        gp_flit2 <= in_core_data;
        fragment_valid <= 1'b1;
        fragment_first <= (fragment == 9'd0);
        gp_vc <= tag_lane(grid_tag);
        header_low <= {dest[4:1], 2'b00, dest[7:5], dest[8], dest[0], grid_tag, node_id, dest[15:9], 4'd0};
      end
    end
  end

  map_addr u_grid_map (
    .base  (grid_base),
    .kmask (grid_kmask),
    .smask (grid_smask),
    .k     (fragment[5:0]),
    .s     (fragment[8:6]),
    .dest  (dest)
  );

  // Send fragment 0 of a lap only while a lap is open. The first lap after
  // either reset is open, and every pass with LAST set opens the next one,
  // so that a new transform's grid input, which reuses the tags, cannot
  // reach a peer while the current transform still lands there. A LAST pass
  // that starts in the cycle in which fragment 0 leaves does not count for
  // the lap after it, to avoid sending that lap early.
  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      lap_open <= 1'b1;
    end else if (gp_valid && gp_ready && fragment_first) begin
      lap_open <= 1'b0;
    end else if (last_pass_start) begin
      lap_open <= 1'b1;
    end
  end

  assign gp_valid = core_run && fragment_valid && (lap_open || !fragment_first);
  assign gp_header = {96'd0, header_low};

  // Split each result packet into two beats. The packet is taken only with
  // its second beat, so that a grid reset between the beats sends it again.
  assign out_core_valid = core_run && go_valid;
  assign out_core_data = out_upper ? go_data[255:128] : go_data[127:0];
  assign go_ready = core_run && go_valid && out_upper && out_core_ready;

  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      out_upper <= 1'b0;
    end else if (out_core_valid && out_core_ready) begin
      out_upper <= !out_upper;
    end
  end

  // Grid output FIFO
  async_fifo #(
    .WIDTH     (128),
    .ADDR_BITS (3)
  ) u_out_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_run),
    .wr_valid (out_core_valid),
    .wr_ready (out_core_ready),
    .wr_data  (out_core_data),
    .rd_clk   (clk_grid),
    .rd_rst_n (grid_run),
    .rd_valid (out_grid_valid),
    .rd_ready (grid_out_ready && grid_run),
    .rd_data  (grid_out_data)
  );

  assign grid_out_valid = grid_run && out_grid_valid;

endmodule
