// Reference arithmetic of the transform

`timescale 1ns/1ps

package fft_reference_pkg;

  typedef logic [63:0] sample_t;

  localparam real PI = 3.14159265358979323846;

  // Methods are static, so that every caller shares one compiled copy
  class fft_reference;

    // Twiddle ROM, 16 fraction bits
    static longint rom_real [32];
    static longint rom_imag [32];

    // Call once before any transform. The ROM is filled apart, because Verilator
    // stops on real-valued calls inlined into the pencil loop.
    static function void load_twiddles();
      for (int exponent = 0; exponent < 32; exponent++) begin
        rom_real[exponent] = $rtoi($floor(65536.0 * $cos(2.0 * PI * exponent / 64.0) + 0.5));
        rom_imag[exponent] = $rtoi($floor(-65536.0 * $sin(2.0 * PI * exponent / 64.0) + 0.5));
      end
    endfunction

    static function int bitrev6(int index);
      int reversed;
      reversed = 0;
      for (int bit_index = 0; bit_index < 6; bit_index++)
        if (index[bit_index])
          reversed[5 - bit_index] = 1'b1;
      return reversed;
    endfunction

    static function longint part_of(logic [31:0] word);
      return longint'(signed'(word));
    endfunction

    // Halve with rounding, or wrap to 32 bits
    static function longint adjust(longint value, bit scale);
      logic [63:0] bits;
      if (scale)
        return (value + 1) >>> 1;
      bits = value;
      return part_of(bits[31:0]);
    endfunction

    static function void butterfly(input sample_t a, input sample_t b, input int exponent,
                                      input bit inverse, input bit scale,
                                      output sample_t upper, output sample_t lower);
      longint sum_real, sum_imag, diff_real, diff_imag;
      longint weight_real, weight_imag, product_real, product_imag;

      // Add and subtract at 33 bits
      sum_real = part_of(a[63:32]) + part_of(b[63:32]);
      sum_imag = part_of(a[31:0]) + part_of(b[31:0]);
      diff_real = part_of(a[63:32]) - part_of(b[63:32]);
      diff_imag = part_of(a[31:0]) - part_of(b[31:0]);

      sum_real = adjust(sum_real, scale);
      sum_imag = adjust(sum_imag, scale);
      diff_real = adjust(diff_real, scale);
      diff_imag = adjust(diff_imag, scale);

      // Multiply the difference by the twiddle and round
      weight_real = rom_real[exponent];
      weight_imag = inverse ? -rom_imag[exponent] : rom_imag[exponent];
      product_real = diff_real * weight_real - diff_imag * weight_imag;
      product_imag = diff_real * weight_imag + diff_imag * weight_real;
      product_real = (product_real + 64'sd32768) >>> 16;
      product_imag = (product_imag + 64'sd32768) >>> 16;

      upper = {sum_real[31:0], sum_imag[31:0]};
      lower = {product_real[31:0], product_imag[31:0]};
    endfunction

    // One 64-point pencil, results in natural frequency order
    static function void transform(input sample_t points[64], input bit inverse, input bit scale,
                                      output sample_t spectrum[64]);
      sample_t work[64];
      int span, first, second;
      work = points;
      for (int stage = 0; stage < 6; stage++) begin
        span = 32 >> stage;
        for (int butterfly_index = 0; butterfly_index < 32; butterfly_index++) begin
          first = 2 * span * (butterfly_index / span) + butterfly_index % span;
          second = first + span;
          butterfly(work[first], work[second], (butterfly_index % span) << stage, inverse, scale,
                    work[first], work[second]);
        end
      end
      for (int index = 0; index < 64; index++)
        spectrum[bitrev6(index)] = work[index];
    endfunction

    // Place the bits of value at the set bits of mask, lowest first
    static function int deposit(int value, int mask);
      int result, next;
      result = 0;
      next = 0;
      for (int bit_index = 0; bit_index < 16; bit_index++)
        if (mask[bit_index]) begin
          if (value[next])
            result[bit_index] = 1'b1;
          next++;
        end
      return result;
    endfunction

    static function int landing_address(int slot, int frequency, int base, int kmask, int smask);
      return (base | deposit(frequency, kmask) | deposit(slot, smask)) & 16'hffff;
    endfunction

  endclass

endpackage
