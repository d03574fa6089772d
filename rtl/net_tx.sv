// Network transmit arbiter

module net_tx (
  input  logic         clk_core,
  input  logic         rst_n,

  output logic         net_out_valid,
  output logic         net_out_head,
  output logic [1:0]   net_out_vc,
  output logic [127:0] net_out_flit,
  input  logic [3:0]   net_out_credit,

  input  logic [6:0]   node_id,

  input  logic         rsp_valid,
  input  logic [6:0]   rsp_dst,
  input  logic [15:0]  rsp_addr,
  input  logic [31:0]  rsp_data,
  output logic         rsp_ready,

  input  logic         op_valid,
  input  logic [1:0]   op_vc,
  input  logic [127:0] op_header,
  input  logic [127:0] op_flit1,
  input  logic [127:0] op_flit2,
  output logic         op_ready,

  input  logic         gp_valid,
  input  logic [1:0]   gp_vc,
  input  logic [127:0] gp_header,
  input  logic [127:0] gp_flit1,
  input  logic [127:0] gp_flit2,
  output logic         gp_ready
);

  localparam int VCS = 4;
  localparam logic [1:0] CONFIG_VC = 2'd3;
  localparam logic [3:0] TYPE_STATUS_RESPONSE = 4'd3;

  logic [3:0]   credit_pulse;
  logic [3:0]   credits [VCS];
  logic [4:0]   credit_gain [VCS];
  logic [3:0]   credit_keep [VCS];
  logic [3:0]   credit_spend [VCS];
  logic [3:0]   credit_next [VCS];
  logic [1:0]   flits_left;
  logic         prefer_grid;
  logic [127:0] payload1;
  logic [127:0] payload2;
  logic [1:0]   packet_vc;

  logic         idle;
  logic         rsp_go;
  logic         op_go;
  logic         gp_go;
  logic         start;
  logic [1:0]   start_vc;
  logic [127:0] start_header;
  logic [127:0] start_flit1;
  logic [127:0] start_flit2;
  logic [127:0] rsp_header;

  // Register the credit returns at the port
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= net_out_credit;
    end
  end

  // Pick the next packet among those whose VC holds three credits. A source
  // whose packet lacks credits is passed over and never holds up the others.
  assign idle = (flits_left == 2'd0);
  assign rsp_go = rsp_valid && (credits[CONFIG_VC] >= 4'd3);
  assign op_go = op_valid && (credits[op_vc] >= 4'd3);
  assign gp_go = gp_valid && (credits[gp_vc] >= 4'd3);

  assign rsp_ready = idle && rsp_go;
  assign op_ready = idle && !rsp_go && op_go && (!gp_go || !prefer_grid);
  assign gp_ready = idle && !rsp_go && gp_go && (!op_go || prefer_grid);

  assign start = rsp_ready || op_ready || gp_ready;

  // Build the status response
  assign rsp_header = {80'd0, rsp_addr, 14'd0, node_id, rsp_dst, TYPE_STATUS_RESPONSE};

  always_comb begin
    if (rsp_ready) begin
      start_vc = CONFIG_VC;
      start_header = rsp_header;
      start_flit1 = {96'd0, rsp_data};
      start_flit2 = '0;
    end else if (op_ready) begin
      start_vc = op_vc;
      start_header = op_header;
      start_flit1 = op_flit1;
      start_flit2 = op_flit2;
    end else begin
      start_vc = gp_vc;
      start_header = gp_header;
      start_flit1 = gp_flit1;
      start_flit2 = gp_flit2;
    end
  end

  // Count credits per VC. Both outcomes are formed from the registers and
  // the start only picks one, to keep the adder off the arbitration path. A
  // start needs three credits, so the count after it never wraps.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      credit_gain[v] = {1'b0, credits[v]} + {4'd0, credit_pulse[v]};
      credit_keep[v] = (credit_gain[v] > 5'd15) ? 4'd15 : credit_gain[v][3:0];
      credit_spend[v] = credit_gain[v][3:0] - 4'd3;
      credit_next[v] = (start && (start_vc == v[1:0])) ? credit_spend[v] : credit_keep[v];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int v = 0; v < VCS; v++) begin
        credits[v] <= '0;
      end
    end else begin
      for (int v = 0; v < VCS; v++) begin
        credits[v] <= credit_next[v];
      end
    end
  end

  // Send header, then both payload flits on consecutive cycles
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flits_left <= '0;
      prefer_grid <= 1'b0;
      packet_vc <= '0;
      payload1 <= '0;
      payload2 <= '0;
      net_out_valid <= 1'b0;
      net_out_head <= 1'b0;
      net_out_vc <= '0;
      net_out_flit <= '0;
    end else if (start) begin
      flits_left <= 2'd2;
      packet_vc <= start_vc;
      payload1 <= start_flit1;
      payload2 <= start_flit2;
      net_out_valid <= 1'b1;
      net_out_head <= 1'b1;
      net_out_vc <= start_vc;
      net_out_flit <= start_header;
      if (op_ready) begin
        prefer_grid <= 1'b1;
      end
      if (gp_ready) begin
        prefer_grid <= 1'b0;
      end
    end else if (flits_left == 2'd2) begin
      flits_left <= 2'd1;
      net_out_valid <= 1'b1;
      net_out_head <= 1'b0;
      net_out_vc <= packet_vc;
      net_out_flit <= payload1;
    end else if (flits_left == 2'd1) begin
      flits_left <= 2'd0;
      net_out_valid <= 1'b1;
      net_out_head <= 1'b0;
      net_out_vc <= packet_vc;
      net_out_flit <= payload2;
    end else begin
      net_out_valid <= 1'b0;
      net_out_head <= 1'b0;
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

  // Check the credit bound
  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n) begin
      for (int v = 0; v < VCS; v++) begin
        assert (!(credit_pulse[v] && credits[v] == 4'd15)) else $error("net_tx: more than 15 credits on VC %0d", v);
      end
    end
  end

endmodule
