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

  // Deposit the bits of k and s, lowest first, at the set bits of each mask
  always_comb begin
    int k_pos;
    int s_pos;
    k_pos = 0;
    s_pos = 0;
    k_spread = '0;
    s_spread = '0;
    for (int b = 0; b < 16; b++) begin
      if (kmask[b]) begin
        k_spread[b] = k_wide[k_pos[3:0]];
        k_pos = k_pos + 1;
      end
      if (smask[b]) begin
        s_spread[b] = s_wide[s_pos[3:0]];
        s_pos = s_pos + 1;
      end
    end
  end

  assign dest = base | k_spread | s_spread;

endmodule
