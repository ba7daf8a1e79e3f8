// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic async_reset,
  output logic reset
);

  (* async_reg = "true" *) logic [1:0] stages;

  initial stages = 2'b11;

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset) stages <= 2'b11;
    else             stages <= {stages[0], 1'b0};

  assign reset = stages[1];

endmodule
