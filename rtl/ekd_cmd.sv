// Command decoder

module ekd_cmd
  import ekd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [63:0]         cmd_data,
  output logic                status_error,

  output logic [1:0]          slot_valid,
  output logic [1:0][39:0]    slot_base,
  output logic [1:0][5:0]     slot_level,
  output logic [1:0][7:0]     slot_digit,
  output logic [1:0][255:0]   slot_seed,
  input  logic                slot_release,

  output logic [5:0]          ordinary_limbs,
  output logic [5:0]          special_limbs,
  output logic                table_load,
  output logic [47:0][31:0]   table_moduli
);

  localparam logic [4:0] CONFIG_LAST_BEAT = 5'd24;
  localparam logic [4:0] DESCRIPTOR_LAST_BEAT = 5'd4;

  // Port registers

  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic        port_taken;

  always_ff @(posedge clk) begin
    port_valid <= cmd_valid;
    port_ready <= cmd_ready;
  end

  always_ff @(posedge clk) begin
    if (cmd_ready)
      port_data <= cmd_data;
  end

  assign port_taken = port_valid & port_ready;

  // Input queue

  logic [1:0]       queue_count;
  logic             head_valid;
  logic [63:0]      head;
  logic             advance;

  ekd_queue #(
    .WIDTH(64)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .push(port_taken),
    .push_data(port_data),
    .pop(advance),
    .count(queue_count),
    .head(head)
  );

  assign head_valid = queue_count != 2'd0;

  // Parser state

  logic       in_config;
  logic       in_descriptor;
  logic [4:0] beat_index;
  logic       refused;
  logic       pending;
  logic       configured;
  logic       write_pointer;
  logic       release_pointer;

  // Head beat decode

  logic [7:0]  opcode;
  logic        idle;
  logic        opcode_config;
  logic        opcode_descriptor;
  logic [5:0]  header_ordinary;
  logic [5:0]  header_special;
  logic [6:0]  header_limbs;
  logic [39:0] header_base;
  logic [5:0]  header_level;
  logic [7:0]  header_digit;
  logic        descriptor_legal;
  logic        first_waits;

  assign opcode = head[63:56];
  assign idle = !in_config && !in_descriptor;
  assign opcode_config = opcode == OPCODE_CONFIG;
  assign opcode_descriptor = opcode == OPCODE_DESCRIPTOR;
  assign header_ordinary = head[5:0];
  assign header_special = head[13:8];
  assign header_limbs = {1'b0, header_ordinary} + {1'b0, header_special};
  assign header_base = head[39:0];
  assign header_level = head[45:40];
  assign header_digit = head[55:48];
  assign descriptor_legal = configured && header_level < ordinary_limbs && header_base[11:0] == 12'd0;

  // Hold a descriptor header until its slot is free
  assign first_waits = idle && opcode_descriptor && slot_valid[write_pointer];
  assign advance = head_valid && !first_waits;

  // Modulus checks of one configuration beat

  logic [6:0] config_limit;
  logic [5:0] staging_ordinary;
  logic [5:0] staging_special;
  logic [5:0] entry_low;
  logic [5:0] entry_high;
  logic       low_bad;
  logic       high_bad;
  logic       config_refused;

  assign entry_low = {beat_index - 5'd1, 1'b0};
  assign entry_high = {beat_index - 5'd1, 1'b1};
  assign low_bad = head[31:0] < MIN_MODULUS && {1'b0, entry_low} < config_limit;
  assign high_bad = head[63:32] < MIN_MODULUS && {1'b0, entry_high} < config_limit;
  assign config_refused = refused || low_bad || high_bad;

  // Packet events

  logic config_end;
  logic descriptor_end;
  logic unknown_packet;
  logic slot_fill;
  logic refusal;
  logic apply;

  assign config_end = advance && in_config && beat_index == CONFIG_LAST_BEAT;
  assign descriptor_end = advance && in_descriptor && beat_index == DESCRIPTOR_LAST_BEAT;
  assign unknown_packet = advance && idle && !opcode_config && !opcode_descriptor;
  assign slot_fill = descriptor_end && !refused;
  assign refusal = unknown_packet || (descriptor_end && refused) || (config_end && config_refused);
  assign apply = pending && slot_valid == 2'b00;

  // Step the parser

  always_ff @(posedge clk) begin
    if (rst) begin
      in_config <= 1'b0;
      in_descriptor <= 1'b0;
      beat_index <= 5'd0;
      refused <= 1'b0;
    end else if (advance) begin
      if (idle) begin
        in_config <= opcode_config;
        in_descriptor <= opcode_descriptor;
        beat_index <= (opcode_config || opcode_descriptor) ? 5'd1 : 5'd0;
        refused <= opcode_config ? header_limbs > 7'(TABLE_ENTRIES) : !descriptor_legal;
      end else if (config_end) begin
        in_config <= 1'b0;
        beat_index <= 5'd0;
      end else if (descriptor_end) begin
        in_descriptor <= 1'b0;
        beat_index <= 5'd0;
      end else begin
        beat_index <= beat_index + 5'd1;
        refused <= in_config ? config_refused : refused;
      end
    end
  end

  // Latch the configuration header

  always_ff @(posedge clk) begin
    if (advance && idle && opcode_config) begin
      config_limit <= header_limbs;
      staging_ordinary <= header_ordinary;
      staging_special <= header_special;
    end
  end

  // Stage the modulus table

  logic [23:0] staging_enable;
  logic [23:0] staging_clock;

  for (genvar pair = 0; pair < 24; pair++) begin : g_staging
    assign staging_enable[pair] = advance && in_config && beat_index == 5'(pair + 1);

    ekd_clock_gate u_gate (
      .clk(clk),
      .enable(staging_enable[pair]),
      .test_enable(scan_en),
      .gated_clk(staging_clock[pair])
    );

    logic [63:0] moduli;

    always_ff @(posedge staging_clock[pair]) begin
      moduli <= head;
    end

    assign table_moduli[2 * pair] = moduli[31:0];
    assign table_moduli[2 * pair + 1] = moduli[63:32];
  end

  // Apply a pending configuration once no descriptor is held

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      configured <= 1'b0;
      table_load <= 1'b0;
    end else begin
      if (config_end && !config_refused)
        pending <= 1'b1;
      else if (apply)
        pending <= 1'b0;
      if (apply)
        configured <= 1'b1;
      table_load <= apply;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      ordinary_limbs <= staging_ordinary;
      special_limbs <= staging_special;
    end
  end

  // Fill descriptor slots

  logic header_write;
  logic seed_write;

  assign header_write = advance && idle && opcode_descriptor && descriptor_legal;
  assign seed_write = advance && in_descriptor && !refused;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (header_write && write_pointer == 1'(slot)) begin
        slot_base[slot] <= header_base;
        slot_level[slot] <= header_level;
        slot_digit[slot] <= header_digit;
      end
    end

    for (genvar word = 0; word < 4; word++) begin : g_seed
      always_ff @(posedge clk) begin
        if (seed_write && write_pointer == 1'(slot) && beat_index == 5'(word + 1))
          slot_seed[slot][64 * word +: 64] <= head;
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        slot_valid[slot] <= 1'b0;
      else if (slot_fill && write_pointer == 1'(slot))
        slot_valid[slot] <= 1'b1;
      else if (slot_release && release_pointer == 1'(slot))
        slot_valid[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      release_pointer <= 1'b0;
    end else begin
      if (slot_fill)
        write_pointer <= ~write_pointer;
      if (slot_release)
        release_pointer <= ~release_pointer;
    end
  end

  // Flag refusals

  always_ff @(posedge clk) begin
    if (!rst_n || rst)
      status_error <= 1'b0;
    else if (refusal)
      status_error <= 1'b1;
  end

  // Compute ready from registered state
  // Beats in flight count the port register and a beat that may be taken
  // at this edge. Inside a configuration, no beat past its last may be
  // taken, so nothing enters while the configuration waits to be applied.

  logic [2:0] in_flight;
  logic [5:0] config_reach;
  logic       room;
  logic       config_full;

  assign in_flight = {1'b0, queue_count} + 3'(port_taken) + 3'(cmd_ready);
  assign config_reach = {1'b0, beat_index} + {3'b0, in_flight};
  assign room = in_flight < 3'd2;
  assign config_full = in_config && config_reach > {1'b0, CONFIG_LAST_BEAT};

  always_ff @(posedge clk) begin
    if (!rst_n || rst)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= room && !config_full && !pending;
  end

endmodule
