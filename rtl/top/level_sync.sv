// Two-flop synchronizer for a single level.
module level_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic level,
  output logic synced
);

  (* async_reg = "true" *) logic [1:0] stages;

  initial stages = {2{RESET_VALUE}};

  always_ff @(posedge clk or posedge reset)
    if (reset) stages <= {2{RESET_VALUE}};
    else       stages <= {stages[0], level};

  assign synced = stages[1];

endmodule
