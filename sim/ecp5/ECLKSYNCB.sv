// Simulation model of ECLKSYNCB: passes ECLKI, with STOP taking effect while the clock is low; leaves out insertion delay.
`timescale 1ns / 1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped = 1'b0;

  always @(negedge ECLKI or negedge STOP)
    stopped <= STOP;

  assign ECLKO = ECLKI & !stopped;

endmodule
