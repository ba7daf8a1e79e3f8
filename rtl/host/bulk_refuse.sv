// Bulk read port of a unit not built: every request gets one error beat
module bulk_refuse (
  input  logic        clk,
  input  logic        rst,
  input  logic        bulk_req_valid,
  output logic        bulk_req_ready,
  output logic        bulk_data_valid,
  output logic [31:0] bulk_data,
  output logic        bulk_data_last,
  output logic        bulk_data_error,
  input  logic        bulk_data_ready
);

  logic pending;

  initial pending = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pending <= 1'b0;
    else if (bulk_req_valid && bulk_req_ready)
      pending <= 1'b1;
    else if (bulk_data_ready)
      pending <= 1'b0;

  assign bulk_req_ready  = bulk_req_valid && !pending;
  assign bulk_data_valid = pending;
  assign bulk_data       = '0;
  assign bulk_data_last  = pending;
  assign bulk_data_error = pending;

endmodule
