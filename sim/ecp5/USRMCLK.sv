// Simulation model of USRMCLK: the configuration clock pin is not a port of the design, so the model only exposes the driven level as an internal signal; leaves out the pin and its tristate timing.
`timescale 1ns / 1ps

module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  wire pin = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
