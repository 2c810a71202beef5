// Modulus table

module ekd_modulus_table #(
  parameter int READ_PORTS = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        table_load,
  input  logic [47:0][31:0]           table_moduli,
  input  logic [READ_PORTS-1:0][5:0]  read_index,
  output logic [READ_PORTS-1:0][31:0] read_modulus
);

  localparam int ENTRIES = ekd_pkg::TABLE_ENTRIES;

  logic [ENTRIES-1:0][31:0] entries;
  logic [63:0][31:0]        padded;

  // load every entry at once
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry;

    ekd_clock_gate u_gate (
      .clk        (clk),
      .enable     (table_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= table_moduli[i];

    assign entries[i] = entry;
  end

  // pad with zeros for the indexes 48 to 63, which never occur
  assign padded = {{(64 - ENTRIES){32'h0}}, entries};

  // read one entry for each sampler
  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    assign read_modulus[port] = padded[read_index[port]];
  end

endmodule
