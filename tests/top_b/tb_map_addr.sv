// Landing address map test

`timescale 1ns / 1ps

module tb_map_addr;

  logic [15:0] base;
  logic [15:0] kmask;
  logic [15:0] smask;
  logic [5:0]  k;
  logic [2:0]  s;
  logic [15:0] dest;

  map_addr u_map (
    .base  (base),
    .kmask (kmask),
    .smask (smask),
    .k     (k),
    .s     (s),
    .dest  (dest)
  );

  int errors = 0;
  int inject = 0;

  // Place the bits of value, lowest first, at the set bits of mask
  function automatic logic [15:0] deposit(input logic [15:0] value, input logic [15:0] mask);
    int pos;
    deposit = '0;
    pos = 0;
    for (int b = 0; b < 16; b++) begin
      if (mask[b]) begin
        deposit[b] = value[pos];
        pos++;
      end
    end
  endfunction

  task automatic try(input logic [15:0] try_base, input logic [15:0] try_kmask, input logic [15:0] try_smask,
                     input logic [5:0] try_k, input logic [2:0] try_s);
    logic [15:0] expected;
    base = try_base;
    kmask = try_kmask;
    smask = try_smask;
    k = try_k;
    s = try_s;
    #1;
    expected = base | deposit(16'(k), kmask) | deposit(16'(s), smask);
    if (inject == 1) begin
      expected = base | deposit(16'(k), kmask) | deposit(16'(s), kmask);
    end
    if (dest !== expected) begin
      if (errors < 5) begin
        $display("TB ERROR: base %h kmask %h smask %h k %0d s %0d gives %h, expected %h", base, kmask, smask, k, s,
                 dest, expected);
      end
      errors++;
    end
  endtask

  initial begin
    int cases;
    if ($value$plusargs("inject=%d", inject)) begin
      $display("TB: fault injection %0d", inject);
    end

    // Maps the blocks use, every k and s
    $display("TB: loopback, pencil, spreading and folding maps");
    for (int kv = 0; kv < 64; kv++) begin
      for (int sv = 0; sv < 8; sv++) begin
        try(16'h2A00, 16'h011F, 16'h00E0, 6'(kv), 3'(sv));
        try(16'h2A00, 16'h01E3, 16'h001C, 6'(kv), 3'(sv));
        try(16'h2A00, 16'h01F8, 16'h0007, 6'(kv), 3'(sv));
        try(16'h2A00, 16'h00EE, 16'h0111, 6'(kv), 3'(sv));
      end
    end

    // Any masks, also with more set bits than k and s have, and overlapping
    $display("TB: random masks");
    cases = 0;
    repeat (40000) begin
      try(16'($urandom), 16'($urandom), 16'($urandom), 6'($urandom), 3'($urandom));
      cases++;
    end
    try(16'h0000, 16'hFFFF, 16'hFFFF, 6'h3F, 3'h7);
    try(16'h0000, 16'h8000, 16'h4000, 6'h01, 3'h1);
    $display("TB: %0d random cases", cases);

    if (errors == 0) begin
      $display("PASS tb_map_addr");
    end else begin
      $display("FAIL tb_map_addr (%0d errors)", errors);
    end
    $finish;
  end

endmodule
