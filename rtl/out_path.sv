// Result packet path and staging

module out_path (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   res_valid,
  input  logic [11:0]  res_slot,
  input  logic [23:0]  res_index,
  input  logic [11:0]  res_tag,
  input  logic [255:0] res_data,

  input  logic [6:0]   node_id,
  input  logic         ctl_pencil_start,
  input  logic [2:0]   ctl_slot,
  input  logic [2:0]   ctl_tag,
  input  logic         pass_first,
  input  logic [2:0]   pass_first_tag,
  input  logic [7:0]   pass_last,
  input  logic [23:0]  pass_next,
  input  logic [127:0] map_base,
  input  logic [127:0] map_kmask,
  input  logic [127:0] map_smask,

  output logic [3:0]   quarter_empty,

  output logic         op_valid,
  output logic [1:0]   op_vc,
  output logic [127:0] op_header,
  output logic [127:0] op_flit1,
  output logic [127:0] op_flit2,
  input  logic         op_ready,

  output logic         go_valid,
  output logic [255:0] go_data,
  input  logic         go_ready
);

  function automatic logic [31:0] fragment_header(
    input logic [15:0] dest,
    input logic [2:0]  tag,
    input logic [6:0]  source
  );
    fragment_header = {dest[4:1], 2'b00, dest[7:5], dest[8], dest[0], tag, source, dest[15:9], 4'd0};
  endfunction

  // Count the mask bits below each address bit, saturating at limit, in a
  // prefix of four levels so that the depth grows with the log of the width
  function automatic logic [47:0] below(input logic [15:0] mask, input logic [2:0] limit);
    logic [2:0] upto [16];
    logic [3:0] sum;
    for (int b = 0; b < 16; b++) begin
      upto[b] = {2'b00, mask[b]};
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int b = 15; b >= span; b--) begin
        sum = {1'b0, upto[b]} + {1'b0, upto[b - span]};
        upto[b] = (sum > {1'b0, limit}) ? limit : sum[2:0];
      end
    end
    below[2:0] = '0;
    for (int b = 1; b < 16; b++) begin
      below[3*b +: 3] = upto[b - 1];
    end
  endfunction

  // Bit of k that each address bit takes, or 7 for none. The map keeps
  // these places so that an address is only a select per bit, because
  // counting mask bits per result is too slow.
  function automatic logic [47:0] k_places(input logic [15:0] mask);
    logic [47:0] count;
    count = below(mask, 3'd6);
    for (int b = 0; b < 16; b++) begin
      k_places[3*b +: 3] = (mask[b] && (count[3*b +: 3] < 3'd6)) ? count[3*b +: 3] : 3'd7;
    end
  endfunction

  // Bit of s that each address bit takes, or 3 for none
  function automatic logic [31:0] s_places(input logic [15:0] mask);
    logic [47:0] count;
    count = below(mask, 3'd3);
    for (int b = 0; b < 16; b++) begin
      s_places[2*b +: 2] = (mask[b] && (count[3*b +: 3] < 3'd3)) ? count[3*b +: 2] : 2'd3;
    end
  endfunction

  // Form a landing address from the places
  function automatic logic [15:0] placed_dest(
    input logic [15:0] base,
    input logic [47:0] k_place,
    input logic [31:0] s_place,
    input logic [5:0]  k,
    input logic [2:0]  s
  );
    logic [7:0] k_bits;
    logic [3:0] s_bits;
    k_bits = {2'b00, k};
    s_bits = {1'b0, s};
    for (int b = 0; b < 16; b++) begin
      placed_dest[b] = base[b] || k_bits[k_place[3*b +: 3]] || s_bits[s_place[2*b +: 2]];
    end
  endfunction

  // Tag modulo 3, the VC of a data fragment
  function automatic logic [1:0] tag_lane(input logic [2:0] tag);
    case (tag)
      3'd0, 3'd3, 3'd6: tag_lane = 2'd0;
      3'd1, 3'd4, 3'd7: tag_lane = 2'd1;
      default: tag_lane = 2'd2;
    endcase
  endfunction

  // Landing map of the pass, in two copies taken in turn by pass count, so
  // that the last pencil of a pass keeps its map while the next pass starts,
  // whatever the two tags are
  logic [15:0]  copy_base [2];
  logic [15:0]  copy_kmask [2];
  logic [15:0]  copy_smask [2];
  logic [47:0]  copy_kplace [2];
  logic [31:0]  copy_splace [2];
  logic         copy_last [2];
  logic [2:0]   copy_next [2];
  logic [2:0]   copy_tag [2];
  logic         newest;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      newest <= 1'b1;
      for (int p = 0; p < 2; p++) begin
        copy_base[p] <= '0;
        copy_kmask[p] <= '0;
        copy_smask[p] <= '0;
        copy_last[p] <= 1'b0;
        copy_next[p] <= '0;
        copy_tag[p] <= '0;
      end
    end else if (pass_first) begin
      newest <= !newest;
      copy_base[!newest] <= map_base[16*pass_first_tag +: 16];
      copy_kmask[!newest] <= map_kmask[16*pass_first_tag +: 16];
      copy_smask[!newest] <= map_smask[16*pass_first_tag +: 16];
      copy_last[!newest] <= pass_last[pass_first_tag];
      copy_next[!newest] <= pass_next[3*pass_first_tag +: 3];
      copy_tag[!newest] <= pass_first_tag;
    end
  end

  // Place the masks of each copy a cycle after it is taken, long before
  // the first result of its pass
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        copy_kplace[p] <= '1;
        copy_splace[p] <= '1;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        copy_kplace[p] <= k_places(copy_kmask[p]);
        copy_splace[p] <= s_places(copy_smask[p]);
      end
    end
  end

  // Note each pencil's copy when it starts. A pass's first pencil starts
  // with the pass, and every later pencil belongs to the newest pass, since
  // pencils start in pass and slot order.
  logic [7:0]   slot_copy;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_copy <= '0;
    end else if (ctl_pencil_start) begin
      slot_copy[ctl_slot] <= pass_first ? !newest : newest;
    end
  end

  // Form one packet per result cycle
  logic [2:0]   result_slot;
  logic [5:0]   result_k;
  logic [2:0]   result_tag;
  logic         result_copy;
  logic [15:0]  result_dest_copy [2];
  logic [15:0]  result_dest;

  assign result_slot = res_slot[2:0];
  assign result_k = res_index[5:0];
  assign result_tag = res_tag[2:0];
  assign result_copy = slot_copy[result_slot];

  // Map through both copies and pick late, so that the slot only drives the
  // last select
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      result_dest_copy[copy] = placed_dest(copy_base[copy], copy_kplace[copy], copy_splace[copy], result_k,
                                           result_slot);
    end
  end

  assign result_dest = result_dest_copy[result_copy];

  logic         formed_valid;
  logic         formed_last;
  logic [1:0]   formed_vc;
  logic [7:0]   formed_row;
  logic         formed_high;
  logic [2:0]   formed_tag;
  logic         formed_copy;
  logic [31:0]  formed_header;
  logic [255:0] formed_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      formed_valid <= 1'b0;
      formed_last <= 1'b0;
      formed_vc <= '0;
      formed_row <= '0;
      formed_high <= 1'b0;
      formed_tag <= '0;
      formed_copy <= 1'b0;
      formed_header <= '0;
      formed_data <= '0;
    end else begin
      formed_valid <= res_valid[0];
      formed_last <= copy_last[result_copy];
      formed_vc <= tag_lane(copy_next[result_copy]);
      if (res_valid[0]) begin
        formed_copy <= result_copy;
      end
      formed_row <= {result_slot[1:0], result_k};
      formed_high <= result_slot[2];
      formed_tag <= result_tag;
      formed_header <= fragment_header(result_dest, copy_next[result_copy], node_id);
      formed_data <= res_data;
    end
  end

  // Offer the new packet first, else the one read back from staging
  logic         held_valid;
  logic         held_last;
  logic [1:0]   held_vc;
  logic [31:0]  held_header;
  logic [255:0] held_data;
  logic         send_formed;
  logic         straight;
  logic         stage_write;
  logic         bank_write;
  logic         held_taken;

  assign send_formed = formed_valid && !formed_last;
  assign op_valid = send_formed || (held_valid && !held_last);
  assign op_vc = send_formed ? formed_vc : held_vc;
  assign op_header = {96'd0, send_formed ? formed_header : held_header};
  assign op_flit1 = send_formed ? formed_data[127:0] : held_data[127:0];
  assign op_flit2 = send_formed ? formed_data[255:128] : held_data[255:128];

  assign go_valid = held_valid && held_last;
  assign go_data = held_data;

  assign straight = send_formed && op_ready;
  assign stage_write = formed_valid && !straight;

  // Write every new packet into its row, also one that goes straight out,
  // which leaves the row not pending. The banks then never wait for the
  // link's arbitration, only the pending bit does.
  assign bank_write = formed_valid;
  assign held_taken = held_valid && (held_last ? go_ready : (op_ready && !send_formed));

  // Quarter records and pending rows
  logic         quarter_used [4];
  logic [2:0]   quarter_tag [4];
  logic         quarter_high [4];
  logic         quarter_last [4];
  logic [6:0]   quarter_count [4];
  logic [15:0]  quarter_base [4];
  logic [47:0]  quarter_kplace [4];
  logic [31:0]  quarter_splace [4];
  logic [2:0]   quarter_next [4];
  logic [255:0] pending;

  // Pencils started whose results have not begun, by quarter
  logic         expect_valid [4];
  logic [2:0]   expect_tag [4];
  logic         expect_high [4];

  // Reader position: a walk over one window's quarters
  logic         read_window;
  logic         read_half;
  logic [5:0]   read_step;
  logic [5:0]   read_k;
  logic         walking;
  logic         walk_last;
  logic [1:0]   walk_part;
  logic [1:0]   read_quarter;
  logic [2:0]   grid_slot;
  logic         fetch_valid;
  logic [1:0]   fetch_quarter;
  logic [5:0]   fetch_k;
  logic         fetch_high;
  logic         fetch_last;

  logic [1:0]   even_quarter;
  logic [1:0]   odd_quarter;
  logic         even_open;
  logic         odd_open;
  logic         odd_partner;
  logic         even_grid;
  logic         odd_grid;
  logic [1:0]   begin_part;
  logic         row_pending;
  logic         quarter_full;
  logic         can_fetch;
  logic         stage_read;
  logic         skip_row;
  logic         advance;
  logic         finish_quarter;
  logic         walk_done;
  logic [1:0]   formed_quarter;

  assign formed_quarter = formed_row[7:6];

  // Choose the quarters of the next walk. Results of other passes walk
  // both quarters of the window together, and a window whose odd quarter
  // is still to come waits for it if its pencil has started, so that
  // packets with the same k from the two pencils leave together. A last
  // pass's quarters walk alone in slot order, which the grid output needs.
  assign even_quarter = {read_window, 1'b0};
  assign odd_quarter = {read_window, 1'b1};
  assign even_open = quarter_used[even_quarter] && !quarter_last[even_quarter];
  assign odd_open = quarter_used[odd_quarter] && !quarter_last[odd_quarter];
  assign odd_partner = !quarter_used[odd_quarter] && expect_valid[odd_quarter]
                       && (expect_tag[odd_quarter] == quarter_tag[even_quarter])
                       && (expect_high[odd_quarter] == quarter_high[even_quarter]);
  assign even_grid = quarter_used[even_quarter] && quarter_last[even_quarter]
                     && ({quarter_high[even_quarter], even_quarter} == grid_slot);
  assign odd_grid = quarter_used[odd_quarter] && quarter_last[odd_quarter]
                    && ({quarter_high[odd_quarter], odd_quarter} == grid_slot);

  always_comb begin
    if (even_open) begin
      begin_part = {odd_open || odd_partner, 1'b1};
    end else if (odd_open) begin
      begin_part = 2'b10;
    end else if (even_grid) begin
      begin_part = 2'b01;
    end else if (odd_grid) begin
      begin_part = 2'b10;
    end else begin
      begin_part = 2'b00;
    end
  end

  // Walk a window by butterfly, k[4:0] ascending and k before k + 32, as
  // the results are produced, and a last pass's quarter in ascending k
  assign read_quarter = {read_window, read_half};
  assign read_k = walk_last ? read_step : {read_step[0], read_step[5:1]};
  assign row_pending = pending[{read_quarter, read_k}];
  assign quarter_full = quarter_used[read_quarter] && (quarter_count[read_quarter] == 7'd64);
  assign can_fetch = !fetch_valid && (!held_valid || held_taken);

  // Pass a row without a packet only once the whole slot is produced,
  // because results come in bit-reversed order
  assign stage_read = walking && row_pending && can_fetch && !bank_write;
  assign skip_row = walking && !row_pending && quarter_full;
  assign advance = stage_read || skip_row;
  assign finish_quarter = advance && (read_step == 6'd63);
  assign walk_done = finish_quarter && (read_half || !walk_part[1]);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_window <= 1'b0;
      read_half <= 1'b0;
      read_step <= '0;
      walking <= 1'b0;
      walk_last <= 1'b0;
      walk_part <= '0;
      grid_slot <= '0;
    end else begin
      if (!walking) begin
        if (begin_part != 2'b00) begin
          walking <= 1'b1;
          walk_last <= !even_open && !odd_open;
          walk_part <= begin_part;
          read_half <= !begin_part[0];
          read_step <= '0;
        end else begin
          read_window <= !read_window;
        end
      end else if (advance) begin
        if (!read_half && walk_part[1]) begin
          read_half <= 1'b1;
        end else begin
          read_half <= !walk_part[0];
          read_step <= read_step + 1'b1;
        end
        if (walk_done) begin
          walking <= 1'b0;
        end
      end
      if (finish_quarter && quarter_last[read_quarter]) begin
        grid_slot <= grid_slot + 1'b1;
      end
    end
  end

  // Note each pencil start until its results begin
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        expect_valid[q] <= 1'b0;
        expect_tag[q] <= '0;
        expect_high[q] <= 1'b0;
      end
    end else begin
      if (formed_valid && !quarter_used[formed_quarter]) begin
        expect_valid[formed_quarter] <= 1'b0;
      end
      if (ctl_pencil_start) begin
        expect_valid[ctl_slot[1:0]] <= 1'b1;
        expect_tag[ctl_slot[1:0]] <= ctl_tag;
        expect_high[ctl_slot[1:0]] <= ctl_slot[2];
      end
    end
  end

  // Record each quarter's slot with a copy of the map that its packets were
  // built with. Staged packets can wait past the start of a second pass
  // after their own, which replaces their map copy.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        quarter_used[q] <= 1'b0;
        quarter_tag[q] <= '0;
        quarter_high[q] <= 1'b0;
        quarter_last[q] <= 1'b0;
        quarter_count[q] <= '0;
        quarter_base[q] <= '0;
        quarter_kplace[q] <= '1;
        quarter_splace[q] <= '1;
        quarter_next[q] <= '0;
      end
    end else begin
      if (finish_quarter) begin
        quarter_used[read_quarter] <= 1'b0;
      end
      if (formed_valid && !quarter_used[formed_quarter]) begin
        quarter_used[formed_quarter] <= 1'b1;
        quarter_tag[formed_quarter] <= formed_tag;
        quarter_high[formed_quarter] <= formed_high;
        quarter_last[formed_quarter] <= formed_last;
        quarter_count[formed_quarter] <= 7'd1;
        quarter_base[formed_quarter] <= copy_base[formed_copy];
        quarter_kplace[formed_quarter] <= copy_kplace[formed_copy];
        quarter_splace[formed_quarter] <= copy_splace[formed_copy];
        quarter_next[formed_quarter] <= copy_next[formed_copy];
      end else if (formed_valid) begin
        quarter_count[formed_quarter] <= quarter_count[formed_quarter] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (stage_write) begin
        pending[formed_row] <= 1'b1;
      end
      if (stage_read) begin
        pending[{read_quarter, read_k}] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_empty[q] = !quarter_used[q];
    end
  end

  // Staging banks, one sample of each packet in each
  logic         bank_enable;
  logic [7:0]   bank_row;
  logic [255:0] bank_rdata;

  assign bank_enable = bank_write || stage_read;
  assign bank_row = bank_write ? formed_row : {read_quarter, read_k};

  sram_256x64 u_stage0 (
    .clk   (clk_core),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_row),
    .wdata (formed_data[63:0]),
    .rdata (bank_rdata[63:0])
  );

  sram_256x64 u_stage1 (
    .clk   (clk_core),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_row),
    .wdata (formed_data[127:64]),
    .rdata (bank_rdata[127:64])
  );

  sram_256x64 u_stage2 (
    .clk   (clk_core),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_row),
    .wdata (formed_data[191:128]),
    .rdata (bank_rdata[191:128])
  );

  sram_256x64 u_stage3 (
    .clk   (clk_core),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_row),
    .wdata (formed_data[255:192]),
    .rdata (bank_rdata[255:192])
  );

  // Rebuild the header of a staged packet from its quarter record, which is
  // copied with the read so that the address starts from flip-flops. Load
  // the record in every cycle that no fetch holds, so that the row's pending
  // bit only drives fetch_valid and not the enables of the record.
  logic [15:0]  fetch_dest;
  logic [15:0]  fetch_base;
  logic [47:0]  fetch_kplace;
  logic [31:0]  fetch_splace;
  logic [2:0]   fetch_next;

  assign fetch_dest = placed_dest(fetch_base, fetch_kplace, fetch_splace, fetch_k, {fetch_high, fetch_quarter});

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_quarter <= '0;
      fetch_k <= '0;
      fetch_high <= 1'b0;
      fetch_last <= 1'b0;
      fetch_base <= '0;
      fetch_kplace <= '1;
      fetch_splace <= '1;
      fetch_next <= '0;
    end else begin
      fetch_valid <= stage_read;
      if (!fetch_valid) begin
        fetch_quarter <= read_quarter;
        fetch_k <= read_k;
        fetch_high <= quarter_high[read_quarter];
        fetch_last <= quarter_last[read_quarter];
        fetch_base <= quarter_base[read_quarter];
        fetch_kplace <= quarter_kplace[read_quarter];
        fetch_splace <= quarter_splace[read_quarter];
        fetch_next <= quarter_next[read_quarter];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
      held_vc <= '0;
      held_header <= '0;
      held_data <= '0;
    end else if (fetch_valid) begin
      held_valid <= 1'b1;
      held_last <= fetch_last;
      held_vc <= tag_lane(fetch_next);
      held_header <= fragment_header(fetch_dest, fetch_next, node_id);
      held_data <= bank_rdata;
    end else if (held_taken) begin
      held_valid <= 1'b0;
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

  // Check the engines' lockstep and the staging rules
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n) begin
      assert (res_valid == 4'b0000 || res_valid == 4'b1111)
        else $error("out_path: result valid differs between engines");
      if (res_valid[0]) begin
        for (int e = 1; e < 4; e++) begin
          assert (res_slot[3*e +: 3] == result_slot && res_index[6*e +: 6] == result_k
                  && res_tag[3*e +: 3] == result_tag)
            else $error("out_path: engine %0d result differs from engine 0", e);
        end
        assert (copy_tag[result_copy] == result_tag)
          else $error("out_path: no landing map latched for tag %0d", result_tag);
      end
      assert (!(bank_write && stage_read))
        else $error("out_path: staging write and read in one cycle");
      if (stage_write) begin
        assert (!pending[formed_row])
          else $error("out_path: staging row %0d written twice", formed_row);
      end
      if (formed_valid && quarter_used[formed_quarter]) begin
        assert (quarter_tag[formed_quarter] == formed_tag && quarter_high[formed_quarter] == formed_high
                && quarter_count[formed_quarter] < 7'd64 && !(finish_quarter && read_quarter == formed_quarter))
          else $error("out_path: staging quarter %0d still holds another slot", formed_quarter);
      end
      if (finish_quarter) begin
        assert (quarter_full)
          else $error("out_path: quarter %0d released before its slot was produced", read_quarter);
      end
      if (formed_valid && !quarter_used[formed_quarter]) begin
        assert (copy_tag[formed_copy] == formed_tag)
          else $error("out_path: quarter %0d records the map of tag %0d for tag %0d",
                      formed_quarter, copy_tag[formed_copy], formed_tag);
      end
    end
  end

endmodule
