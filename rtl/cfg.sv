// Control and status registers

module cfg (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         cfg_wr_valid,
  input  logic [15:0]  cfg_wr_addr,
  input  logic [31:0]  cfg_wr_data,
  input  logic         cfg_rd_valid,
  input  logic [15:0]  cfg_rd_addr,
  input  logic [6:0]   cfg_rd_src,

  input  logic         cnt_dup,
  input  logic         cnt_range,
  input  logic         cnt_bad,

  output logic [6:0]   node_id,
  output logic         run,
  output logic [2:0]   grid_tag,
  output logic [15:0]  grid_base,
  output logic [15:0]  grid_kmask,
  output logic [15:0]  grid_smask,

  output logic [7:0]   pass_inverse,
  output logic [7:0]   pass_scale,
  output logic [7:0]   pass_last,
  output logic [23:0]  pass_next,
  output logic [127:0] map_base,
  output logic [127:0] map_kmask,
  output logic [127:0] map_smask,

  input  logic         busy,
  input  logic [2:0]   running_tag,
  input  logic [15:0]  pass_count,
  input  logic [15:0]  dim_cycles,

  output logic         rsp_valid,
  output logic [6:0]   rsp_dst,
  output logic [15:0]  rsp_addr,
  output logic [31:0]  rsp_data,
  input  logic         rsp_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4D46_4654;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_NODE_ID     = 16'h0001;
  localparam logic [15:0] ADDR_CTRL        = 16'h0002;
  localparam logic [15:0] ADDR_GRID_TAG    = 16'h0003;
  localparam logic [15:0] ADDR_GRID_BASE   = 16'h0004;
  localparam logic [15:0] ADDR_GRID_KMASK  = 16'h0005;
  localparam logic [15:0] ADDR_GRID_SMASK  = 16'h0006;
  localparam logic [15:0] ADDR_STATUS      = 16'h0040;
  localparam logic [15:0] ADDR_DROP_DUP    = 16'h0041;
  localparam logic [15:0] ADDR_DROP_RANGE  = 16'h0042;
  localparam logic [15:0] ADDR_DROP_BAD    = 16'h0043;
  localparam logic [15:0] ADDR_DROP_STATUS = 16'h0044;
  localparam logic [15:0] ADDR_PASS_COUNT  = 16'h0045;
  localparam logic [15:0] ADDR_DIM_CYCLES  = 16'h0046;

  // Pass table
  logic [7:0]  inverse_q;
  logic [7:0]  scale_q;
  logic [7:0]  last_q;
  logic [2:0]  next_q [8];
  logic [15:0] base_q [8];
  logic [15:0] kmask_q [8];
  logic [15:0] smask_q [8];

  // Counters and status
  logic [15:0] drop_dup;
  logic [15:0] drop_range;
  logic [15:0] drop_bad;
  logic [15:0] drop_status;
  logic        status_lost;

  // Response buffer
  logic        read_valid;
  logic [15:0] read_addr;
  logic [6:0]  read_src;
  logic [54:0] responses [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  held;
  logic        accept;
  logic        take;
  logic [31:0] read_value;

  // Locate a pass table word
  function automatic logic table_hit(input logic [15:0] addr);
    return (addr[15:6] == 10'd0) && (addr[5:4] != 2'd0) && (addr[5:4] != 2'd3);
  endfunction

  function automatic logic [2:0] table_entry(input logic [15:0] addr);
    return 3'(addr[5:2] - 4'd4);
  endfunction

  // Apply writes
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      node_id <= '0;
      run <= 1'b0;
      grid_tag <= '0;
      grid_base <= '0;
      grid_kmask <= '0;
      grid_smask <= '0;
      inverse_q <= '0;
      scale_q <= '0;
      last_q <= '0;
      for (int t = 0; t < 8; t++) begin
        next_q[t] <= 3'((t + 1) % 8);
        base_q[t] <= '0;
        kmask_q[t] <= '0;
        smask_q[t] <= '0;
      end
    end else if (cfg_wr_valid) begin
      case (cfg_wr_addr)
        ADDR_NODE_ID: node_id <= cfg_wr_data[6:0];
        ADDR_CTRL: run <= cfg_wr_data[0];
        ADDR_GRID_TAG: grid_tag <= cfg_wr_data[2:0];
        ADDR_GRID_BASE: grid_base <= cfg_wr_data[15:0];
        ADDR_GRID_KMASK: grid_kmask <= cfg_wr_data[15:0];
        ADDR_GRID_SMASK: grid_smask <= cfg_wr_data[15:0];
        default: begin
          if (table_hit(cfg_wr_addr)) begin
            case (cfg_wr_addr[1:0])
              2'd0: begin
                inverse_q[table_entry(cfg_wr_addr)] <= cfg_wr_data[0];
                scale_q[table_entry(cfg_wr_addr)] <= cfg_wr_data[1];
                last_q[table_entry(cfg_wr_addr)] <= cfg_wr_data[2];
                next_q[table_entry(cfg_wr_addr)] <= cfg_wr_data[6:4];
              end
              2'd1: base_q[table_entry(cfg_wr_addr)] <= cfg_wr_data[15:0];
              2'd2: kmask_q[table_entry(cfg_wr_addr)] <= cfg_wr_data[15:0];
              default: smask_q[table_entry(cfg_wr_addr)] <= cfg_wr_data[15:0];
            endcase
          end
        end
      endcase
    end
  end

  // Drive the pass table outputs
  assign pass_inverse = inverse_q;
  assign pass_scale = scale_q;
  assign pass_last = last_q;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      pass_next[3*t +: 3] = next_q[t];
      map_base[16*t +: 16] = base_q[t];
      map_kmask[16*t +: 16] = kmask_q[t];
      map_smask[16*t +: 16] = smask_q[t];
    end
  end

  // Register the read request, so that the decode starts from a flip-flop.
  // A write in the cycle before a read still reaches it in arrival order.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= '0;
      read_src <= '0;
    end else begin
      read_valid <= cfg_rd_valid;
      if (cfg_rd_valid) begin
        read_addr <= cfg_rd_addr;
        read_src <= cfg_rd_src;
      end
    end
  end

  // Read a register
  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_NODE_ID: read_value[6:0] = node_id;
      ADDR_CTRL: read_value[0] = run;
      ADDR_GRID_TAG: read_value[2:0] = grid_tag;
      ADDR_GRID_BASE: read_value[15:0] = grid_base;
      ADDR_GRID_KMASK: read_value[15:0] = grid_kmask;
      ADDR_GRID_SMASK: read_value[15:0] = grid_smask;
      ADDR_STATUS: read_value[4:0] = {status_lost, running_tag, busy};
      ADDR_DROP_DUP: read_value[15:0] = drop_dup;
      ADDR_DROP_RANGE: read_value[15:0] = drop_range;
      ADDR_DROP_BAD: read_value[15:0] = drop_bad;
      ADDR_DROP_STATUS: read_value[15:0] = drop_status;
      ADDR_PASS_COUNT: read_value[15:0] = pass_count;
      ADDR_DIM_CYCLES: read_value[15:0] = dim_cycles;
      default: begin
        if (table_hit(read_addr)) begin
          case (read_addr[1:0])
            2'd0: read_value[6:0] = {pass_next[3*table_entry(read_addr) +: 3], 1'b0,
                                     last_q[table_entry(read_addr)],
                                     scale_q[table_entry(read_addr)],
                                     inverse_q[table_entry(read_addr)]};
            2'd1: read_value[15:0] = base_q[table_entry(read_addr)];
            2'd2: read_value[15:0] = kmask_q[table_entry(read_addr)];
            default: read_value[15:0] = smask_q[table_entry(read_addr)];
          endcase
        end
      end
    endcase
  end

  // Queue responses, dropping a read that finds both entries taken
  assign accept = read_valid && (held != 2'd2);
  assign take = rsp_ready && (held != 2'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      responses[0] <= '0;
      responses[1] <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      held <= '0;
    end else begin
      if (accept) begin
        responses[write_slot] <= {read_src, read_addr, read_value};
        write_slot <= !write_slot;
      end
      if (take) begin
        read_slot <= !read_slot;
      end
      held <= held + {1'b0, accept} - {1'b0, take};
    end
  end

  assign rsp_valid = (held != 2'd0);
  assign rsp_dst = responses[read_slot][54:48];
  assign rsp_addr = responses[read_slot][47:32];
  assign rsp_data = responses[read_slot][31:0];

  // Count drops, saturating at 0xFFFF
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop_dup <= '0;
      drop_range <= '0;
      drop_bad <= '0;
      drop_status <= '0;
      status_lost <= 1'b0;
    end else begin
      if (cnt_dup && (drop_dup != 16'hFFFF)) begin
        drop_dup <= drop_dup + 16'd1;
      end
      if (cnt_range && (drop_range != 16'hFFFF)) begin
        drop_range <= drop_range + 16'd1;
      end
      if (cnt_bad && (drop_bad != 16'hFFFF)) begin
        drop_bad <= drop_bad + 16'd1;
      end
      if (read_valid && !accept) begin
        status_lost <= 1'b1;
        if (drop_status != 16'hFFFF) begin
          drop_status <= drop_status + 16'd1;
        end
      end
    end
  end

endmodule
