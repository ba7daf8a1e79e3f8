// Bundled data with a toggle, destination side
// Constraint: the selected buffer must stay stable 4 destination cycles after the toggle
// changes; valid comes 2 or 3 cycles after the change and data_out must be registered by the
// user in that cycle.
module cdc_toggle_rx #(
  parameter int WIDTH   = 8,
  parameter int BUFFERS = 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          toggle,
  input  logic [BUFFERS-1:0][WIDTH-1:0] data_in,
  output logic                          valid,
  output logic [WIDTH-1:0]              data_out
);

  logic toggle_sync;
  logic toggle_seen;

  initial toggle_seen = 1'b0;

  cdc_sync toggle_sync_stage (
    .clk     (clk),
    .data_in (toggle),
    .data_out(toggle_sync)
  );

  // The edge detector follows the toggle through reset, so no edge is invented at release.
  always_ff @(posedge clk)
    toggle_seen <= toggle_sync;

  assign valid = (toggle_sync ^ toggle_seen) & ~rst;

  if (BUFFERS == 1) begin : g_single
    assign data_out = data_in[0];
  end else begin : g_pingpong
    assign data_out = data_in[toggle_sync];
  end

endmodule
