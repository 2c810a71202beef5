// Tile buffer writers

module ekd_writer #(
  parameter int NUM_EXPANDERS = 2
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                freeze,
  input  logic                                scan_en,
  input  logic                                beat_valid,
  input  logic [127:0]                        beat_data,
  input  logic                                beat_error,
  input  logic [NUM_EXPANDERS-1:0][4:0]       fifo_count,
  input  logic [NUM_EXPANDERS-1:0][1:0][31:0] fifo_head,
  output logic [NUM_EXPANDERS-1:0][1:0]       pop_count,
  input  logic                                read_enable,
  input  logic                                read_bank,
  input  logic [4:0]                          read_row,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]                          read_column,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                bank_release,
  input  logic                                release_bank,
  output logic [1:0]                          b_full,
  output logic [1:0]                          mask_full,
  output logic [1:0]                          b_error,
  output logic [7:0]                          sram_clock_enable,
  output logic [7:0]                          sram_chip_enable,
  output logic [7:0]                          sram_write_enable,
  output logic [7:0][7:0]                     sram_address,
  output logic [7:0][63:0]                    sram_write_data
);

  localparam int LANE_BITS = NUM_EXPANDERS > 2 ? 2 : 1;
  localparam int LANE_STEP = 4 % NUM_EXPANDERS;

  // b writer

  logic [8:0] b_count;
  logic       b_bank;
  logic       b_last;

  assign b_bank = b_count[8];
  assign b_last = b_count[7:0] == 8'(ekd_pkg::BEATS_PER_TILE - 1);

  // count beats, bank in the top bit
  always_ff @(posedge clk)
    if (rst)
      b_count <= '0;
    else if (beat_valid)
      b_count <= b_count + 9'd1;

  // merge error responses over the tile
  always_ff @(posedge clk)
    if (beat_valid)
      b_error[b_bank] <= beat_error | (b_error[b_bank] & (b_count[7:0] != 8'd0));

  // set full as the last word loads, clear on release
  always_ff @(posedge clk)
    if (rst)
      b_full <= '0;
    else
      for (int bank = 0; bank < 2; bank++)
        if (beat_valid && b_last && b_bank == 1'(bank))
          b_full[bank] <= 1'b1;
        else if (bank_release && release_bank == 1'(bank))
          b_full[bank] <= 1'b0;

  // mask writer

  logic [13:0]                      mask_group;
  logic                             mask_bank;
  logic                             mask_last;
  logic [LANE_BITS-1:0]             lane_base;
  logic [NUM_EXPANDERS-1:0][3:0]    lane_hit;
  logic [NUM_EXPANDERS-1:0][1:0]    lane_need;
  logic [NUM_EXPANDERS-1:0]         lane_ready;
  logic [3:0][31:0]                 mask_coefficient;
  logic                             lanes_ready;
  logic                             mask_write;

  assign mask_bank = mask_group[8];
  assign mask_last = mask_group[7:0] == 8'(ekd_pkg::BEATS_PER_TILE - 1);

  // Coefficient k+j comes from lane (k+j) mod NUM_EXPANDERS, as entry j / NUM_EXPANDERS
  // of that lane's FIFO head, since a lane recurs only every NUM_EXPANDERS places.
  for (genvar lane = 0; lane < NUM_EXPANDERS; lane++) begin : g_lane
    for (genvar j = 0; j < 4; j++) begin : g_hit
      assign lane_hit[lane][j] = (int'(lane_base) + j) % NUM_EXPANDERS == lane;
    end

    assign lane_need[lane] = 2'(lane_hit[lane][0]) + 2'(lane_hit[lane][1]) + 2'(lane_hit[lane][2]) + 2'(lane_hit[lane][3]);
    assign lane_ready[lane] = fifo_count[lane] >= 5'(lane_need[lane]);
    assign pop_count[lane] = mask_write ? lane_need[lane] : 2'd0;
  end

  // merge the lanes' picks
  for (genvar j = 0; j < 4; j++) begin : g_pick
    logic [NUM_EXPANDERS:0][31:0] merge;

    assign merge[0] = '0;

    for (genvar lane = 0; lane < NUM_EXPANDERS; lane++) begin : g_merge
      assign merge[lane + 1] = merge[lane] | (lane_hit[lane][j] ? fifo_head[lane][j / NUM_EXPANDERS] : 32'd0);
    end

    assign mask_coefficient[j] = merge[NUM_EXPANDERS];
  end

  assign lanes_ready = &lane_ready;
  assign mask_write = !freeze && !mask_full[mask_bank] && lanes_ready;

  // count groups of four within the limb
  always_ff @(posedge clk)
    if (rst)
      mask_group <= '0;
    else if (mask_write)
      mask_group <= mask_group + 14'd1;

  // restart the rotation at each limb
  always_ff @(posedge clk)
    if (rst)
      lane_base <= '0;
    else if (mask_write)
      lane_base <= mask_group == 14'h3FFF ? '0 : LANE_BITS'((int'(lane_base) + LANE_STEP) % NUM_EXPANDERS);

  // set full as the last word loads, clear on release
  always_ff @(posedge clk)
    if (rst)
      mask_full <= '0;
    else
      for (int bank = 0; bank < 2; bank++)
        if (mask_write && mask_last && mask_bank == 1'(bank))
          mask_full[bank] <= 1'b1;
        else if (bank_release && release_bank == 1'(bank))
          mask_full[bank] <= 1'b0;

  // SRAM port registers, index group*4 + bank*2 + half

  for (genvar port = 0; port < 8; port++) begin : g_port
    localparam bit GROUP = port / 4 == 1;
    localparam bit BANK = port / 2 % 2 == 1;
    localparam bit HALF = port % 2 == 1;

    logic        write_access;
    logic        read_access;
    logic        hold;
    logic        row_half;
    logic [7:0]  write_address;
    logic [7:0]  read_address;
    logic [63:0] write_word;
    logic        load_clk;
    logic [7:0]  address;
    logic [63:0] data;

    // Select this port's writer. A frozen b port is held only while its bank
    // is full, because the reader may own it, and the bank being filled is
    // never full, so b beats always land.
    if (GROUP) begin : g_mask
      assign write_access = mask_write && mask_bank == BANK;
      assign write_address = mask_group[7:0];
      assign row_half = mask_group[3];
      assign write_word = row_half == HALF ? {mask_coefficient[1], mask_coefficient[0]} : {mask_coefficient[3], mask_coefficient[2]};
      assign hold = freeze;
    end else begin : g_b
      assign write_access = beat_valid && b_bank == BANK;
      assign write_address = b_count[7:0];
      assign row_half = b_count[3];
      assign write_word = row_half == HALF ? beat_data[63:0] : beat_data[127:64];
      assign hold = freeze && b_full[BANK];
    end

    // even row r in half p[0], row r+1 in the other
    assign read_access = read_enable && read_bank == BANK;
    assign read_address = {read_row[4:1], HALF ^ read_column[1], read_column[4:2]};

    // load an access, or idle
    always_ff @(posedge clk)
      if (rst) begin
        sram_chip_enable[port] <= 1'b0;
        sram_write_enable[port] <= 1'b0;
      end else if (!hold) begin
        sram_chip_enable[port] <= write_access || read_access;
        sram_write_enable[port] <= write_access;
      end

    assign sram_clock_enable[port] = sram_chip_enable[port] && !hold;

    // gate address and data on an access
    ekd_clock_gate u_load_gate (
      .clk(clk),
      .enable((write_access || read_access) && !hold),
      .test_enable(scan_en),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      address <= write_access ? write_address : read_address;
      data <= write_word;
    end

    assign sram_address[port] = address;
    assign sram_write_data[port] = data;

    port_exclusive: assert property (@(posedge clk) disable iff (rst) !(write_access && read_access));
  end

  // check credits and read order
  b_bank_free: assert property (@(posedge clk) disable iff (rst) !(beat_valid && b_full[b_bank]));
  read_even_row: assert property (@(posedge clk) disable iff (rst) !(read_enable && read_row[0]));
  read_full_bank: assert property (@(posedge clk) disable iff (rst) !read_enable || (b_full[read_bank] && mask_full[read_bank]));

endmodule
