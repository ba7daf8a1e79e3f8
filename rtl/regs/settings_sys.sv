// Receiving end of the ctl to sys settings channel: answer latencies, swap and trace requests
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
  output logic             swap_target,

  output logic [15:0]      trace_first,
  output logic [15:0]      trace_stride,
  output logic [15:0]      trace_count,
  output logic             trace_start,
  output logic [15:0]      trace_label,
  output logic [15:0]      trace_read_pointer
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

  initial begin
    swap_request = 1'b0;
    swap_target  = 1'b0;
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

  // Trace request registers
  // Like the bank copies they are configuration state and keep their value through every reset,
  // so the ctl copy and this one always agree.
  logic [15:0] first_q, stride_q, count_q, read_pointer_q;

  initial begin
    first_q        = '0;
    stride_q       = 16'd8;
    count_q        = '0;
    read_pointer_q = '0;
  end

  always_ff @(posedge clk)
    if (word_valid)
      case (word.addr)
        ADDR_TRACE_FIRST:        first_q        <= word.data[15:0];
        ADDR_TRACE_STRIDE:       stride_q       <= word.data[15:0];
        ADDR_TRACE_COUNT:        count_q        <= word.data[15:0];
        ADDR_TRACE_READ_POINTER: read_pointer_q <= word.data[15:0];
        default: ;
      endcase

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      trace_start <= 1'b0;
      trace_label <= '0;
    end else begin
      trace_start <= word_valid && word.addr == ADDR_TRACE_START;
      if (word_valid && word.addr == ADDR_TRACE_START)
        trace_label <= word.data[15:0];
    end
  end

  assign trace_first        = first_q;
  assign trace_stride       = stride_q;
  assign trace_count        = count_q;
  assign trace_read_pointer = read_pointer_q;

endmodule
