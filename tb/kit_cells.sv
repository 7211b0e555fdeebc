// Functions of the kit cells that the RTL instantiates, for simulations of the
// RTL outside sign-off

module INVx1_ASAP7_75t_R (
  input  wire A,
  output wire Y
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// The enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
