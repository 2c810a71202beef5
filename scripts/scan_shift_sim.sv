// Scan shift testbench

module scan_shift_sim;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic [7:0]   out_tag;
  logic         status_error;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  arbon_ekd dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // SRAM clock edges seen during the shift, and those with the SRAM enabled
  int sram_edges = 0;
  int sram_enables = 0;

  int longest;
  int cycles;
  logic [31:0] state;
  logic expected;
  logic pattern [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length[chain] > longest)
        longest = chain_length[chain];

    // Fill every chain with its own pattern and then unload it whole
    cycles = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan_shift_sim: shifting %0d cycles at %0d ns with scan_en high, longest chain %0d",
             cycles, PERIOD_NS, longest);

    // Check each output against the bit shifted in one chain length earlier.
    // Every flop hop goes through QN, so a chain of odd length inverts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = pattern[chain][cycle - chain_length[chain]] ^ chain_length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_shift_sim: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0)
        $display("scan_shift_sim: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_sim: chain %0d, length %0d, %s, %0d bits checked, %0d mismatches",
               chain, chain_length[chain], chain_length[chain][0] ? "inverting" : "not inverting",
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0)
        failures++;
    end
    $display("scan_shift_sim: %0d SRAM clock edges, %0d with the SRAM enabled", sram_edges, sram_enables);
    if (sram_edges == 0 || sram_enables != 0)
      failures++;
    if (failures != 0)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

// Count SRAM accesses during the shift
module scan_shift_sram_check (
  input logic clk,
  input logic ce_in
);

  always @(posedge clk) begin
    scan_shift_sim.sram_edges++;
    if (ce_in)
      scan_shift_sim.sram_enables++;
  end

endmodule

bind fakeram_256x64 scan_shift_sram_check sram_check (.clk(clk), .ce_in(ce_in));
