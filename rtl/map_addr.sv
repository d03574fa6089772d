// Landing address map

module map_addr (
  input  logic [15:0] base,
  input  logic [15:0] kmask,
  input  logic [15:0] smask,
  input  logic [5:0]  k,
  input  logic [2:0]  s,
  output logic [15:0] dest
);

  logic [7:0]  k_wide;
  logic [3:0]  s_wide;
  logic [15:0] k_spread;
  logic [15:0] s_spread;

  assign k_wide = {2'd0, k};
  assign s_wide = {1'b0, s};

  // Count the mask bits below each bit in a prefix of four levels, so that
  // the depth grows with the log of the width. The counts stop at 7 and 3,
  // past the widest k and s, to keep the adders small.
  always_comb begin
    logic [2:0] k_upto [16];
    logic [1:0] s_upto [16];
    logic [3:0] k_sum;
    logic [2:0] s_sum;
    for (int b = 0; b < 16; b++) begin
      k_upto[b] = {2'b00, kmask[b]};
      s_upto[b] = {1'b0, smask[b]};
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int b = 15; b >= span; b--) begin
        k_sum = {1'b0, k_upto[b]} + {1'b0, k_upto[b - span]};
        s_sum = {1'b0, s_upto[b]} + {1'b0, s_upto[b - span]};
        k_upto[b] = k_sum[3] ? 3'd7 : k_sum[2:0];
        s_upto[b] = s_sum[2] ? 2'd3 : s_sum[1:0];
      end
    end

    // Deposit the bits of k and s, lowest first, at the set bits of each mask
    for (int b = 0; b < 16; b++) begin
      if (b == 0) begin
        k_spread[b] = kmask[b] && k_wide[0];
        s_spread[b] = smask[b] && s_wide[0];
      end else begin
        k_spread[b] = kmask[b] && k_wide[k_upto[b - 1]];
        s_spread[b] = smask[b] && s_wide[s_upto[b - 1]];
      end
    end
  end

  assign dest = base | k_spread | s_spread;

endmodule
