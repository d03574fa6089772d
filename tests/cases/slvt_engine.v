module slvt_engine (clk, a, y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 TAPCELL_ASAP7_75t_R tap_1 ();
 TAPCELL_ASAP7_75t_R tap_2 ();
 FILLER_ASAP7_75t_SL fill_1 ();
 BUFx2_ASAP7_75t_SL in_buf (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL \u_path.inv[0]  (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_L \u_path.inv[1]  (.A(n2),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_R \u_path.q$_DFF_P_  (.CLK(clk),
    .D(n3),
    .QN(y));
 BUFx4_ASAP7_75t_R spare_1 (.A(1'b0));
 BUFx4_ASAP7_75t_R spare_2 (.A(1'b0));
 BUFx4_ASAP7_75t_R spare_3 (.A(1'b0));
 BUFx4_ASAP7_75t_L spare_4 (.A(1'b0));
 BUFx4_ASAP7_75t_L spare_5 (.A(1'b0));
 fakeram_256x64 u_bank (.clk(clk));
endmodule
