// Simulation model of DELAYF in USER_DEFINED mode: transport delay of 25 ps per tap (taps 0..127), LOADN, MOVE and DIRECTION, CFLAG; leaves out the fixed path delay, the other DEL_MODE settings, process variation and glitches while a tap changes.
`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output reg CFLAG
);

  localparam real TAP_NS = 0.025;

  integer tap;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF model: DEL_MODE %s is not modelled", DEL_MODE);
    tap   = DEL_VALUE;
    CFLAG = 1'b0;
    Z     = 1'b0;
  end

  // Tap control
  // DIRECTION low moves towards a longer delay; the tap changes on the falling edge of MOVE.
  always @(negedge LOADN) begin
    tap   = DEL_VALUE;
    CFLAG = 1'b0;
  end

  always @(negedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION) begin
        if (tap < 127) tap = tap + 1;
        CFLAG = (tap == 127);
      end else begin
        if (tap > 0) tap = tap - 1;
        CFLAG = (tap == 0);
      end
    end
  end

  // Transport delay line
  // Every input change is queued with its due time, so pulses shorter than the delay survive; a due time is never earlier than the one before it.
  realtime due[$];
  logic    value[$];
  event    queued;

  always @(A) begin
    realtime when;
    when = $realtime + tap * TAP_NS;
    if (due.size() != 0 && when < due[due.size() - 1])
      when = due[due.size() - 1];
    due.push_back(when);
    value.push_back(A);
    -> queued;
  end

  initial forever begin
    if (due.size() == 0) @(queued);
    else begin
      if (due[0] > $realtime) #(due[0] - $realtime);
      Z = value[0];
      void'(due.pop_front());
      void'(value.pop_front());
    end
  end

endmodule
