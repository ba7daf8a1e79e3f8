// Two-flop synchronizer for levels and Gray codes
// Constraint: a level must stay 2 destination cycles to be seen; a multi-bit input must change
// one bit at a time (Gray) with source-to-meta skew under one destination cycle.
module cdc_sync #(
  parameter int   WIDTH = 1,
  parameter logic INIT  = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset here, so a domain reset never makes a synchronizer show a false edge.
  (* async_reg = "true" *) logic [WIDTH-1:0] data_meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] data_sync;

  initial begin
    data_meta = {WIDTH{INIT}};
    data_sync = {WIDTH{INIT}};
  end

  always_ff @(posedge clk) begin
    data_meta <= data_in;
    data_sync <= data_meta;
  end

  assign data_out = data_sync;

endmodule
