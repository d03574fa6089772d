// Slot and stream scheduler

module eng_schedule
  import eng_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_start,
  input  logic       restart,
  input  logic       pencil_start,
  input  logic [2:0] pencil_slot,
  input  logic       pencil_inverse,
  input  logic       pencil_scale,
  input  logic [2:0] pencil_tag,
  input  logic       pencil_pair,
  output token_t     issue,
  output logic       streams_live
);

  // Count slots and slot cycles
  logic [2:0] x_stage;
  logic [2:0] y_stage;
  logic [2:0] next_x_stage;
  logic       slot_running;
  logic [5:0] slot_cycle;

  always_comb begin
    next_x_stage = (x_stage == 3'd5) ? 3'd0 : x_stage + 3'd1;
    y_stage = (x_stage == 3'd0) ? 3'd5 : x_stage - 3'd1;
  end

  // Reset to stage 5 so that the first slot start begins slot 0. A restart
  // makes the slot that starts X's stage 0 slot whatever the count was, which
  // is safe only because the top restarts idle engines alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_stage <= 3'd5;
      slot_running <= 1'b0;
      slot_cycle <= 6'd0;
    end else if (slot_start) begin
      x_stage <= restart ? 3'd0 : next_x_stage;
      slot_running <= 1'b1;
      slot_cycle <= 6'd0;
    end else if (slot_running) begin
      slot_cycle <= slot_cycle + 6'd1;
      if (slot_cycle == 6'd63) begin
        slot_running <= 1'b0;
      end
    end
  end

  // Pick the issuing stream
  logic       issue_x;
  logic [2:0] stage;
  logic [4:0] butterfly;
  logic       issuing;
  logic       x_live;
  logic       y_live;

  always_comb begin
    issue_x = (slot_cycle[0] == x_stage[0]);
    stage = issue_x ? x_stage : y_stage;
    butterfly = slot_cycle[5:1];
    issuing = slot_running && (issue_x ? x_live : y_live);
  end

  // Track live pencils
  logic stream_done;
  logic x_starts;
  logic y_starts;
  logic start_misplaced;

  always_comb begin
    stream_done = issuing && (stage == 3'd5) && (butterfly == 5'd31);
    x_starts = slot_start && (restart || next_x_stage == 3'd0);
    y_starts = slot_start && !restart && (next_x_stage == 3'd1);
    start_misplaced = pencil_start && !(x_starts || y_starts);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_live <= 1'b0;
      y_live <= 1'b0;
    end else begin
      if (stream_done && issue_x) begin
        x_live <= 1'b0;
      end
      if (stream_done && !issue_x) begin
        y_live <= 1'b0;
      end
      if (x_starts) begin
        x_live <= pencil_start;
      end
      if (y_starts) begin
        y_live <= pencil_start;
      end
    end
  end

  assign streams_live = x_live || y_live;

  // Latch pencil settings
  logic [2:0] x_slot;
  logic       x_inverse;
  logic       x_scale;
  logic [2:0] x_tag;
  logic       x_pair;
  logic [2:0] y_slot;
  logic       y_inverse;
  logic       y_scale;
  logic [2:0] y_tag;
  logic       y_pair;

  always_ff @(posedge clk) begin
    if (x_starts && pencil_start) begin
      x_slot <= pencil_slot;
      x_inverse <= pencil_inverse;
      x_scale <= pencil_scale;
      x_tag <= pencil_tag;
      x_pair <= pencil_pair;
    end
    if (y_starts && pencil_start) begin
      y_slot <= pencil_slot;
      y_inverse <= pencil_inverse;
      y_scale <= pencil_scale;
      y_tag <= pencil_tag;
      y_pair <= pencil_pair;
    end
  end

  // Decode the butterfly points and pairs
  logic [5:0] point0;
  logic [5:0] point1;
  pair_t      home;
  token_t     next_issue;

  always_comb begin
    case (stage)
      3'd0: point0 = {1'b0, butterfly};
      3'd1: point0 = {butterfly[4], 1'b0, butterfly[3:0]};
      3'd2: point0 = {butterfly[4:3], 1'b0, butterfly[2:0]};
      3'd3: point0 = {butterfly[4:2], 1'b0, butterfly[1:0]};
      3'd4: point0 = {butterfly[4:1], 1'b0, butterfly[0]};
      default: point0 = {butterfly, 1'b0};
    endcase
    point1 = point0 | (6'd32 >> stage);

    next_issue.valid = issuing;
    next_issue.swap = ^point0;
    next_issue.slot = issue_x ? x_slot : y_slot;
    next_issue.offset0 = point0[5:1];
    next_issue.offset1 = point1[5:1];
    next_issue.exponent = butterfly << stage;
    next_issue.inverse = issue_x ? x_inverse : y_inverse;
    next_issue.scale = issue_x ? x_scale : y_scale;
    next_issue.tag = issue_x ? x_tag : y_tag;
    next_issue.frees = (stage == 3'd4) && (butterfly == 5'd31);

    if (issue_x ? x_pair : y_pair) begin
      home = PAIR_B;
    end else begin
      home = PAIR_A;
    end

    if (stage[0]) begin
      next_issue.source = PAIR_W;
    end else begin
      next_issue.source = home;
    end

    if (stage == 3'd5) begin
      next_issue.dest = PAIR_RESULT;
    end else if (stage[0]) begin
      next_issue.dest = home;
    end else begin
      next_issue.dest = PAIR_W;
    end
  end

  // Register the issue
  always_ff @(posedge clk) begin
    issue <= next_issue;
    if (!rst_n) begin
      issue.valid <= 1'b0;
    end
  end

  // Measure the gap between slot starts
  logic       started;
  logic [6:0] since_start;
  logic       since_start_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      since_start <= 7'd0;
      since_start_odd <= 1'b0;
    end else if (slot_start) begin
      started <= 1'b1;
      since_start <= 7'd1;
      since_start_odd <= 1'b1;
    end else begin
      since_start_odd <= !since_start_odd;
      if (since_start != 7'd64) begin
        since_start <= since_start + 7'd1;
      end
    end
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

  // Check the control inputs
  assert property (@(posedge clk) disable iff (!checking)
    slot_start && started |-> since_start == 7'd64 && !since_start_odd)
  else $error("slot starts less than 64 or an odd number of cycles apart");

  assert property (@(posedge clk) disable iff (!checking) !start_misplaced)
  else $error("pencil start outside a stage 0 slot");

  // X is in stage 1 when Y starts a pencil and Y in stage 5 when X starts one,
  // so only a Y start can take the home of a pencil in stages 0 to 4.
  assert property (@(posedge clk) disable iff (!checking)
    !(y_starts && pencil_start && x_live && (pencil_pair == x_pair)))
  else $error("pencil start in the home pair of the other stream's pencil");

endmodule
