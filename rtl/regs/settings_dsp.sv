// Receiving end of the ctl to dsp settings channel: both banks of every DSP-side setting,
// indexed [tone or qubit][bank] so that each unit takes one row
module settings_dsp
  import shot_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  xfer_req,
  input  settings_word_t        xfer_data,
  output logic                  xfer_ack,

  output logic [7:0][1:0][31:0] ftw,
  output logic [7:0][1:0][31:0] poff,
  output logic [1:0][15:0]      window_delay,
  output logic [1:0][6:0]       window_length,
  output logic [7:0][1:0][4:0]  feature_shift,
  output logic [7:0][1:0][15:0] a1,
  output logic [7:0][1:0][15:0] b1,
  output logic [7:0][1:0][31:0] c1,
  output logic [7:0][1:0][15:0] a2,
  output logic [7:0][1:0][15:0] b2,
  output logic [7:0][1:0][31:0] c2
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

  // The word is registered once before it fans out, so the reset, the crossing and the
  // distribution to about 3,000 setting flops each get a cycle of their own.
  logic           take;
  logic           take_q;
  settings_word_t word_q;
  assign take = word_valid && word.addr[23:17] == 7'b0001000 && word.addr[15:7] == '0;

  initial take_q = 1'b0;

  always_ff @(posedge clk) begin
    take_q <= take;
    if (take)
      word_q <= word;
  end

  logic       bank;
  logic [6:0] offset;
  logic [2:0] index;
  assign bank   = word_q.addr[16];
  assign offset = word_q.addr[6:0];
  assign index  = offset[2:0];

  // bank copies keep their value through every reset
  logic [7:0][1:0][31:0] ftw_q, poff_q, c1_q, c2_q;
  logic [7:0][1:0][15:0] a1_q, b1_q, a2_q, b2_q;
  logic [7:0][1:0][4:0]  feature_shift_q;
  logic [1:0][15:0]      window_delay_q;
  logic [1:0][6:0]       window_length_q;

  initial begin
    ftw_q           = '0;
    poff_q          = '0;
    c1_q            = '0;
    c2_q            = '0;
    a1_q            = '0;
    b1_q            = '0;
    a2_q            = '0;
    b2_q            = '0;
    feature_shift_q = '0;
    window_delay_q  = '0;
    window_length_q = '0;
  end

  // coefficients of qubit q sit at 0x20 + 8q: A1, B1, C1, A2, B2, C2
  logic       is_coefficient;
  logic [2:0] coefficient_qubit;
  assign is_coefficient    = offset[6:5] != 2'b00;
  assign coefficient_qubit = offset[5:3] - 3'd4;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;
    assign write = take_q && bank == 1'(b);

    always_ff @(posedge clk) begin
      if (write && offset == OFFSET_WINDOW_DELAY[6:0])
        window_delay_q[b] <= word_q.data[15:0];
      if (write && offset == OFFSET_WINDOW_LENGTH[6:0])
        window_length_q[b] <= word_q.data[6:0];
    end

    for (genvar i = 0; i < 8; i++) begin : g_unit
      always_ff @(posedge clk) begin
        if (write && offset[6:3] == 4'h0 && index == 3'(i))
          ftw_q[i][b] <= word_q.data;
        if (write && offset[6:3] == 4'h1 && index == 3'(i))
          poff_q[i][b] <= word_q.data;
        if (write && offset[6:3] == 4'h3 && index == 3'(i))
          feature_shift_q[i][b] <= word_q.data[4:0];
        if (write && is_coefficient && coefficient_qubit == 3'(i)) begin
          case (offset[2:0])
            3'd0: a1_q[i][b] <= word_q.data[15:0];
            3'd1: b1_q[i][b] <= word_q.data[15:0];
            3'd2: c1_q[i][b] <= word_q.data;
            3'd3: a2_q[i][b] <= word_q.data[15:0];
            3'd4: b2_q[i][b] <= word_q.data[15:0];
            3'd5: c2_q[i][b] <= word_q.data;
            default: ;
          endcase
        end
      end
    end
  end

  assign ftw           = ftw_q;
  assign poff          = poff_q;
  assign window_delay  = window_delay_q;
  assign window_length = window_length_q;
  assign feature_shift = feature_shift_q;
  assign a1            = a1_q;
  assign b1            = b1_q;
  assign c1            = c1_q;
  assign a2            = a2_q;
  assign b2            = b2_q;
  assign c2            = c2_q;

endmodule
