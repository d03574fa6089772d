// Link, grid and reference models of the Masvingo-FFT testbench

`timescale 1ns/1ps

package masvingo_bench_pkg;
  import fft_reference_pkg::*;

  // Packet types
  localparam int KIND_DATA = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_RESPONSE = 3;

  // Register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_NODE_ID = 'h01;
  localparam int REG_CTRL = 'h02;
  localparam int REG_GRID_TAG = 'h03;
  localparam int REG_GRID_BASE = 'h04;
  localparam int REG_GRID_KMASK = 'h05;
  localparam int REG_GRID_SMASK = 'h06;
  localparam int REG_PASS_CFG = 'h10;
  localparam int REG_STATUS = 'h40;
  localparam int REG_DROP_DUP = 'h41;
  localparam int REG_DROP_RANGE = 'h42;
  localparam int REG_DROP_BAD = 'h43;
  localparam int REG_DROP_STATUS = 'h44;
  localparam int REG_PASS_COUNT = 'h45;
  localparam int REG_DIM_CYCLES = 'h46;
  localparam int ID_VALUE = 'h4D46_4654;

  // The bench's own nodes: reads and writes come from one, injected fragments from the other
  localparam int BENCH_NODE = 'h51;
  localparam int PEER_NODE = 'h12;
  localparam int LOOP_LATENCY = 24;

  // Virtual channels: data fragments by tag, configuration and status on a channel of their own
  localparam int VCS = 4;
  localparam int VC_BITS = 2;
  localparam int DATA_VCS = 3;
  localparam int CONTROL_VC = 3;

  // The router's buffer toward this node, per VC. At 24 packets it holds three times the 8 packets that the loop
  // latency keeps in flight at the link rate, so it never slows the exchange, and it is small beside the 512 packets
  // of a pass, as a real network's buffers are.
  localparam int NETWORK_PACKETS = 24;

  // Payload flits that the receive path buffers for each engine's landing writes
  localparam int LANDING_BUFFER = 3;

  // The engine performs a landing write at most one write latency (8 cycles) plus four after it was presented. Only
  // the writes still in flight from the slot before keep both parities of a pair busy, so an engine holds its landing
  // writes once at most in each slot of 64 cycles.
  localparam int LANDING_HOLD = 12;
  localparam int SLOT_CYCLES = 64;

  // Landing maps: the loopback map keeps slot s in slot s, the spread map sends every slot to all slots. Both
  // take the engine bits from k[5] and k[0].
  localparam int PENCIL_KMASK = 'h011f;
  localparam int PENCIL_SMASK = 'h00e0;
  localparam int SPREAD_KMASK = 'h01e3;
  localparam int SPREAD_SMASK = 'h001c;

  // The sustained workload's spreading map: landing slot k[4:2] and engine bits k[5] and s[0], so that staging sends
  // each receiver the packets of its pencil 0 first and the landing engine changes from packet to packet
  localparam int TRANSPOSE_KMASK = 'h01e6;
  localparam int TRANSPOSE_SMASK = 'h0019;

  // More loopback maps, which put the slot bits at other places in [8:0], so that with the two above every bit of
  // [8:0] is used by some k mask and some s mask. The stride map sends all packets of a slot to one engine, which
  // makes the landing the bottleneck.
  localparam int STRIDE_KMASK = 'h00ee;
  localparam int STRIDE_SMASK = 'h0111;
  localparam int WEAVE_KMASK = 'h01b5;
  localparam int WEAVE_SMASK = 'h004a;
  localparam int FOLD_KMASK = 'h01f8;
  localparam int FOLD_SMASK = 'h0007;
  localparam int SPLIT_KMASK = 'h00e7;
  localparam int SPLIT_SMASK = 'h0118;

  // Maps to other nodes, which also take bits of the destination node from k and s. Each base sets a node bit that
  // the node of its run does not have, so that no packet comes back. Over the three result maps, and over the three
  // grid maps, every bit of [15:9] is used by some k mask and some s mask.
  localparam int FAR_EVEN_BASE = 'h1000;
  localparam int FAR_EVEN_KMASK = 'he409;
  localparam int FAR_EVEN_SMASK = 'h0a20;
  localparam int FAR_ODD_BASE = 'h0400;
  localparam int FAR_ODD_KMASK = 'h1a16;
  localparam int FAR_ODD_SMASK = 'he000;
  localparam int FAR_SEND_BASE = 'h8000;
  localparam int FAR_SEND_KMASK = 'h606c;
  localparam int FAR_SEND_SMASK = 'h1401;
  localparam int FAR_GRID_BASE [3] = '{'h8000, 'h0400, 'h1000};
  localparam int FAR_GRID_KMASK [3] = '{'h7007, 'h8a07, 'h0467};
  localparam int FAR_GRID_SMASK [3] = '{'h0e00, 'h7000, 'h8018};

  localparam int MAX_PASSES = 24;
  localparam int SENT_RESPONSE = 0;
  localparam int SENT_RESULT = 1;
  localparam int SENT_GRID = 2;

  // Both resets are released through two-flop synchronizers, so the block is out of reset two edges of each clock
  // after both pins are high
  localparam int SYNC_EDGES = 2;
  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_GRID = 1;

  localparam int STREAM_MAIN = 0;
  localparam int STREAM_NETWORK = 1;
  localparam int STREAM_GRID = 2;

  class masvingo_bench;

    // Cycle counts and checks
    longint core_cycle = 0;
    int core_reset_edges = 0;
    bit checks_armed = 1'b0;
    int error_count = 0;
    int unsigned random_state [3];

    // Edges at which each reset pin was low, by pin and clock, and edges since both pins were high, by clock
    int reset_low_edges [2][2];
    int released_edges [2];

    // Edges of each clock since a reset pin went low, while one is still low, and what grid_out_data showed once a
    // reset had emptied the output FIFO
    int reset_hold_edges [2];
    logic [127:0] reset_out_data = '0;
    bit reset_out_seen = 1'b0;
    int out_beats_since_reset = 0;

    // Grid edges since the core domain last left a reset, and releases at which the grid port stayed shut
    int grid_release_edges = 0;
    int releases_checked = 0;

    // Last fall of either reset pin, and the pins and the time at the last grid edge
    realtime reset_fall_time = -1.0;
    realtime grid_edge_time = 0.0;
    logic [1:0] grid_edge_pins = 2'b00;

    // Register mirror, as the bench has written it
    int register_mirror [int];

    // Reference plan of the passes
    sample_t node_input [4][8][64];
    sample_t next_input [4][8][64];
    sample_t saved_input [4][8][64];
    sample_t pass_input [MAX_PASSES][4][8][64];
    sample_t pass_output [MAX_PASSES][4][8][64];
    int pass_entry [MAX_PASSES];
    int pass_result_tag [MAX_PASSES];
    bit pass_is_last [MAX_PASSES];
    bit pass_active [MAX_PASSES];
    bit pass_seen [MAX_PASSES][512];
    int pass_seen_count [MAX_PASSES];
    int pass_grid_count [MAX_PASSES];
    longint pass_first_cycle [MAX_PASSES];
    int pass_owed_before [MAX_PASSES];
    int pass_router_backlog [MAX_PASSES];
    realtime pass_first_beat_time [MAX_PASSES];
    realtime pass_last_beat_time [MAX_PASSES];
    longint pass_feed_cycle [MAX_PASSES];
    longint slot_first_cycle [MAX_PASSES][8];
    int planned_passes = 0;
    int result_lookup [int];

    // Reorder the expected grid output of the next last pass, to show that the bench checks each beat's position
    bit swap_grid_beats = 1'b0;
    int waits_reported = 0;

    // A last pass whose entry changes while it runs: each slot's pencils match the planned output or this one
    int alternate_pass = -1;
    sample_t alternate_output [4][8][64];
    int alternate_choice [8];

    // Grid laps and the grid output still expected, labelled by pass, slot, frequency and half
    sample_t grid_points [2048];
    sample_t saved_points [2048];
    logic [127:0] grid_out_expect [$];
    int grid_out_label [$];

    // Router side: flits to send, {returned by the network, no credit, head, flit}, and credits held
    logic [130:0] send_queue [VCS][$];
    longint send_ready [VCS][$];
    int router_credit [VCS];
    int grant_pulses [VCS];
    longint grant_last [VCS];
    bit link_up = 1'b0;
    int last_vc = 0;
    int input_gap_percent = 0;
    bit whole_packets = 1'b0;
    bit send_during_reset = 1'b0;
    int driven_position = -1;
    int driven_vc = 0;
    int driven_kind = -1;

    // One record per flit sent with a credit, in order, until its credit returns
    longint record_present [VCS][$];
    longint record_reference [VCS][$];
    bit record_head [VCS][$];
    bit record_waits [VCS][$];
    bit record_holds [VCS][$];
    int record_landing_engine [VCS][$];
    bit record_served [VCS][$];
    int record_delay [VCS][$];
    bit record_judged [VCS][$];
    int served_records [VCS];
    longint contended_release [VCS];
    int credits_checked = 0;
    int credits_checked_on [VCS];
    int credits_exempt = 0;
    int longest_credit = 0;

    // Every flit sent with a credit since the link came up, the cycle it was presented in, and the cycle of each
    // credit returned for them
    int flits_sent [VCS];
    longint flit_cycles [VCS][$];
    longint credit_cycles [VCS][$];

    // Kind and header cycle of every packet the block sent, while the log is on
    bit log_packets = 1'b0;
    int sent_kind [$];
    longint sent_cycle [$];

    // Packet being presented on each VC; its payload flits land if it lands now or waits for its slot
    int present_position [VCS];
    bit present_lands [VCS];
    bit present_waits [VCS];
    int present_engine [VCS];
    bit open_packet [VCS];

    // Ideal receiver: it serves each VC in order, one flit a cycle once a packet is whole, and puts each landing
    // payload flit into its engine's buffer, which empties at most one flit every other cycle. The base tag of each
    // slot is kept as far as the ports show it. The cycles in which payload flits entered each buffer are kept for
    // two slots, to bound what a held landing write leaves in it.
    int engine_backlog [4];
    longint engine_next_take [4];
    longint engine_entries [4][$];
    longint served_cycle [VCS];
    longint engine_full_cycle = -100;
    longint engine_may_fill [4];
    bit run_written = 1'b0;
    int landing_tag [8];
    int landing_evidence [8];

    // Block's output: packet assembly and the credits that the router has granted
    int receive_position = 0;
    int receive_vc = 0;
    logic [127:0] receive_flits [3];
    longint receive_cycle = 0;
    int out_credit [VCS];
    int out_return [VCS];
    bit out_auto = 1'b1;
    int out_stall_percent = 0;
    longint out_stall_until = 0;
    bit loopback = 1'b1;

    // The network's buffer toward this node: flits of the node's own packets that it holds, per VC, and its size in
    // flits (0 for a buffer without limit). The router returns the credit for such a flit only once the flit has room
    // in that buffer, so the credits that it owes wait for flits to leave.
    int network_flits [VCS];
    int network_owed [VCS];
    int network_limit = 3 * NETWORK_PACKETS;
    bit receive_held = 1'b0;

    // Last cycles in which a flit moved on the link, for the report of a hang
    longint last_flit_in = 0;
    longint last_flit_out = 0;
    logic [127:0] present_header [VCS];
    logic [47:0] response_queue [$];

    // Grid fragments expected on the link, {header, first payload, second payload}
    logic [383:0] grid_fragment_expect [$];
    logic [383:0] grid_optional [$];
    int grid_fragments_seen = 0;
    int grid_seen_at_reset = 0;
    int grid_survivors = 0;

    // Grid port
    logic [127:0] grid_in_queue [$];
    int grid_pause_at = -1;
    int grid_in_gap_percent = 0;
    int grid_accepted = 0;
    logic [127:0] grid_half_beat = '0;
    realtime grid_first_beat_time = 0;
    bit grid_first_beat_seen = 1'b0;
    int grid_out_allow = -1;
    int grid_out_ready_percent = 100;
    bit grid_out_resync = 1'b0;
    bit resync_on_grid_reset = 1'b0;
    int resync_least = 0;
    int resync_most = 0;

    // Cycles whose link traffic is printed, for debugging
    longint trace_from = -1;
    longint trace_to = -1;

    // Values to drive at the next edge
    logic drive_in_valid = 1'b0;
    logic drive_in_head = 1'b0;
    logic [VC_BITS-1:0] drive_in_vc = '0;
    logic [127:0] drive_in_flit = '0;
    logic [VCS-1:0] drive_out_credit = '0;
    logic drive_grid_valid = 1'b0;
    logic [127:0] drive_grid_data = '0;
    logic drive_grid_ready = 1'b0;

    function new();
      seed_streams(1);
      link_reset();
      for (int clock = 0; clock < 2; clock++) begin
        reset_low_edges[0][clock] = 0;
        reset_low_edges[1][clock] = 0;
        released_edges[clock] = 0;
        reset_hold_edges[clock] = 0;
      end
    endfunction

    // Start the checks once both resets have acted and been released through the synchronizers, because the
    // ports show random state before that in a gate-level run
    function void track_reset(int clock, logic core_reset_n, logic grid_reset_n);
      bit applied;
      if (core_reset_n !== 1'b1 && reset_low_edges[0][clock] < SYNC_EDGES)
        reset_low_edges[0][clock]++;
      if (grid_reset_n !== 1'b1 && reset_low_edges[1][clock] < SYNC_EDGES)
        reset_low_edges[1][clock]++;
      if (core_reset_n === 1'b1 && grid_reset_n === 1'b1) begin
        if (released_edges[clock] < SYNC_EDGES)
          released_edges[clock]++;
        reset_hold_edges[clock] = 0;
      end else begin
        released_edges[clock] = 0;
        reset_hold_edges[clock]++;
      end
      if (checks_armed)
        return;
      applied = 1'b1;
      for (int pin = 0; pin < 2; pin++)
        for (int edge_clock = 0; edge_clock < 2; edge_clock++)
          if (reset_low_edges[pin][edge_clock] < SYNC_EDGES)
            applied = 1'b0;
      if (applied && released_edges[CLOCK_CORE] >= SYNC_EDGES && released_edges[CLOCK_GRID] >= SYNC_EDGES) begin
        checks_armed = 1'b1;
        $display("cycle %0d: both resets have acted and passed the synchronizers, checks start", core_cycle);
      end
    endfunction

    // Random streams and errors

    function void seed_streams(int seed);
      random_state[STREAM_MAIN] = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
      random_state[STREAM_NETWORK] = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
      random_state[STREAM_GRID] = 32'h85eb_ca6b ^ (seed * 32'hc2b2_ae35);
      for (int stream = 0; stream < 3; stream++)
        if (random_state[stream] == 0)
          random_state[stream] = 1;
    endfunction

    function int unsigned draw(int stream);
      int unsigned state;
      state = random_state[stream];
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      random_state[stream] = state;
      return state;
    endfunction

    function bit chance(int stream, int percent);
      return (draw(stream) % 100) < percent;
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
      if (error_count == 40)
        $display("further errors are counted but not printed");
    endfunction

    // Registers and packets

    function void reset_mirror();
      register_mirror.delete();
      for (int tag = 0; tag < 8; tag++)
        register_mirror[REG_PASS_CFG + 4 * tag] = ((tag + 1) % 8) << 4;
    endfunction

    function int mirror(int address);
      return register_mirror.exists(address) ? register_mirror[address] : 0;
    endfunction

    function void list_mirror(ref int addresses [$]);
      addresses.delete();
      foreach (register_mirror[address])
        addresses.push_back(address);
    endfunction

    function int writable_bits(int address);
      if (address == REG_NODE_ID)
        return 'h7f;
      if (address == REG_CTRL)
        return 'h1;
      if (address == REG_GRID_TAG)
        return 'h7;
      if (address >= REG_GRID_BASE && address <= REG_GRID_SMASK)
        return 'hffff;
      if (address >= REG_PASS_CFG && address < REG_PASS_CFG + 32)
        return (address % 4 == 0) ? 'h77 : 'hffff;
      return 0;
    endfunction

    function bit listed(int address);
      return (address >= REG_ID && address <= REG_GRID_SMASK) || (address >= REG_PASS_CFG && address < REG_PASS_CFG + 32)
             || (address >= REG_STATUS && address <= REG_DIM_CYCLES);
    endfunction

    // Unlisted addresses one bit away from a listed one, then a few far ones and some drawn at random
    function void list_unlisted(ref int addresses [$], input int drawn);
      bit taken [int];
      int address;
      int extremes [4];
      extremes = '{'h00ff, 'h0100, 'h8000, 'hffff};
      addresses.delete();
      for (int base = 0; base < 'h48; base++)
        if (listed(base))
          for (int bit_index = 0; bit_index < 16; bit_index++) begin
            address = base ^ (1 << bit_index);
            if (!listed(address) && !taken.exists(address)) begin
              taken[address] = 1'b1;
              addresses.push_back(address);
            end
          end
      foreach (extremes[index])
        if (!taken.exists(extremes[index])) begin
          taken[extremes[index]] = 1'b1;
          addresses.push_back(extremes[index]);
        end
      while (drawn > 0) begin
        address = draw(STREAM_MAIN) & 'hffff;
        if (!listed(address) && !taken.exists(address)) begin
          taken[address] = 1'b1;
          addresses.push_back(address);
          drawn--;
        end
      end
    endfunction

    function int reset_value(int address);
      if (address >= REG_PASS_CFG && address < REG_PASS_CFG + 32 && address % 4 == 0)
        return (((address - REG_PASS_CFG) / 4 + 1) % 8) << 4;
      return address == REG_ID ? ID_VALUE : 0;
    endfunction

    // Value read back after a write
    function int written_value(int address, int value);
      return value & writable_bits(address);
    endfunction

    function int node_id();
      return mirror(REG_NODE_ID);
    endfunction

    function int next_of(int tag);
      return (mirror(REG_PASS_CFG + 4 * tag) >> 4) & 7;
    endfunction

    function int data_vc(int tag);
      return tag % DATA_VCS;
    endfunction

    function logic [127:0] header_flit(int kind, int destination, int source, int tag, int engine, int slot,
                                       int point, int address);
      logic [127:0] flit;
      flit = '0;
      flit[3:0] = kind;
      flit[10:4] = destination;
      flit[17:11] = source;
      flit[20:18] = tag;
      flit[22:21] = engine;
      flit[25:23] = slot;
      flit[31:26] = point;
      flit[47:32] = address;
      return flit;
    endfunction

    // Landing address: node [15:9], engine bit 1 [8], slot [7:5], point / 4 [4:1], engine bit 0 [0]
    function int landing_of(int node, int engine, int slot, int part);
      return (node << 9) | ((engine >> 1) << 8) | (slot << 5) | (part << 1) | (engine & 1);
    endfunction

    function int landing_node(int landing);
      return (landing >> 9) & 'h7f;
    endfunction

    function int landing_engine(int landing);
      return (((landing >> 8) & 1) << 1) | (landing & 1);
    endfunction

    function int landing_slot(int landing);
      return (landing >> 5) & 7;
    endfunction

    function int landing_part(int landing);
      return (landing >> 1) & 'hf;
    endfunction

    function logic [127:0] fragment_header(int landing, int source, int tag);
      return header_flit(KIND_DATA, landing_node(landing), source, tag, landing_engine(landing), landing_slot(landing),
                         4 * landing_part(landing), 0);
    endfunction

    function void push_flit(int vc, bit head, logic [127:0] flit, longint ready = 0, bit no_credit = 1'b0,
                            bit returned = 1'b0);
      send_queue[vc].push_back({returned, no_credit, head, flit});
      send_ready[vc].push_back(ready);
    endfunction

    function void push_packet(int vc, logic [127:0] header, logic [127:0] first, logic [127:0] second,
                              longint ready = 0, bit returned = 1'b0);
      push_flit(vc, 1'b1, header, ready, 1'b0, returned);
      push_flit(vc, 1'b0, first, ready + 1, 1'b0, returned);
      push_flit(vc, 1'b0, second, ready + 2, 1'b0, returned);
    endfunction

    function void write_register(int address, int value);
      push_packet(CONTROL_VC, header_flit(KIND_WRITE, node_id(), BENCH_NODE, 0, 0, 0, 0, address), {96'b0, value[31:0]},
                  '0);
      if (writable_bits(address) != 0)
        register_mirror[address] = written_value(address, value);
      if (address == REG_CTRL && value[0])
        run_written = 1'b1;
    endfunction

    function void send_read(int address);
      push_packet(CONTROL_VC, header_flit(KIND_READ, node_id(), BENCH_NODE, 0, 0, 0, 0, address), '0, '0);
    endfunction

    function void write_entry(int entry, bit inverse, bit scale, bit last, int next, int base, int kmask, int smask);
      write_register(REG_PASS_CFG + 4 * entry, (next << 4) | (last << 2) | (scale << 1) | inverse);
      write_register(REG_PASS_CFG + 4 * entry + 1, base);
      write_register(REG_PASS_CFG + 4 * entry + 2, kmask);
      write_register(REG_PASS_CFG + 4 * entry + 3, smask);
    endfunction

    function void write_grid_map(int tag, int kmask, int smask);
      write_register(REG_GRID_TAG, tag);
      write_register(REG_GRID_BASE, node_id() << 9);
      write_register(REG_GRID_KMASK, kmask);
      write_register(REG_GRID_SMASK, smask);
    endfunction

    // Reference plan

    function sample_t random_sample(int stream, int bits);
      logic [31:0] real_part, imag_part;
      real_part = draw(stream);
      imag_part = draw(stream);
      if (bits < 32) begin
        real_part = 32'(signed'(real_part) >>> (32 - bits));
        imag_part = 32'(signed'(imag_part) >>> (32 - bits));
      end
      return {real_part, imag_part};
    endfunction

    function void random_input(int bits);
      for (int engine = 0; engine < 4; engine++)
        for (int slot = 0; slot < 8; slot++)
          for (int index = 0; index < 64; index++)
            node_input[engine][slot][index] = random_sample(STREAM_MAIN, bits);
    endfunction

    function void save_input();
      saved_input = node_input;
    endfunction

    function void restore_input();
      node_input = saved_input;
    endfunction

    // Transform the planned input with an entry's settings, and land its results for the next pass
    function int plan_pass(int entry);
      int pass_index, setting, base, kmask, smask, landing, engine, slot, point;
      bit inverse, scale;
      sample_t points [64];
      sample_t spectrum [64];
      bit written [4][8][16];

      if (planned_passes == MAX_PASSES) begin
        fail($sformatf("the bench plans at most %0d passes", MAX_PASSES));
        return MAX_PASSES - 1;
      end
      pass_index = planned_passes;
      planned_passes++;
      setting = mirror(REG_PASS_CFG + 4 * entry);
      inverse = setting[0];
      scale = setting[1];
      base = mirror(REG_PASS_CFG + 4 * entry + 1);
      kmask = mirror(REG_PASS_CFG + 4 * entry + 2);
      smask = mirror(REG_PASS_CFG + 4 * entry + 3);
      pass_entry[pass_index] = entry;
      pass_result_tag[pass_index] = next_of(entry);
      pass_is_last[pass_index] = setting[2];
      pass_active[pass_index] = 1'b1;
      pass_seen_count[pass_index] = 0;
      pass_grid_count[pass_index] = 0;
      pass_first_cycle[pass_index] = -1;
      pass_owed_before[pass_index] = -1;
      pass_router_backlog[pass_index] = -1;
      pass_feed_cycle[pass_index] = -1;
      for (int slot_index = 0; slot_index < 8; slot_index++)
        slot_first_cycle[pass_index][slot_index] = -1;
      pass_input[pass_index] = node_input;
      for (int index = 0; index < 512; index++)
        pass_seen[pass_index][index] = 1'b0;

      for (int engine_index = 0; engine_index < 4; engine_index++)
        for (int slot_index = 0; slot_index < 8; slot_index++) begin
          points = node_input[engine_index][slot_index];
          fft_reference::transform(points, inverse, scale, spectrum);
          pass_output[pass_index][engine_index][slot_index] = spectrum;
        end

      if (setting[2]) begin
        for (int slot_index = 0; slot_index < 8; slot_index++)
          for (int frequency = 0; frequency < 64; frequency++) begin
            grid_out_expect.push_back({pass_output[pass_index][1][slot_index][frequency],
                                       pass_output[pass_index][0][slot_index][frequency]});
            grid_out_label.push_back((pass_index << 16) | (slot_index << 8) | (frequency << 1));
            grid_out_expect.push_back({pass_output[pass_index][3][slot_index][frequency],
                                       pass_output[pass_index][2][slot_index][frequency]});
            grid_out_label.push_back((pass_index << 16) | (slot_index << 8) | (frequency << 1) | 1);
          end
        if (swap_grid_beats) begin
          swap_expected(grid_out_expect.size() - 1024 + 2, grid_out_expect.size() - 1024 + 128);
          swap_expected(grid_out_expect.size() - 1024 + 3, grid_out_expect.size() - 1024 + 129);
          swap_grid_beats = 1'b0;
          $display("the bench expects slot 0 k 1 and slot 1 k 0 of pass %0d in each other's place", pass_index);
        end
      end else begin
        next_input = node_input;
        for (int engine_index = 0; engine_index < 4; engine_index++)
          for (int slot_index = 0; slot_index < 8; slot_index++)
            for (int part = 0; part < 16; part++)
              written[engine_index][slot_index][part] = 1'b0;
        for (int slot_index = 0; slot_index < 8; slot_index++)
          for (int frequency = 0; frequency < 64; frequency++) begin
            landing = fft_reference::landing_address(slot_index, frequency, base, kmask, smask);
            result_lookup[(pass_index << 16) | landing] = slot_index * 64 + frequency;
            engine = landing_engine(landing);
            slot = landing_slot(landing);
            point = landing_part(landing);
            if (landing_node(landing) == node_id() && !written[engine][slot][point]) begin
              written[engine][slot][point] = 1'b1;
              for (int part = 0; part < 4; part++)
                next_input[engine][slot][4 * point + part] = pass_output[pass_index][part][slot_index][frequency];
            end
          end
        node_input = next_input;
      end
      $display("planned pass %0d: entry %0d, %s, scaling %s, %s", pass_index, entry,
               inverse ? "inverse" : "forward", scale ? "on" : "off",
               setting[2] ? "results to the grid output" : $sformatf("results tagged %0d", next_of(entry)));
      return pass_index;
    endfunction

    function void swap_expected(int first, int second);
      logic [127:0] beat;
      int label;
      beat = grid_out_expect[first];
      grid_out_expect[first] = grid_out_expect[second];
      grid_out_expect[second] = beat;
      label = grid_out_label[first];
      grid_out_label[first] = grid_out_label[second];
      grid_out_label[second] = label;
    endfunction

    // Transform a planned pass's input once more with other settings
    function void plan_alternative(int pass_index, bit inverse, bit scale);
      sample_t points [64];
      sample_t spectrum [64];
      for (int engine = 0; engine < 4; engine++)
        for (int slot = 0; slot < 8; slot++) begin
          points = pass_input[pass_index][engine][slot];
          fft_reference::transform(points, inverse, scale, spectrum);
          alternate_output[engine][slot] = spectrum;
        end
      for (int slot = 0; slot < 8; slot++)
        alternate_choice[slot] = 0;
      alternate_pass = pass_index;
    endfunction

    // A grid beat of that pass: the first beat that tells the two settings apart decides its slot
    function void check_alternative(int label, logic [127:0] beat, logic [127:0] planned);
      int slot, frequency, half;
      bit as_planned, as_other;
      logic [127:0] other;
      slot = (label >> 8) & 7;
      frequency = (label >> 1) & 63;
      half = label & 1;
      other = {alternate_output[2 * half + 1][slot][frequency], alternate_output[2 * half][slot][frequency]};
      as_planned = beat === planned;
      as_other = beat === other;
      if (!as_planned && !as_other)
        fail($sformatf("grid output of pass %0d slot %0d k %0d beat %0d matches neither setting: got %h", label >> 16,
                       slot, frequency, half, beat));
      else if (alternate_choice[slot] == 1 && !as_planned || alternate_choice[slot] == 2 && !as_other)
        fail($sformatf("slot %0d of pass %0d changes its setting at k %0d beat %0d", slot, label >> 16, frequency,
                       half));
      else if (alternate_choice[slot] == 0 && as_planned != as_other)
        alternate_choice[slot] = as_planned ? 1 : 2;
    endfunction

    function void abandon_passes();
      for (int index = 0; index < planned_passes; index++)
        pass_active[index] = 1'b0;
      grid_out_expect.delete();
      grid_out_label.delete();
    endfunction

    function bit pass_complete(int pass_index);
      if (pass_is_last[pass_index])
        return pass_grid_count[pass_index] >= 1024;
      return pass_seen_count[pass_index] >= 512;
    endfunction

    function bit pass_started_output(int pass_index);
      return pass_seen_count[pass_index] > 0 || pass_grid_count[pass_index] > 0;
    endfunction

    function void new_grid_lap(int bits);
      for (int index = 0; index < 2048; index++)
        grid_points[index] = random_sample(STREAM_MAIN, bits);
    endfunction

    function void save_points();
      saved_points = grid_points;
    endfunction

    function void restore_points();
      grid_points = saved_points;
    endfunction

    // Land the lap with the grid map as the next pass's input
    function void land_grid_lap();
      int landing;
      for (int fragment = 0; fragment < 512; fragment++) begin
        landing = fft_reference::landing_address(fragment >> 6, fragment & 63, mirror(REG_GRID_BASE),
                                                 mirror(REG_GRID_KMASK), mirror(REG_GRID_SMASK));
        if (landing_node(landing) == node_id())
          for (int part = 0; part < 4; part++)
            node_input[landing_engine(landing)][landing_slot(landing)][4 * landing_part(landing) + part]
              = grid_points[4 * fragment + part];
      end
    endfunction

    function void queue_lap();
      for (int beat = 0; beat < 1024; beat++)
        grid_in_queue.push_back({grid_points[2 * beat + 1], grid_points[2 * beat]});
    endfunction

    // A new lap, offered from the next cycle on, paused after some beats
    function void offer_new_lap(int bits, int pause);
      new_grid_lap(bits);
      save_points();
      grid_in_queue.delete();
      queue_lap();
      grid_pause_at = pause;
    endfunction

    // The grid output of a last pass as the next lap
    function void grid_lap_from_pass(int pass_index);
      for (int slot = 0; slot < 8; slot++)
        for (int frequency = 0; frequency < 64; frequency++)
          for (int engine = 0; engine < 4; engine++)
            grid_points[4 * (64 * slot + frequency) + engine] = pass_output[pass_index][engine][slot][frequency];
    endfunction

    // Send a pass's input as fragments from another node, in slot order, turning through the engines
    function void inject_input(int tag);
      int landing;
      for (int slot = 0; slot < 8; slot++)
        for (int part = 0; part < 16; part++)
          for (int engine = 0; engine < 4; engine++) begin
            landing = landing_of(node_id(), engine, slot, part);
            push_packet(data_vc(tag), fragment_header(landing, PEER_NODE, tag),
                        {node_input[engine][slot][4 * part + 1], node_input[engine][slot][4 * part]},
                        {node_input[engine][slot][4 * part + 3], node_input[engine][slot][4 * part + 2]});
          end
    endfunction

    // Send one fragment of a planned pass's input to this node
    function void push_input_fragment(int pass_index, int tag, int engine, int slot, int part);
      sample_t points [4];
      for (int index = 0; index < 4; index++)
        points[index] = pass_input[pass_index][engine][slot][4 * part + index];
      push_packet(data_vc(tag), fragment_header(landing_of(node_id(), engine, slot, part), PEER_NODE, tag),
                  {points[1], points[0]}, {points[3], points[2]});
    endfunction

    // Send the next pass's planned input for one landing address
    function void push_planned(int landing, int tag);
      sample_t points [4];
      for (int part = 0; part < 4; part++)
        points[part] = next_input[landing_engine(landing)][landing_slot(landing)][4 * landing_part(landing) + part];
      push_packet(data_vc(tag), fragment_header(landing, PEER_NODE, tag), {points[1], points[0]},
                  {points[3], points[2]});
    endfunction

    // A fragment with random points, on the VC of its tag
    function void push_random_fragment(logic [127:0] header);
      push_packet(data_vc(header[20:18]), header, {random_sample(STREAM_MAIN, 32), random_sample(STREAM_MAIN, 32)},
                  {random_sample(STREAM_MAIN, 32), random_sample(STREAM_MAIN, 32)});
    endfunction

    // Network model

    // Forget the link's state, as the router does in a link reset
    function void link_reset();
      for (int vc = 0; vc < VCS; vc++) begin
        send_queue[vc].delete();
        send_ready[vc].delete();
        router_credit[vc] = 0;
        grant_pulses[vc] = 0;
        grant_last[vc] = 0;
        record_present[vc].delete();
        record_reference[vc].delete();
        record_head[vc].delete();
        record_waits[vc].delete();
        record_holds[vc].delete();
        record_landing_engine[vc].delete();
        record_served[vc].delete();
        record_delay[vc].delete();
        record_judged[vc].delete();
        served_records[vc] = 0;
        flits_sent[vc] = 0;
        flit_cycles[vc].delete();
        credit_cycles[vc].delete();
        contended_release[vc] = -100;
        present_position[vc] = 2;
        present_lands[vc] = 1'b0;
        present_waits[vc] = 1'b0;
        present_engine[vc] = 0;
        open_packet[vc] = 1'b0;
        out_credit[vc] = 0;
        out_return[vc] = 0;
        network_flits[vc] = 0;
        network_owed[vc] = 0;
        served_cycle[vc] = -100;
        present_header[vc] = '0;
      end
      receive_held = 1'b0;
      run_written = 1'b0;
      for (int engine = 0; engine < 4; engine++) begin
        engine_backlog[engine] = 0;
        engine_next_take[engine] = 0;
        engine_entries[engine].delete();
        engine_may_fill[engine] = -100;
      end
      for (int slot = 0; slot < 8; slot++) begin
        landing_tag[slot] = 0;
        landing_evidence[slot] = -1;
      end
      engine_full_cycle = -100;
      link_up = 1'b0;
      receive_position = 0;
      response_queue.delete();
      grid_fragment_expect.delete();
      grid_optional.delete();
      reset_mirror();
      abandon_passes();
    endfunction

    // A result of the slot has left, so its pencil has been freed and the slot moves on to the next pass
    function void note_slot_read(int pass_index, int slot);
      if (pass_index > landing_evidence[slot]) begin
        landing_evidence[slot] = pass_index;
        landing_tag[slot] = next_of(pass_entry[pass_index]);
      end
    endfunction

    // Contention, as the bench decides it from what it sent. A flit is held back by contention when its fragment
    // waits for its slot, when the ideal receiver could not take it at once, when some landing buffer was full in
    // the ideal receiver, or its own fragment's landing buffer may have been full in the block, from 4 cycles before
    // it to 8 after, or when it follows such a flit that still had no credit back. The cycles count from the packet's
    // last flit, since the receive path starts on a packet only once it is whole.
    function bit held_back(int vc, int index);
      return record_waits[vc][index] || !record_served[vc][index] || record_delay[vc][index] > 0
             || engine_full_cycle >= record_reference[vc][index] - 4
             || record_landing_engine[vc][index] >= 0
                && engine_may_fill[record_landing_engine[vc][index]] >= record_reference[vc][index] - 4
             || contended_release[vc] >= record_reference[vc][index];
    endfunction

    function bit contention(int vc, int index);
      for (int earlier = 0; earlier <= index; earlier++)
        if (held_back(vc, earlier))
          return 1'b1;
      return 1'b0;
    endfunction

    function void close_packet(int vc, longint when);
      for (int index = record_reference[vc].size() - 1; index >= 0; index--) begin
        if (record_reference[vc][index] >= 0)
          break;
        record_reference[vc][index] = when;
      end
      open_packet[vc] = 1'b0;
    endfunction

    // Record a flit as presented, and classify the packet that it starts
    function void add_record(int vc, bit head, logic [127:0] flit);
      longint present;
      int kind, tag, slot, point;
      present = core_cycle + 1;
      if (head) begin
        if (open_packet[vc])
          close_packet(vc, present);
        kind = flit[3:0];
        tag = flit[20:18];
        slot = flit[25:23];
        point = flit[31:26];
        present_position[vc] = 0;
        present_lands[vc] = 1'b0;
        present_waits[vc] = 1'b0;
        present_engine[vc] = flit[22:21];
        present_header[vc] = flit;
        if (kind == KIND_DATA && flit[10:4] == node_id() && point % 4 == 0) begin
          // A fragment lands for the slot's base pass and the pass after it, and waits when two passes ahead
          if (tag == landing_tag[slot] || tag == next_of(landing_tag[slot]))
            present_lands[vc] = 1'b1;
          else if (tag == next_of(next_of(landing_tag[slot])))
            present_waits[vc] = 1'b1;
          if (present_waits[vc] && waits_reported < 3) begin
            waits_reported++;
            $display("cycle %0d: a tag %0d fragment for engine %0d slot %0d point %0d waits on VC %0d, the slot's base tag is %0d",
                     present, tag, flit[22:21], slot, point, vc, landing_tag[slot]);
          end
        end
        open_packet[vc] = 1'b1;
      end else begin
        if (present_position[vc] >= 2) begin
          present_lands[vc] = 1'b0;
          present_waits[vc] = 1'b0;
        end
        present_position[vc]++;
      end
      record_present[vc].push_back(present);
      record_reference[vc].push_back(open_packet[vc] ? -1 : present);
      record_head[vc].push_back(head);
      record_waits[vc].push_back(present_waits[vc]);
      record_holds[vc].push_back(!head && present_waits[vc] && present_position[vc] == 2);
      record_landing_engine[vc].push_back((!head && present_lands[vc]) ? present_engine[vc] : -1);
      record_served[vc].push_back(1'b0);
      record_delay[vc].push_back(0);
      record_judged[vc].push_back(1'b0);
      if (!head && open_packet[vc] && present_position[vc] == 2)
        close_packet(vc, present);
    endfunction

    function void drop_record(int vc, int index);
      record_present[vc].delete(index);
      record_reference[vc].delete(index);
      record_head[vc].delete(index);
      record_waits[vc].delete(index);
      record_holds[vc].delete(index);
      record_landing_engine[vc].delete(index);
      record_served[vc].delete(index);
      record_delay[vc].delete(index);
      record_judged[vc].delete(index);
      if (index < served_records[vc])
        served_records[vc]--;
    endfunction

    // A flit whose credit is overdue without contention fails. Its record is dropped, so that a lost credit does not
    // shift every later credit onto the wrong flit; a credit that is only late then shows up as one without a flit.
    function bit judge_record(int vc, int index);
      if (contention(vc, index)) begin
        record_judged[vc][index] = 1'b1;
        return 1'b0;
      end
      fail($sformatf("VC %0d: no credit back within 8 cycles for the flit presented in cycle %0d or an earlier one",
                     vc, record_present[vc][index]));
      drop_record(vc, index);
      return 1'b1;
    endfunction

    function void credit_returned(int vc);
      if (record_present[vc].size() == 0) begin
        fail($sformatf("credit returned on VC %0d with no flit outstanding", vc));
        return;
      end
      if (!record_judged[vc][0] && record_reference[vc][0] >= 0 && core_cycle > record_reference[vc][0] + 8)
        if (judge_record(vc, 0))
          return;
      if (record_judged[vc][0] || contention(vc, 0)) begin
        if (core_cycle >= trace_from && core_cycle <= trace_to)
          $display("trace %0d: credit of cycle %0d under contention: waits %0d served %0d delay %0d full %0d release %0d",
                   core_cycle, record_present[vc][0], record_waits[vc][0], record_served[vc][0], record_delay[vc][0],
                   engine_full_cycle, contended_release[vc]);
        credits_exempt++;
        contended_release[vc] = core_cycle;
      end else begin
        credits_checked++;
        credits_checked_on[vc]++;
        if (record_reference[vc][0] >= 0 && core_cycle - record_reference[vc][0] > longest_credit)
          longest_credit = int'(core_cycle - record_reference[vc][0]);
      end
      drop_record(vc, 0);
    endfunction

    function void collect_credits(logic [VCS-1:0] credit);
      if (credit != 0 && core_cycle >= trace_from && core_cycle <= trace_to)
        $display("trace %0d: credit %b", core_cycle, credit);
      for (int vc = 0; vc < VCS; vc++)
        if (credit[vc] === 1'b1) begin
          if (grant_pulses[vc] < 8) begin
            if (credit !== '1)
              fail("the initial credit grant is not on every VC at once");
            if (grant_pulses[vc] > 0 && grant_last[vc] != core_cycle - 1)
              fail("the initial credit grant is not 8 consecutive pulses");
            grant_pulses[vc]++;
            grant_last[vc] = core_cycle;
            if (!link_up) begin
              link_up = 1'b1;
              if (out_auto)
                for (int grant_vc = 0; grant_vc < VCS; grant_vc++)
                  out_return[grant_vc] += 8;
            end
          end else begin
            credit_cycles[vc].push_back(core_cycle);
            credit_returned(vc);
          end
          router_credit[vc]++;
          if (router_credit[vc] > 8)
            fail($sformatf("the router holds %0d credits on VC %0d, more than the FIFO's 8", router_credit[vc], vc));
        end
    endfunction

    function void check_credit_deadlines();
      for (int vc = 0; vc < VCS; vc++)
        for (int index = 0; index < record_present[vc].size(); index++) begin
          if (record_judged[vc][index])
            continue;
          if (record_reference[vc][index] < 0 || core_cycle <= record_reference[vc][index] + 8)
            break;
          if (judge_record(vc, index))
            index--;
        end
    endfunction

    // Payload flits that an engine surely takes in an interval of the given length, with a held write at its start and
    // again one slot later
    function int least_taken(longint cycles);
      longint free;
      free = 0;
      for (longint start = 0; start < cycles; start += SLOT_CYCLES)
        if (cycles - start > LANDING_HOLD)
          free += (cycles - start < SLOT_CYCLES ? cycles - start : SLOT_CYCLES) - LANDING_HOLD;
      return free > 0 ? int'((free - 1) / 2) : 0;
    endfunction

    // The landing buffer can be full in the block when, from some cycle on, more payload flits entered it than the
    // engine surely took since, held writes included. The ports do not show land_ready or the slot starts, so a held
    // write can fall anywhere, and two fragments for one engine within a hold already count as a possible full
    // buffer. Under steady landing traffic most landing credits are therefore exempt, and the bound is held mainly
    // where landing is light. Until RUN has been written as 1 after a core reset no pencil can be in flight, so no
    // stream uses a pair and no write is held, and the ideal receiver alone decides.
    function bit buffer_may_fill(int engine);
      int entered;
      while (engine_entries[engine].size() > 0 && engine_entries[engine][0] < core_cycle - 2 * SLOT_CYCLES)
        void'(engine_entries[engine].pop_front());
      entered = 0;
      for (int index = engine_entries[engine].size() - 1; index >= 0; index--) begin
        entered++;
        if (entered - least_taken(core_cycle - engine_entries[engine][index] + 1) >= LANDING_BUFFER)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Advance the ideal receiver by one cycle, with every engine taking a payload flit every other cycle
    function void serve_ideal_receiver();
      int index, engine;
      for (engine = 0; engine < 4; engine++)
        if (engine_backlog[engine] > 0 && core_cycle >= engine_next_take[engine]) begin
          engine_backlog[engine]--;
          engine_next_take[engine] = core_cycle + 2;
        end
      for (int vc = 0; vc < VCS; vc++) begin
        index = served_records[vc];
        if (index < record_present[vc].size() && record_present[vc][index] <= core_cycle
            && record_reference[vc][index] >= 0) begin
          engine = record_landing_engine[vc][index];
          // A fragment that waits for its slot takes no room in a landing buffer, and its second payload flit holds
          // the VC until the block returns that flit's credit
          if (record_holds[vc][index])
            continue;
          if (engine >= 0 && engine_backlog[engine] >= LANDING_BUFFER) begin
            engine_full_cycle = core_cycle;
            continue;
          end
          if (engine >= 0) begin
            if (engine_backlog[engine] == 0 && engine_next_take[engine] < core_cycle)
              engine_next_take[engine] = core_cycle;
            engine_backlog[engine]++;
            engine_entries[engine].push_back(core_cycle);
          end
          record_served[vc][index] = 1'b1;
          record_delay[vc][index] = int'(core_cycle - (record_reference[vc][index] > served_cycle[vc]
                                                       ? record_reference[vc][index] : served_cycle[vc] + 1));
          served_cycle[vc] = core_cycle;
          served_records[vc]++;
        end
      end

      for (engine = 0; engine < 4; engine++) begin
        if (engine_backlog[engine] >= LANDING_BUFFER)
          engine_full_cycle = core_cycle;
        if (run_written && buffer_may_fill(engine))
          engine_may_fill[engine] = core_cycle;
      end
    endfunction

    function bit same_fragment(logic [383:0] expected, logic [383:0] seen);
      logic [383:0] ignored;
      ignored = '0;
      ignored[256 + 47 : 256 + 32] = '1;
      return ((expected ^ seen) & ~ignored) == '0;
    endfunction

    function void log_packet(int kind, longint header_cycle);
      if (log_packets) begin
        sent_kind.push_back(kind);
        sent_cycle.push_back(header_cycle);
      end
    endfunction

    // Flits that the router could send now, past their network latency
    function int ready_flits();
      int count;
      count = 0;
      for (int vc = 0; vc < VCS; vc++)
        for (int index = 0; index < send_ready[vc].size(); index++)
          if (send_ready[vc][index] <= core_cycle)
            count++;
      return count;
    endfunction

    // Result packets of a pass that have not left yet, as far as the ports show
    function int owed_packets(int pass_index);
      if (!pass_active[pass_index])
        return 0;
      if (pass_is_last[pass_index])
        return 1024 - pass_grid_count[pass_index];
      return 512 - pass_seen_count[pass_index];
    endfunction

    function void handle_data(int vc, logic [127:0] header, logic [127:0] first, logic [127:0] second,
                              longint header_cycle);
      int tag, landing, key, index, slot, frequency;
      bit matched;
      logic [127:0] expected_first, expected_second;
      tag = header[20:18];
      landing = landing_of(header[10:4], header[22:21], header[25:23], header[31:28]);
      matched = 1'b0;
      if (vc != data_vc(tag))
        fail($sformatf("data packet with tag %0d sent on VC %0d", tag, vc));
      if (header[27:26] != 0)
        fail($sformatf("data packet with point %0d, not a multiple of 4", header[31:26]));
      if (header[17:11] != node_id())
        fail($sformatf("data packet with src_node %0d, NODE_ID is %0d", header[17:11], node_id()));

      // Grid fragments leave in order
      if (grid_fragment_expect.size() > 0 && same_fragment(grid_fragment_expect[0], {header, first, second})) begin
        void'(grid_fragment_expect.pop_front());
        grid_fragments_seen++;
        matched = 1'b1;
        log_packet(SENT_GRID, header_cycle);
        if (grid_optional.size() > 0) begin
          $display("after the grid reset %0d fragments formed before it still left, %0d did not",
                   grid_survivors, grid_optional.size());
          grid_optional.delete();
        end
      end else if (grid_optional.size() > 0 && same_fragment(grid_optional[0], {header, first, second})) begin
        void'(grid_optional.pop_front());
        grid_survivors++;
        matched = 1'b1;
        log_packet(SENT_GRID, header_cycle);
      end

      // Results of the oldest pass that still waits for this landing address
      for (int pass_index = 0; pass_index < planned_passes && !matched; pass_index++) begin
        key = (pass_index << 16) | landing;
        if (pass_active[pass_index] && !pass_is_last[pass_index] && pass_result_tag[pass_index] == tag
            && result_lookup.exists(key)) begin
          index = result_lookup[key];
          if (!pass_seen[pass_index][index]) begin
            matched = 1'b1;
            slot = index / 64;
            frequency = index % 64;
            expected_first = {pass_output[pass_index][1][slot][frequency], pass_output[pass_index][0][slot][frequency]};
            expected_second = {pass_output[pass_index][3][slot][frequency], pass_output[pass_index][2][slot][frequency]};
            if (first !== expected_first || second !== expected_second)
              fail($sformatf("pass %0d slot %0d k %0d: got %h %h, expected %h %h", pass_index, slot, frequency,
                             first, second, expected_first, expected_second));
            pass_seen[pass_index][index] = 1'b1;
            pass_seen_count[pass_index]++;
            if (slot_first_cycle[pass_index][slot] < 0)
              slot_first_cycle[pass_index][slot] = header_cycle;
            if (slot == 7 && landing_slot(landing) == 0 && landing_node(landing) == node_id())
              pass_feed_cycle[pass_index] = header_cycle;
            note_slot_read(pass_index, slot);
            log_packet(SENT_RESULT, header_cycle);
            if (pass_seen_count[pass_index] == 1) begin
              pass_first_cycle[pass_index] = header_cycle;
              pass_owed_before[pass_index] = pass_index > 0 ? owed_packets(pass_index - 1) : 0;
              pass_router_backlog[pass_index] = ready_flits();
              $display("cycle %0d: first result packet of pass %0d", header_cycle, pass_index);
            end
            if (pass_seen_count[pass_index] == 512)
              $display("cycle %0d: all 512 result packets of pass %0d checked", core_cycle, pass_index);
          end
        end
      end
      if (!matched)
        fail($sformatf("unexpected data packet, header %h", header));

      // Return the packet to this node after the network's latency
      if (loopback && header[10:4] == node_id())
        push_packet(data_vc(tag), header, first, second, header_cycle + LOOP_LATENCY, network_limit > 0);
    endfunction

    function void handle_packet(int vc, logic [127:0] header, logic [127:0] first, logic [127:0] second,
                                longint header_cycle);
      if (header[127:48] != 0)
        fail($sformatf("reserved header bits set: %h", header));
      case (header[3:0])
        KIND_DATA:
          handle_data(vc, header, first, second, header_cycle);
        KIND_RESPONSE: begin
          if (vc != CONTROL_VC)
            fail($sformatf("status response on VC %0d", vc));
          if (header[10:4] != BENCH_NODE)
            fail($sformatf("status response to node %0d, the read came from %0d", header[10:4], BENCH_NODE));
          if (header[17:11] != node_id())
            fail($sformatf("status response from node %0d, NODE_ID is %0d", header[17:11], node_id()));
          if (first[127:32] != 0 || second != 0)
            fail("status response with payload bits set beyond the value");
          response_queue.push_back({header[47:32], first[31:0]});
          log_packet(SENT_RESPONSE, header_cycle);
        end
        default:
          fail($sformatf("the block sent a packet of type %0d", header[3:0]));
      endcase
    endfunction

    function void receive_flit(logic valid, logic head, logic [VC_BITS-1:0] vc_bits, logic [127:0] flit);
      int vc;
      if (valid === 1'b1) begin
        vc = vc_bits;
        if (core_cycle >= trace_from && core_cycle <= trace_to)
          $display("trace %0d: out vc %0d %s %h", core_cycle, vc, head ? "head" : "    ", flit);
        if (out_credit[vc] <= 0)
          fail($sformatf("flit sent on VC %0d without a credit", vc));
        last_flit_out = core_cycle;
        if (head === 1'b1) begin
          receive_held = network_limit > 0 && loopback && flit[3:0] == KIND_DATA && flit[10:4] == node_id();
          if (receive_position != 0)
            fail("a header flit interrupted an outgoing packet");
          if (out_credit[vc] < 3)
            fail($sformatf("packet started on VC %0d with %0d credits", vc, out_credit[vc]));
          receive_flits[0] = flit;
          receive_vc = vc;
          receive_cycle = core_cycle;
          receive_position = 1;
        end else if (receive_position == 0) begin
          fail("payload flit sent without a header");
        end else if (vc != receive_vc) begin
          fail("payload flit of an outgoing packet on another VC");
          receive_position = 0;
        end else begin
          receive_flits[receive_position] = flit;
          receive_position++;
          if (receive_position == 3) begin
            receive_position = 0;
            handle_packet(vc, receive_flits[0], receive_flits[1], receive_flits[2], receive_cycle);
          end
        end
        if (out_credit[vc] > 0)
          out_credit[vc]--;
        if (receive_held) begin
          network_flits[vc]++;
          if (network_flits[vc] > network_limit)
            network_owed[vc]++;
          else if (out_auto)
            out_return[vc]++;
        end else if (out_auto)
          out_return[vc]++;
      end else begin
        if (valid !== 1'b0)
          fail("net_out_valid is unknown");
        if (receive_position != 0)
          fail("an outgoing packet has a gap between its flits");
        receive_position = 0;
      end
    endfunction

    function void return_out_credits();
      drive_out_credit = '0;
      if (out_stall_percent > 0 && core_cycle >= out_stall_until && chance(STREAM_NETWORK, out_stall_percent))
        out_stall_until = core_cycle + 1 + draw(STREAM_NETWORK) % 40;
      if (core_cycle >= out_stall_until)
        for (int vc = 0; vc < VCS; vc++)
          if (out_return[vc] > 0 && out_credit[vc] < 15) begin
            drive_out_credit[vc] = 1'b1;
            out_return[vc]--;
            out_credit[vc]++;
          end
    endfunction

    function void drive_flit();
      int chosen, vc;
      logic [130:0] entry;
      chosen = -1;
      if (!(input_gap_percent > 0 && chance(STREAM_NETWORK, input_gap_percent)))
        for (int turn = 1; turn <= VCS; turn++) begin
          // Keep to one VC until its packet is complete, when the router sends whole packets
          vc = (whole_packets && driven_position >= 0 && driven_position < 2) ? (last_vc + turn + VCS - 1) % VCS
                                                                            : (last_vc + turn) % VCS;
          if (chosen < 0 && send_queue[vc].size() > 0 && send_ready[vc][0] <= core_cycle
              && (router_credit[vc] > 0 || send_queue[vc][0][129]))
            chosen = vc;
        end
      if (chosen >= 0) begin
        entry = send_queue[chosen].pop_front();
        void'(send_ready[chosen].pop_front());
        drive_in_valid = 1'b1;
        drive_in_head = entry[128];
        drive_in_vc = chosen[VC_BITS-1:0];
        last_flit_in = core_cycle + 1;
        if (entry[130]) begin
          network_flits[chosen]--;
          if (network_owed[chosen] > 0) begin
            network_owed[chosen]--;
            if (out_auto)
              out_return[chosen]++;
          end
        end
        drive_in_flit = entry[127:0];
        last_vc = chosen;
        if (!entry[129]) begin
          router_credit[chosen]--;
          flits_sent[chosen]++;
          flit_cycles[chosen].push_back(core_cycle + 1);
          add_record(chosen, entry[128], entry[127:0]);
        end
        if (core_cycle + 1 >= trace_from && core_cycle + 1 <= trace_to)
          $display("trace %0d: in  vc %0d %s %h backlog %0d %0d %0d %0d", core_cycle + 1, chosen,
                   entry[128] ? "head" : "    ", entry[127:0], engine_backlog[0], engine_backlog[1],
                   engine_backlog[2], engine_backlog[3]);
        driven_vc = chosen;
        driven_position = entry[128] ? 0 : driven_position + 1;
        if (entry[128])
          driven_kind = entry[3:0];
      end else begin
        drive_in_valid = 1'b0;
        drive_in_head = 1'b0;
        drive_in_flit = '0;
      end
    endfunction

    // One clk_core edge: sample the block's outputs, then choose what to drive
    function void core_edge(logic reset_n, logic grid_reset_n, logic [VCS-1:0] in_credit, logic out_valid,
                            logic out_head, logic [VC_BITS-1:0] out_vc, logic [127:0] out_flit);
      core_cycle++;
      track_reset(CLOCK_CORE, reset_n, grid_reset_n);
      if (!checks_armed)
        return;
      if (reset_n !== 1'b1) begin
        core_reset_edges++;
        if (core_reset_edges >= 2) begin
          if (in_credit !== '0)
            fail("net_in_credit pulses while rst_core_n is low");
          if (out_valid !== 1'b0)
            fail("net_out_valid is high while rst_core_n is low");
        end
        // Take the flit that the block sent in the cycle before the reset came
        if (core_reset_edges == 1) begin
          receive_flit(out_valid, out_head, out_vc, out_flit);
          link_reset();
        end
        drive_out_credit = '0;
        drive_in_valid = 1'b0;
        drive_in_head = 1'b0;
        drive_in_flit = '0;
        if (send_during_reset && send_queue[CONTROL_VC].size() > 0) begin
          drive_in_valid = 1'b1;
          drive_in_head = send_queue[CONTROL_VC][0][128];
          drive_in_vc = CONTROL_VC;
          drive_in_flit = send_queue[CONTROL_VC][0][127:0];
          void'(send_queue[CONTROL_VC].pop_front());
          void'(send_ready[CONTROL_VC].pop_front());
        end
      end else begin
        core_reset_edges = 0;
        if ($isunknown(in_credit))
          fail("net_in_credit is unknown");
        collect_credits(in_credit);
        serve_ideal_receiver();
        check_credit_deadlines();
        receive_flit(out_valid, out_head, out_vc, out_flit);
        return_out_credits();
        drive_flit();
      end
    endfunction

    // Where the link stands, for a run that stops waiting
    function void report_link();
      logic [127:0] header;
      string state;
      $display("link at cycle %0d: last flit in at cycle %0d, last flit out at cycle %0d, %0d results owed by the oldest open pass",
               core_cycle, last_flit_in, last_flit_out, oldest_owed());
      for (int vc = 0; vc < VCS; vc++) begin
        header = present_header[vc];
        state = "no packet yet";
        if (header[3:0] == KIND_DATA && header != '0)
          state = $sformatf("tag %0d for engine %0d slot %0d point %0d, %s", header[20:18], header[22:21],
                            header[25:23], header[31:26], present_waits[vc] ? "which waits for its slot"
                                                                             : "not expected to wait");
        else if (header != '0)
          state = $sformatf("packet of type %0d", header[3:0]);
        $display("  VC %0d: router holds %0d flits for the node (%0d of them its own) and %0d of its credits; node holds %0d output credits, %0d more owed to it; last packet presented: %s",
                 vc, send_queue[vc].size(), network_flits[vc], router_credit[vc], out_credit[vc],
                 out_return[vc] + network_owed[vc], state);
      end
      state = "";
      for (int slot = 0; slot < 8; slot++)
        state = {state, $sformatf(" %0d", landing_tag[slot])};
      $display("  base tag of slots 0 to 7 as the results show:%s", state);
    endfunction

    function int oldest_owed();
      for (int index = 0; index < planned_passes; index++)
        if (pass_active[index] && !pass_complete(index))
          return owed_packets(index);
      return 0;
    endfunction

    // Grid model

    // Either reset drops the grid side's partial work; fragments already formed may still leave
    function void grid_reset_event(logic core_reset_n);
      reset_fall_time = $realtime;
      grid_accepted = 0;
      out_beats_since_reset = 0;
      if (core_reset_n === 1'b1) begin
        while (grid_fragment_expect.size() > 0)
          grid_optional.push_back(grid_fragment_expect.pop_front());
        grid_seen_at_reset = grid_fragments_seen;
        grid_survivors = 0;
        if (resync_on_grid_reset)
          grid_out_resync = 1'b1;
      end
    endfunction

    function void take_beat(logic [127:0] beat);
      int fragment, landing;
      if (!grid_first_beat_seen) begin
        grid_first_beat_seen = 1'b1;
        grid_first_beat_time = $realtime;
      end
      if (grid_accepted % 2 == 0)
        grid_half_beat = beat;
      else begin
        fragment = (grid_accepted / 2) % 512;
        landing = fft_reference::landing_address(fragment >> 6, fragment & 63, mirror(REG_GRID_BASE),
                                                 mirror(REG_GRID_KMASK), mirror(REG_GRID_SMASK));
        grid_fragment_expect.push_back({fragment_header(landing, node_id(), mirror(REG_GRID_TAG)), grid_half_beat, beat});
      end
      grid_accepted++;
    endfunction

    function void take_output(logic [127:0] beat);
      int found, label, pass_index;
      if (grid_out_resync) begin
        grid_out_resync = 1'b0;
        found = -1;
        for (int index = 0; index < grid_out_expect.size() && found < 0; index++)
          if (grid_out_expect[index] === beat)
            found = index;
        if (found < 0)
          fail($sformatf("after the grid reset the output resumed with %h, which is no beat still expected", beat));
        else begin
          if (found < resync_least || found > resync_most || grid_out_label[found] % 2 != 0)
            fail($sformatf("after the grid reset the output resumed %0d beats on, at the %s beat of a pair; expected the first beat of a pair %0d to %0d beats on",
                           found, grid_out_label[found] % 2 ? "second" : "first", resync_least, resync_most));
          $display("grid output resumed after %0d beats were dropped by the reset", found);
          for (int index = 0; index < found; index++) begin
            label = grid_out_label.pop_front();
            void'(grid_out_expect.pop_front());
            pass_grid_count[label >> 16]++;
          end
        end
      end
      if (grid_out_expect.size() == 0) begin
        fail($sformatf("grid output beat %h with none expected", beat));
        return;
      end
      label = grid_out_label.pop_front();
      pass_index = label >> 16;
      if (pass_index == alternate_pass)
        check_alternative(label, beat, grid_out_expect.pop_front());
      else if (beat !== grid_out_expect.pop_front())
        fail($sformatf("grid output of pass %0d slot %0d k %0d beat %0d: got %h", pass_index, (label >> 8) & 7,
                       (label >> 1) & 63, label & 1, beat));
      note_slot_read(pass_index, (label >> 8) & 7);
      pass_grid_count[pass_index]++;
      pass_last_beat_time[pass_index] = $realtime;
      if (pass_grid_count[pass_index] == 1) begin
        pass_first_beat_time[pass_index] = $realtime;
        $display("cycle %0d: first grid output beat of pass %0d", core_cycle, pass_index);
      end
      if (pass_grid_count[pass_index] == 1024)
        $display("cycle %0d: grid output of pass %0d complete", core_cycle, pass_index);
    endfunction

    // While a reset holds the output FIFO empty, its words are at their reset value and its read pointer at 0, so
    // grid_out_data shows the same word at every reset, whatever the start state and the beats that went before
    function void check_reset_output(logic [127:0] data);
      if ($isunknown(data))
        fail("grid_out_data is unknown while a reset is asserted");
      else if (!reset_out_seen) begin
        reset_out_seen = 1'b1;
        reset_out_data = data;
        $display("cycle %0d: grid_out_data reads %h while a reset is asserted", core_cycle, data);
      end else if (data !== reset_out_data)
        fail($sformatf("grid_out_data reads %h while a reset is asserted, %h at the run's first reset", data,
                       reset_out_data));
    endfunction

    // A reset returns every word of the output FIFO to its reset value, and a word is written before the beat in it is
    // offered. Until eight beats have left after a reset, an idle grid_out_data therefore shows the reset value or the
    // beat about to be offered, never a word from before the reset.
    function void check_idle_output(logic [127:0] data);
      if (!reset_out_seen || out_beats_since_reset >= 8 || grid_out_resync)
        return;
      if (grid_out_expect.size() > 0 && ((grid_out_label[0] >> 16) == alternate_pass || data === grid_out_expect[0]))
        return;
      if (data !== reset_out_data)
        fail($sformatf("grid_out_data reads %h while idle, %0d beats after a reset, neither the reset value nor the next beat",
                       data, out_beats_since_reset));
    endfunction

    // Drop the beats that a reset at the end of a pass's output leaves in the FIFO
    function int drop_rest_of_pass(int pass_index);
      int dropped;
      dropped = 0;
      while (grid_out_label.size() > 0 && (grid_out_label[0] >> 16) == pass_index) begin
        void'(grid_out_label.pop_front());
        void'(grid_out_expect.pop_front());
        pass_grid_count[pass_index]++;
        dropped++;
      end
      return dropped;
    endfunction

    // The core domain leaves a reset two clk_core edges after both pins are high, and the grid side learns of it
    // through a synchronizer of its own, two clk_grid edges more. Both grid handshakes must still be shut at the
    // first two grid edges after the core domain is out, even when rst_grid_n stayed high throughout.
    function void check_release(logic in_ready, logic out_valid, bit released);
      if (!released) begin
        grid_release_edges = 0;
        return;
      end
      if (released_edges[CLOCK_CORE] < SYNC_EDGES || grid_release_edges > SYNC_EDGES)
        return;
      grid_release_edges++;
      if (reset_low_edges[0][CLOCK_GRID] < SYNC_EDGES && reset_low_edges[1][CLOCK_GRID] < SYNC_EDGES)
        return;
      if (grid_release_edges <= SYNC_EDGES) begin
        if (in_ready !== 1'b0)
          fail($sformatf("grid_in_ready is high at grid edge %0d after the core domain left its reset",
                         grid_release_edges));
        if (out_valid !== 1'b0)
          fail($sformatf("grid_out_valid is high at grid edge %0d after the core domain left its reset",
                         grid_release_edges));
      end else
        releases_checked++;
    endfunction

    // One clk_grid edge
    function void grid_edge(logic core_reset_n, logic grid_reset_n, logic in_ready, logic out_valid,
                            logic [127:0] out_data);
      bit released, taken, fell_now;
      track_reset(CLOCK_GRID, core_reset_n, grid_reset_n);

      // A reset pin that falls at the instant of this edge can be seen here before it has reached the handshake, so
      // the handshake is judged from the next edge on. Such a fall carries this edge's time or is not noted yet.
      fell_now = (core_reset_n !== 1'b1 && grid_edge_pins[0] === 1'b1
                  || grid_reset_n !== 1'b1 && grid_edge_pins[1] === 1'b1)
                 && (reset_fall_time == $realtime || reset_fall_time < grid_edge_time);
      grid_edge_pins = {grid_reset_n, core_reset_n};
      grid_edge_time = $realtime;

      if (reset_hold_edges[CLOCK_CORE] > SYNC_EDGES + 1 && reset_hold_edges[CLOCK_GRID] > SYNC_EDGES + 1)
        check_reset_output(out_data);
      released = core_reset_n === 1'b1 && grid_reset_n === 1'b1;
      check_release(in_ready, out_valid, released);
      if (!checks_armed)
        return;
      if (!released && !fell_now) begin
        if (in_ready !== 1'b0)
          fail("grid_in_ready is not low while a reset is asserted");
        if (out_valid !== 1'b0)
          fail("grid_out_valid is not low while a reset is asserted");
      end else begin
        if ($isunknown(in_ready))
          fail("grid_in_ready is unknown");
        if ($isunknown(out_valid))
          fail("grid_out_valid is unknown");
      end

      // Input beats
      taken = released && drive_grid_valid && in_ready === 1'b1;
      if (taken) begin
        take_beat(drive_grid_data);
        void'(grid_in_queue.pop_front());
      end
      if (grid_in_queue.size() > 0 && !(grid_pause_at >= 0 && grid_accepted >= grid_pause_at))
        drive_grid_valid = (drive_grid_valid && !taken)
                           || !(grid_in_gap_percent > 0 && chance(STREAM_GRID, grid_in_gap_percent));
      else
        drive_grid_valid = 1'b0;
      drive_grid_data = drive_grid_valid ? grid_in_queue[0] : '0;

      // Output beats
      if (released && out_valid === 1'b0)
        check_idle_output(out_data);
      if (released && drive_grid_ready && out_valid === 1'b1) begin
        out_beats_since_reset++;
        take_output(out_data);
        if (grid_out_allow > 0)
          grid_out_allow--;
      end
      drive_grid_ready = grid_out_allow != 0
                         && (grid_out_ready_percent >= 100 || chance(STREAM_GRID, grid_out_ready_percent));
    endfunction

  endclass

endpackage
