// Node around masvingo_fft for the views read-back

module node (
  input        clk_core,
  input        clk_grid,
  input        net_d,
  output       grid_q,
  input  [7:0] cross_in,
  output [7:0] cross_out
);
  wire net_q;
  wire grid_d;
  wire [7:0] cross;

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
endmodule
