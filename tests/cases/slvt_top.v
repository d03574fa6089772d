module slvt_top (clk, a, y);
 input clk;
 input a;
 output [1:0] y;

 wire [1:0] n;

 BUFx2_ASAP7_75t_R in_buf_0 (.A(a),
    .Y(n[0]));
 BUFx2_ASAP7_75t_R in_buf_1 (.A(a),
    .Y(n[1]));
 BUFx2_ASAP7_75t_SL clk_buf (.A(clk));
 BUFx2_ASAP7_75t_L scan_buf (.A(clk));
 slvt_engine u_engine_0 (.clk(clk),
    .a(n[0]),
    .y(y[0]));
 slvt_engine u_engine_1 (.clk(clk),
    .a(n[1]),
    .y(y[1]));
endmodule
