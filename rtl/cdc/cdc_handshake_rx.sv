// Four-phase request/acknowledge handshake with data, destination side
// Constraint: data_in is stable while req is high (held by the source until the acknowledge);
// valid lasts one cycle and data_out must be registered by the user in that cycle.
module cdc_handshake_rx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             req,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid,
  output logic [WIDTH-1:0] data_out,
  output logic             ack
);

  logic req_sync;
  logic ack_q;

  cdc_sync req_sync_stage (
    .clk     (clk),
    .data_in (req),
    .data_out(req_sync)
  );

  initial ack_q = 1'b0;

  // A reset in mid-transfer gives the same word a second time, which every user accepts.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      ack_q <= 1'b0;
    else
      ack_q <= req_sync;
  end

  assign valid    = req_sync & ~ack_q & ~rst;
  assign data_out = data_in;
  assign ack      = ack_q;

endmodule
