// Arbon-EKD top-level testbench

module arbon_ekd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_EXPANDERS = 2;
  localparam int TILE_BEATS = 512;
  localparam int LIMB_TILES = 64;
  localparam int LIMB_COEFFICIENTS = 65536;
  localparam logic [31:0] MODULUS_FLOOR = 32'hDEDC66D7;
  localparam int MAX_ERRORS = 5;
  localparam int VECTOR_BEATS = 2048;
  localparam int LATENCY_HOLD_CYCLES = 3000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic [7:0] out_tag;
  logic status_error;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  arbon_ekd dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .status_error(status_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real period_ns = 1.0;
  string test_name = "workload";
  string vector_file = "tests/cases/single_descriptor_output.hex";
  string command_file = "tests/cases/single_descriptor_commands.hex";
  string burst_file = "tests/cases/single_descriptor_bursts.hex";
  int unsigned seed = 1;
  longint cycle = 0;
  longint watchdog_limit = 100000;
  int error_count = 0;

  // Random streams, one for each process
  localparam int RANDOM_COMMAND = 0;
  localparam int RANDOM_AXI = 1;
  localparam int RANDOM_SINK = 2;
  localparam int RANDOM_TEST = 3;

  longint unsigned random_state [4] = '{64'h0, 64'h0, 64'h0, 64'h0};

  // Step the stream in place, never through an inout argument. Verilator with
  // --output-split-cfuncs can make a variable that is read only through inout
  // copies a local of each evaluation, which resets it at every clock edge.
  function automatic longint unsigned random_step(input int stream);
    longint unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    longint unsigned span = longint'(high - low + 1);
    return low + int'(random_step(stream) % span);
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("[%0d] ERROR %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endtask

  // Keccak-f[1600] of FIPS 202, section 3
  typedef logic [24:0][63:0] keccak_state_t;

  logic [63:0] round_constant [24];
  int rotation [25];

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    if (amount == 0) return value;
    return (value << amount) | (value >> (64 - amount));
  endfunction

  task automatic build_keccak_tables();
    logic [8:0] register;
    int x;
    int y;
    int next_y;

    // Step the rc LFSR of algorithm 5
    register = 9'h001;
    for (int round = 0; round < 24; round++) begin
      round_constant[round] = '0;
      for (int j = 0; j < 7; j++) begin
        if ((j + 7 * round) % 255 == 0) begin
          register = 9'h001;
        end else begin
          register = register << 1;
          if (register[8]) register = register ^ 9'h171;
        end
        round_constant[round][(1 << j) - 1] = register[0];
      end
    end

    // Walk the rho offsets
    rotation[0] = 0;
    x = 1;
    y = 0;
    for (int t = 0; t < 24; t++) begin
      rotation[x + 5 * y] = ((t + 1) * (t + 2) / 2) % 64;
      next_y = (2 * x + 3 * y) % 5;
      x = y;
      y = next_y;
    end
  endtask

  // Work on an unpacked copy of the lanes, because indexing the packed state
  // costs more than the rounds themselves in the simulator.
  function automatic keccak_state_t keccak_permute(input keccak_state_t state);
    logic [63:0] lane [25];
    logic [63:0] moved [25];
    logic [63:0] column [5];
    logic [63:0] mixed [5];
    for (int index = 0; index < 25; index++) lane[index] = state[index];
    for (int round = 0; round < 24; round++) begin
      // Theta
      for (int x = 0; x < 5; x++)
        column[x] = lane[x] ^ lane[x + 5] ^ lane[x + 10] ^ lane[x + 15] ^ lane[x + 20];
      for (int x = 0; x < 5; x++)
        mixed[x] = column[(x + 4) % 5] ^ rotate_left(column[(x + 1) % 5], 1);
      for (int index = 0; index < 25; index++)
        lane[index] = lane[index] ^ mixed[index % 5];

      // Rho and pi
      for (int x = 0; x < 5; x++)
        for (int y = 0; y < 5; y++)
          moved[y + 5 * ((2 * x + 3 * y) % 5)] = rotate_left(lane[x + 5 * y], rotation[x + 5 * y]);

      // Chi
      for (int x = 0; x < 5; x++)
        for (int y = 0; y < 5; y++)
          lane[x + 5 * y] = moved[x + 5 * y] ^ (~moved[(x + 1) % 5 + 5 * y] & moved[(x + 2) % 5 + 5 * y]);

      // Iota
      lane[0] = lane[0] ^ round_constant[round];
    end
    for (int index = 0; index < 25; index++) state[index] = lane[index];
    return state;
  endfunction

  // Absorb the 35-byte message of one lane with SHAKE128 padding
  function automatic keccak_state_t lane_message(input logic [255:0] key_seed, input logic [7:0] digit,
                                                 input logic [5:0] limb, input int lane);
    keccak_state_t state;
    state = '0;
    for (int word = 0; word < 4; word++) state[word] = key_seed[64 * word +: 64];
    state[4] = {32'h0, 8'h1F, 8'(lane), 2'b00, limb, digit};
    state[20] = 64'h8000_0000_0000_0000;
    return state;
  endfunction

  // Mask of one limb
  localparam longint NO_CANDIDATE_ABOVE = 64'h2_0000_0000;

  int unsigned mask_value [LIMB_COEFFICIENTS];
  longint nearest_below = -1;
  longint nearest_above = NO_CANDIDATE_ABOVE;

  task automatic generate_mask(input logic [255:0] key_seed, input logic [7:0] digit,
                               input logic [5:0] limb, input logic [31:0] modulus);
    keccak_state_t state;
    keccak_state_t output_block;
    logic [31:0] candidate;
    int coefficient;
    nearest_below = -1;
    nearest_above = NO_CANDIDATE_ABOVE;
    for (int lane = 0; lane < NUM_EXPANDERS; lane++) begin
      state = lane_message(key_seed, digit, limb, lane);

      // Squeeze and sample, noting the consumed candidates nearest the modulus
      coefficient = lane;
      while (coefficient < LIMB_COEFFICIENTS) begin
        output_block = keccak_permute(state);
        state = output_block;
        for (int candidate_index = 0; candidate_index < 42; candidate_index++) begin
          candidate = output_block[candidate_index / 2][32 * (candidate_index % 2) +: 32];
          if (coefficient < LIMB_COEFFICIENTS) begin
            if (candidate < modulus) begin
              mask_value[coefficient] = candidate;
              coefficient += NUM_EXPANDERS;
              if (longint'(candidate) > nearest_below) nearest_below = longint'(candidate);
            end else if (longint'(candidate) < nearest_above) begin
              nearest_above = longint'(candidate);
            end
          end
        end
      end
    end
  endtask

  // Count the modulus bits whose flip changes the decision on a consumed candidate
  function automatic int detectable_bits(input longint modulus, input longint below, input longint above);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (modulus[bit_index]) begin
        if (below >= 0 && modulus - below <= (64'd1 << bit_index)) count++;
      end else if (above - modulus < (64'd1 << bit_index)) begin
        count++;
      end
    end
    return count;
  endfunction

  // b data of the memory model
  function automatic logic [31:0] b_word(input logic [39:0] address);
    logic [31:0] product;
    product = address[33:2] * 32'h9E3779B1;
    return product ^ {address[39:32], 24'h0};
  endfunction

  function automatic logic [127:0] memory_beat(input logic [39:0] address);
    return {b_word(address + 40'd12), b_word(address + 40'd8), b_word(address + 40'd4), b_word(address)};
  endfunction

  logic [1:0] error_response [logic [39:0]];

  function automatic logic [1:0] response_at(input logic [39:0] address);
    if (error_response.exists(address)) return error_response[address];
    return 2'b00;
  endfunction

  // Command packets
  typedef struct packed {
    logic [4:0] length;
    logic [24:0][63:0] beats;
  } packet_t;

  typedef logic [47:0][31:0] modulus_table_t;

  function automatic packet_t configuration_packet(input int ordinary, input int special,
                                                    input modulus_table_t moduli);
    packet_t packet;
    longint unsigned filler;
    packet = '0;
    packet.length = 5'd25;
    filler = random_step(RANDOM_COMMAND);

    // Fill the ignored bits of beat 0 with noise
    packet.beats[0] = {8'h01, filler[41:0], 6'(special), filler[43:42], 6'(ordinary)};
    for (int entry = 0; entry < 48; entry++)
      packet.beats[1 + entry / 2][32 * (entry % 2) +: 32] = moduli[entry];
    return packet;
  endfunction

  function automatic packet_t descriptor_packet(input logic [39:0] base, input int level,
                                                 input logic [7:0] digit, input logic [255:0] key_seed);
    packet_t packet;
    longint unsigned filler;
    packet = '0;
    packet.length = 5'd5;
    filler = random_step(RANDOM_COMMAND);
    packet.beats[0] = {8'h02, digit, filler[1:0], 6'(level), base};
    for (int word = 0; word < 4; word++) packet.beats[1 + word] = key_seed[64 * word +: 64];
    return packet;
  endfunction

  function automatic packet_t unknown_packet(input logic [7:0] opcode);
    packet_t packet;
    longint unsigned filler;
    packet = '0;
    packet.length = 5'd1;
    filler = random_step(RANDOM_COMMAND);
    packet.beats[0] = {opcode, filler[55:0]};
    return packet;
  endfunction

  function automatic modulus_table_t random_moduli();
    modulus_table_t moduli;
    longint unsigned span;
    span = 64'h1_0000_0000 - 64'(MODULUS_FLOOR);
    for (int entry = 0; entry < 48; entry++)
      moduli[entry] = MODULUS_FLOOR + 32'(random_step(RANDOM_TEST) % span);
    return moduli;
  endfunction

  function automatic logic [255:0] random_seed();
    logic [255:0] key_seed;
    for (int word = 0; word < 4; word++) key_seed[64 * word +: 64] = random_step(RANDOM_TEST);
    return key_seed;
  endfunction

  // Place each modulus between two candidates that its limb always consumes. The
  // first 32,768 candidates of a lane are consumed under any modulus, because the
  // lane's quota cannot be met sooner.
  function automatic modulus_table_t boundary_moduli(input logic [255:0] key_seed, input logic [7:0] digit);
    modulus_table_t moduli;
    keccak_state_t state;
    logic [63:0] rate [21];
    int unsigned high [$];
    logic [31:0] candidate;
    longint below;
    longint above;
    longint first;
    longint last;
    int score;
    int best;
    for (int entry = 0; entry < 48; entry++) begin
      // Collect the consumed candidates near the top of both lanes
      high.delete();
      for (int lane = 0; lane < NUM_EXPANDERS; lane++) begin
        state = lane_message(key_seed, digit, 6'(entry), lane);
        for (int index = 0; index < LIMB_COEFFICIENTS / NUM_EXPANDERS; index++) begin
          if (index % 42 == 0) begin
            state = keccak_permute(state);
            for (int word = 0; word < 21; word++) rate[word] = state[word];
          end
          candidate = rate[(index % 42) / 2][32 * (index % 2) +: 32];
          if (candidate >= MODULUS_FLOOR - 32'd1) high.push_back(candidate);
        end
      end
      high.sort();

      // Score every modulus in a narrow gap, and both ends of a wide one
      best = -1;
      moduli[entry] = MODULUS_FLOOR;
      for (int index = 0; index < high.size(); index++) begin
        below = longint'(high[index]);
        above = (index + 1 < high.size()) ? longint'(high[index + 1]) : NO_CANDIDATE_ABOVE;
        if (above == below) continue;
        first = below + 1;
        last = (above > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : above;
        if (first < longint'(MODULUS_FLOOR)) first = longint'(MODULUS_FLOOR);
        for (longint modulus = first; modulus <= last; modulus++) begin
          if (last - first > 64 && modulus == first + 1) modulus = last;
          score = detectable_bits(modulus, below, above);
          if (score > best) begin
            best = score;
            moduli[entry] = 32'(modulus);
          end
        end
      end
    end
    return moduli;
  endfunction

  // Reference of the command decoder
  typedef struct packed {
    logic [39:0] base;
    logic [5:0] level;
    logic [7:0] digit;
    logic [255:0] key_seed;
    logic [5:0] ordinary_limbs;
    logic [5:0] special_limbs;
    modulus_table_t moduli;
  } descriptor_t;

  descriptor_t descriptors [$];
  bit configured = 1'b0;
  logic [5:0] model_ordinary = '0;
  logic [5:0] model_special = '0;
  modulus_table_t model_moduli = '0;
  longint expected_beats = 0;
  longint configuration_wait_beats = 0;
  int refusals = 0;
  int accepted_descriptors = 0;

  function automatic bit packet_is_refused(input packet_t packet);
    logic [7:0] opcode;
    int ordinary;
    int special;
    opcode = packet.beats[0][63:56];
    if (opcode == 8'h01) begin
      ordinary = int'(packet.beats[0][5:0]);
      special = int'(packet.beats[0][13:8]);
      if (ordinary + special > 48) return 1'b1;
      for (int entry = 0; entry < ordinary + special; entry++)
        if (packet.beats[1 + entry / 2][32 * (entry % 2) +: 32] < MODULUS_FLOOR) return 1'b1;
      return 1'b0;
    end
    if (opcode == 8'h02) begin
      if (!configured) return 1'b1;
      if (packet.beats[0][45:40] >= model_ordinary) return 1'b1;
      if (packet.beats[0][11:0] != 12'h000) return 1'b1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int limb_count(input descriptor_t descriptor);
    return int'(descriptor.level) + 1 + int'(descriptor.special_limbs);
  endfunction

  function automatic int following_limb(input descriptor_t descriptor, input int limb);
    if (limb < int'(descriptor.level)) return limb + 1;
    if (limb == int'(descriptor.level))
      return (descriptor.special_limbs != 0) ? int'(descriptor.ordinary_limbs) : -1;
    if (limb + 1 < int'(descriptor.ordinary_limbs) + int'(descriptor.special_limbs)) return limb + 1;
    return -1;
  endfunction

  // Status flag expectations
  bit error_allowed = 1'b0;
  longint error_deadline = -1;

  task automatic packet_started(input packet_t packet, output bit refused);
    refused = packet_is_refused(packet);
    if (refused) error_allowed = 1'b1;
  endtask

  task automatic packet_finished(input packet_t packet, input bit refused);
    descriptor_t descriptor;
    if (refused) begin
      refusals++;
      if (error_deadline < 0) error_deadline = cycle + 5;
      $display("[%0d] packet with opcode %02h refused", cycle, packet.beats[0][63:56]);
      return;
    end
    if (packet.beats[0][63:56] == 8'h01) begin
      configuration_wait_beats = expected_beats;
      configured = 1'b1;
      model_ordinary = packet.beats[0][5:0];
      model_special = packet.beats[0][13:8];
      for (int entry = 0; entry < 48; entry++)
        model_moduli[entry] = packet.beats[1 + entry / 2][32 * (entry % 2) +: 32];
      $display("[%0d] configuration taken, Q %0d P %0d", cycle, model_ordinary, model_special);
    end else begin
      descriptor.base = packet.beats[0][39:0];
      descriptor.level = packet.beats[0][45:40];
      descriptor.digit = packet.beats[0][55:48];
      for (int word = 0; word < 4; word++) descriptor.key_seed[64 * word +: 64] = packet.beats[1 + word];
      descriptor.ordinary_limbs = model_ordinary;
      descriptor.special_limbs = model_special;
      descriptor.moduli = model_moduli;
      descriptors.push_back(descriptor);
      accepted_descriptors++;
      expected_beats += longint'(limb_count(descriptor)) * LIMB_TILES * TILE_BEATS;
      $display("[%0d] descriptor %0d taken, base %010h level %0d digit %0d, %0d limbs",
               cycle, descriptors.size() - 1, descriptor.base, descriptor.level, descriptor.digit,
               limb_count(descriptor));
    end
  endtask

  // Command driver state
  packet_t packet_queue [$];
  packet_t current_packet;
  bit packet_active = 1'b0;
  bit current_refused = 1'b0;
  int beat_index = 0;
  int command_gap = 0;
  int command_gap_max = 3;
  int command_beat_gap_max = 1;
  bit offer_during_reset = 1'b1;
  longint command_beats_taken = 0;

  // Read address checker state
  int ar_descriptor = 0;
  int ar_limb = 0;
  int ar_tile = 0;
  int ar_burst = 0;
  longint ar_tile_sequence = 0;
  longint ar_count = 0;
  logic [39:0] burst_addresses [16];
  bit ar_waiting = 1'b0;
  logic [39:0] ar_waiting_address = '0;

  // Memory model state
  typedef struct packed {
    logic [39:0] address;
    longint tile_sequence;
    logic [3:0] burst;
    longint ready_cycle;
  } burst_t;

  burst_t outstanding [$];
  int read_beat = 0;
  int read_gap = 0;
  longint last_ready_cycle = 0;
  longint r_beats_taken = 0;

  localparam int ARREADY_ALWAYS = 0;
  localparam int ARREADY_RANDOM = 1;
  localparam int ARREADY_STRETCHES = 2;

  int arready_mode = ARREADY_ALWAYS;
  int arready_low_percent = 0;
  int arready_stretch_left = 0;
  int read_latency_min = 40;
  int read_latency_max = 40;
  int read_gap_min = 0;
  int read_gap_max = 0;

  // Tile latency measurement
  longint hold_release [longint];
  longint last_b_handshake [longint];
  bit latency_seen [longint];
  int tile_latency_max = -1;
  int tile_latency_count = 0;

  // Output checker state
  int out_descriptor = 0;
  int out_limb = 0;
  int out_tile = 0;
  int out_beat = 0;
  longint out_tile_sequence = 0;
  longint out_beats_done = 0;
  longint out_tiles_done = 0;
  int out_descriptors_done = 0;
  int mask_descriptor = -1;
  int mask_limb = -1;
  longint error_tile_sequence = -1;
  bit tile_error = 1'b0;
  bit out_waiting = 1'b0;
  logic [135:0] out_waiting_beat = '0;
  longint limb_first_beat [$];
  int limb_interval_max = 0;

  // Vector file of the model
  logic [135:0] vector_beats [VECTOR_BEATS];
  bit use_vectors = 1'b0;
  int vector_mismatches = 0;

  // Sink settings
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD_LOW = 2;
  localparam int SINK_STALLS = 3;

  int sink_mode = SINK_ALWAYS;
  int sink_low_percent = 0;
  int sink_stall_left = 0;
  longint next_stall_beat = 0;
  bit [TILE_BEATS-1:0] stall_positions = '0;
  bit stall_walk_done = 1'b0;
  longint toggle_end_beat = 0;

  typedef struct packed {
    longint tile_sequence;
    int beat;
    int length;
  } stall_event_t;

  stall_event_t stall_events [$];

  // Reset state
  int reset_edges_left = 4;
  bit rst_n_previous = 1'b0;
  bit checks_on = 1'b0;
  bit quiet = 1'b0;
  int quiet_left = 0;
  int resets_applied = 0;

  task automatic clear_state();
    descriptors.delete();
    configured = 1'b0;
    model_ordinary = '0;
    model_special = '0;
    expected_beats = 0;
    configuration_wait_beats = 0;
    error_allowed = 1'b0;
    error_deadline = -1;
    ar_descriptor = 0;
    ar_limb = 0;
    ar_tile = 0;
    ar_burst = 0;
    ar_tile_sequence = 0;
    ar_waiting = 1'b0;
    outstanding.delete();
    read_beat = 0;
    read_gap = 0;
    last_ready_cycle = 0;
    out_descriptor = 0;
    out_limb = 0;
    out_tile = 0;
    out_beat = 0;
    out_tile_sequence = 0;
    out_beats_done = 0;
    out_tiles_done = 0;
    out_descriptors_done = 0;
    error_tile_sequence = -1;
    mask_descriptor = -1;
    mask_limb = -1;
    out_waiting = 1'b0;
    limb_first_beat.delete();
    refusals = 0;
    accepted_descriptors = 0;
  endtask

  // Command transfer
  task automatic take_command_beat();
    bit refused;
    command_beats_taken++;

    // Allow the output registers a few beats
    if (out_beats_done + 4 < configuration_wait_beats)
      fail($sformatf("command beat taken at output beat %0d, before the %0d beats ahead of a configuration",
                     out_beats_done, configuration_wait_beats));
    if (beat_index == 0) begin
      packet_started(current_packet, refused);
      current_refused = refused;
    end
    if (cmd_data != current_packet.beats[beat_index]) fail("command driver lost its beat");
    beat_index++;
    if (beat_index == int'(current_packet.length)) begin
      packet_finished(current_packet, current_refused);
      packet_active = 1'b0;
      command_gap = random_range(RANDOM_COMMAND, 0, command_gap_max);
    end else begin
      command_gap = random_range(RANDOM_COMMAND, 0, command_beat_gap_max);
    end
  endtask

  // Read address transfer
  task automatic take_read_address();
    descriptor_t descriptor;
    logic [39:0] expected;
    burst_t request;
    int latency;
    if (ar_count < 16) burst_addresses[ar_count] = axi_araddr;
    ar_count++;
    if (axi_arlen != 8'd15 || axi_arsize != 3'd4 || axi_arburst != 2'd1)
      fail($sformatf("AR at %010h has arlen %0d arsize %0d arburst %0d", axi_araddr, axi_arlen,
                     axi_arsize, axi_arburst));
    if (ar_descriptor >= descriptors.size()) begin
      fail($sformatf("AR at %010h with no burst expected", axi_araddr));
      return;
    end
    descriptor = descriptors[ar_descriptor];
    expected = descriptor.base + (40'(ar_limb) << 18) + 40'(ar_tile * 4096 + ar_burst * 256);
    if (axi_araddr != expected)
      fail($sformatf("AR address %010h, expected %010h (descriptor %0d limb %0d tile %0d burst %0d)",
                     axi_araddr, expected, ar_descriptor, ar_limb, ar_tile, ar_burst));

    // Queue the burst behind the earlier ones
    latency = random_range(RANDOM_AXI, read_latency_min, read_latency_max);
    request.address = axi_araddr;
    request.tile_sequence = ar_tile_sequence;
    request.burst = 4'(ar_burst);
    request.ready_cycle = cycle + longint'(latency);
    if (request.ready_cycle < last_ready_cycle) request.ready_cycle = last_ready_cycle;
    last_ready_cycle = request.ready_cycle;
    outstanding.push_back(request);

    // Step the expected burst
    ar_burst++;
    if (ar_burst == 16) begin
      ar_burst = 0;
      ar_tile++;
      ar_tile_sequence++;
      if (ar_tile == LIMB_TILES) begin
        ar_tile = 0;
        ar_limb = following_limb(descriptor, ar_limb);
        if (ar_limb < 0) begin
          ar_limb = 0;
          ar_descriptor++;
        end
      end
    end
  endtask

  // Read data transfer
  task automatic take_read_beat();
    burst_t head;
    head = outstanding[0];
    r_beats_taken++;
    if (read_beat == 15 && head.burst == 4'd15 && hold_release.exists(head.tile_sequence))
      last_b_handshake[head.tile_sequence] = cycle;
    read_beat++;
    if (read_beat == 16) begin
      read_beat = 0;
      void'(outstanding.pop_front());
    end
    read_gap = random_range(RANDOM_AXI, read_gap_min, read_gap_max);
  endtask

  function automatic bit read_beat_held(input burst_t head);
    if (read_beat != 15 || head.burst != 4'd15) return 1'b0;
    if (!hold_release.exists(head.tile_sequence)) return 1'b0;
    if (out_tiles_done < head.tile_sequence) return 1'b1;
    if (hold_release[head.tile_sequence] < 0) begin
      hold_release[head.tile_sequence] = cycle + LATENCY_HOLD_CYCLES;
      $display("[%0d] holding the last b beat of tile %0d", cycle, head.tile_sequence);
    end
    return cycle < hold_release[head.tile_sequence];
  endfunction

  // Detectable modulus bits
  bit count_detectable = 1'b0;
  int detectable_total = 0;
  int detectable_entries = 0;

  task automatic note_detectable_bits(input logic [31:0] modulus);
    int count;
    count = detectable_bits(longint'(modulus), nearest_below, nearest_above);
    detectable_total += count;
    detectable_entries++;
    $display("[%0d] entry %0d modulus %08h: %0d of 32 bit flips detectable, nearest candidates %09h and %09h",
             cycle, out_limb, modulus, count, nearest_below, nearest_above);
  endtask

  // Expected output
  task automatic prepare_tile();
    descriptor_t descriptor;
    logic [39:0] tile_base;
    descriptor = descriptors[out_descriptor];
    if (mask_descriptor != out_descriptor || mask_limb != out_limb) begin
      generate_mask(descriptor.key_seed, descriptor.digit, 6'(out_limb), descriptor.moduli[out_limb]);
      if (count_detectable) note_detectable_bits(descriptor.moduli[out_limb]);
      mask_descriptor = out_descriptor;
      mask_limb = out_limb;
    end
    if (error_tile_sequence != out_tile_sequence) begin
      error_tile_sequence = out_tile_sequence;
      tile_error = 1'b0;
      if (error_response.size() != 0) begin
        tile_base = descriptor.base + (40'(out_limb) << 18) + 40'(out_tile * 4096);
        for (int beat = 0; beat < 256; beat++)
          if (response_at(tile_base + 40'(16 * beat)) >= 2'd2) tile_error = 1'b1;
      end
    end
  endtask

  function automatic logic [135:0] expected_beat();
    descriptor_t descriptor;
    int column;
    int row;
    int first;
    int second;
    logic [39:0] limb_base;
    descriptor = descriptors[out_descriptor];
    column = out_beat / 16;
    row = 2 * (out_beat % 16);
    first = out_tile * 1024 + row * 32 + column;
    second = first + 32;
    limb_base = descriptor.base + (40'(out_limb) << 18);
    return {tile_error, out_beat == TILE_BEATS - 1, 6'(out_limb),
            mask_value[second], mask_value[first],
            b_word(limb_base + 40'(4 * second)), b_word(limb_base + 40'(4 * first))};
  endfunction

  // Output transfer
  task automatic take_output_beat();
    logic [135:0] expected;
    logic [135:0] seen;
    descriptor_t descriptor;
    seen = {out_tag, out_data};
    if (out_descriptor >= descriptors.size()) begin
      fail($sformatf("output beat %034h with no beat expected", seen));
      return;
    end
    prepare_tile();
    expected = expected_beat();
    if (seen !== expected)
      fail($sformatf("output beat %0d (descriptor %0d limb %0d tile %0d beat %0d): got tag %02h data %032h, expected tag %02h data %032h",
                     out_beats_done, out_descriptor, out_limb, out_tile, out_beat,
                     seen[135:128], seen[127:0], expected[135:128], expected[127:0]));

    // Cross-check the model's vectors
    if (use_vectors && out_beats_done < VECTOR_BEATS && vector_beats[out_beats_done] !== expected) begin
      vector_mismatches++;
      fail($sformatf("vector file beat %0d is %034h, bench reference %034h",
                     out_beats_done, vector_beats[out_beats_done], expected));
    end

    // Record limb starts
    if (out_tile == 0 && out_beat == 0) begin
      if (limb_first_beat.size() != 0 && cycle - limb_first_beat[$] > limb_interval_max)
        limb_interval_max = int'(cycle - limb_first_beat[$]);
      limb_first_beat.push_back(cycle);
      $display("[%0d] limb %0d of descriptor %0d starts", cycle, out_limb, out_descriptor);
    end

    // Step the expected beat
    out_beats_done++;
    out_beat++;
    if (out_beat == TILE_BEATS) begin
      out_beat = 0;
      out_tile++;
      out_tile_sequence++;
      out_tiles_done++;
      if (out_tile == LIMB_TILES) begin
        out_tile = 0;
        descriptor = descriptors[out_descriptor];
        out_limb = following_limb(descriptor, out_limb);
        if (out_limb < 0) begin
          out_limb = 0;
          out_descriptor++;
          out_descriptors_done++;
          $display("[%0d] descriptor %0d complete", cycle, out_descriptor - 1);
        end
      end
    end
  endtask

  // Tile latency sample
  task automatic check_tile_latency();
    int latency;
    if (!out_valid || out_beat != 0 || !hold_release.exists(out_tile_sequence)) return;
    if (latency_seen.exists(out_tile_sequence)) return;
    latency_seen[out_tile_sequence] = 1'b1;
    if (!last_b_handshake.exists(out_tile_sequence)) begin
      fail($sformatf("tile %0d is valid before its last b beat", out_tile_sequence));
      return;
    end
    latency = int'(cycle - 1 - last_b_handshake[out_tile_sequence]);
    tile_latency_count++;
    if (latency > tile_latency_max) tile_latency_max = latency;
    $display("[%0d] tile %0d latency %0d cycles", cycle, out_tile_sequence, latency);
  endtask

  // Sink policy
  task automatic drive_out_ready();
    bit ready;
    ready = 1'b1;
    case (sink_mode)
      SINK_ALWAYS: ready = 1'b1;
      SINK_HOLD_LOW: ready = 1'b0;
      SINK_RANDOM: ready = random_range(RANDOM_SINK, 0, 99) >= sink_low_percent;
      default: begin
        // Stall once at each beat position, three beats apart
        if (!stall_walk_done) begin
          if (!out_ready && out_valid) begin
            stall_positions[out_beat] = 1'b1;
            next_stall_beat = out_beats_done + 3;
            if (&stall_positions) begin
              stall_walk_done = 1'b1;
              toggle_end_beat = out_beats_done + 2 * TILE_BEATS;
              $display("[%0d] one-cycle stalls covered all %0d beat positions", cycle, TILE_BEATS);
            end
          end
          ready = out_ready ? (out_beats_done < next_stall_beat) : 1'b1;
        end else if (out_beats_done < toggle_end_beat) begin
          ready = !out_ready;
        end else begin
          // Fire long stalls at chosen beats
          if (stall_events.size() != 0 && stall_events[0].tile_sequence == out_tile_sequence &&
              stall_events[0].beat == out_beat) begin
            sink_stall_left = stall_events[0].length;
            $display("[%0d] output stall of %0d cycles at tile %0d beat %0d", cycle, sink_stall_left,
                     out_tile_sequence, out_beat);
            void'(stall_events.pop_front());
          end
          if (sink_stall_left > 0) begin
            sink_stall_left--;
            ready = 1'b0;
          end else begin
            ready = random_range(RANDOM_SINK, 0, 99) >= sink_low_percent;
          end
        end
      end
    endcase
    out_ready <= ready;
  endtask

  // Read address ready policy
  task automatic drive_arready();
    bit ready;
    case (arready_mode)
      ARREADY_RANDOM: ready = random_range(RANDOM_AXI, 0, 99) >= arready_low_percent;
      ARREADY_STRETCHES: begin
        if (arready_stretch_left == 0) begin
          arready_stretch_left = axi_arready ? random_range(RANDOM_AXI, 200, 800)
                                             : random_range(RANDOM_AXI, 1, 50);
          ready = !axi_arready;
        end else begin
          arready_stretch_left--;
          ready = axi_arready;
        end
      end
      default: ready = 1'b1;
    endcase
    axi_arready <= ready;
  endtask

  // Read data presentation
  task automatic drive_read_data();
    burst_t head;
    logic [39:0] address;
    if (axi_rvalid && !(axi_rready && rst_n)) return;
    if (read_gap > 0) begin
      read_gap--;
      axi_rvalid <= 1'b0;
      return;
    end
    if (outstanding.size() == 0 || outstanding[0].ready_cycle > cycle || read_beat_held(outstanding[0])) begin
      axi_rvalid <= 1'b0;
      return;
    end
    head = outstanding[0];
    address = head.address + 40'(16 * read_beat);
    axi_rvalid <= 1'b1;
    axi_rdata <= memory_beat(address);
    axi_rresp <= response_at(address);
    axi_rlast <= read_beat == 15;
  endtask

  // Command presentation
  task automatic drive_command(input bit next_in_reset);
    if (cmd_valid && packet_active && !(cmd_ready && rst_n)) return;
    if (command_gap > 0) begin
      command_gap--;
      cmd_valid <= 1'b0;
      return;
    end
    if (next_in_reset && !offer_during_reset) begin
      cmd_valid <= 1'b0;
      return;
    end
    if (!packet_active && packet_queue.size() != 0) begin
      current_packet = packet_queue.pop_front();
      packet_active = 1'b1;
      beat_index = 0;
    end
    if (packet_active) begin
      cmd_valid <= 1'b1;
      cmd_data <= current_packet.beats[beat_index];
    end else begin
      cmd_valid <= 1'b0;
    end
  endtask

  // Clocked bench
  always @(posedge clk) begin
    bit reset_edge;
    bit next_in_reset;
    reset_edge = !rst_n;

    // Check the handshake outputs and the status flag
    if (checks_on) begin
      if (quiet && (cmd_ready || axi_arvalid || axi_rready || out_valid))
        fail($sformatf("handshake output high in or just after reset: cmd_ready %b axi_arvalid %b axi_rready %b out_valid %b",
                       cmd_ready, axi_arvalid, axi_rready, out_valid));
      if (!quiet && !reset_edge && axi_rready !== 1'b1) fail("axi_rready low outside reset");
      if (status_error !== 1'b0 && status_error !== 1'b1) fail("status_error unknown");
      if (status_error && !error_allowed) fail("status_error high with no refused packet");
      if (!status_error && error_deadline >= 0 && cycle >= error_deadline)
        fail("status_error low four cycles after a refused packet");
    end

    if (reset_edge) begin
      // Drop everything on reset
      if (rst_n_previous) begin
        packet_queue.delete();
        packet_active = 1'b0;
        command_gap = 0;
        resets_applied++;
      end
      clear_state();
      checks_on = 1'b1;
      quiet = 1'b1;
      quiet_left = 2;
    end else if (checks_on) begin
      // Check held beats
      if (ar_waiting && (!axi_arvalid || axi_araddr != ar_waiting_address))
        fail("axi_arvalid or axi_araddr changed while waiting for axi_arready");
      ar_waiting = axi_arvalid && !axi_arready;
      ar_waiting_address = axi_araddr;
      if (out_waiting && (!out_valid || {out_tag, out_data} !== out_waiting_beat))
        fail($sformatf("output beat changed while out_ready was low: held %034h, now valid %b %034h",
                       out_waiting_beat, out_valid, {out_tag, out_data}));
      out_waiting = out_valid && !out_ready;
      out_waiting_beat = {out_tag, out_data};

      // Take transfers
      if (cmd_valid && cmd_ready && packet_active) take_command_beat();
      if (axi_arvalid && axi_arready) take_read_address();
      if (axi_rvalid && axi_rready) take_read_beat();
      if (hold_release.size() != 0 && out_descriptor < descriptors.size()) check_tile_latency();
      if (out_valid && out_ready) take_output_beat();

      // Release the quiet window
      if (quiet) begin
        if (quiet_left > 0) quiet_left--;
        else quiet = 1'b0;
      end
    end

    // Drive the next cycle
    if (reset_edge && reset_edges_left > 0) reset_edges_left--;
    next_in_reset = reset_edges_left != 0;
    rst_n <= !next_in_reset;
    rst_n_previous = rst_n;
    if (reset_edge) axi_rvalid <= 1'b0;
    else drive_read_data();
    drive_command(next_in_reset);
    drive_arready();
    if (checks_on) drive_out_ready();

    if (cycle >= watchdog_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d in %s (%0d beats out of %0d, %0d AR, %0d R beats)",
               cycle, test_name, out_beats_done, expected_beats, ar_count, r_beats_taken);
      $finish;
    end
    cycle = cycle + 1;
  end

  // Test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_tiles(input longint tiles);
    while (out_tiles_done < tiles) @(negedge clk);
  endtask

  task automatic wait_descriptors(input int count);
    while (out_descriptors_done < count) @(negedge clk);
  endtask

  task automatic wait_commands_sent();
    while (packet_queue.size() != 0 || packet_active) @(negedge clk);
  endtask

  task automatic send(input packet_t packet);
    packet_queue.push_back(packet);
  endtask

  // Reset the block and return after its first reset edge
  task automatic reset_block(input int edges);
    @(negedge clk);
    reset_edges_left = edges;
    $display("[%0d] reset of %0d cycles", cycle, edges);
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_reset_done();
    while (!rst_n) @(negedge clk);
  endtask

  task automatic expect_refusal();
    wait_commands_sent();
    wait_cycles(8);
    if (!status_error) fail("refused packet did not set status_error");
  endtask

  task automatic finish_run();
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end else begin
      $display("[%0d] %0d beats checked, %0d AR, %0d R beats, %0d commands beats, %0d resets",
               cycle, out_beats_done, ar_count, r_beats_taken, command_beats_taken, resets_applied);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Run: sustained workload
  task automatic run_workload();
    modulus_table_t moduli;
    watchdog_limit = 230000;
    moduli = random_moduli();
    moduli[2] = MODULUS_FLOOR;
    read_latency_min = 36;
    read_latency_max = 44;
    $display("[%0d] workload: two descriptors of limbs 0, 2 and 3 under Q 2, P 2", cycle);
    send(configuration_packet(2, 2, moduli));
    send(descriptor_packet(40'h00_4000_0000, 0, 8'd3, random_seed()));
    send(descriptor_packet(40'h7F_0010_0000, 0, 8'd4, random_seed()));
    wait_descriptors(2);
    $display("FIGURE limb_cycles %0d", limb_interval_max);
    if (limb_first_beat.size() != 6) fail($sformatf("%0d limbs seen, expected 6", limb_first_beat.size()));
    if (limb_interval_max > 32800) fail($sformatf("limb took %0d cycles, above 32800", limb_interval_max));
  endtask

  // Run: tile latency
  task automatic run_latency();
    modulus_table_t moduli;
    longint tiles [6] = '{0, 1, 62, 63, 64, 65};
    watchdog_limit = 80000;
    moduli = random_moduli();
    foreach (tiles[index]) hold_release[tiles[index]] = -1;
    $display("[%0d] latency: level 1, the last b beat of tiles 0, 1, 62, 63, 64 and 65 held back", cycle);
    send(configuration_packet(2, 0, moduli));
    send(descriptor_packet(40'h01_2340_0000, 1, 8'd7, random_seed()));
    wait_tiles(66);
    $display("FIGURE tile_latency_cycles %0d", tile_latency_max);
    if (tile_latency_count != 6) fail($sformatf("%0d tile latencies measured, expected 6", tile_latency_count));
    if (tile_latency_max > 5) fail($sformatf("tile latency %0d cycles, above 5", tile_latency_max));
  endtask

  // Run: output stalls
  task automatic run_stalls();
    modulus_table_t moduli;
    watchdog_limit = 70000;
    moduli = random_moduli();
    sink_mode = SINK_STALLS;
    sink_low_percent = 6;
    stall_events.push_back('{6, 511, 700});
    stall_events.push_back('{8, 0, 700});
    stall_events.push_back('{12, 256, 300});
    stall_events.push_back('{63, 511, 1500});
    stall_events.push_back('{64, 0, 1000});
    stall_events.push_back('{65, 511, 400});
    $display("[%0d] stalls: one-cycle stalls at every beat position, toggling, long stalls across tiles and limbs",
             cycle);
    send(configuration_packet(1, 1, moduli));
    send(descriptor_packet(40'hFF_FFFC_0000, 0, 8'd9, random_seed()));
    wait_tiles(67);
    if (!stall_walk_done) fail("one-cycle stalls did not cover every beat position");
    if (stall_events.size() != 0) fail("long stalls not all applied");
  endtask

  // Run: slow memory
  task automatic run_axi_slow();
    modulus_table_t moduli;
    watchdog_limit = 90000;
    moduli = random_moduli();
    arready_mode = ARREADY_STRETCHES;
    read_latency_min = 100;
    read_latency_max = 600;
    read_gap_min = 1;
    read_gap_max = 2;
    sink_mode = SINK_RANDOM;
    sink_low_percent = 10;
    $display("[%0d] axi_slow: a beat every 2 to 3 cycles, latency 100 to 600, long axi_arready stretches", cycle);
    send(configuration_packet(1, 0, moduli));
    send(descriptor_packet(40'h00_0ABC_D000, 0, 8'd1, random_seed()));
    wait_tiles(24);
  endtask

  // Run: error responses
  task automatic run_axi_error();
    modulus_table_t moduli;
    logic [39:0] base;
    watchdog_limit = 80000;
    moduli = random_moduli();
    base = 40'h05_0000_0000;
    error_response[base + 40'h0_1000] = 2'd2;
    error_response[base + 40'h0_2FF0] = 2'd3;
    error_response[base + 40'h0_4640] = 2'd2;
    error_response[base + 40'h0_4650] = 2'd3;
    error_response[base + 40'h0_9000 + 40'h0_0800] = 2'd3;
    error_response[base + 40'h3_F000 + 40'h0_0800] = 2'd3;
    error_response[base + (40'd47 << 18) + 40'h0_0110] = 2'd2;
    sink_mode = SINK_RANDOM;
    sink_low_percent = 3;
    $display("[%0d] axi_error: Q 47, P 1, SLVERR and DECERR in tiles 1, 2, 4, 9, 63 of limb 0 and tile 0 of limb 47",
             cycle);
    send(configuration_packet(47, 1, moduli));
    send(descriptor_packet(base, 0, 8'd255, random_seed()));
    wait_tiles(66);
  endtask

  // Run: illegal packets
  task automatic legal_traffic(input int tiles);
    send(descriptor_packet(40'h00_0800_0000 + (40'(random_range(RANDOM_TEST, 0, 255)) << 12), 0,
                           8'(random_range(RANDOM_TEST, 0, 255)), random_seed()));
    wait_tiles(tiles);
  endtask

  task automatic run_illegal();
    modulus_table_t legal;
    modulus_table_t other;
    modulus_table_t bad;
    watchdog_limit = 90000;
    legal = random_moduli();
    other = random_moduli();
    command_gap_max = 6;
    command_beat_gap_max = 6;
    arready_mode = ARREADY_RANDOM;
    arready_low_percent = 50;

    $display("[%0d] illegal: descriptor before any configuration", cycle);
    send(descriptor_packet(40'h00_1000_0000, 0, 8'd1, random_seed()));
    expect_refusal();
    send(configuration_packet(2, 1, legal));
    legal_traffic(2);

    $display("[%0d] illegal: unknown opcodes", cycle);
    reset_block(4);
    send(configuration_packet(2, 1, legal));
    send(unknown_packet(8'h00));
    send(unknown_packet(8'h03));
    send(unknown_packet(8'h81));
    send(unknown_packet(8'hFF));
    expect_refusal();
    legal_traffic(2);

    $display("[%0d] illegal: modulus one below the floor in entry 0", cycle);
    reset_block(4);
    send(configuration_packet(2, 1, legal));
    bad = other;
    bad[0] = MODULUS_FLOOR - 32'd1;
    send(configuration_packet(3, 1, bad));
    send(descriptor_packet(40'h00_2000_0000, 2, 8'd1, random_seed()));
    expect_refusal();
    legal_traffic(2);

    $display("[%0d] illegal: zero modulus in the last special entry", cycle);
    reset_block(4);
    send(configuration_packet(2, 1, legal));
    bad = other;
    bad[3] = 32'h0;
    send(configuration_packet(2, 2, bad));
    expect_refusal();
    legal_traffic(2);

    $display("[%0d] illegal: Q + P of 49 and of 126, then 48", cycle);
    reset_block(4);
    send(configuration_packet(2, 1, legal));
    send(configuration_packet(41, 8, other));
    send(configuration_packet(63, 63, other));
    expect_refusal();
    send(configuration_packet(40, 8, other));
    legal_traffic(2);

    $display("[%0d] illegal: level equal to Q and level 63", cycle);
    reset_block(4);
    send(configuration_packet(2, 1, legal));
    send(descriptor_packet(40'h00_3000_0000, 2, 8'd1, random_seed()));
    send(descriptor_packet(40'h00_3000_0000, 63, 8'd1, random_seed()));
    expect_refusal();
    legal_traffic(2);

    $display("[%0d] illegal: base address bits 0 and 11", cycle);
    reset_block(4);
    send(configuration_packet(2, 1, legal));
    send(descriptor_packet(40'h00_4000_0001, 0, 8'd1, random_seed()));
    send(descriptor_packet(40'h00_4000_0800, 0, 8'd1, random_seed()));
    expect_refusal();
    legal_traffic(2);

    $display("[%0d] illegal: descriptor under a configuration with Q 0", cycle);
    reset_block(4);
    bad = legal;
    send(configuration_packet(0, 2, bad));
    send(descriptor_packet(40'h00_5000_0000, 0, 8'd1, random_seed()));
    expect_refusal();
    send(configuration_packet(2, 1, legal));
    legal_traffic(2);

    $display("[%0d] illegal: refused descriptor between two legal ones, floor modulus, small unused entries", cycle);
    reset_block(4);
    bad = legal;
    bad[0] = MODULUS_FLOOR;
    for (int entry = 1; entry < 48; entry++) bad[entry] = 32'(entry);
    send(configuration_packet(1, 0, bad));
    send(descriptor_packet(40'h00_6000_0000, 0, 8'd1, random_seed()));
    send(descriptor_packet(40'h00_6000_0100, 0, 8'd2, random_seed()));
    send(descriptor_packet(40'h00_6100_0000, 0, 8'd3, random_seed()));
    expect_refusal();
    wait_descriptors(1);
    wait_tiles(66);
    if (refusals != 1) fail($sformatf("%0d refusals counted in the last step, expected 1", refusals));
  endtask

  // Run: configuration while descriptors are active
  task automatic run_config_active();
    modulus_table_t first_table;
    modulus_table_t second_table;
    modulus_table_t third_table;
    watchdog_limit = 170000;
    first_table = random_moduli();
    second_table = random_moduli();
    third_table = random_moduli();
    sink_mode = SINK_RANDOM;
    sink_low_percent = 2;
    arready_mode = ARREADY_RANDOM;
    arready_low_percent = 30;

    // Queue a configuration behind an active and a held descriptor
    $display("[%0d] config_active: two descriptors under Q 1, then a configuration of Q 2 behind them", cycle);
    send(configuration_packet(1, 0, first_table));
    send(descriptor_packet(40'h00_7000_0000, 0, 8'd10, random_seed()));
    send(descriptor_packet(40'h00_7100_0000, 0, 8'd11, random_seed()));
    send(configuration_packet(2, 0, second_table));
    send(descriptor_packet(40'h00_7200_0000, 1, 8'd12, random_seed()));
    wait_descriptors(2);

    // Stage a configuration behind a lone active descriptor
    $display("[%0d] config_active: a refused configuration and one of Q 3, P 1 during a level 1 descriptor", cycle);
    wait_tiles(64 * 2 + 4);
    send(configuration_packet(45, 4, third_table));
    send(configuration_packet(3, 1, third_table));
    send(descriptor_packet(40'h00_7300_0000, 2, 8'd13, random_seed()));
    wait_tiles(64 * 4 + 2);
    if (accepted_descriptors != 4) fail($sformatf("%0d descriptors accepted, expected 4", accepted_descriptors));
  endtask

  // Run: resets in mid-traffic
  task automatic run_reset();
    modulus_table_t moduli;
    longint requests_before;
    watchdog_limit = 80000;
    moduli = random_moduli();
    read_latency_min = 60;
    read_latency_max = 150;

    $display("[%0d] reset: in the middle of a configuration packet", cycle);
    command_gap_max = 0;
    command_beat_gap_max = 0;
    send(configuration_packet(2, 1, moduli));
    while (beat_index < 10) @(negedge clk);
    reset_block(4);
    offer_during_reset = 1'b0;
    send(configuration_packet(2, 1, moduli));
    send(descriptor_packet(40'h00_0100_0000, 0, 8'd1, random_seed()));
    wait_reset_done();
    if (!cmd_valid) fail("no command beat offered in the first cycle after reset");
    wait_tiles(2);

    $display("[%0d] reset: in the middle of a descriptor packet", cycle);
    send(descriptor_packet(40'h00_0200_0000, 0, 8'd2, random_seed()));
    while (!(packet_active && current_packet.length == 5'd5 && beat_index == 2)) @(negedge clk);
    reset_block(4);
    offer_during_reset = 1'b1;
    send(configuration_packet(2, 1, moduli));
    send(descriptor_packet(40'h00_0300_0000, 0, 8'd3, random_seed()));
    wait_tiles(2);

    $display("[%0d] reset: with bursts outstanding", cycle);
    while (outstanding.size() < 3 || read_beat == 0) @(negedge clk);
    reset_block(4);
    send(configuration_packet(2, 1, moduli));
    send(descriptor_packet(40'h00_0300_0000, 0, 8'd4, random_seed()));
    wait_tiles(2);

    $display("[%0d] reset: nine cycles long", cycle);
    reset_block(9);
    send(configuration_packet(2, 1, moduli));
    send(descriptor_packet(40'h00_0380_0000, 0, 8'd4, random_seed()));
    wait_tiles(1);

    $display("[%0d] reset: with out_ready low before and through it", cycle);
    sink_mode = SINK_HOLD_LOW;
    wait_cycles(200);
    reset_block(4);
    offer_during_reset = 1'b0;
    send(configuration_packet(2, 1, moduli));
    send(descriptor_packet(40'h00_0400_0000, 0, 8'd5, random_seed()));
    wait_reset_done();
    wait_cycles(100);
    sink_mode = SINK_ALWAYS;
    wait_tiles(2);

    $display("[%0d] reset: configuration staged behind an active descriptor is lost", cycle);
    send(configuration_packet(2, 1, moduli));
    wait_commands_sent();
    wait_cycles(20);
    reset_block(4);
    requests_before = ar_count;
    send(descriptor_packet(40'h00_0500_0000, 0, 8'd6, random_seed()));
    expect_refusal();
    wait_cycles(200);
    if (out_beats_done != 0 || ar_count != requests_before) fail("refused descriptor after reset produced traffic");

    $display("[%0d] reset: at random points of the traffic", cycle);
    for (int round = 0; round < 6; round++) begin
      wait_cycles(random_range(RANDOM_TEST, 1, 2500));
      reset_block(4);
      offer_during_reset = round % 2 == 0;
      send(configuration_packet(2, 1, moduli));
      send(descriptor_packet(40'h00_0800_0000 + (40'(round) << 24), 0, 8'(round), random_seed()));
    end
    wait_tiles(2);

    $display("[%0d] reset: at a limb switch", cycle);
    reset_block(4);
    offer_during_reset = 1'b1;
    send(configuration_packet(2, 1, moduli));
    send(descriptor_packet(40'h00_0600_0000, 0, 8'd7, random_seed()));
    while (out_tiles_done < 64) @(negedge clk);
    reset_block(4);
    offer_during_reset = 1'b0;
    send(configuration_packet(2, 1, moduli));
    send(descriptor_packet(40'h00_0700_0000, 0, 8'd8, random_seed()));
    wait_tiles(2);
  endtask

  // Run: model vectors
  task automatic run_vectors();
    modulus_table_t moduli;
    logic [255:0] key_seed;
    packet_t configuration;
    packet_t descriptor;
    logic [63:0] model_commands [30];
    logic [39:0] model_bursts [16];
    logic [63:0] ignored;
    watchdog_limit = 20000;
    for (int entry = 0; entry < 48; entry++) moduli[entry] = 32'hFFFF_FFFB - 32'(2 * entry);
    for (int index = 0; index < 32; index++) key_seed[8 * index +: 8] = 8'(index);
    configuration = configuration_packet(3, 1, moduli);
    descriptor = descriptor_packet(40'h12_3450_0000, 0, 8'd5, key_seed);

    // Compare the packets with the model's, less the ignored bits
    $readmemh(command_file, model_commands);
    for (int beat = 0; beat < 30; beat++) begin
      if (beat == 0) ignored = 64'h00FF_FFFF_FFFF_C0C0;
      else if (beat == 25) ignored = 64'h0000_C000_0000_0000;
      else ignored = '0;
      if (((beat < 25 ? configuration.beats[beat] : descriptor.beats[beat - 25]) & ~ignored) !==
          (model_commands[beat] & ~ignored))
        fail($sformatf("command beat %0d differs from the model's %016h", beat, model_commands[beat]));
    end
    $readmemh(burst_file, model_bursts);
    $readmemh(vector_file, vector_beats);
    use_vectors = 1'b1;

    $display("[%0d] vectors: Q 3, P 1, level 0, digit 5, base 1234500000, against the model's files", cycle);
    send(configuration);
    send(descriptor);
    while (ar_count < 16) @(negedge clk);
    for (int burst = 0; burst < 16; burst++)
      if (burst_addresses[burst] !== model_bursts[burst])
        fail($sformatf("burst %0d at %010h, the model's file has %010h", burst, burst_addresses[burst],
                       model_bursts[burst]));
    wait_tiles(VECTOR_BEATS / TILE_BEATS);
    if (vector_mismatches != 0) fail("vector file and bench reference disagree");
  endtask

  // Run: modulus table boundaries
  task automatic run_table();
    modulus_table_t moduli;
    logic [255:0] key_seed;
    logic [7:0] digit;
    watchdog_limit = 1600000;
    key_seed = random_seed();
    digit = 8'(random_range(RANDOM_TEST, 0, 255));
    $display("[%0d] table: choosing each modulus between two candidates of its limb", cycle);
    moduli = boundary_moduli(key_seed, digit);
    count_detectable = 1'b1;
    $display("[%0d] table: Q 1, P 47, level 0, every table entry in one descriptor", cycle);
    send(configuration_packet(1, 47, moduli));
    send(descriptor_packet(40'h3A_0000_0000, 0, digit, key_seed));
    wait_descriptors(1);
    $display("[%0d] table: %0d of %0d modulus bit flips detectable", cycle, detectable_total, 48 * 32);
    if (detectable_entries != 48) fail($sformatf("%0d table entries counted, expected 48", detectable_entries));
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state[RANDOM_COMMAND] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'd1;
    random_state[RANDOM_AXI] = 64'hBF58_476D_1CE4_E5B9 ^ (64'(seed) << 8) ^ 64'd2;
    random_state[RANDOM_SINK] = 64'h94D0_49BB_1331_11EB ^ (64'(seed) << 8) ^ 64'd3;
    random_state[RANDOM_TEST] = 64'hD6E8_FEB8_6659_FD93 ^ (64'(seed) << 8) ^ 64'd4;
    build_keccak_tables();
    $display("[0] test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    wait_reset_done();
    @(negedge clk);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "stalls": run_stalls();
      "axi_slow": run_axi_slow();
      "axi_error": run_axi_error();
      "illegal": run_illegal();
      "config_active": run_config_active();
      "reset": run_reset();
      "vectors": run_vectors();
      "table": run_table();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
