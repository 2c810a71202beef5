// Keccak-f[1600] round

module ekd_keccak_round (
  input  logic [1599:0] state_in,
  input  logic [4:0]    round,
  output logic [1599:0] state_out
);

  // rho offset of lane (x, y), walked as in FIPS 202, section 3.2.2
  function automatic int rotation(input int x, input int y);
    int column;
    int row;
    int previous;
    rotation = 0;
    column = 1;
    row = 0;
    for (int t = 0; t < 24; t++) begin
      if (column == x && row == y)
        rotation = ((t + 1) * (t + 2) / 2) % 64;
      previous = column;
      column = row;
      row = (2 * previous + 3 * row) % 5;
    end
  endfunction

  // round constants (FIPS 202, section 3.2.5), listed from round 31 down to round 0
  // Rounds 24 to 31 never occur and get zero.
  localparam logic [2047:0] ROUND_CONSTANT = {
    {8{64'h0}},
    64'h8000000080008008, 64'h0000000080000001, 64'h8000000000008080, 64'h8000000080008081,
    64'h800000008000000A, 64'h000000000000800A, 64'h8000000000000080, 64'h8000000000008002,
    64'h8000000000008003, 64'h8000000000008089, 64'h800000000000008B, 64'h000000008000808B,
    64'h000000008000000A, 64'h0000000080008009, 64'h0000000000000088, 64'h000000000000008A,
    64'h8000000000008009, 64'h8000000080008081, 64'h0000000080000001, 64'h000000000000808B,
    64'h8000000080008000, 64'h800000000000808A, 64'h0000000000008082, 64'h0000000000000001
  };

  logic [24:0][63:0] lanes;
  logic [4:0][63:0]  parity;
  logic [4:0][63:0]  effect;
  logic [24:0][63:0] mixed;
  logic [24:0][63:0] moved;
  logic [24:0][63:0] chi;

  assign lanes = state_in;

  // theta
  for (genvar x = 0; x < 5; x++) begin : g_parity
    assign parity[x] = lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20];
  end

  for (genvar x = 0; x < 5; x++) begin : g_effect
    assign effect[x] = parity[(x + 4) % 5] ^ {parity[(x + 1) % 5][62:0], parity[(x + 1) % 5][63]};
  end

  for (genvar i = 0; i < 25; i++) begin : g_theta
    assign mixed[i] = lanes[i] ^ effect[i % 5];
  end

  // rho and pi, moving lane (x, y) to (y, 2x + 3y)
  for (genvar x = 0; x < 5; x++) begin : g_move_x
    for (genvar y = 0; y < 5; y++) begin : g_move_y
      localparam int SOURCE = x + 5 * y;
      localparam int TARGET = y + 5 * ((2 * x + 3 * y) % 5);
      localparam int SHIFT = rotation(x, y);
      assign moved[TARGET] = (mixed[SOURCE] << SHIFT) | (mixed[SOURCE] >> ((64 - SHIFT) % 64));
    end
  end

  // chi
  for (genvar x = 0; x < 5; x++) begin : g_chi_x
    for (genvar y = 0; y < 5; y++) begin : g_chi_y
      assign chi[x + 5 * y] = moved[x + 5 * y] ^ (~moved[(x + 1) % 5 + 5 * y] & moved[(x + 2) % 5 + 5 * y]);
    end
  end

  // iota
  assign state_out[63:0] = chi[0] ^ ROUND_CONSTANT[64 * round +: 64];
  assign state_out[1599:64] = chi[24:1];

endmodule
