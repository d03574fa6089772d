// Bank pairs and their access registers

module eng_banks
  import eng_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  token_t           read_token,
  input  token_t           write_token,
  input  logic [63:0]      write_upper,
  input  logic [63:0]      write_lower,
  input  logic             land_valid,
  input  logic             land_pair,
  input  logic [2:0]       land_slot,
  input  logic [5:0]       land_index,
  input  logic [127:0]     land_data,
  output logic             land_done,
  output logic [5:0][63:0] bank_rdata
);

  // Steer each request to its pair
  logic [2:0] pair_read;
  logic [2:0] pair_write;
  logic [2:0] pair_land;

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_read[pair] = read_token.valid && (read_token.source == pair_t'(pair));
      pair_write[pair] = write_token.valid && (write_token.dest == pair_t'(pair));
    end
    pair_land[PAIR_A] = land_valid && !land_pair;
    pair_land[PAIR_W] = 1'b0;
    pair_land[PAIR_B] = land_valid && land_pair;
  end

  // Let a stream access win the pair. The landing write then stays in the
  // engine's landing register and tries again in the next cycle.
  logic land_blocked;

  always_comb begin
    if (land_pair) begin
      land_blocked = pair_read[PAIR_B] || pair_write[PAIR_B];
    end else begin
      land_blocked = pair_read[PAIR_A] || pair_write[PAIR_A];
    end
    land_done = land_valid && !land_blocked;
  end

  // Load the bank input registers
  logic [5:0]       bank_ce;
  logic [5:0]       bank_we;
  logic [5:0][7:0]  bank_addr;
  logic [5:0][63:0] bank_wdata;
  logic             land_swap;

  assign land_swap = ^land_index;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 3; pair++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (pair_read[pair]) begin
          bank_we[2*pair+bank] <= 1'b0;
          bank_addr[2*pair+bank] <= (read_token.swap == bank[0])
                                    ? {read_token.slot, read_token.offset0}
                                    : {read_token.slot, read_token.offset1};
        end else if (pair_write[pair]) begin
          bank_we[2*pair+bank] <= 1'b1;
          bank_addr[2*pair+bank] <= (write_token.swap == bank[0])
                                    ? {write_token.slot, write_token.offset0}
                                    : {write_token.slot, write_token.offset1};
          bank_wdata[2*pair+bank] <= (write_token.swap == bank[0]) ? write_upper : write_lower;
        end else if (pair_land[pair]) begin
          bank_we[2*pair+bank] <= 1'b1;
          bank_addr[2*pair+bank] <= {land_slot, land_index[5:1]};
          bank_wdata[2*pair+bank] <= (land_swap == bank[0]) ? land_data[63:0] : land_data[127:64];
        end
        bank_ce[2*pair+bank] <= pair_read[pair] || pair_write[pair] || pair_land[pair];
        if (!rst_n) begin
          bank_ce[2*pair+bank] <= 1'b0;
          bank_we[2*pair+bank] <= 1'b0;
        end
      end
    end
  end

  // Instantiate the banks
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // Hold the checks off until a reset has acted
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen && rst_n;
  end

  // Check bank use
  logic [2:0] pair_landed;

  always_comb begin
    pair_landed = 3'b000;
    pair_landed[{land_pair, 1'b0}] = land_done;
  end

  assert property (@(posedge clk) disable iff (!checking)
    (pair_read & pair_write) == 3'b000)
  else $error("a bank pair is read and written by the streams in one cycle");

  assert property (@(posedge clk) disable iff (!checking)
    (pair_landed & (pair_read | pair_write)) == 3'b000)
  else $error("landing write meets a stream access in pair %s", land_pair ? "B" : "A");

  // Check that a held landing write is performed before its rows are read.
  // Every home read is checked, not only those of stage 0.
  logic land_rows_read;

  assign land_rows_read = land_valid && pair_read[{land_pair, 1'b0}] && (read_token.slot == land_slot);

  assert property (@(posedge clk) disable iff (!checking) !land_rows_read)
  else $error("pencil read pair %s slot %0d while a landing write to it was held",
              land_pair ? "B" : "A", land_slot);

  // Mark the home rows of each running pencil from its first read to the
  // last read of stage 4
  logic [1:0][7:0] rows_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_read <= '0;
    end else if (read_token.valid && read_token.source != PAIR_W) begin
      rows_read[read_token.source[1]][read_token.slot] <= !read_token.frees;
    end
  end

  assert property (@(posedge clk) disable iff (!checking)
    !(land_done && rows_read[land_pair][land_slot]))
  else $error("landing write into pair %s slot %0d after its pencil read it", land_pair ? "B" : "A",
              land_slot);

endmodule
