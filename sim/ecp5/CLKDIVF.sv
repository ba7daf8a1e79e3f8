// Simulation model of CLKDIVF with DIV "2.0": CDIVX rises with every second CLKI rising edge; leaves out the 3.5 divide, ALIGNWD slips and insertion delay.
`timescale 1ns / 1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided = 1'b0;

  initial
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: only DIV \"2.0\" is modelled");

  always @(posedge CLKI or posedge RST)
    if (RST) divided <= 1'b0;
    else     divided <= !divided;

  assign CDIVX = divided;

endmodule
