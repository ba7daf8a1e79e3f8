// Receiving end of the ctl to sys settings channel: both banks' answer latency and swap requests
module settings_sys
  import shot_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             xfer_req,
  input  settings_word_t   xfer_data,
  output logic             xfer_ack,

  output logic [1:0][15:0] answer_latency,
  output logic             swap_request,
  output logic             swap_target
);

  logic           word_valid;
  settings_word_t word;

  cdc_handshake_rx #(.WIDTH($bits(settings_word_t))) rx (
    .clk     (clk),
    .rst     (rst),
    .req     (xfer_req),
    .data_in (xfer_data),
    .valid   (word_valid),
    .data_out(word),
    .ack     (xfer_ack)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  settings_word_t word_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign word_unused = word;

  // bank copies keep their value through every reset
  logic [1:0][15:0] latency;

  initial latency = '0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk)
      if (word_valid && word.addr[20] && word.addr[16] == 1'(b) && word.addr[15:0] == OFFSET_ANSWER_LATENCY)
        latency[b] <= word.data[15:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      swap_request <= 1'b0;
      swap_target  <= 1'b0;
    end else begin
      swap_request <= word_valid && word.addr == ADDR_SWAP;
      if (word_valid && word.addr == ADDR_SWAP)
        swap_target <= word.data[0];
    end
  end

  assign answer_latency = latency;

endmodule
