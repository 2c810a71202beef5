// Tile reader

module ekd_reader (
  input  logic             clk,
  input  logic             rst,
  input  logic             freeze,
  input  logic [1:0]       slot_valid,
  input  logic [1:0][5:0]  slot_level,
  input  logic [5:0]       ordinary_limbs,
  input  logic [5:0]       special_limbs,
  input  logic [1:0]       b_full,
  input  logic [1:0]       mask_full,
  input  logic [1:0]       b_error,
  output logic             read_enable,
  output logic             read_bank,
  output logic [4:0]       read_row,
  output logic [4:0]       read_column,
  output logic             bank_release,
  output logic             release_bank,
  output logic             credit_return,
  output logic             slot_release,
  input  logic [7:0][63:0] sram_read_data,
  output logic             beat_valid,
  output logic [127:0]     beat_data,
  output logic [7:0]       beat_tag
);

  // read position

  logic [8:0] position;
  logic [5:0] tile;
  logic [5:0] limb;
  logic       slot_pointer;
  logic       limb_last;
  logic [5:0] limb_next;
  logic       tile_end;
  logic       limb_end;

  assign read_bank = tile[0];
  assign read_column = position[8:4];
  assign read_row = {position[3:0], 1'b0};
  assign tile_end = position == 9'd511;
  assign limb_end = tile_end && tile == 6'(ekd_pkg::TILES_PER_LIMB - 1);

  // start a ready tile at once, even right after the last read of the previous one
  assign read_enable = !freeze && b_full[read_bank] && mask_full[read_bank];

  // step row pairs within each column
  always_ff @(posedge clk)
    if (rst) begin
      position <= '0;
      tile <= '0;
    end else if (read_enable) begin
      position <= position + 9'd1;
      if (tile_end)
        tile <= tile + 6'd1;
    end

  // step the limb walk after the last tile of a limb
  always_ff @(posedge clk)
    if (rst) begin
      limb <= '0;
      slot_pointer <= 1'b0;
    end else if (read_enable && limb_end) begin
      limb <= limb_last ? 6'd0 : limb_next;
      slot_pointer <= slot_pointer ^ limb_last;
    end

  // Recompute the limb walk every cycle, so a descriptor that lands after the
  // slot switch is still seen. The limb changes at most once in 32,768 reads.
  always_ff @(posedge clk) begin
    limb_last <= ekd_pkg::last_limb(limb, slot_level[slot_pointer], ordinary_limbs, special_limbs);
    limb_next <= ekd_pkg::next_limb(limb, slot_level[slot_pointer], ordinary_limbs);
  end

  // track beside the port registers

  logic       valid_port;
  logic       bank_port;
  logic       half_port;
  logic       parity_port;
  logic       tile_last_port;
  logic       slot_last_port;
  logic       error_port;
  logic [5:0] limb_port;

  always_ff @(posedge clk)
    if (rst)
      valid_port <= 1'b0;
    else if (!freeze)
      valid_port <= read_enable;

  always_ff @(posedge clk)
    if (read_enable) begin
      bank_port <= read_bank;
      half_port <= read_column[1];
      parity_port <= read_column[0];
      tile_last_port <= tile_end;
      slot_last_port <= limb_end && limb_last;
      error_port <= b_error[read_bank];
      limb_port <= limb;
    end

  // track beside the SRAM outputs

  logic       valid_sram;
  logic       bank_sram;
  logic       half_sram;
  logic       parity_sram;
  logic       tile_last_sram;
  logic       slot_last_sram;
  logic       error_sram;
  logic [5:0] limb_sram;

  always_ff @(posedge clk)
    if (rst)
      valid_sram <= 1'b0;
    else if (!freeze)
      valid_sram <= valid_port;

  always_ff @(posedge clk)
    if (!freeze && valid_port) begin
      bank_sram <= bank_port;
      half_sram <= half_port;
      parity_sram <= parity_port;
      tile_last_sram <= tile_last_port;
      slot_last_sram <= slot_last_port;
      error_sram <= error_port;
      limb_sram <= limb_port;
    end

  // select rows r and r+1 of column c

  logic [63:0] b_row;
  logic [63:0] b_next_row;
  logic [63:0] mask_row;
  logic [63:0] mask_next_row;

  assign b_row = sram_read_data[{1'b0, bank_sram, half_sram}];
  assign b_next_row = sram_read_data[{1'b0, bank_sram, !half_sram}];
  assign mask_row = sram_read_data[{1'b1, bank_sram, half_sram}];
  assign mask_next_row = sram_read_data[{1'b1, bank_sram, !half_sram}];

  assign beat_valid = valid_sram;
  assign beat_data[31:0] = b_row[32*parity_sram +: 32];
  assign beat_data[63:32] = b_next_row[32*parity_sram +: 32];
  assign beat_data[95:64] = mask_row[32*parity_sram +: 32];
  assign beat_data[127:96] = mask_next_row[32*parity_sram +: 32];
  assign beat_tag = {error_sram, tile_last_sram, limb_sram};

  // free the bank as its last word leaves the SRAM outputs
  assign bank_release = valid_sram && tile_last_sram && !freeze;
  assign release_bank = bank_sram;
  assign credit_return = bank_release;
  assign slot_release = bank_release && slot_last_sram;

  read_held_slot: assert property (@(posedge clk) disable iff (rst) !read_enable || slot_valid[slot_pointer]);

endmodule
