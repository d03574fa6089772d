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
      PAIR_L: begin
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
    point_a = swap ? odd_bank : even_bank;
    point_b = swap ? even_bank : odd_bank;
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
  logic signed [17:0] wr;
  logic signed [17:0] wi;

  eng_twiddle u_twiddle (
    .exponent (exponent),
    .wr       (table_wr),
    .wi       (table_wi)
  );

  always_ff @(posedge clk) begin
    wr <= table_wr;
    wi <= inverse ? -table_wi : table_wi;
  end

  // Split each part into a signed high half and an unsigned low half
  logic signed [15:0] d_re_high;
  logic signed [16:0] d_re_low;
  logic signed [15:0] d_im_high;
  logic signed [16:0] d_im_low;

  always_comb begin
    d_re_high = d_re[31:16];
    d_re_low = {1'b0, d_re[15:0]};
    d_im_high = d_im[31:16];
    d_im_low = {1'b0, d_im[15:0]};
  end

  // Form the half products
  logic signed [31:0] re_wr_high;
  logic signed [33:0] re_wr_low;
  logic signed [31:0] im_wi_high;
  logic signed [33:0] im_wi_low;
  logic signed [31:0] re_wi_high;
  logic signed [33:0] re_wi_low;
  logic signed [31:0] im_wr_high;
  logic signed [33:0] im_wr_low;
  logic [31:0]        upper_re_1;
  logic [31:0]        upper_im_1;

  always_ff @(posedge clk) begin
    re_wr_high <= d_re_high * wr;
    re_wr_low <= d_re_low * wr;
    im_wi_high <= d_im_high * wi;
    im_wi_low <= d_im_low * wi;
    re_wi_high <= d_re_high * wi;
    re_wi_low <= d_re_low * wi;
    im_wr_high <= d_im_high * wr;
    im_wr_low <= d_im_low * wr;
    upper_re_1 <= upper_re;
    upper_im_1 <= upper_im;
  end

  // Combine the halves of each part
  logic signed [31:0] prod_re_high;
  logic signed [34:0] prod_re_low;
  logic signed [31:0] prod_im_high;
  logic signed [34:0] prod_im_low;
  logic [31:0]        upper_re_2;
  logic [31:0]        upper_im_2;

  always_ff @(posedge clk) begin
    prod_re_high <= re_wr_high - im_wi_high;
    prod_re_low <= 35'(re_wr_low) - 35'(im_wi_low);
    prod_im_high <= re_wi_high + im_wr_high;
    prod_im_low <= 35'(re_wi_low) + 35'(im_wr_low);
    upper_re_2 <= upper_re_1;
    upper_im_2 <= upper_im_1;
  end

  // Round off the low 16 bits
  always_ff @(posedge clk) begin
    lower[63:32] <= prod_re_high + {{13{prod_re_low[34]}}, prod_re_low[34:16]} + {31'd0, prod_re_low[15]};
    lower[31:0] <= prod_im_high + {{13{prod_im_low[34]}}, prod_im_low[34:16]} + {31'd0, prod_im_low[15]};
    upper <= {upper_re_2, upper_im_2};
  end

endmodule
