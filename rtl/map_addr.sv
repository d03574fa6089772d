// Landing address map

module map_addr (
  input  logic [15:0] base,
  input  logic [15:0] kmask,
  input  logic [15:0] smask,
  input  logic [5:0]  k,
  input  logic [2:0]  s,
  output logic [15:0] dest
);

  logic [15:0] k_wide;
  logic [15:0] s_wide;
  logic [15:0] k_spread;
  logic [15:0] s_spread;

  assign k_wide = {10'd0, k};
  assign s_wide = {13'd0, s};

  // Deposit the bits of k and s, lowest first, at the set bits of each mask.
  // Each bit counts the mask bits below it on its own, so that the depth
  // grows with the log of the width rather than with the width.
  always_comb begin
    logic [3:0] k_place;
    logic [3:0] s_place;
    for (int b = 0; b < 16; b++) begin
      k_place = '0;
      s_place = '0;
      for (int i = 0; i < b; i++) begin
        k_place = k_place + {3'd0, kmask[i]};
        s_place = s_place + {3'd0, smask[i]};
      end
      k_spread[b] = kmask[b] && k_wide[k_place];
      s_spread[b] = smask[b] && s_wide[s_place];
    end
  end

  assign dest = base | k_spread | s_spread;

endmodule
