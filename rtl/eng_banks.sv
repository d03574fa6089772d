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
  input  logic [2:0]       land_slot,
  input  logic [5:0]       land_index,
  input  logic [127:0]     land_data,
  output logic [5:0][63:0] bank_rdata
);

  // Hold a landing write that meets a stage 0 read
  logic         held_valid;
  logic [2:0]   held_slot;
  logic [5:0]   held_index;
  logic [127:0] held_data;
  logic         land_pending;
  logic [2:0]   pending_slot;
  logic [5:0]   pending_index;
  logic [127:0] pending_data;
  logic         landing_read;
  logic         land_now;

  always_comb begin
    land_pending = held_valid || land_valid;
    pending_slot = held_valid ? held_slot : land_slot;
    pending_index = held_valid ? held_index : land_index;
    pending_data = held_valid ? held_data : land_data;
    landing_read = read_token.valid && (read_token.source == PAIR_L);
    land_now = land_pending && !landing_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= land_pending && landing_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_slot <= land_slot;
      held_index <= land_index;
      held_data <= land_data;
    end
  end

  // Steer each request to its pair
  logic [2:0] pair_read;
  logic [2:0] pair_write;

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_read[pair] = read_token.valid && (read_token.source == pair_t'(pair));
      pair_write[pair] = write_token.valid && (write_token.dest == pair_t'(pair));
    end
  end

  // Load the bank input registers
  logic [5:0]       bank_ce;
  logic [5:0]       bank_we;
  logic [5:0][7:0]  bank_addr;
  logic [5:0][63:0] bank_wdata;
  logic             land_swap;

  assign land_swap = ^pending_index;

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
        end else if (pair == 0 && land_now) begin
          bank_we[2*pair+bank] <= 1'b1;
          bank_addr[2*pair+bank] <= {pending_slot, pending_index[5:1]};
          bank_wdata[2*pair+bank] <= (land_swap == bank[0]) ? pending_data[63:0] : pending_data[127:64];
        end
        bank_ce[2*pair+bank] <= pair_read[pair] || pair_write[pair] || (pair == 0 && land_now);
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

  // Check bank and landing use
  assert property (@(posedge clk) disable iff (!checking)
    (pair_read & pair_write) == 3'b000)
  else $error("a bank pair is read and written in one cycle");

  assert property (@(posedge clk) disable iff (!checking) !pair_write[0])
  else $error("the datapath writes the landing pair");

  logic land_valid_last;

  always_ff @(posedge clk) begin
    land_valid_last <= land_valid && rst_n;
  end

  assert property (@(posedge clk) disable iff (!checking) !(land_valid && land_valid_last))
  else $error("landing writes less than two cycles apart");

endmodule
