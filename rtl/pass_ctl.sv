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
  input  logic [23:0] land_tag,

  output logic        ctl_slot_start,
  output logic        ctl_pencil_start,
  output logic [2:0]  ctl_slot,
  output logic        ctl_inverse,
  output logic        ctl_scale,
  output logic [2:0]  ctl_tag,

  input  logic        eng_busy,
  input  logic [3:0]  quarter_empty,

  output logic        pass_first,
  output logic [2:0]  pass_first_tag,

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

  // Streams
  logic [2:0]  x_tag;
  logic [2:0]  y_tag;
  logic [1:0]  x_next;
  logic [1:0]  y_next;
  logic        x_carry;
  logic        y_carry;
  logic [2:0]  x_pencil;
  logic [2:0]  y_pencil;
  logic [1:0]  lead;           // passes that X has moved on less those of Y, 3 for -1

  logic [2:0]  x_slot;
  logic [2:0]  y_slot;
  logic        x_order;
  logic        y_order;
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

  // Pencils that each stream would start now
  assign x_slot = {x_next, 1'b0};
  assign y_slot = {y_next, 1'b1};

  // Order the streams' passes. Y starts no pencil of a pass before X has
  // started its first one, and X starts a pass only after Y has started a
  // pencil of the pass before it, because a pass start replaces the result
  // map of the pass two back. A stream blocked here lets its slot start empty
  // rather than hold, since only the other stream can unblock it.
  assign x_order = (x_next != 2'd0) || (lead == 2'd0) || ((lead == 2'd1) && (y_next != 2'd0));
  assign y_order = (lead == 2'd1) || (lead == 2'd2) || ((lead == 2'd0) && (x_next != 2'd0));

  assign x_ready = run && landed[x_slot] && (land_tag[3*x_slot +: 3] == x_tag) && x_order;
  assign y_ready = run && landed[y_slot] && (land_tag[3*y_slot +: 3] == y_tag) && y_order;

  // Hold the slot start while a stream that must start waits for landing
  assign x_hold = (slot_phase == 3'd0) && !x_ready && !engines_busy && x_order;
  assign y_hold = (slot_phase == 3'd1) && !y_ready && !engines_busy && y_order;

  // Hold while the staging quarter of the coming stage 5 pencil is in use
  assign staging_hold = ((slot_phase == 3'd5) && x_carry && !quarter_empty[x_pencil[1:0]])
                     || ((slot_phase == 3'd0) && y_carry && !quarter_empty[y_pencil[1:0]]);

  assign go = due && !x_hold && !y_hold && !staging_hold;
  assign x_start = go && (slot_phase == 3'd0) && x_ready;
  assign y_start = go && (slot_phase == 3'd1) && y_ready;
  assign first = x_start && (x_next == 2'd0);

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
      slot_phase <= (slot_phase == 3'd5) ? 3'd0 : slot_phase + 3'd1;
    end else begin
      if (slot_cycle != 6'd63) begin
        slot_cycle <= slot_cycle + 6'd1;
      end
      odd_cycle <= !odd_cycle;
    end
  end

  // Advance the streams
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      x_tag <= '0;
      y_tag <= '0;
      x_next <= '0;
      y_next <= '0;
      x_carry <= 1'b0;
      y_carry <= 1'b0;
      x_pencil <= '0;
      y_pencil <= '0;
      lead <= '0;
    end else if (go) begin
      if (slot_phase == 3'd0) begin
        x_carry <= x_start;
        x_pencil <= x_slot;
      end
      if (slot_phase == 3'd1) begin
        y_carry <= y_start;
        y_pencil <= y_slot;
      end
      if (x_start) begin
        x_next <= x_next + 2'd1;
      end
      if (y_start) begin
        y_next <= y_next + 2'd1;
      end
      if (x_start && (x_next == 2'd3)) begin
        x_tag <= pass_next[3*x_tag +: 3];
      end
      if (y_start && (y_next == 2'd3)) begin
        y_tag <= pass_next[3*y_tag +: 3];
      end
      if (x_start && (x_next == 2'd3)) begin
        lead <= lead + 2'd1;
      end
      if (y_start && (y_next == 2'd3)) begin
        lead <= lead - 2'd1;
      end
    end
  end

  // Drive the engines
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctl_slot_start <= 1'b0;
      ctl_pencil_start <= 1'b0;
      ctl_slot <= '0;
      ctl_inverse <= 1'b0;
      ctl_scale <= 1'b0;
      ctl_tag <= '0;
      pass_first <= 1'b0;
      pass_first_tag <= '0;
    end else begin
      ctl_slot_start <= go;
      ctl_pencil_start <= x_start || y_start;
      pass_first <= first;
      if (x_start) begin
        ctl_slot <= x_slot;
        ctl_inverse <= pass_inverse[x_tag];
        ctl_scale <= pass_scale[x_tag];
        ctl_tag <= x_tag;
      end
      if (y_start) begin
        ctl_slot <= y_slot;
        ctl_inverse <= pass_inverse[y_tag];
        ctl_scale <= pass_scale[y_tag];
        ctl_tag <= y_tag;
      end
      if (first) begin
        pass_first_tag <= x_tag;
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

  // Check the start rules
  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert (!(go && (slot_cycle != 6'd63)))
        else $error("pass_ctl: slot start less than 64 cycles after the last one");
      assert (!(x_start && !landed[x_slot]))
        else $error("pass_ctl: pencil %0d started before it landed", x_slot);
      assert (!(y_start && !landed[y_slot]))
        else $error("pass_ctl: pencil %0d started before it landed", y_slot);
      assert (!(x_start && y_start))
        else $error("pass_ctl: both streams start in one slot");
    end
  end

endmodule
