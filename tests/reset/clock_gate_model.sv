// ASAP7 clock gate model for RTL simulation

// Models ICGx1_ASAP7_75t_R: the enable (ENA or SE) passes a latch that is
// open while CLK is low, and GCLK is CLK and the latched enable.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
