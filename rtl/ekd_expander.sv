// SHAKE128 mask expander

module ekd_expander #(
  parameter int LANE = 0,
  // lane count, not needed once LANE is known
  // verilator lint_off UNUSEDPARAM
  parameter int NUM_EXPANDERS = 2
  // verilator lint_on UNUSEDPARAM
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              freeze,
  input  logic              scan_en,
  input  logic [1:0]        slot_valid,
  input  logic [1:0][255:0] slot_seed,
  input  logic [1:0][7:0]   slot_digit,
  input  logic [1:0][5:0]   slot_level,
  input  logic [5:0]        ordinary_limbs,
  input  logic [5:0]        special_limbs,
  output logic [5:0]        limb_index,
  output logic              limb_start,
  output logic              candidate_valid,
  output logic [63:0]       candidate_data,
  input  logic              candidate_take,
  input  logic              limb_done
);

  localparam int RATE_WORDS = 21;

  logic              slot;
  logic              slot_filled;
  logic              active;
  logic [4:0]        round;
  logic              complete;
  logic [4:0]        word_index;
  logic [24:0][63:0] state;
  logic [24:0][63:0] state_next;
  logic [1599:0]     round_out;
  logic [24:0][63:0] block;
  logic [RATE_WORDS-1:0][63:0] buffer;

  // limb walk
  logic       start_slot;
  logic       limb_finished;
  logic       final_limb;
  logic [5:0] following_limb;
  logic       begin_limb;
  logic       load_hold;
  logic       step_round;
  logic       copy_rate;
  logic       take_word;
  logic [5:0] begin_index;

  // decode the next step
  assign start_slot = !active && slot_filled;
  assign limb_finished = active && limb_done && !limb_start;
  assign begin_limb = start_slot || (limb_finished && !final_limb);
  assign step_round = active && !limb_start && !limb_finished && (!complete || !candidate_valid);
  assign copy_rate = step_round && complete;
  assign take_word = candidate_valid && candidate_take;

  assign begin_index = active ? following_limb : 6'd0;

  // Look up the walk a cycle ahead, so the broadcast level ends at a flop.
  // A new limb_index is never used before the limb_start cycle has passed, so the lag is free.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_limb <= 1'b0;
      following_limb <= 6'd0;
    end else if (!freeze) begin
      final_limb <= ekd_pkg::last_limb(limb_index, slot_level[slot], ordinary_limbs, special_limbs);
      following_limb <= ekd_pkg::next_limb(limb_index, slot_level[slot], ordinary_limbs);
    end
  end

  // absorbed block: message, SHAKE padding 0x1F and the final bit of the rate
  logic [255:0] seed;
  logic [7:0]   digit;

  assign seed = slot_seed[slot];
  assign digit = slot_digit[slot];

  assign block[3:0] = seed;
  assign block[4] = {32'h0, 8'h1F, 8'(LANE), 2'b00, limb_index, digit};
  assign block[19:5] = '0;
  assign block[20] = 64'h8000_0000_0000_0000;
  assign block[24:21] = '0;

  // permutation
  ekd_keccak_round u_round (
    .state_in (state),
    .round    (round),
    .state_out(round_out)
  );

  // Load the block at the end of the limb_start cycle.
  // The select has its own inverted copy of limb_start, because it fans out to all 1,600 state bits.
  assign state_next = load_hold ? round_out : block;

  // gate the state a lane at a time
  for (genvar i = 0; i < 25; i++) begin : g_state
    logic        lane_clk;
    logic [63:0] lane;

    ekd_clock_gate u_gate (
      .clk        (clk),
      .enable     (!freeze && (limb_start || step_round)),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk)
      lane <= state_next[i];

    assign state[i] = lane;
  end

  // squeeze buffer, loaded whole at the end of a permutation
  for (genvar i = 0; i < RATE_WORDS; i++) begin : g_buffer
    logic        word_clk;
    logic [63:0] word;

    ekd_clock_gate u_gate (
      .clk        (clk),
      .enable     (!freeze && copy_rate),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= state[i];

    assign buffer[i] = word;
  end

  assign candidate_data = buffer[word_index];

  // slot and limb position
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
      active <= 1'b0;
    end else if (!freeze) begin
      if (start_slot)
        active <= 1'b1;
      if (limb_finished && final_limb) begin
        active <= 1'b0;
        slot <= !slot;
      end
    end
  end

  // Register the slot's valid bit so that the broadcast net ends at a flop, not at the load select.
  // It is cleared as the slot pointer moves, because the stored bit belongs to the old slot.
  always_ff @(posedge clk) begin
    if (rst)
      slot_filled <= 1'b0;
    else if (!freeze)
      slot_filled <= slot_valid[slot] && !(limb_finished && final_limb);
  end

  always_ff @(posedge clk) begin
    if (rst)
      limb_index <= 6'd0;
    else if (!freeze && begin_limb)
      limb_index <= begin_index;
  end

  always_ff @(posedge clk) begin
    if (rst)
      limb_start <= 1'b0;
    else if (!freeze)
      limb_start <= begin_limb;
  end

  // Keep the copy inverted, so that synthesis cannot merge it back into limb_start.
  always_ff @(posedge clk) begin
    if (rst)
      load_hold <= 1'b1;
    else if (!freeze)
      load_hold <= !begin_limb;
  end

  // count rounds, with complete set after round 23
  always_ff @(posedge clk) begin
    if (rst) begin
      round <= 5'd0;
      complete <= 1'b0;
    end else if (!freeze) begin
      if (limb_start) begin
        round <= 5'd0;
        complete <= 1'b0;
      end else if (step_round) begin
        round <= (round == 5'd23) ? 5'd0 : round + 5'd1;
        complete <= round == 5'd23;
      end
    end
  end

  // squeeze buffer read pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      word_index <= 5'd0;
    end else if (!freeze) begin
      if (limb_finished) begin
        candidate_valid <= 1'b0;
      end else if (copy_rate) begin
        candidate_valid <= 1'b1;
        word_index <= 5'd0;
      end else if (take_word) begin
        candidate_valid <= word_index != 5'(RATE_WORDS - 1);
        word_index <= word_index + 5'd1;
      end
    end
  end

endmodule
