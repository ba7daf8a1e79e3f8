// Simulation model of ODDRX1F: D0 is sent while SCLK is high and D1 while it is low, both taken at the SCLK rising edge; leaves out GSR and output delay.
`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg first  = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) {first, second} <= 2'b00;
    else     {first, second} <= {D0, D1};

  assign Q = SCLK ? first : second;

endmodule
