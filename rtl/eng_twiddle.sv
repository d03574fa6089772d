// Twiddle factor table

module eng_twiddle (
  input  logic        [4:0]  exponent,
  output logic signed [17:0] wr,
  output logic signed [17:0] wi
);

  // Look up the real part
  always_comb begin
    case (exponent)
      5'd0: wr = 18'sd65536;
      5'd1: wr = 18'sd65220;
      5'd2: wr = 18'sd64277;
      5'd3: wr = 18'sd62714;
      5'd4: wr = 18'sd60547;
      5'd5: wr = 18'sd57798;
      5'd6: wr = 18'sd54491;
      5'd7: wr = 18'sd50660;
      5'd8: wr = 18'sd46341;
      5'd9: wr = 18'sd41576;
      5'd10: wr = 18'sd36410;
      5'd11: wr = 18'sd30893;
      5'd12: wr = 18'sd25080;
      5'd13: wr = 18'sd19024;
      5'd14: wr = 18'sd12785;
      5'd15: wr = 18'sd6424;
      5'd16: wr = 18'sd0;
      5'd17: wr = -18'sd6424;
      5'd18: wr = -18'sd12785;
      5'd19: wr = -18'sd19024;
      5'd20: wr = -18'sd25080;
      5'd21: wr = -18'sd30893;
      5'd22: wr = -18'sd36410;
      5'd23: wr = -18'sd41576;
      5'd24: wr = -18'sd46341;
      5'd25: wr = -18'sd50660;
      5'd26: wr = -18'sd54491;
      5'd27: wr = -18'sd57798;
      5'd28: wr = -18'sd60547;
      5'd29: wr = -18'sd62714;
      5'd30: wr = -18'sd64277;
      5'd31: wr = -18'sd65220;
    endcase
  end

  // Look up the imaginary part
  always_comb begin
    case (exponent)
      5'd0: wi = 18'sd0;
      5'd1: wi = -18'sd6424;
      5'd2: wi = -18'sd12785;
      5'd3: wi = -18'sd19024;
      5'd4: wi = -18'sd25080;
      5'd5: wi = -18'sd30893;
      5'd6: wi = -18'sd36410;
      5'd7: wi = -18'sd41576;
      5'd8: wi = -18'sd46341;
      5'd9: wi = -18'sd50660;
      5'd10: wi = -18'sd54491;
      5'd11: wi = -18'sd57798;
      5'd12: wi = -18'sd60547;
      5'd13: wi = -18'sd62714;
      5'd14: wi = -18'sd64277;
      5'd15: wi = -18'sd65220;
      5'd16: wi = -18'sd65536;
      5'd17: wi = -18'sd65220;
      5'd18: wi = -18'sd64277;
      5'd19: wi = -18'sd62714;
      5'd20: wi = -18'sd60547;
      5'd21: wi = -18'sd57798;
      5'd22: wi = -18'sd54491;
      5'd23: wi = -18'sd50660;
      5'd24: wi = -18'sd46341;
      5'd25: wi = -18'sd41576;
      5'd26: wi = -18'sd36410;
      5'd27: wi = -18'sd30893;
      5'd28: wi = -18'sd25080;
      5'd29: wi = -18'sd19024;
      5'd30: wi = -18'sd12785;
      5'd31: wi = -18'sd6424;
    endcase
  end

endmodule
