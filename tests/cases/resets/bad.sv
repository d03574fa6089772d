// Reset reach case with registers that the resets do not reset

module resets_bad (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic       start,
  input  logic [1:0] slot,
  input  logic [7:0] data_in,
  output logic [7:0] count_out,
  output logic [7:0] hold_out,
  output logic [3:0] table_out,
  output logic [3:0] store_out
);

  logic a_rst_n;
  logic b_rst_n;
  logic b_at_a_n;
  logic run;

  reset_sync u_a_rst_sync (
    .clk       (clk_a),
    .rst_in_n  (rst_a_n),
    .rst_out_n (a_rst_n)
  );

  reset_sync u_b_rst_sync (
    .clk       (clk_b),
    .rst_in_n  (rst_b_n),
    .rst_out_n (b_rst_n)
  );

  reset_sync u_b_rst_to_a (
    .clk       (clk_a),
    .rst_in_n  (b_rst_n),
    .rst_out_n (b_at_a_n)
  );

  // The B reset steps clk_a registers without a synchronizer stage
  assign run = a_rst_n && b_at_a_n;

  resets_bad_counter u_counter (
    .clk   (clk_a),
    .rst_n (a_rst_n),
    .step  (run && start),
    .count (count_out)
  );

  resets_bad_hold u_hold (
    .clk   (clk_a),
    .load  (run),
    .data  (data_in),
    .value (hold_out)
  );

  resets_bad_table u_table (
    .clk   (clk_a),
    .rst_n (a_rst_n),
    .write (run),
    .slot  (slot),
    .data  (data_in[3:0]),
    .read  (table_out)
  );

  // Words listed as held, which the B reset's copy does not stop writing
  resets_bad_store u_store (
    .clk   (clk_a),
    .write (b_at_a_n ^ start),
    .slot  (slot),
    .data  (data_in[3:0]),
    .read  (store_out)
  );

endmodule

module resets_bad_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (step) begin
      count <= count + 8'd1;
    end
  end

endmodule

module resets_bad_hold (
  input  logic       clk,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] value
);

  always_ff @(posedge clk) begin
    if (load) begin
      value <= data;
    end
  end

endmodule

module resets_bad_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic [1:0] slot,
  input  logic [3:0] data,
  output logic [3:0] read
);

  logic [3:0] slots [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        slots[index] <= '0;
      end
    end else if (write) begin
      slots[slot] <= data;
    end
  end

  assign read = slots[slot];

endmodule

module resets_bad_store (
  input  logic       clk,
  input  logic       write,
  input  logic [1:0] slot,
  input  logic [3:0] data,
  output logic [3:0] read
);

  logic [3:0] words [4];

  always_ff @(posedge clk) begin
    if (write) begin
      words[slot] <= data;
    end
  end

  assign read = words[slot];

endmodule
