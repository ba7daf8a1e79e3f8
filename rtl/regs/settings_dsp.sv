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
  output logic [7:0][1:0][31:0] c2,
  // margin thresholds [qubit][bank][k - 1] as -T mod 512
  output logic [7:0][1:0][2:0][8:0] threshold_code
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

  // Second stage: each tone or qubit gets its own copy of the data and its decoded enables,
  // so no flop drives more than one unit's settings. A word lands two cycles after it arrives,
  // long before a swap to its bank can follow it through the sys channel.
  logic [1:0] window_write_q [2];

  // The write strobes start at 0 like every flop of the device, so that a simulation with random
  // initial values does not write a bank register in its first cycle.
  initial
    for (int b = 0; b < 2; b++)
      window_write_q[b] = '0;

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      window_write_q[b][0] <= take_q && bank == 1'(b) && offset == OFFSET_WINDOW_DELAY[6:0];
      window_write_q[b][1] <= take_q && bank == 1'(b) && offset == OFFSET_WINDOW_LENGTH[6:0];
    end

  logic [15:0] window_data_q;

  always_ff @(posedge clk)
    window_data_q <= word_q.data[15:0];

  for (genvar b = 0; b < 2; b++) begin : g_window
    always_ff @(posedge clk) begin
      if (window_write_q[b][0])
        window_delay_q[b] <= window_data_q;
      if (window_write_q[b][1])
        window_length_q[b] <= window_data_q[6:0];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_unit
    logic [31:0] data_copy;
    logic [1:0]  bank_copy;
    logic        ftw_write, poff_write, shift_write, coefficient_write;
    logic [2:0]  coefficient_select;

    initial {ftw_write, poff_write, shift_write, coefficient_write} = '0;

    (* keep *)
    always_ff @(posedge clk) begin
      data_copy          <= word_q.data;
      bank_copy          <= {bank, !bank};
      ftw_write          <= take_q && offset[6:3] == 4'h0 && index == 3'(i);
      poff_write         <= take_q && offset[6:3] == 4'h1 && index == 3'(i);
      shift_write        <= take_q && offset[6:3] == 4'h3 && index == 3'(i);
      coefficient_write  <= take_q && is_coefficient && coefficient_qubit == 3'(i);
      coefficient_select <= offset[2:0];
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (ftw_write && bank_copy[b])
          ftw_q[i][b] <= data_copy;
        if (poff_write && bank_copy[b])
          poff_q[i][b] <= data_copy;
        if (shift_write && bank_copy[b])
          feature_shift_q[i][b] <= data_copy[4:0];
        if (coefficient_write && bank_copy[b]) begin
          case (coefficient_select)
            3'd0: a1_q[i][b] <= data_copy[15:0];
            3'd1: b1_q[i][b] <= data_copy[15:0];
            3'd2: c1_q[i][b] <= data_copy;
            3'd3: a2_q[i][b] <= data_copy[15:0];
            3'd4: b2_q[i][b] <= data_copy[15:0];
            3'd5: c2_q[i][b] <= data_copy;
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

`ifdef QRD_NO_MARGIN
  assign threshold_code = '0;
`else
  // Thresholds at 0x80 + 4q + k - 1. Each is stored as -T mod 512, which the discriminator's
  // compare adds to the margin, so one negation here serves every qubit and T = 0 stays 0.
  logic                      threshold_take;
  logic [8:0]                threshold_value_q;
  logic [7:0]                threshold_other_q;
  logic [5:0]                threshold_slot_q;
  logic [7:0][1:0][2:0][8:0] threshold_q;

  assign threshold_take = word_valid && word.addr[23:17] == 7'b0001000 && word.addr[15:5] == 11'h004;

  initial begin
    threshold_other_q = '1;
    threshold_q       = '0;
  end

  // slot 3b + k - 1 is bank b, threshold k. threshold_other_q[q] is set unless the word writes a
  // threshold of qubit q, and clears that qubit's write enables through their synchronous reset,
  // so each enable is a flop without a LUT.
  always_ff @(posedge clk) begin
    threshold_value_q <= 9'(-{1'b0, word.data[7:0]});
    for (int q = 0; q < 8; q++)
      threshold_other_q[q] <= !(threshold_take && word.addr[4:2] == 3'(q));
    for (int slot = 0; slot < 6; slot++)
      threshold_slot_q[slot] <= word.addr[16] == 1'(slot / 3) && word.addr[1:0] == 2'(slot % 3);
  end

  for (genvar i = 0; i < 8; i++) begin : g_threshold
    logic [8:0] value_copy;
    logic [5:0] write;

    initial write = '0;

    (* keep *)
    always_ff @(posedge clk) begin
      value_copy <= threshold_value_q;
      if (threshold_other_q[i])
        write <= '0;
      else
        write <= threshold_slot_q;
    end

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      always_ff @(posedge clk)
        if (write[slot])
          threshold_q[i][slot / 3][slot % 3] <= value_copy;
    end
  end

  assign threshold_code = threshold_q;
`endif

endmodule
