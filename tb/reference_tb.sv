// Reference arithmetic against the model's vectors

`timescale 1ns/1ps

module reference_tb;
  import fft_reference_pkg::*;

  sample_t pencil_words [128];
  sample_t pass_words [2048];
  logic [127:0] packet_words [1536];
  int errors = 0;
  string folder = "tests/cases";

  task automatic check_pencil(string name, bit inverse, bit scale);
    sample_t points [64];
    sample_t spectrum [64];
    int misses;
    $readmemh({folder, "/", name, ".hex"}, pencil_words);
    for (int index = 0; index < 64; index++)
      points[index] = pencil_words[index];
    fft_reference::transform(points, inverse, scale, spectrum);
    misses = 0;
    for (int frequency = 0; frequency < 64; frequency++)
      if (spectrum[frequency] !== pencil_words[64 + frequency]) begin
        if (misses < 4)
          $display("ERROR: %s k=%0d expected %h, reference gives %h", name, frequency,
                   pencil_words[64 + frequency], spectrum[frequency]);
        misses++;
      end
    $display("%s: %0d of 64 results differ", name, misses);
    errors += misses;
  endtask

  // Read the node and the pass entry from the comment line of the packet file
  task automatic read_pass_settings(string file, output int node, output int tag, output int setting,
                                    output int base, output int kmask, output int smask);
    int handle, found;
    string line;
    int entry_again [3];
    node = -1;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("ERROR: cannot read %s", file);
      errors++;
      return;
    end
    while (!$feof(handle) && node < 0) begin
      void'($fgets(line, handle));
      found = $sscanf(line, "// NODE_ID = 0x%h; PASS_CFG%d = 0x%h; MAP_BASE%d = 0x%h; MAP_KMASK%d = 0x%h; MAP_SMASK%d = 0x%h.",
                      node, tag, setting, entry_again[0], base, entry_again[1], kmask, entry_again[2], smask);
      if (found != 9)
        node = -1;
    end
    $fclose(handle);
    if (node < 0) begin
      $display("ERROR: %s names no node and pass entry", file);
      errors++;
    end
  endtask

  // Rebuild one pass's packets in the order of production
  task automatic check_pass();
    sample_t points [64];
    sample_t spectrum [4][8][64];
    sample_t column [64];
    logic [127:0] header, low_flit, high_flit;
    int node, tag, setting, base, kmask, smask, address, frequency, packet, misses;
    read_pass_settings({folder, "/pass_loopback_packets.hex"}, node, tag, setting, base, kmask, smask);
    if (node < 0)
      return;
    $display("pass_loopback: node %0d, entry %0d, setting 0x%02x, map 0x%04x 0x%04x 0x%04x", node, tag, setting, base,
             kmask, smask);
    $readmemh({folder, "/pass_loopback_input.hex"}, pass_words);
    $readmemh({folder, "/pass_loopback_packets.hex"}, packet_words);
    for (int engine = 0; engine < 4; engine++)
      for (int slot = 0; slot < 8; slot++) begin
        for (int index = 0; index < 64; index++)
          points[index] = pass_words[512 * engine + 64 * slot + index];
        fft_reference::transform(points, setting[0], setting[1], column);
        spectrum[engine][slot] = column;
      end

    packet = 0;
    misses = 0;
    for (int slot = 0; slot < 8; slot++)
      for (int order = 0; order < 64; order++) begin
        frequency = fft_reference::bitrev6(2 * (order / 2)) + 32 * (order % 2);
        address = fft_reference::landing_address(slot, frequency, base, kmask, smask);
        header = '0;
        header[10:4] = address[15:9];
        header[17:11] = node;
        header[20:18] = setting[6:4];
        header[22:21] = {address[8], address[0]};
        header[25:23] = address[7:5];
        header[31:26] = 4 * address[4:1];
        low_flit = {spectrum[1][slot][frequency], spectrum[0][slot][frequency]};
        high_flit = {spectrum[3][slot][frequency], spectrum[2][slot][frequency]};
        if (packet_words[3 * packet] !== header || packet_words[3 * packet + 1] !== low_flit
            || packet_words[3 * packet + 2] !== high_flit) begin
          if (misses < 4)
            $display("ERROR: pass packet %0d (slot %0d, k %0d) differs from the model", packet, slot, frequency);
          misses++;
        end
        packet++;
      end
    $display("pass_loopback: %0d of 512 packets differ", misses);
    errors += misses;
  endtask

  initial begin
    void'($value$plusargs("cases=%s", folder));
    fft_reference::load_twiddles();
    check_pencil("pencil_forward_scaled", 1'b0, 1'b1);
    check_pencil("pencil_forward_unscaled", 1'b0, 1'b0);
    check_pencil("pencil_inverse_scaled", 1'b1, 1'b1);
    check_pencil("pencil_inverse_unscaled", 1'b1, 1'b0);
    check_pass();
    if (errors == 0)
      $display("REFERENCE PASS");
    else
      $display("REFERENCE FAIL: %0d differences", errors);
    $finish;
  end

endmodule
