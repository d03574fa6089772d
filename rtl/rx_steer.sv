// Receive steering and landing

module rx_steer (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [3:0]   fifo_valid,
  input  logic [3:0]   fifo_head,
  input  logic [3:0]   fifo_three,
  input  logic [511:0] fifo_flit,
  output logic [3:0]   fifo_pop,
  input  logic         rx_lost,

  input  logic [6:0]   node_id,
  input  logic [23:0]  pass_next,

  output logic [3:0]   land_valid,
  output logic [3:0]   land_pair,
  output logic [11:0]  land_slot,
  output logic [23:0]  land_index,
  output logic [511:0] land_data,
  input  logic [3:0]   land_ready,

  input  logic         freed,
  input  logic [2:0]   freed_slot,
  output logic [7:0]   landed,
  output logic [23:0]  base_tag,
  output logic [7:0]   base_pair,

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

  localparam int VCS = 4;
  localparam int DATA_VCS = 3;
  localparam int CONFIG_VC = 3;
  localparam int ENTRIES = 3;

  localparam logic [3:0] TYPE_DATA  = 4'd0;
  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ  = 4'd2;

  localparam logic [2:0] VERDICT_WAIT  = 3'd0;
  localparam logic [2:0] VERDICT_BASE  = 3'd1;
  localparam logic [2:0] VERDICT_AHEAD = 3'd2;
  localparam logic [2:0] VERDICT_DUP   = 3'd3;
  localparam logic [2:0] VERDICT_RANGE = 3'd4;
  localparam logic [2:0] VERDICT_BAD   = 3'd5;
  localparam logic [2:0] VERDICT_WRITE = 3'd6;
  localparam logic [2:0] VERDICT_READ  = 3'd7;

  localparam logic [1:0] HELD_NONE   = 2'd0;
  localparam logic [1:0] HELD_HEADER = 2'd1;
  localparam logic [1:0] HELD_FIRST  = 2'd2;

  // Packet assembly, one per VC
  logic [127:0] flit [VCS];
  logic [1:0]   held [VCS];
  logic [47:0]  header [VCS];
  logic [127:0] first_payload [VCS];
  logic [3:0]   stray;
  logic [2:0]   verdict [VCS];
  logic [2:0]   verdict_next [VCS];
  logic [3:0]   engine_hot [DATA_VCS];
  logic [7:0]   slot_hot [DATA_VCS];
  logic [15:0]  quad_hot [DATA_VCS];

  logic [3:0]   head_here;
  logic [3:0]   head_start;
  logic [3:0]   body_here;
  logic [3:0]   complete;
  logic [3:0]   frame_bad;
  logic [2:0]   lands;
  logic [2:0]   land_ok;
  logic [2:0]   copied;
  logic [2:0]   land_pair_of;
  logic [2:0]   ready;
  logic [3:0]   grant;
  logic [2:0]   in_flight;
  logic [2:0]   in_flight_next;

  // Round robin over the data VCs, starting after the last one granted
  logic [1:0]   turn;

  // Selected data fragment
  logic         dispatch;
  logic [1:0]   select;
  logic [2:0]   select_verdict;
  logic         select_lands;
  logic         select_dup;
  logic [47:0]  select_header;
  logic [1:0]   select_engine;
  logic [3:0]   dispatch_engine;
  logic         config_dispatch;

  // Landing buffers, three payload flits per engine
  logic [2:0]   candidate [4];
  logic [2:0]   take_one [4];
  logic [1:0]   take [4];
  logic [3:0]   engine_free;
  logic [127:0] entry_data [4][ENTRIES];
  logic [2:0]   entry_slot [4][ENTRIES];
  logic [3:0]   entry_quad [4][ENTRIES];
  logic         entry_upper [4][ENTRIES];
  logic         entry_pair [4][ENTRIES];
  logic [2:0]   entry_tag [4][ENTRIES];
  logic [2:0]   entry_valid [4];
  logic [1:0]   write_ptr [4];
  logic [1:0]   read_ptr [4];
  logic [1:0]   write_second [4];
  logic [3:0]   land_spaced;
  logic [3:0]   accept;
  logic [3:0]   issue_second;
  logic [3:0]   issue_valid;
  logic [3:0]   issue_upper;
  logic [127:0] issue_data [4];
  logic [2:0]   issue_slot [4];
  logic [3:0]   issue_quad [4];
  logic [2:0]   issue_tag [4];
  logic         issue_pair [4];
  logic [3:0]   issue_ahead;

  // Landing records, one per slot
  logic [7:0]   freed_hit;
  logic [2:0]   base_tag_q [8];
  logic [7:0]   base_pair_q;
  logic [2:0]   base_tag_new [8];
  logic [2:0]   ahead_tag [8];
  logic [2:0]   beyond_tag [8];
  logic [15:0]  base_mask [4][8];
  logic [15:0]  ahead_mask [4][8];
  logic [15:0]  base_mask_new [4][8];
  logic [15:0]  ahead_mask_new [4][8];
  logic [7:0]   landed_q;

  logic [5:0]   bad_total;
  logic [4:0]   bad_owed;

  // Pick the first request after the last grant, as a one-hot vector
  function automatic logic [2:0] first_after(input logic [1:0] last, input logic [2:0] requests);
    logic [2:0] pick;
    pick = '0;
    case (last)
      2'd0: begin
        if (requests[1]) pick[1] = 1'b1;
        else if (requests[2]) pick[2] = 1'b1;
        else if (requests[0]) pick[0] = 1'b1;
      end
      2'd1: begin
        if (requests[2]) pick[2] = 1'b1;
        else if (requests[0]) pick[0] = 1'b1;
        else if (requests[1]) pick[1] = 1'b1;
      end
      default: begin
        if (requests[0]) pick[0] = 1'b1;
        else if (requests[1]) pick[1] = 1'b1;
        else if (requests[2]) pick[2] = 1'b1;
      end
    endcase
    return pick;
  endfunction

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      flit[v] = fifo_flit[128*v +: 128];
    end
  end

  // Look up the two passes after each slot's base tag a cycle ahead, from
  // the tag that the slot will hold, so that a header only selects a slot.
  // A change of the pass table reaches the lookup one cycle late.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      base_tag_new[s] = freed_hit[s] ? ahead_tag[s] : base_tag_q[s];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 8; s++) begin
      ahead_tag[s] <= pass_next[3*base_tag_new[s] +: 3];
      beyond_tag[s] <= pass_next[3*pass_next[3*base_tag_new[s] +: 3] +: 3];
    end
  end

  // Judge each held data fragment against its slot's record. The pass after
  // the base pass lands at once in the other pair, and the pass after that
  // waits. A header for a slot that is freed in this cycle waits one cycle,
  // so that a verdict never meets a record that has already moved on. The
  // header's engine, slot and quad come decoded from the capture register.
  //
  // A header is also a duplicate while a copy of it sits in its engine's
  // buffer, although that copy has no mask bit yet. The in-flight test below
  // finds it, and the fragment is dropped at once rather than wait for a
  // landing write that the engine may hold back.
  always_comb begin
    for (int v = 0; v < DATA_VCS; v++) begin
      logic [3:0]  kind;
      logic [6:0]  dst;
      logic [2:0]  tag;
      logic [5:0]  point;
      logic [15:0] base_row;
      logic [15:0] ahead_row;
      logic        is_base;
      logic        is_ahead;
      logic        is_beyond;
      logic        slot_freed;

      kind = header[v][3:0];
      dst = header[v][10:4];
      tag = header[v][20:18];
      point = header[v][31:26];
      base_row = '0;
      ahead_row = '0;
      is_base = 1'b0;
      is_ahead = 1'b0;
      is_beyond = 1'b0;
      slot_freed = |(slot_hot[v] & freed_hit);
      for (int s = 0; s < 8; s++) begin
        for (int e = 0; e < 4; e++) begin
          if (slot_hot[v][s] && engine_hot[v][e]) begin
            base_row = base_row | base_mask[e][s];
            ahead_row = ahead_row | ahead_mask[e][s];
          end
        end
        is_base = is_base || (slot_hot[v][s] && (tag == base_tag_q[s]));
        is_ahead = is_ahead || (slot_hot[v][s] && (tag == ahead_tag[s]));
        is_beyond = is_beyond || (slot_hot[v][s] && (tag == beyond_tag[s]));
      end

      if ((dst != node_id) || (kind != TYPE_DATA)) begin
        verdict_next[v] = VERDICT_BAD;
      end else if (point[1:0] != 2'd0) begin
        verdict_next[v] = VERDICT_RANGE;
      end else if (slot_freed) begin
        verdict_next[v] = VERDICT_WAIT;
      end else if (is_base) begin
        verdict_next[v] = (|(base_row & quad_hot[v])) ? VERDICT_DUP : VERDICT_BASE;
      end else if (is_ahead) begin
        verdict_next[v] = (|(ahead_row & quad_hot[v])) ? VERDICT_DUP : VERDICT_AHEAD;
      end else if (is_beyond) begin
        verdict_next[v] = VERDICT_WAIT;
      end else begin
        verdict_next[v] = VERDICT_RANGE;
      end
    end
  end

  // Judge a configuration packet, which carries no data and never waits
  always_comb begin
    logic [3:0] kind;
    logic [6:0] dst;

    kind = header[CONFIG_VC][3:0];
    dst = header[CONFIG_VC][10:4];

    if (dst != node_id) begin
      verdict_next[CONFIG_VC] = VERDICT_BAD;
    end else if (kind == TYPE_WRITE) begin
      verdict_next[CONFIG_VC] = VERDICT_WRITE;
    end else if (kind == TYPE_READ) begin
      verdict_next[CONFIG_VC] = VERDICT_READ;
    end else begin
      verdict_next[CONFIG_VC] = VERDICT_BAD;
    end
  end

  // Decide which VCs can start or finish a packet this cycle. A packet
  // starts only once all three of its flits are in the FIFO.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      head_here[v] = fifo_valid[v] && fifo_head[v];
      head_start[v] = head_here[v] && fifo_three[v];
      body_here[v] = fifo_valid[v] && !fifo_head[v];
      complete[v] = (held[v] == HELD_FIRST) && body_here[v];
      frame_bad[v] = (head_start[v] && (held[v] != HELD_NONE)) || (body_here[v] && (held[v] == HELD_NONE) && !stray[v]);
    end
    for (int v = 0; v < DATA_VCS; v++) begin
      land_pair_of[v] = (|(slot_hot[v] & base_pair_q)) ^ (verdict[v] == VERDICT_AHEAD);
      lands[v] = (verdict[v] == VERDICT_BASE) || (verdict[v] == VERDICT_AHEAD);
      copied[v] = lands[v] && in_flight[v];
      land_ok[v] = complete[v] && lands[v] && !in_flight[v];
      ready[v] = complete[v] && (verdict[v] != VERDICT_WAIT) && (!lands[v] || copied[v]);
      ready[v] = ready[v] || (land_ok[v] && |(engine_hot[v] & engine_free));
    end
  end

  // Grant the first ready data VC after the last one granted, and VC 3
  // whenever it holds a whole packet
  always_comb begin
    grant[DATA_VCS-1:0] = first_after(turn, ready);
    grant[CONFIG_VC] = complete[CONFIG_VC];
  end

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      fifo_pop[v] = head_start[v] || (body_here[v] && (held[v] != HELD_FIRST)) || grant[v];
    end
  end

  // Assemble packets
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int v = 0; v < VCS; v++) begin
        held[v] <= HELD_NONE;
        header[v] <= '0;
        first_payload[v] <= '0;
        verdict[v] <= VERDICT_WAIT;
      end
      for (int v = 0; v < DATA_VCS; v++) begin
        engine_hot[v] <= 4'b0001;
        slot_hot[v] <= 8'b0000_0001;
        quad_hot[v] <= 16'h0001;
      end
      stray <= '0;
      turn <= 2'd2;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        verdict[v] <= verdict_next[v];
        if (head_start[v]) begin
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
      for (int v = 0; v < DATA_VCS; v++) begin
        if (head_start[v]) begin
          engine_hot[v] <= 4'b0001 << flit[v][22:21];
          slot_hot[v] <= 8'b0000_0001 << flit[v][25:23];
          quad_hot[v] <= 16'h0001 << flit[v][31:28];
        end
      end
      if (dispatch) begin
        turn <= select;
      end
    end
  end

  // Take the granted data fragment
  assign dispatch = |grant[DATA_VCS-1:0];
  assign select = grant[1] ? 2'd1 : (grant[2] ? 2'd2 : 2'd0);
  assign select_verdict = verdict[select];
  assign select_lands = lands[select] && !copied[select];
  assign select_dup = (select_verdict == VERDICT_DUP) || copied[select];
  assign select_header = header[select];
  assign select_engine = select_header[22:21];
  assign config_dispatch = grant[CONFIG_VC];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      dispatch_engine[e] = dispatch && select_lands
                           && (select_engine == e[1:0]);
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
      cfg_wr_valid <= config_dispatch && (verdict[CONFIG_VC] == VERDICT_WRITE);
      cfg_rd_valid <= config_dispatch && (verdict[CONFIG_VC] == VERDICT_READ);
      cnt_dup <= dispatch && select_dup;
      cnt_range <= dispatch && (select_verdict == VERDICT_RANGE);
      if (config_dispatch && (verdict[CONFIG_VC] == VERDICT_WRITE)) begin
        cfg_wr_addr <= header[CONFIG_VC][47:32];
        cfg_wr_data <= first_payload[CONFIG_VC][31:0];
      end
      if (config_dispatch && (verdict[CONFIG_VC] == VERDICT_READ)) begin
        cfg_rd_addr <= header[CONFIG_VC][47:32];
        cfg_rd_src <= header[CONFIG_VC][17:11];
      end
    end
  end

  // Count malformed packets and lost flits, one pulse per cycle
  assign bad_total = {1'b0, bad_owed} + {5'd0, rx_lost}
                   + {5'd0, frame_bad[0]} + {5'd0, frame_bad[1]} + {5'd0, frame_bad[2]} + {5'd0, frame_bad[3]}
                   + {5'd0, dispatch && (select_verdict == VERDICT_BAD)}
                   + {5'd0, config_dispatch && (verdict[CONFIG_VC] == VERDICT_BAD)};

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

  // An engine takes a fragment while at most one payload flit of the last
  // one still waits, so that a second fragment for the same engine can follow
  // on the link without a stall.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_free[e] = !((entry_valid[e][0] && entry_valid[e][1]) || (entry_valid[e][0] && entry_valid[e][2])
                         || (entry_valid[e][1] && entry_valid[e][2]));
      write_second[e] = (write_ptr[e] == 2'd2) ? 2'd0 : write_ptr[e] + 2'd1;
    end
  end

  // Load every empty entry of an engine's buffer from the fragment that the
  // arbiter would pick for it, without waiting for the grant. The grant only
  // sets the valid bits, which keeps it and the arbitration off the enables
  // of the data bits. Entries that are loaded without a grant stay empty.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int v = 0; v < DATA_VCS; v++) begin
        candidate[e][v] = land_ok[v] && engine_hot[v][e];
      end
      take_one[e] = first_after(turn, candidate[e]);
      take[e] = take_one[e][1] ? 2'd1 : (take_one[e][2] ? 2'd2 : 2'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          entry_data[e][i] <= '0;
          entry_slot[e][i] <= '0;
          entry_quad[e][i] <= '0;
          entry_upper[e][i] <= 1'b0;
          entry_pair[e][i] <= 1'b0;
          entry_tag[e][i] <= '0;
        end
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (!entry_valid[e][i]) begin
            entry_data[e][i] <= (write_ptr[e] == i[1:0]) ? first_payload[take[e]] : flit[take[e]];
            entry_slot[e][i] <= header[take[e]][25:23];
            entry_quad[e][i] <= header[take[e]][31:28];
            entry_upper[e][i] <= (write_second[e] == i[1:0]);
            entry_pair[e][i] <= land_pair_of[take[e]];
            entry_tag[e][i] <= header[take[e]][20:18];
          end
        end
      end
    end
  end

  // Present the oldest payload flit while the engine is ready, never in two
  // cycles in a row
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      issue_valid[e] = 1'b0;
      issue_upper[e] = 1'b0;
      issue_data[e] = '0;
      issue_slot[e] = '0;
      issue_quad[e] = '0;
      issue_tag[e] = '0;
      issue_pair[e] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (read_ptr[e] == i[1:0]) begin
          issue_valid[e] = entry_valid[e][i];
          issue_upper[e] = entry_upper[e][i];
          issue_data[e] = entry_data[e][i];
          issue_slot[e] = entry_slot[e][i];
          issue_quad[e] = entry_quad[e][i];
          issue_tag[e] = entry_tag[e][i];
          issue_pair[e] = entry_pair[e][i];
        end
      end
      issue_ahead[e] = (issue_tag[e] != base_tag_q[issue_slot[e]]);
      accept[e] = issue_valid[e] && land_ready[e] && !land_spaced[e];
      issue_second[e] = accept[e] && issue_upper[e];
      land_valid[e] = accept[e];
      land_pair[e] = issue_pair[e];
      land_slot[3*e +: 3] = issue_slot[e];
      land_index[6*e +: 6] = {issue_quad[e], issue_upper[e], 1'b0};
      land_data[128*e +: 128] = issue_data[e];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        entry_valid[e] <= '0;
        write_ptr[e] <= '0;
        read_ptr[e] <= '0;
      end
      land_spaced <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (dispatch_engine[e] && ((write_ptr[e] == i[1:0]) || (write_second[e] == i[1:0]))) begin
            entry_valid[e][i] <= 1'b1;
          end
          if (accept[e] && (read_ptr[e] == i[1:0])) begin
            entry_valid[e][i] <= 1'b0;
          end
        end
        if (dispatch_engine[e]) begin
          write_ptr[e] <= (write_second[e] == 2'd2) ? 2'd0 : write_second[e] + 2'd1;
        end
        if (accept[e]) begin
          read_ptr[e] <= (read_ptr[e] == 2'd2) ? 2'd0 : read_ptr[e] + 2'd1;
        end
      end
      land_spaced <= land_valid;
    end
  end

  // Compare each held header with the second payload flits still in its
  // engine's buffer, whose fragments have no mask bit yet. The register
  // keeps the comparison off the pop path. It still covers the cycle after
  // the second write, in which the verdict has not yet seen the mask bit.
  always_comb begin
    for (int v = 0; v < DATA_VCS; v++) begin
      logic [1:0] engine;
      engine = header[v][22:21];
      in_flight_next[v] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[engine][i] && entry_upper[engine][i] && (entry_slot[engine][i] == header[v][25:23])
            && (entry_quad[engine][i] == header[v][31:28]) && (entry_tag[engine][i] == header[v][20:18])) begin
          in_flight_next[v] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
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

  // Mark a fragment when its second write is accepted. A freed slot moves on
  // one pass: the ahead masks become the base masks, and a fragment of the
  // ahead pass accepted in the same cycle is marked in its new base mask.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 8; s++) begin
        logic [15:0] mark;
        mark = '0;
        if (issue_second[e] && (issue_slot[e] == s[2:0])) begin
          mark[issue_quad[e]] = 1'b1;
        end
        if (freed_hit[s]) begin
          base_mask_new[e][s] = ahead_mask[e][s] | (issue_ahead[e] ? mark : 16'd0);
          ahead_mask_new[e][s] = '0;
        end else begin
          base_mask_new[e][s] = base_mask[e][s] | (issue_ahead[e] ? 16'd0 : mark);
          ahead_mask_new[e][s] = ahead_mask[e][s] | (issue_ahead[e] ? mark : 16'd0);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 8; s++) begin
          base_mask[e][s] <= '0;
          ahead_mask[e][s] <= '0;
        end
      end
      for (int s = 0; s < 8; s++) begin
        base_tag_q[s] <= '0;
        base_pair_q[s] <= s[0];
      end
      landed_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 8; s++) begin
          base_mask[e][s] <= base_mask_new[e][s];
          ahead_mask[e][s] <= ahead_mask_new[e][s];
        end
      end
      for (int s = 0; s < 8; s++) begin
        base_tag_q[s] <= base_tag_new[s];
        if (freed_hit[s]) begin
          base_pair_q[s] <= !base_pair_q[s];
        end
        landed_q[s] <= (&base_mask[0][s]) && (&base_mask[1][s]) && (&base_mask[2][s]) && (&base_mask[3][s])
                       && !freed_hit[s];
      end
    end
  end

  assign landed = landed_q;
  assign base_pair = base_pair_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      base_tag[3*s +: 3] = base_tag_q[s];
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

  // Check the landing handshake, the buffers and the records
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n) begin
      for (int e = 0; e < 4; e++) begin
        assert (!(land_valid[e] && land_spaced[e]))
          else $error("rx_steer: landing writes to engine %0d in consecutive cycles", e);
        assert (!(land_valid[e] && !land_ready[e]))
          else $error("rx_steer: landing write to engine %0d while it is not ready", e);
        assert (!(dispatch_engine[e] && !engine_free[e]))
          else $error("rx_steer: fragment steered to engine %0d while its buffer is full", e);
        assert (!(dispatch_engine[e] && (take[e] != select)))
          else $error("rx_steer: engine %0d loaded from a VC that was not granted", e);
        assert (!(dispatch_engine[e] && (select_verdict == VERDICT_BASE) && landed_q[select_header[25:23]]))
          else $error("rx_steer: fragment steered to engine %0d for landed slot %0d", e, select_header[25:23]);
        assert (!(issue_second[e] && !issue_ahead[e] && landed_q[issue_slot[e]]))
          else $error("rx_steer: landing write to engine %0d into landed slot %0d", e, issue_slot[e]);
        assert (!(accept[e] && !issue_ahead[e] && freed_hit[issue_slot[e]]))
          else $error("rx_steer: slot %0d freed while engine %0d lands in it", issue_slot[e], e);
        assert (!(accept[e] && (issue_pair[e] != (base_pair_q[issue_slot[e]] ^ issue_ahead[e]))))
          else $error("rx_steer: landing write to engine %0d in the wrong pair of slot %0d", e, issue_slot[e]);
      end
      assert ((freed_hit & ~landed_q) == 8'd0)
        else $error("rx_steer: slot freed before it had landed (0x%02h)", freed_hit);
    end
  end

endmodule
