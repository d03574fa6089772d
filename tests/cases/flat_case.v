// Flat timing case, top
module flat_case (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire a;
  wire b;
  wire c;

  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(din), .QN(a));
  flat_block u_block (.clk(clk), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(b), .QN(c));
  BUFx2_ASAP7_75t_R o0 (.A(c), .Y(dout));
endmodule
