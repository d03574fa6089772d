// Receive steering and landing

module rx_steer (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [1:0]   fifo_valid,
  input  logic [1:0]   fifo_head,
  input  logic [127:0] fifo_flit0,
  input  logic [127:0] fifo_flit1,
  output logic [1:0]   fifo_pop,
  input  logic         rx_lost,

  input  logic [6:0]   node_id,
  input  logic [23:0]  pass_next,

  output logic [3:0]   land_valid,
  output logic [11:0]  land_slot,
  output logic [23:0]  land_index,
  output logic [511:0] land_data,

  input  logic         freed,
  input  logic [2:0]   freed_slot,
  output logic [7:0]   landed,
  output logic [23:0]  land_tag,

  output logic         cfg_wr_valid,
  output logic [15:0]  cfg_wr_addr,
  output logic [31:0]  cfg_wr_data,
  output logic         cfg_rd_valid,
  output logic [15:0]  cfg_rd_addr,
  output logic [6:0]   cfg_rd_src,

  output logic         cnt_dup,
  output logic         cnt_range,
  output logic         cnt_bad
);

  localparam logic [3:0] TYPE_WRITE    = 4'd1;
  localparam logic [3:0] TYPE_READ     = 4'd2;

  localparam logic [2:0] VERDICT_WAIT  = 3'd0;
  localparam logic [2:0] VERDICT_LAND  = 3'd1;
  localparam logic [2:0] VERDICT_DUP   = 3'd2;
  localparam logic [2:0] VERDICT_RANGE = 3'd3;
  localparam logic [2:0] VERDICT_BAD   = 3'd4;
  localparam logic [2:0] VERDICT_WRITE = 3'd5;
  localparam logic [2:0] VERDICT_READ  = 3'd6;

  localparam logic [1:0] HELD_NONE   = 2'd0;
  localparam logic [1:0] HELD_HEADER = 2'd1;
  localparam logic [1:0] HELD_FIRST  = 2'd2;

  // Packet assembly, one per VC
  logic [127:0] flit [2];
  logic [1:0]   held [2];
  logic [47:0]  header [2];
  logic [127:0] first_payload [2];
  logic [1:0]   stray;
  logic [2:0]   verdict [2];
  logic [2:0]   verdict_next [2];

  logic [1:0]   head_here;
  logic [1:0]   body_here;
  logic [1:0]   complete;
  logic [1:0]   ready;
  logic [1:0]   grant;
  logic [1:0]   frame_bad;
  logic         last_grant;

  // Selected packet
  logic         dispatch;
  logic         select;
  logic [2:0]   select_verdict;
  logic [47:0]  select_header;
  logic [127:0] select_first;
  logic [1:0]   select_engine;
  logic [3:0]   dispatch_engine;
  logic [3:0]   candidate [2];
  logic [3:0]   take_one;
  logic [3:0]   load;

  // Landing buffers, one per engine
  logic [3:0]   land_valid_q;
  logic [3:0]   first_pending;
  logic [3:0]   second_pending;
  logic [3:0]   engine_free;
  logic [3:0]   issue_first;
  logic [3:0]   issue_second;
  logic [1:0]   in_flight;
  logic [1:0]   in_flight_next;
  logic [2:0]   slot_q [4];
  logic [3:0]   quad_q [4];
  logic [5:0]   index_q [4];
  logic [127:0] entry_first [4];
  logic [127:0] entry_second [4];

  // Slot state
  logic [7:0]   freed_hit;
  logic [15:0]  mask [4][8];
  logic [15:0]  mask_next [4][8];
  logic [2:0]   tag_q [8];
  logic [2:0]   one_ahead [8];
  logic [2:0]   two_ahead [8];
  logic [7:0]   landed_q;

  logic [5:0]   bad_total;
  logic [4:0]   bad_owed;

  assign flit[0] = fifo_flit0;
  assign flit[1] = fifo_flit1;

  // Look up the two passes after each slot's landing tag, apart from any
  // header, so that a header only selects a slot
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      one_ahead[s] = pass_next[3*tag_q[s] +: 3];
      two_ahead[s] = pass_next[3*one_ahead[s] +: 3];
    end
  end

  // Judge each held header against the slot state. A fragment up to two
  // passes ahead of its slot waits, and any other tag is out of range.
  //
  // A header is also a duplicate while a copy of it is between its own decode
  // and the issue of its second landing write, although that copy has no mask
  // bit yet. An engine takes a new fragment only once the second write of the
  // last one has issued, so a copy decoded meanwhile waits for its engine as a
  // landing. The registered verdict still misses the bit for one cycle after
  // that issue, so a landing that matches the fragment whose second write is
  // on the engine port waits one more cycle and is then dropped as a duplicate.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      logic [3:0] kind;
      logic [6:0] dst;
      logic [2:0] tag;
      logic [1:0] engine;
      logic [2:0] slot;
      logic [5:0] point;
      logic       seen;

      kind = header[v][3:0];
      dst = header[v][10:4];
      tag = header[v][20:18];
      engine = header[v][22:21];
      slot = header[v][25:23];
      point = header[v][31:26];
      seen = mask[engine][slot][point[5:2]];

      if ((dst != node_id) || (kind > TYPE_READ)) begin
        verdict_next[v] = VERDICT_BAD;
      end else if (kind == TYPE_WRITE) begin
        verdict_next[v] = VERDICT_WRITE;
      end else if (kind == TYPE_READ) begin
        verdict_next[v] = VERDICT_READ;
      end else if (point[1:0] != 2'd0) begin
        verdict_next[v] = VERDICT_RANGE;
      end else if (tag == tag_q[slot]) begin
        verdict_next[v] = seen ? VERDICT_DUP : VERDICT_LAND;
      end else if ((tag == one_ahead[slot]) || (tag == two_ahead[slot])) begin
        verdict_next[v] = VERDICT_WAIT;
      end else begin
        verdict_next[v] = VERDICT_RANGE;
      end
    end
  end

  // Decide which VCs can finish a packet this cycle
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      head_here[v] = fifo_valid[v] && fifo_head[v];
      body_here[v] = fifo_valid[v] && !fifo_head[v];
      complete[v] = (held[v] == HELD_FIRST) && body_here[v];
      ready[v] = complete[v] && (verdict[v] != VERDICT_WAIT);
      if (verdict[v] == VERDICT_LAND) begin
        ready[v] = ready[v] && engine_free[header[v][22:21]] && !in_flight[v];
      end
      frame_bad[v] = (head_here[v] && (held[v] != HELD_NONE)) || (body_here[v] && (held[v] == HELD_NONE) && !stray[v]);
    end
  end

  // Alternate between VCs when both are ready
  assign grant[0] = ready[0] && (!ready[1] || last_grant);
  assign grant[1] = ready[1] && (!ready[0] || !last_grant);

  assign fifo_pop[0] = head_here[0] || (body_here[0] && (held[0] != HELD_FIRST)) || grant[0];
  assign fifo_pop[1] = head_here[1] || (body_here[1] && (held[1] != HELD_FIRST)) || grant[1];

  // Assemble packets
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int v = 0; v < 2; v++) begin
        held[v] <= HELD_NONE;
        header[v] <= '0;
        first_payload[v] <= '0;
        verdict[v] <= VERDICT_WAIT;
      end
      stray <= '0;
      last_grant <= 1'b0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        verdict[v] <= verdict_next[v];
        if (head_here[v]) begin
          header[v] <= flit[v][47:0];
          held[v] <= HELD_HEADER;
          stray[v] <= 1'b0;
        end else if (body_here[v] && (held[v] == HELD_NONE)) begin
          stray[v] <= 1'b1;
        end else if (body_here[v] && (held[v] == HELD_HEADER)) begin
          first_payload[v] <= flit[v];
          held[v] <= HELD_FIRST;
        end else if (grant[v]) begin
          held[v] <= HELD_NONE;
        end
      end
      if (dispatch) begin
        last_grant <= select;
      end
    end
  end

  // Take the granted packet
  assign dispatch = grant[0] || grant[1];
  assign select = grant[1];
  assign select_verdict = verdict[select];
  assign select_header = header[select];
  assign select_first = first_payload[select];
  assign select_engine = select_header[22:21];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      dispatch_engine[e] = dispatch && (select_verdict == VERDICT_LAND) && (select_engine == e[1:0]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_wr_valid <= 1'b0;
      cfg_wr_addr <= '0;
      cfg_wr_data <= '0;
      cfg_rd_valid <= 1'b0;
      cfg_rd_addr <= '0;
      cfg_rd_src <= '0;
      cnt_dup <= 1'b0;
      cnt_range <= 1'b0;
    end else begin
      cfg_wr_valid <= dispatch && (select_verdict == VERDICT_WRITE);
      cfg_rd_valid <= dispatch && (select_verdict == VERDICT_READ);
      cnt_dup <= dispatch && (select_verdict == VERDICT_DUP);
      cnt_range <= dispatch && (select_verdict == VERDICT_RANGE);
      if (dispatch && (select_verdict == VERDICT_WRITE)) begin
        cfg_wr_addr <= select_header[47:32];
        cfg_wr_data <= select_first[31:0];
      end
      if (dispatch && (select_verdict == VERDICT_READ)) begin
        cfg_rd_addr <= select_header[47:32];
        cfg_rd_src <= select_header[17:11];
      end
    end
  end

  // Count malformed packets and lost flits, one pulse per cycle
  assign bad_total = {1'b0, bad_owed} + {5'd0, rx_lost} + {5'd0, frame_bad[0]} + {5'd0, frame_bad[1]}
                   + {5'd0, dispatch && (select_verdict == VERDICT_BAD)};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bad_owed <= '0;
      cnt_bad <= 1'b0;
    end else begin
      cnt_bad <= (bad_total != 6'd0);
      if (bad_total == 6'd0) begin
        bad_owed <= '0;
      end else if (bad_total > 6'd32) begin
        bad_owed <= 5'd31;
      end else begin
        bad_owed <= 5'(bad_total - 6'd1);
      end
    end
  end

  // Issue landing writes at most one every other cycle. An engine buffers the
  // two payload flits of one fragment and takes the next fragment in the cycle
  // in which the second write is on its port, so that two fragments for one
  // engine can follow each other on the link without a stall.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_free[e] = !first_pending[e] && !second_pending[e];
      issue_first[e] = first_pending[e] && !land_valid_q[e];
      issue_second[e] = second_pending[e] && !first_pending[e] && !land_valid_q[e];
    end
  end

  // Compare each held header with the fragment whose second write issues now,
  // a cycle ahead, to keep the comparison off the pop path. A header that can
  // be granted next cycle is already held now, and no engine loads in the
  // cycle of its second write.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      logic [1:0] engine;
      engine = header[v][22:21];
      in_flight_next[v] = issue_second[engine] && (slot_q[engine] == header[v][25:23])
                          && (quad_q[engine] == header[v][31:28]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Load a free engine's buffer from the fragment that the arbiter will pick
  // for it, without waiting for the grant. The grant only drives the few
  // control bits, which keeps it off the enables of 256 data bits. A load
  // without a grant leaves the engine free, so its data is never used. A load
  // may replace the entry whose write is on the engine port in the same cycle,
  // because the engine registers its landing inputs at that edge.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int e = 0; e < 4; e++) begin
        candidate[v][e] = complete[v] && (verdict[v] == VERDICT_LAND) && (header[v][22:21] == e[1:0]);
      end
    end
    for (int e = 0; e < 4; e++) begin
      take_one[e] = candidate[1][e] && (!candidate[0][e] || !last_grant);
      load[e] = engine_free[e] && (candidate[0][e] || candidate[1][e]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        slot_q[e] <= '0;
        quad_q[e] <= '0;
        entry_first[e] <= '0;
        entry_second[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (load[e]) begin
          slot_q[e] <= header[take_one[e]][25:23];
          quad_q[e] <= header[take_one[e]][31:28];
          entry_first[e] <= first_payload[take_one[e]];
          entry_second[e] <= flit[take_one[e]];
        end else if (issue_second[e]) begin
          entry_first[e] <= entry_second[e];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        land_valid_q[e] <= 1'b0;
        first_pending[e] <= 1'b0;
        second_pending[e] <= 1'b0;
        index_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (dispatch_engine[e]) begin
          land_valid_q[e] <= !land_valid_q[e];
          first_pending[e] <= land_valid_q[e];
          second_pending[e] <= 1'b1;
          index_q[e] <= {header[take_one[e]][31:28], 2'd0};
        end else if (issue_first[e]) begin
          land_valid_q[e] <= 1'b1;
          first_pending[e] <= 1'b0;
        end else if (issue_second[e]) begin
          land_valid_q[e] <= 1'b1;
          second_pending[e] <= 1'b0;
          index_q[e] <= {quad_q[e], 2'd2};
        end else begin
          land_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      land_valid[e] = land_valid_q[e];
      land_slot[3*e +: 3] = slot_q[e];
      land_index[6*e +: 6] = index_q[e];
      land_data[128*e +: 128] = entry_first[e];
    end
  end

  // Register the freed report, which comes across the partition boundary,
  // as one bit per slot
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      freed_hit <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        freed_hit[s] <= freed && (freed_slot == s[2:0]);
      end
    end
  end

  // Mark arrivals when the second write issues, clear a slot when it is freed
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 8; s++) begin
        mask_next[e][s] = mask[e][s];
        if (freed_hit[s]) begin
          mask_next[e][s] = '0;
        end
        if (issue_second[e] && (slot_q[e] == s[2:0])) begin
          mask_next[e][s][quad_q[e]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 8; s++) begin
          mask[e][s] <= '0;
        end
      end
      for (int s = 0; s < 8; s++) begin
        tag_q[s] <= '0;
      end
      landed_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 8; s++) begin
          mask[e][s] <= mask_next[e][s];
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (freed_hit[s]) begin
          tag_q[s] <= pass_next[3*tag_q[s] +: 3];
        end
      end
      for (int s = 0; s < 8; s++) begin
        landed_q[s] <= (&mask[0][s]) && (&mask[1][s]) && (&mask[2][s]) && (&mask[3][s]) && !freed_hit[s];
      end
    end
  end

  assign landed = landed_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      land_tag[3*s +: 3] = tag_q[s];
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

  // Check landing rate, freeing and writes into a landed slot
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n) begin
      for (int e = 0; e < 4; e++) begin
        assert (!(land_valid_q[e] && (issue_first[e] || issue_second[e])))
          else $error("rx_steer: landing writes to engine %0d closer than two cycles", e);
        assert (!(dispatch_engine[e] && !engine_free[e]))
          else $error("rx_steer: fragment steered to engine %0d while its buffer is full", e);
        assert (!(dispatch_engine[e] && (take_one[e] != select)))
          else $error("rx_steer: engine %0d loaded from the VC that was not granted", e);
        assert (!(dispatch_engine[e] && landed_q[select_header[25:23]]))
          else $error("rx_steer: fragment steered to engine %0d for landed slot %0d", e, select_header[25:23]);
        assert (!(issue_second[e] && landed_q[slot_q[e]]))
          else $error("rx_steer: landing write to engine %0d into landed slot %0d", e, slot_q[e]);
        assert (!(issue_second[e] && freed_hit[slot_q[e]]))
          else $error("rx_steer: slot %0d freed while engine %0d lands in it", slot_q[e], e);
      end
      assert ((freed_hit & ~landed_q) == 8'd0)
        else $error("rx_steer: slot freed before it had landed (0x%02h)", freed_hit);
    end
  end

endmodule
