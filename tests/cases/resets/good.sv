// Reset reach case that keeps to the rules

module resets_good (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic       test_mode,
  input  logic       start,
  input  logic [1:0] slot,
  input  logic [7:0] data_in,
  output logic [7:0] count_out,
  output logic [7:0] hold_out,
  output logic [3:0] table_out,
  output logic [7:0] count_b_out,
  output logic [3:0] store_out
);

  logic a_rst_n;
  logic b_rst_n;
  logic b_clear_n;
  logic b_at_a_n;
  logic b_at_a_q;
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

  // Clear the copy on clk_a through logic
  assign b_clear_n = b_rst_n || test_mode;

  reset_sync u_b_rst_to_a (
    .clk       (clk_a),
    .rst_in_n  (b_clear_n),
    .rst_out_n (b_at_a_n)
  );

  // Take the copy's assertion through two clk_a stages as well
  sync_2ff u_b_at_a_sync (
    .clk   (clk_a),
    .rst_n (1'b1),
    .d     (b_at_a_n),
    .q     (b_at_a_q)
  );

  assign run = a_rst_n && b_at_a_q;

  resets_good_counter u_counter (
    .clk   (clk_a),
    .rst_n (run),
    .step  (start),
    .count (count_out)
  );

  resets_good_hold u_hold (
    .clk   (clk_a),
    .rst_n (a_rst_n),
    .load  (run),
    .data  (data_in),
    .value (hold_out)
  );

  resets_good_table u_table (
    .clk   (clk_a),
    .rst_n (a_rst_n),
    .write (run && start),
    .slot  (slot),
    .data  (data_in[3:0]),
    .read  (table_out)
  );

  resets_good_counter u_b_counter (
    .clk   (clk_b),
    .rst_n (b_rst_n),
    .step  (start),
    .count (count_b_out)
  );

  // Words that the A reset holds, listed as such
  resets_good_store u_store (
    .clk   (clk_a),
    .write (a_rst_n && start),
    .slot  (slot),
    .data  (data_in[3:0]),
    .read  (store_out)
  );

endmodule

module resets_good_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (step) begin
      case (count)
        8'd9: count <= '0;
        8'd200: count <= 8'd100;
        default: count <= count + 8'd1;
      endcase
    end
  end

endmodule

module resets_good_hold (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] value
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (load) begin
      value <= data;
    end
  end

endmodule

module resets_good_table (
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
        slots[index] <= 4'(index);
      end
    end else if (write) begin
      slots[slot] <= data;
    end
  end

  assign read = slots[slot];

endmodule

module resets_good_store (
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
