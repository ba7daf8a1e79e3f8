// Bundled data with a toggle, source side
// Constraint: with BUFFERS = 1, sends at least 5 destination cycles apart; with BUFFERS = 2
// (ping-pong), sends at least 3 destination cycles apart. Data-to-toggle skew under one
// destination cycle.
module cdc_toggle_tx #(
  parameter int WIDTH   = 8,
  parameter int BUFFERS = 1
) (
  input  logic                           clk,
  input  logic                           send,
  input  logic [WIDTH-1:0]               data_in,
  output logic                           toggle,
  output logic [BUFFERS-1:0][WIDTH-1:0]  data_out
);

  // The toggle and the held data have no reset: a source reset must not look like a send.
  logic                          toggle_q;
  logic [BUFFERS-1:0][WIDTH-1:0] hold;

  initial begin
    toggle_q = 1'b0;
    hold     = '0;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      toggle_q <= ~toggle_q;
      if (BUFFERS == 1)
        hold[0] <= data_in;
      else
        hold[~toggle_q] <= data_in;
    end
  end

`ifndef SYNTHESIS
  // A send held for two cycles flips the toggle back, so the destination sees no event or two
  logic send_last;

  initial send_last = 1'b0;

  always_ff @(posedge clk) begin
    send_last <= send;
    if (send && send_last) $error("cdc_toggle_tx: send high in two consecutive cycles");
  end
`endif

  assign toggle   = toggle_q;
  assign data_out = hold;

endmodule
