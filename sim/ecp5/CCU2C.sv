// Simulation model of CCU2C, two LUT4s on the carry chain, with INJECT1 "NO" only (it stops on "YES"): each half's sum is its LUT4 output XOR the carry in, and its carry out is the carry in where the LUT4 output is 1 and INIT[{B, A}] where it is 0.
`timescale 1ns / 1ps

module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);

  initial
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO") begin
      $display("CCU2C: INJECT1 \"YES\" is not modelled");
      $finish;
    end

  wire lut0  = INIT0[{D0, C0, B0, A0}];
  wire lut1  = INIT1[{D1, C1, B1, A1}];
  wire carry = lut0 ? CIN : INIT0[{B0, A0}];

  assign S0   = lut0 ^ CIN;
  assign S1   = lut1 ^ carry;
  assign COUT = lut1 ? carry : INIT1[{B1, A1}];

endmodule
