// Output stage

module ekd_out #(
  parameter int FREEZE_COPIES = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_n,
  input  logic                     beat_valid,
  input  logic [127:0]             beat_data,
  input  logic [7:0]               beat_tag,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [127:0]             out_data,
  output logic [7:0]               out_tag,
  output logic [FREEZE_COPIES-1:0] freeze
);

  logic         stall;
  logic         incoming;
  logic         out_open;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [7:0]   skid_tag;

  // Keep each stall copy as its own register, so synthesis does not merge
  // them and each copy drives only its own unit's enables within the cycle.
  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      stall <= 1'b0;
    else
      stall <= out_valid && !out_ready;

  for (genvar copy = 0; copy < FREEZE_COPIES; copy++) begin : g_freeze
    (* keep *)
    always_ff @(posedge clk)
      if (rst)
        freeze[copy] <= 1'b0;
      else
        freeze[copy] <= out_valid && !out_ready;
  end

  assign incoming = beat_valid && !stall;
  assign out_open = !out_valid || out_ready;

  // output register, refilled from the skid first
  always_ff @(posedge clk)
    if (!rst_n || rst)
      out_valid <= 1'b0;
    else if (out_open)
      out_valid <= skid_valid || incoming;

  always_ff @(posedge clk)
    if (out_open && (skid_valid || incoming)) begin
      out_data <= skid_valid ? skid_data : beat_data;
      out_tag <= skid_valid ? skid_tag : beat_tag;
    end

  // skid register takes the beat already moving
  always_ff @(posedge clk)
    if (rst)
      skid_valid <= 1'b0;
    else if (out_open)
      skid_valid <= 1'b0;
    else if (incoming)
      skid_valid <= 1'b1;

  always_ff @(posedge clk)
    if (!out_open && incoming) begin
      skid_data <= beat_data;
      skid_tag <= beat_tag;
    end

  skid_no_overflow: assert property (@(posedge clk) disable iff (rst) !(skid_valid && !out_open && incoming));
  no_beat_when_full: assert property (@(posedge clk) disable iff (rst) !(out_valid && skid_valid && incoming));

endmodule
