// Node around masvingo_fft for the views read-back

module node (
  input        clk_core,
  input        clk_grid,
  input        net_d,
  output       grid_q,
  input  [7:0] cross_in,
  output [7:0] cross_out,
  input  [3:0] span_in,
  output [3:0] span_out
);
  wire net_q;
  wire grid_d;
  wire [7:0] cross;
  wire [3:0] span;

  // Registers of the node on each link
  DFFHQNx1_ASAP7_75t_R u_net_reg (.CLK(clk_core), .D(net_d), .QN(net_q));
  DFFHQNx1_ASAP7_75t_R u_grid_reg (.CLK(clk_grid), .D(grid_d), .QN(grid_q));

  masvingo_fft u_fft (
    .clk_core(clk_core),
    .clk_grid(clk_grid),
    .net_in_valid(net_q),
    .grid_out_valid(grid_d)
  );

  // Signals of the node across the block, north to south
  BUFx2_ASAP7_75t_R u_north_0 (.A(cross_in[0]), .Y(cross[0]));
  BUFx2_ASAP7_75t_R u_south_0 (.A(cross[0]), .Y(cross_out[0]));
  BUFx2_ASAP7_75t_R u_north_1 (.A(cross_in[1]), .Y(cross[1]));
  BUFx2_ASAP7_75t_R u_south_1 (.A(cross[1]), .Y(cross_out[1]));
  BUFx2_ASAP7_75t_R u_north_2 (.A(cross_in[2]), .Y(cross[2]));
  BUFx2_ASAP7_75t_R u_south_2 (.A(cross[2]), .Y(cross_out[2]));
  BUFx2_ASAP7_75t_R u_north_3 (.A(cross_in[3]), .Y(cross[3]));
  BUFx2_ASAP7_75t_R u_south_3 (.A(cross[3]), .Y(cross_out[3]));
  BUFx2_ASAP7_75t_R u_north_4 (.A(cross_in[4]), .Y(cross[4]));
  BUFx2_ASAP7_75t_R u_south_4 (.A(cross[4]), .Y(cross_out[4]));
  BUFx2_ASAP7_75t_R u_north_5 (.A(cross_in[5]), .Y(cross[5]));
  BUFx2_ASAP7_75t_R u_south_5 (.A(cross[5]), .Y(cross_out[5]));
  BUFx2_ASAP7_75t_R u_north_6 (.A(cross_in[6]), .Y(cross[6]));
  BUFx2_ASAP7_75t_R u_south_6 (.A(cross[6]), .Y(cross_out[6]));
  BUFx2_ASAP7_75t_R u_north_7 (.A(cross_in[7]), .Y(cross[7]));
  BUFx2_ASAP7_75t_R u_south_7 (.A(cross[7]), .Y(cross_out[7]));

  // Signals of the node along a partition's M6 tracks, west to east
  BUFx2_ASAP7_75t_R u_span_west_0 (.A(span_in[0]), .Y(span[0]));
  BUFx2_ASAP7_75t_R u_span_east_0 (.A(span[0]), .Y(span_out[0]));
  BUFx2_ASAP7_75t_R u_span_west_1 (.A(span_in[1]), .Y(span[1]));
  BUFx2_ASAP7_75t_R u_span_east_1 (.A(span[1]), .Y(span_out[1]));
  BUFx2_ASAP7_75t_R u_span_west_2 (.A(span_in[2]), .Y(span[2]));
  BUFx2_ASAP7_75t_R u_span_east_2 (.A(span[2]), .Y(span_out[2]));
  BUFx2_ASAP7_75t_R u_span_west_3 (.A(span_in[3]), .Y(span[3]));
  BUFx2_ASAP7_75t_R u_span_east_3 (.A(span[3]), .Y(span_out[3]));
endmodule
