// Tile buffer SRAM

module ekd_sram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  // clock only an access that is not frozen
  ekd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  // keep the macro idle during scan shift
  fakeram_256x64 u_ram (
    .clk(sram_clk),
    .ce_in(chip_enable && !scan_en),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
