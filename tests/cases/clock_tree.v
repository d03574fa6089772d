// Clock tree case: a root buffer, two leaves, eight flops and one SRAM

module clock_tree (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;

  wire clock_root;
  wire clock_west;
  wire clock_east;
  wire [7:0] stage;
  wire [63:0] read_data;

  BUFx4_ASAP7_75t_R root_buffer (.A(clk_core), .Y(clock_root));
  BUFx4_ASAP7_75t_R west_buffer (.A(clock_root), .Y(clock_west));
  BUFx4_ASAP7_75t_R east_buffer (.A(clock_root), .Y(clock_east));

  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clock_west), .D(data_in), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clock_west), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(clock_west), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R flop_3 (.CLK(clock_west), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_R flop_4 (.CLK(clock_east), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_R flop_5 (.CLK(clock_east), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_R flop_6 (.CLK(clock_east), .D(stage[5]), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_R flop_7 (.CLK(clock_east), .D(read_data[0]), .QN(stage[7]));

  fakeram_256x64 bank (
    .clk(clock_east),
    .rd_out(read_data),
    .addr_in(stage),
    .we_in(stage[6]),
    .ce_in(stage[5]),
    .wd_in({stage, stage, stage, stage, stage, stage, stage, stage})
  );

  BUFx2_ASAP7_75t_R out_buffer (.A(stage[7]), .Y(data_out));
endmodule
