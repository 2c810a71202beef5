// Clock gate model for the decoder proof
// The proof compares enables, so a gate that ANDs the clock with its enables
// stands in for the kit's latch-based gate.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule
