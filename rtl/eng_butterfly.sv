// Butterfly datapath

module eng_butterfly
  import eng_pkg::*;
(
  input  logic             clk,
  input  logic [5:0][63:0] bank_rdata,
  input  pair_t            source,
  input  logic             swap,
  input  logic             scale,
  input  logic [4:0]       exponent,
  input  logic             inverse,
  output logic [63:0]      upper,
  output logic [63:0]      lower
);

  // Register the bank outputs
  logic [5:0][63:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= bank_rdata;
  end

  // Select the pair and order the points
  logic [63:0] even_bank;
  logic [63:0] odd_bank;
  logic [63:0] point_a;
  logic [63:0] point_b;

  always_comb begin
    case (source)
      PAIR_A: begin
        even_bank = read_data[0];
        odd_bank = read_data[1];
      end
      PAIR_W: begin
        even_bank = read_data[2];
        odd_bank = read_data[3];
      end
      default: begin
        even_bank = read_data[4];
        odd_bank = read_data[5];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    point_a <= swap ? odd_bank : even_bank;
    point_b <= swap ? even_bank : odd_bank;
  end

  // Add and subtract at 33 bits
  logic [32:0] sum_re;
  logic [32:0] sum_im;
  logic [32:0] diff_re;
  logic [32:0] diff_im;

  always_ff @(posedge clk) begin
    sum_re <= {point_a[63], point_a[63:32]} + {point_b[63], point_b[63:32]};
    sum_im <= {point_a[31], point_a[31:0]} + {point_b[31], point_b[31:0]};
    diff_re <= {point_a[63], point_a[63:32]} - {point_b[63], point_b[63:32]};
    diff_im <= {point_a[31], point_a[31:0]} - {point_b[31], point_b[31:0]};
  end

  // Scale by one half with rounding
  logic [31:0] upper_re;
  logic [31:0] upper_im;
  logic [31:0] d_re;
  logic [31:0] d_im;

  always_ff @(posedge clk) begin
    upper_re <= scale ? sum_re[32:1] + {31'd0, sum_re[0]} : sum_re[31:0];
    upper_im <= scale ? sum_im[32:1] + {31'd0, sum_im[0]} : sum_im[31:0];
    d_re <= scale ? diff_re[32:1] + {31'd0, diff_re[0]} : diff_re[31:0];
    d_im <= scale ? diff_im[32:1] + {31'd0, diff_im[0]} : diff_im[31:0];
  end

  // Read and conjugate the twiddle
  logic signed [17:0] table_wr;
  logic signed [17:0] table_wi;
  logic [17:0]        wr;
  logic [17:0]        wi;

  eng_twiddle u_twiddle (
    .exponent (exponent),
    .wr       (table_wr),
    .wi       (table_wi)
  );

  always_comb begin
    wr = table_wr;
    wi = inverse ? -table_wi : table_wi;
  end

  // Recode the twiddle into nine radix-4 Booth digits
  function automatic logic booth_two(logic [2:0] bits);
    return (bits == 3'b100) || (bits == 3'b011);
  endfunction

  logic [18:0] wr_bits;
  logic [18:0] wi_bits;
  logic [8:0]  wr_one;
  logic [8:0]  wr_two;
  logic [8:0]  wr_neg;
  logic [8:0]  wi_one;
  logic [8:0]  wi_two;
  logic [8:0]  wi_neg;

  assign wr_bits = {wr, 1'b0};
  assign wi_bits = {wi, 1'b0};

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 9; digit++) begin
      wr_one[digit] <= wr_bits[2*digit+1] ^ wr_bits[2*digit];
      wr_two[digit] <= booth_two(wr_bits[2*digit +: 3]);
      wr_neg[digit] <= wr_bits[2*digit+2];
      wi_one[digit] <= wi_bits[2*digit+1] ^ wi_bits[2*digit];
      wi_two[digit] <= booth_two(wi_bits[2*digit +: 3]);
      wi_neg[digit] <= wi_bits[2*digit+2];
    end
  end

  // Form the partial products modulo 2**48, which holds every bit that the
  // rounding keeps. A negative digit inverts its row and adds one in the
  // correction row, and the rounding constant rides in a row of its own.
  function automatic logic [47:0] booth_row(logic [47:0] value, logic one, logic two, logic negative);
    logic [47:0] magnitude;
    magnitude = one ? value : (two ? {value[46:0], 1'b0} : 48'd0);
    return negative ? ~magnitude : magnitude;
  endfunction

  logic [47:0] re_wide;
  logic [47:0] im_wide;
  logic [19:0][47:0] real_rows;
  logic [19:0][47:0] imag_rows;

  always_comb begin
    re_wide = {{16{d_re[31]}}, d_re};
    im_wide = {{16{d_im[31]}}, d_im};
    real_rows[18] = '0;
    imag_rows[18] = '0;
    for (int digit = 0; digit < 9; digit++) begin
      real_rows[digit] = booth_row(re_wide, wr_one[digit], wr_two[digit], wr_neg[digit]) << (2 * digit);
      real_rows[9+digit] = booth_row(im_wide, wi_one[digit], wi_two[digit], !wi_neg[digit]) << (2 * digit);
      imag_rows[digit] = booth_row(re_wide, wi_one[digit], wi_two[digit], wi_neg[digit]) << (2 * digit);
      imag_rows[9+digit] = booth_row(im_wide, wr_one[digit], wr_two[digit], wr_neg[digit]) << (2 * digit);
      real_rows[18][2*digit] = wr_neg[digit] ^ !wi_neg[digit];
      real_rows[18][2*digit+1] = wr_neg[digit] && !wi_neg[digit];
      imag_rows[18][2*digit] = wi_neg[digit] ^ wr_neg[digit];
      imag_rows[18][2*digit+1] = wi_neg[digit] && wr_neg[digit];
    end
    real_rows[19] = 48'h8000;
    imag_rows[19] = 48'h8000;
  end

  // Reduce each part to two rows with a tree of 3:2 compressors
  localparam int ROWS = 20;

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int first_row(int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) begin
      base += rows_at(step);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int TREE_ROWS = first_row(LEVELS) + 2;

  logic [47:0] tree [2][TREE_ROWS];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar row = 0; row < ROWS; row++) begin : g_input
      assign tree[part][row] = (part == 0) ? real_rows[row] : imag_rows[row];
    end

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int IN_BASE = first_row(level - 1);
      localparam int OUT_BASE = first_row(level);
      localparam int IN_COUNT = rows_at(level - 1);
      localparam int GROUPS = IN_COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [47:0] a;
        logic [47:0] b;
        logic [47:0] c;

        assign a = tree[part][IN_BASE + 3*group];
        assign b = tree[part][IN_BASE + 3*group + 1];
        assign c = tree[part][IN_BASE + 3*group + 2];
        assign tree[part][OUT_BASE + 2*group] = a ^ b ^ c;
        assign tree[part][OUT_BASE + 2*group + 1] = {(a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) |
                                                     (b[46:0] & c[46:0]), 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < IN_COUNT; row++) begin : g_pass
        assign tree[part][OUT_BASE + 2*GROUPS + row - 3*GROUPS] = tree[part][IN_BASE + row];
      end
    end
  end

  logic [47:0] real_sum_q;
  logic [47:0] real_carry_q;
  logic [47:0] imag_sum_q;
  logic [47:0] imag_carry_q;
  logic [31:0] upper_re_1;
  logic [31:0] upper_im_1;

  always_ff @(posedge clk) begin
    real_sum_q <= tree[0][TREE_ROWS-2];
    real_carry_q <= tree[0][TREE_ROWS-1];
    imag_sum_q <= tree[1][TREE_ROWS-2];
    imag_carry_q <= tree[1][TREE_ROWS-1];
    upper_re_1 <= upper_re;
    upper_im_1 <= upper_im;
  end

  // Add the two rows and keep bits 47 to 16
  logic [47:0] real_total;
  logic [47:0] imag_total;

  always_comb begin
    real_total = real_sum_q + real_carry_q;
    imag_total = imag_sum_q + imag_carry_q;
  end

  always_ff @(posedge clk) begin
    lower <= {real_total[47:16], imag_total[47:16]};
    upper <= {upper_re_1, upper_im_1};
  end

endmodule
