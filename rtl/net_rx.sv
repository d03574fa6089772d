// Network receive FIFOs

module net_rx (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         net_in_valid,
  input  logic         net_in_head,
  input  logic         net_in_vc,
  input  logic [127:0] net_in_flit,
  output logic [1:0]   net_in_credit,

  output logic [1:0]   fifo_valid,
  output logic [1:0]   fifo_head,
  output logic [127:0] fifo_flit0,
  output logic [127:0] fifo_flit1,
  input  logic [1:0]   fifo_pop,
  output logic         rx_lost
);

  localparam int DEPTH = 8;

  logic         in_valid;
  logic         in_head;
  logic         in_vc;
  logic [127:0] in_flit;

  logic [1:0]   framed;
  logic [1:0]   unframed;
  logic [1:0]   arrive;
  logic [1:0]   push;
  logic [1:0]   full;

  logic [128:0] entries [2][DEPTH];
  logic [2:0]   write_ptr [2];
  logic [2:0]   read_ptr [2];
  logic [3:0]   count [2];
  logic [3:0]   count_next [2];
  logic [1:0]   filled;
  logic [2:0]   read_next [2];
  logic [1:0]   head_flag;

  logic [3:0]   credit_owed [2];
  logic [4:0]   credit_want [2];

  // Register the port
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_head <= 1'b0;
      in_vc <= 1'b0;
      in_flit <= '0;
    end else begin
      in_valid <= net_in_valid;
      in_head <= net_in_head;
      in_vc <= net_in_vc;
      in_flit <= net_in_flit;
    end
  end

  // Accept a VC once its first header has arrived
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      arrive[v] = in_valid && (in_vc == v[0]) && (framed[v] || in_head);
      unframed[v] = in_valid && (in_vc == v[0]) && !framed[v] && !in_head;
      full[v] = (count[v] == 4'(DEPTH));
      push[v] = arrive[v] && !full[v];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      framed <= '0;
      rx_lost <= 1'b0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        if (in_valid && in_head && (in_vc == v[0])) begin
          framed[v] <= 1'b1;
        end
      end
      rx_lost <= (arrive[0] && full[0]) || (arrive[1] && full[1]);
    end
  end

  // Store and pop
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      count_next[v] = count[v] + {3'd0, push[v]} - {3'd0, fifo_pop[v]};
      read_next[v] = read_ptr[v] + {2'd0, fifo_pop[v]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int v = 0; v < 2; v++) begin
        for (int i = 0; i < DEPTH; i++) begin
          entries[v][i] <= '0;
        end
        write_ptr[v] <= '0;
        read_ptr[v] <= '0;
        count[v] <= '0;
        filled[v] <= 1'b0;
        head_flag[v] <= 1'b0;
      end
    end else begin
      for (int v = 0; v < 2; v++) begin
        if (push[v]) begin
          entries[v][write_ptr[v]] <= {in_head, in_flit};
          write_ptr[v] <= write_ptr[v] + 3'd1;
        end
        if (fifo_pop[v]) begin
          read_ptr[v] <= read_ptr[v] + 3'd1;
        end
        count[v] <= count_next[v];
        filled[v] <= (count_next[v] != 4'd0);
        if (push[v] && (write_ptr[v] == read_next[v])) begin
          head_flag[v] <= in_head;
        end else begin
          head_flag[v] <= entries[v][read_next[v]][128];
        end
      end
    end
  end

  // Keep the head flag of the next entry in its own flip-flop, because
  // rx_steer decides its pops from it in the same cycle
  assign fifo_valid = filled;
  assign fifo_head = head_flag;
  assign fifo_flit0 = entries[0][read_ptr[0]][127:0];
  assign fifo_flit1 = entries[1][read_ptr[1]][127:0];

  // Return credits, eight per VC after reset, then one per pop and one per
  // flit dropped while the VC waits for its first header. A lost flit came
  // without a credit and gets none back.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      credit_want[v] = {1'b0, credit_owed[v]} + {4'd0, fifo_pop[v]} + {4'd0, unframed[v]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_owed[0] <= 4'(DEPTH);
      credit_owed[1] <= 4'(DEPTH);
      net_in_credit <= '0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        net_in_credit[v] <= (credit_want[v] != 5'd0);
        if (credit_want[v] != 5'd0) begin
          credit_owed[v] <= 4'(credit_want[v] - 5'd1);
        end else begin
          credit_owed[v] <= '0;
        end
      end
    end
  end

  // Hold the checks off until a reset has acted. The flag starts at 0 in
  // simulation, whatever the start state, and only assertions read it, so
  // synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the FIFO protocol
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n) begin
      assert (!(fifo_pop[0] && !fifo_valid[0])) else $error("net_rx: pop of empty VC 0 FIFO");
      assert (!(fifo_pop[1] && !fifo_valid[1])) else $error("net_rx: pop of empty VC 1 FIFO");
    end
  end

endmodule
