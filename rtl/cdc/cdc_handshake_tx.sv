// Four-phase request/acknowledge handshake with data, source side
// Constraint: data_out is held from the request until the acknowledge returns low; one
// transfer takes about 3 destination plus 3 source cycles each way.
module cdc_handshake_tx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [WIDTH-1:0] data_in,
  output logic             busy,
  output logic             req,
  output logic [WIDTH-1:0] data_out,
  input  logic             ack
);

  logic             ack_sync;
  logic             req_q;
  logic [WIDTH-1:0] hold;

  initial hold = '0;

  cdc_sync ack_sync_stage (
    .clk     (clk),
    .data_in (ack),
    .data_out(ack_sync)
  );

  assign busy = req_q | ack_sync;

  initial req_q = 1'b0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      req_q <= 1'b0;
    else if (start && !busy)
      req_q <= 1'b1;
    else if (req_q && ack_sync)
      req_q <= 1'b0;
  end

  always_ff @(posedge clk)
    if (start && !busy)
      hold <= data_in;

  assign req      = req_q;
  assign data_out = hold;

endmodule
