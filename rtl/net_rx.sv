// Network receive FIFOs

module net_rx (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         net_in_valid,
  input  logic         net_in_head,
  input  logic [1:0]   net_in_vc,
  input  logic [127:0] net_in_flit,
  output logic [3:0]   net_in_credit,

  output logic [3:0]   fifo_valid,
  output logic [3:0]   fifo_head,
  output logic [3:0]   fifo_three,
  output logic [511:0] fifo_flit,
  input  logic [3:0]   fifo_pop,
  output logic         rx_lost
);

  localparam int VCS = 4;
  localparam int DEPTH = 8;

  logic         in_valid;
  logic         in_head;
  logic [1:0]   in_vc;
  logic [127:0] in_flit;

  logic [3:0]   framed;
  logic [3:0]   unframed;
  logic [3:0]   arrive;
  logic [3:0]   push;
  logic [3:0]   full;

  logic [2:0]   write_ptr [VCS];
  logic [2:0]   read_ptr [VCS];
  logic [3:0]   count [VCS];
  logic [3:0]   count_next [VCS];
  logic [3:0]   filled;
  logic [3:0]   three;
  logic [2:0]   read_next [VCS];
  logic [3:0]   head_flag;
  logic [3:0]   next_head;

  logic [3:0]   credit_owed [VCS];
  logic [4:0]   credit_want [VCS];

  // Register the port
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_head <= 1'b0;
      in_vc <= '0;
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
    for (int v = 0; v < VCS; v++) begin
      arrive[v] = in_valid && (in_vc == v[1:0]) && (framed[v] || in_head);
      unframed[v] = in_valid && (in_vc == v[1:0]) && !framed[v] && !in_head;
      full[v] = (count[v] == 4'(DEPTH));
      push[v] = arrive[v] && !full[v];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      framed <= '0;
      rx_lost <= 1'b0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        if (in_valid && in_head && (in_vc == v[1:0])) begin
          framed[v] <= 1'b1;
        end
      end
      rx_lost <= |(arrive & full);
    end
  end

  // Store the flits, one FIFO per VC
  for (genvar v = 0; v < VCS; v++) begin : g_vc
    logic [128:0] entries [DEPTH];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        for (int i = 0; i < DEPTH; i++) begin
          entries[i] <= '0;
        end
      end else if (push[v]) begin
        entries[write_ptr[v]] <= {in_head, in_flit};
      end
    end

    assign fifo_flit[128*v +: 128] = entries[read_ptr[v]][127:0];
    assign next_head[v] = entries[read_next[v]][128];
  end

  // Move the pointers
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      count_next[v] = count[v] + {3'd0, push[v]} - {3'd0, fifo_pop[v]};
      read_next[v] = read_ptr[v] + {2'd0, fifo_pop[v]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int v = 0; v < VCS; v++) begin
        write_ptr[v] <= '0;
        read_ptr[v] <= '0;
        count[v] <= '0;
        filled[v] <= 1'b0;
        three[v] <= 1'b0;
        head_flag[v] <= 1'b0;
      end
    end else begin
      for (int v = 0; v < VCS; v++) begin
        if (push[v]) begin
          write_ptr[v] <= write_ptr[v] + 3'd1;
        end
        if (fifo_pop[v]) begin
          read_ptr[v] <= read_ptr[v] + 3'd1;
        end
        count[v] <= count_next[v];
        filled[v] <= (count_next[v] != 4'd0);
        three[v] <= (count_next[v] >= 4'd3);
        if (push[v] && (write_ptr[v] == read_next[v])) begin
          head_flag[v] <= in_head;
        end else begin
          head_flag[v] <= next_head[v];
        end
      end
    end
  end

  // Keep the head flag of the next entry, and whether three flits are held,
  // in flip-flops of their own, because rx_steer decides its pops from them
  // in the same cycle
  assign fifo_valid = filled;
  assign fifo_head = head_flag;
  assign fifo_three = three;

  // Return credits, eight per VC after reset, then one per pop and one per
  // flit dropped while the VC waits for its first header. A lost flit came
  // without a credit and gets none back.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      credit_want[v] = {1'b0, credit_owed[v]} + {4'd0, fifo_pop[v]} + {4'd0, unframed[v]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int v = 0; v < VCS; v++) begin
        credit_owed[v] <= 4'(DEPTH);
      end
      net_in_credit <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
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
      for (int v = 0; v < VCS; v++) begin
        assert (!(fifo_pop[v] && !fifo_valid[v])) else $error("net_rx: pop of empty VC %0d FIFO", v);
      end
    end
  end

endmodule
