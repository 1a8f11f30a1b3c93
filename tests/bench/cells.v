// ----------------------------------------------------------------------
// cells.v                 kit cells of the RTL, for make bench-extra
// ----------------------------------------------------------------------

// The RTL instantiates four kit cells by name: the clock gates of
// clock_gate and clock_div2 and the inverter and AO22 of clock_mux. These
// models keep only their function. A clock gate's latch is open while CLK
// is low and takes ENA or SE.

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable_latch;

  always_latch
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

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
