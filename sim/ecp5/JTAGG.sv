// JTAGG: the user JTAG port, idle (no TAP is modelled; ER1/ER2 never selected)
`timescale 1ps/1ps
module JTAGG #(
  parameter ER1 = "ENABLED",
  parameter ER2 = "ENABLED"
) (
  input  TCK, TMS, TDI, JTDO2, JTDO1,
  output TDO, JTDI, JTCK, JRTI2, JRTI1, JSHIFT, JUPDATE, JRSTN, JCE2, JCE1
);
  assign TDO     = 1'b0;
  assign JTDI    = 1'b0;
  assign JTCK    = 1'b0;
  assign JRTI2   = 1'b0;
  assign JRTI1   = 1'b0;
  assign JSHIFT  = 1'b0;
  assign JUPDATE = 1'b0;
  assign JRSTN   = 1'b0;
  assign JCE2    = 1'b0;
  assign JCE1    = 1'b0;
endmodule
