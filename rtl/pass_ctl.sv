// Pass control and slot timer

module pass_ctl (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        run,
  input  logic [7:0]  pass_inverse,
  input  logic [7:0]  pass_scale,
  input  logic [7:0]  pass_last,
  input  logic [23:0] pass_next,
  input  logic [7:0]  landed,
  input  logic [23:0] base_tag,
  input  logic [7:0]  base_pair,

  output logic        ctl_slot_start,
  output logic        ctl_restart,
  output logic        ctl_pencil_start,
  output logic [2:0]  ctl_slot,
  output logic        ctl_inverse,
  output logic        ctl_scale,
  output logic [2:0]  ctl_tag,
  output logic        ctl_pair,

  input  logic        eng_busy,
  input  logic [3:0]  quarter_empty,

  output logic        pass_first,
  output logic [2:0]  pass_first_tag,
  output logic        last_pass_start,

  output logic        busy,
  output logic [2:0]  running_tag,
  output logic [15:0] pass_count,
  output logic [15:0] dim_cycles
);

  // Slot timer
  logic [5:0]  slot_cycle;
  logic        odd_cycle;
  logic [2:0]  slot_phase;
  logic        due;
  logic        restart;
  logic [2:0]  phase;

  // Next pencil in pass and slot order
  logic [2:0]  order_tag;
  logic [2:0]  order_slot;
  logic        order_ready;

  // Streams
  logic        x_carry;
  logic        y_carry;
  logic [2:0]  x_pencil;
  logic [2:0]  y_pencil;
  logic        x_turn;
  logic        y_turn;
  logic        x_ready;
  logic        y_ready;
  logic        x_hold;
  logic        y_hold;
  logic        staging_hold;
  logic        go;
  logic        x_start;
  logic        y_start;
  logic        first;

  // Pass statistics
  logic        engines_busy;
  logic [15:0] since_first;

  assign due = (slot_cycle == 6'd63) && odd_cycle;

  // Start pencils strictly in pass and slot order. A stream whose next
  // pencil in that order belongs to the other stream starts its slot empty
  // rather than hold, since only the other stream can move the order on.
  // This keeps stage 5 in slot order, which the grid output of a last pass
  // waits for, and the streams within one pass of each other.
  assign order_ready = run && landed[order_slot] && (base_tag[3*order_slot +: 3] == order_tag);
  assign x_turn = !order_slot[0];
  assign y_turn = order_slot[0];
  assign x_ready = x_turn && order_ready;
  assign y_ready = y_turn && order_ready;

  // Make the coming slot X's stage 0 slot whenever the engines are idle and
  // X is next in order, so that a pass whose first pencil lands just after
  // X's turn does not wait six slots for the next one
  assign restart = !engines_busy && x_turn && (slot_phase != 3'd0);
  assign phase = restart ? 3'd0 : slot_phase;

  // Hold the slot start while the stream whose turn it is waits for landing,
  // but only with the engines idle. A pencil in flight may be the one whose
  // results the waiting pencil needs, so its turn is skipped instead.
  assign x_hold = (phase == 3'd0) && x_turn && !order_ready && !engines_busy;
  assign y_hold = (phase == 3'd1) && y_turn && !order_ready && !engines_busy;

  // Hold while the staging quarter of the coming stage 5 pencil is in use.
  // Idle engines have no stage 5 coming, and a restart means they are idle.
  assign staging_hold = !restart
                     && (((slot_phase == 3'd5) && x_carry && !quarter_empty[x_pencil[1:0]])
                         || ((slot_phase == 3'd0) && y_carry && !quarter_empty[y_pencil[1:0]]));

  assign go = due && !x_hold && !y_hold && !staging_hold;
  assign x_start = go && (phase == 3'd0) && x_ready;
  assign y_start = go && (phase == 3'd1) && y_ready;
  assign first = x_start && (order_slot == 3'd0);

  // Register the engines' busy flag, which comes across the partition boundary
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      engines_busy <= 1'b0;
    end else begin
      engines_busy <= eng_busy;
    end
  end

  // Count cycles in a slot, checking every other cycle once 64 have passed
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_cycle <= 6'd63;
      odd_cycle <= 1'b1;
      slot_phase <= 3'd0;
    end else if (go) begin
      slot_cycle <= 6'd0;
      odd_cycle <= 1'b0;
      slot_phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
    end else begin
      if (slot_cycle != 6'd63) begin
        slot_cycle <= slot_cycle + 6'd1;
      end
      odd_cycle <= !odd_cycle;
    end
  end

  // Advance the order and the streams
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      order_tag <= '0;
      order_slot <= '0;
      x_carry <= 1'b0;
      y_carry <= 1'b0;
      x_pencil <= '0;
      y_pencil <= '0;
    end else if (go) begin
      if (phase == 3'd0) begin
        x_carry <= x_start;
        x_pencil <= order_slot;
      end
      if (restart) begin
        y_carry <= 1'b0;
      end
      if (phase == 3'd1) begin
        y_carry <= y_start;
        y_pencil <= order_slot;
      end
      if (x_start || y_start) begin
        order_slot <= order_slot + 3'd1;
      end
      if (y_start && (order_slot == 3'd7)) begin
        order_tag <= pass_next[3*order_tag +: 3];
      end
    end
  end

  // Drive the engines
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctl_slot_start <= 1'b0;
      ctl_restart <= 1'b0;
      ctl_pencil_start <= 1'b0;
      ctl_slot <= '0;
      ctl_inverse <= 1'b0;
      ctl_scale <= 1'b0;
      ctl_tag <= '0;
      ctl_pair <= 1'b0;
      pass_first <= 1'b0;
      pass_first_tag <= '0;
      last_pass_start <= 1'b0;
    end else begin
      ctl_slot_start <= go;
      ctl_restart <= go && restart;
      ctl_pencil_start <= x_start || y_start;
      pass_first <= first;
      last_pass_start <= first && pass_last[order_tag];
      if (x_start || y_start) begin
        ctl_slot <= order_slot;
        ctl_inverse <= pass_inverse[order_tag];
        ctl_scale <= pass_scale[order_tag];
        ctl_tag <= order_tag;
        ctl_pair <= base_pair[order_slot];
      end
      if (first) begin
        pass_first_tag <= order_tag;
      end
    end
  end

  // Report status
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running_tag <= '0;
      pass_count <= '0;
      dim_cycles <= '0;
      since_first <= '0;
    end else begin
      busy <= engines_busy || ctl_pencil_start;
      if (pass_first) begin
        running_tag <= pass_first_tag;
        if (pass_count != 16'hFFFF) begin
          pass_count <= pass_count + 16'd1;
        end
        if (pass_count != 16'd0) begin
          dim_cycles <= since_first;
        end
        since_first <= 16'd1;
      end else if (since_first != 16'hFFFF) begin
        since_first <= since_first + 16'd1;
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

  // Check the start rules
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n) begin
      assert (!(go && (slot_cycle != 6'd63)))
        else $error("pass_ctl: slot start less than 64 cycles after the last one");
      assert (!((x_start || y_start) && !landed[order_slot]))
        else $error("pass_ctl: pencil %0d started before it landed", order_slot);
      assert (!(x_start && y_start))
        else $error("pass_ctl: both streams start in one slot");
      assert (!(due && (x_hold || y_hold) && eng_busy))
        else $error("pass_ctl: slot start held for landing while a pencil is in flight");
      assert (!(go && restart && eng_busy))
        else $error("pass_ctl: slot count restarted while a pencil is in flight");
    end
  end

endmodule
