// Scan flop and clock gate models

// The kit's table models update QN in the same time step as their clock, so
// a flop whose clock leaves the tree a buffer earlier than its neighbour's
// passes a bit straight through. These models update by nonblocking
// assignment, after every clock in the tree has settled.

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
