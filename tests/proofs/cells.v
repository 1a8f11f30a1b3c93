// ----------------------------------------------------------------------
// cells.v                 clock-gate cell models for the proofs
// ----------------------------------------------------------------------

// The kit's models use primitives and timing checks that the proof tools
// do not read. These keep only the function: a latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
