// Arbon-EKD shared definitions

package ekd_pkg;

  localparam int TABLE_ENTRIES = 48;
  localparam logic [31:0] MIN_MODULUS = 32'hDEDC66D7;
  localparam int LIMB_COEFFICIENTS = 65536;
  localparam int TILES_PER_LIMB = 64;
  localparam int BEATS_PER_TILE = 256;
  localparam int BURST_BEATS = 16;

  localparam logic [7:0] OPCODE_CONFIG = 8'h01;
  localparam logic [7:0] OPCODE_DESCRIPTOR = 8'h02;

  // limb walk: 0 to L, then Q to Q+P-1
  function automatic logic last_limb(input logic [5:0] limb, input logic [5:0] level,
                                     input logic [5:0] ordinary, input logic [5:0] special);
    if (special == 6'd0)
      return limb == level;
    return limb == ordinary + special - 6'd1;
  endfunction

  function automatic logic [5:0] next_limb(input logic [5:0] limb, input logic [5:0] level,
                                           input logic [5:0] ordinary);
    if (limb == level)
      return ordinary;
    return limb + 6'd1;
  endfunction

  // lane quota: coefficients k < 65536 with k mod lanes = lane
  function automatic logic [16:0] lane_quota(input int lane, input int lanes);
    return 17'((LIMB_COEFFICIENTS - lane + lanes - 1) / lanes);
  endfunction

endpackage
