// Four-state reset testbench

`timescale 1ns / 1ps

module reset_sim;

  localparam int PERIOD_NS = 1;
  localparam int CHECK_CYCLES = 64;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = 'x;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 1'bx;
  logic         out_valid;
  logic         out_ready = 1'bx;
  logic [127:0] out_data;
  logic [7:0]   out_tag;
  logic         status_error;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  arbon_ekd dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int reset_cycles;
  int failures = 0;
  logic [4:0] control;

  // Report one control output that is unknown or off its reset level
  task automatic check(input string name, input logic value, input logic expected, input string when);
    if ($isunknown(value)) begin
      $display("reset_sim: %s is %b %s", name, value, when);
      failures++;
    end else if (expected !== 1'bx && value !== expected) begin
      $display("reset_sim: %s is %b %s, expected %b", name, value, when, expected);
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    $display("reset_sim: every register starts unknown, data inputs unknown, rst_n low for %0d cycles",
             reset_cycles);

    // Hold reset for the given number of edges; with none, rst_n stays high
    rst_n = (reset_cycles == 0);
    for (int cycle = 0; cycle < reset_cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      check("cmd_ready", cmd_ready, 1'b0, $sformatf("in reset cycle %0d", cycle));
      check("axi_arvalid", axi_arvalid, 1'b0, $sformatf("in reset cycle %0d", cycle));
      check("axi_rready", axi_rready, 1'b0, $sformatf("in reset cycle %0d", cycle));
      check("out_valid", out_valid, 1'b0, $sformatf("in reset cycle %0d", cycle));
      check("status_error", status_error, 1'b0, $sformatf("in reset cycle %0d", cycle));
    end

    // Release reset with the inputs idle and check every cycle after it
    @(negedge clk);
    rst_n = 1'b1;
    out_ready = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      check("cmd_ready", cmd_ready, 1'bx, $sformatf("%0d cycles after reset", cycle + 1));
      check("axi_arvalid", axi_arvalid, 1'b0, $sformatf("%0d cycles after reset", cycle + 1));
      check("axi_rready", axi_rready, 1'bx, $sformatf("%0d cycles after reset", cycle + 1));
      check("out_valid", out_valid, 1'b0, $sformatf("%0d cycles after reset", cycle + 1));
      check("status_error", status_error, 1'b0, $sformatf("%0d cycles after reset", cycle + 1));
    end
    control = {cmd_ready, axi_arvalid, axi_rready, out_valid, status_error};
    $display("reset_sim: after %0d cycles cmd_ready, axi_arvalid, axi_rready, out_valid, status_error = %b",
             CHECK_CYCLES, control);
    if (cmd_ready !== 1'b1 || axi_rready !== 1'b1) begin
      $display("reset_sim: cmd_ready and axi_rready did not rise after reset");
      failures++;
    end

    if (failures == 0)
      $display("reset_sim: PASS");
    else
      $display("reset_sim: FAIL, %0d checks", failures);
    $finish;
  end

endmodule
