// One readout tone, mixed to baseband and decimated by 8, with out_valid 8 cycles after
// the strobed sample was at the sample inputs (5 for the mixer, 3 for the decimator).
// We multiply both samples of a cycle by the conjugate NCO phasor with three multipliers
// each, round the products by 12 bits and feed a third-order CIC, and out_sum carries
// out_i + out_q for the kernels' shared products. The sequencer's loads and strobes are
// those of tone pair 0. A tone of pair p holds them back by DELAY = p cycles, so its window
// runs 2p samples behind pair 0's and its output comes p cycles after pair 0's. lead_valid
// and lead_tag are out_valid and out_tag at pair 0's time, ahead_valid and ahead_tag the same
// 4 cycles earlier.
module ddc_tone
  import qrd_pkg::*;
#(
  parameter int DELAY = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0][11:0] sample_i,
  input  logic [1:0][11:0] sample_q,
  input  logic [1:0][31:0] ftw,
  input  logic [1:0][31:0] poff,
  input  logic             nco_load,
  input  logic             nco_load_odd,
  input  logic             nco_load_bank,
  input  logic             dec_strobe,
  input  logic             dec_strobe_odd,
  input  tag_t             dec_tag,
  input  logic             dec_tag_valid,
  output logic             ahead_valid,
  output tag_t             ahead_tag,
  output logic             lead_valid,
  output tag_t             lead_tag,
  output logic             out_valid,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q,
  output logic [16:0]      out_sum,
  output tag_t             out_tag
);

  localparam int MIX_LATENCY = 5;
  localparam int LATENCY     = 8;
  localparam int AHEAD       = 4;

  // Pair delay of the load and strobes
  logic pair_load, pair_load_odd, pair_load_bank;
  logic pair_strobe, pair_strobe_odd;

  if (DELAY == 0) begin : g_lead_pair
    assign pair_load       = nco_load;
    assign pair_load_odd   = nco_load_odd;
    assign pair_load_bank  = nco_load_bank;
    assign pair_strobe     = dec_strobe;
    assign pair_strobe_odd = dec_strobe_odd;
  end else begin : g_later_pair
    logic [DELAY-1:0] load_line, strobe_line, load_odd_line, load_bank_line, strobe_odd_line;

    initial begin
      load_line   = '0;
      strobe_line = '0;
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        load_line   <= '0;
        strobe_line <= '0;
      end else begin
        load_line   <= DELAY'({load_line, nco_load});
        strobe_line <= DELAY'({strobe_line, dec_strobe});
      end

    always_ff @(posedge clk) begin
      load_odd_line   <= DELAY'({load_odd_line, nco_load_odd});
      load_bank_line  <= DELAY'({load_bank_line, nco_load_bank});
      strobe_odd_line <= DELAY'({strobe_odd_line, dec_strobe_odd});
    end

    assign pair_load       = load_line[DELAY-1];
    assign pair_load_odd   = load_odd_line[DELAY-1];
    assign pair_load_bank  = load_bank_line[DELAY-1];
    assign pair_strobe     = strobe_line[DELAY-1];
    assign pair_strobe_odd = strobe_odd_line[DELAY-1];
  end

  // NCO load, registered here
  // The sequencer drives every downconverter, so each one takes its own copy of the load
  // a cycle early and the table address multiplexer is driven by a local flop. The load's
  // parity and bank come a cycle ahead of the load and stay until the cycle after it, so their
  // copies are steady while the NCO selects its load values a cycle ahead. The keep stops
  // Yosys from merging the eight copies back into one after flattening.
  logic load, load_odd, load_bank;

  initial load = 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      load <= 1'b0;
    else
      load <= pair_load;

  (* keep *)
  always_ff @(posedge clk) begin
    load_odd  <= pair_load_odd;
    load_bank <= pair_load_bank;
  end

  // NCO
  logic [1:0][15:0] cosine, sine;

  nco_sincos nco (
    .clk,
    .ftw,
    .poff,
    .next_load (pair_load),
    .load,
    .load_odd,
    .load_bank,
    .cosine,
    .sine
  );

  // Sample-side pre-adders
  // The samples wait two cycles for the table read, so their sums are formed in the
  // first and only copied in the second, next to the multipliers.
  logic signed [11:0] early_i [2], waiting_i [2];
  logic signed [12:0] early_sum [2], waiting_sum [2];
  logic signed [12:0] early_difference [2], waiting_difference [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      early_i[s]          <= signed'(sample_i[s]);
      early_sum[s]        <= 13'(signed'(sample_i[s])) + 13'(signed'(sample_q[s]));
      early_difference[s] <= 13'(signed'(sample_q[s])) - 13'(signed'(sample_i[s]));
      waiting_i[s]          <= early_i[s];
      waiting_sum[s]        <= early_sum[s];
      waiting_difference[s] <= early_difference[s];
    end
  end

  // Products
  // x conj(e) = I (C - S) + S (I + Q) + j (I (C - S) + C (Q - I)), so one sum is
  // formed from the table values, ahead of the multiplier's input register. The sums
  // of two products stay below 2^27, so 28 bits of each product are kept.
  logic [27:0] product_common [2], product_real [2], product_imag [2];

  for (genvar s = 0; s < 2; s++) begin : g_mixer
    logic signed [17:0] cosine_minus_sine;

    assign cosine_minus_sine = 18'(signed'(cosine[s])) - 18'(signed'(sine[s]));

    kernel_multiplier #(.WIDTH(28)) multiplier_common (
      .clk,
      .a       (18'(waiting_i[s])),
      .b       (cosine_minus_sine),
      .product (product_common[s])
    );

    kernel_multiplier #(.WIDTH(28)) multiplier_real (
      .clk,
      .a       (18'(signed'(sine[s]))),
      .b       (18'(waiting_sum[s])),
      .product (product_real[s])
    );

    kernel_multiplier #(.WIDTH(28)) multiplier_imag (
      .clk,
      .a       (18'(signed'(cosine[s]))),
      .b       (18'(waiting_difference[s])),
      .product (product_imag[s])
    );
  end

  // Sum and round by 12 bits
  logic [1:0][15:0] mix_i, mix_q;
  logic [27:0] sum_real [2], sum_imag [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sum_real[s] = product_common[s] + product_real[s] + 28'd2048;
      sum_imag[s] = product_common[s] + product_imag[s] + 28'd2048;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      mix_i[s] <= sum_real[s][27:12];
      mix_q[s] <= sum_imag[s][27:12];
    end
  end

  // Control alongside the mixer
  logic [MIX_LATENCY-1:0] load_delay, strobe_delay, odd_delay;

  initial begin
    load_delay   = '0;
    strobe_delay = '0;
    odd_delay    = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load_delay   <= '0;
      strobe_delay <= '0;
      odd_delay    <= '0;
    end else begin
      load_delay   <= {load_delay[MIX_LATENCY-2:0], load};
      strobe_delay <= {strobe_delay[MIX_LATENCY-2:0], pair_strobe};
      odd_delay    <= {odd_delay[MIX_LATENCY-2:0], pair_strobe_odd};
    end
  end

  // Decimators
  logic [15:0] decimated_i, decimated_q;
  logic        ready_i, ready_q;

  cic_decimator decimator_i (
    .clk,
    .rst,
    .in_sample  (mix_i),
    .restart    (load_delay[MIX_LATENCY-1]),
    .strobe     (strobe_delay[MIX_LATENCY-1]),
    .strobe_odd (odd_delay[MIX_LATENCY-1]),
    .out_sample (decimated_i),
    .out_ready  (ready_i)
  );

  cic_decimator decimator_q (
    .clk,
    .rst,
    .in_sample  (mix_q),
    .restart    (load_delay[MIX_LATENCY-1]),
    .strobe     (strobe_delay[MIX_LATENCY-1]),
    .strobe_odd (odd_delay[MIX_LATENCY-1]),
    .out_sample (decimated_q),
    .out_ready  (ready_q)
  );

  // Output and the I + Q sum
  always_ff @(posedge clk)
    if (ready_i && ready_q) begin
      out_i   <= decimated_i;
      out_q   <= decimated_q;
      out_sum <= 17'(signed'(decimated_i)) + 17'(signed'(decimated_q));
    end

  // Tag
  // Each kernel takes its valid and tag from its own tone. The last stage is kept so that
  // Yosys does not merge the eight tones' copies into one flop driving all eight kernels.
  // The line starts at pair 0's strobe, so the lead and ahead taps are the same for every
  // tone and only the output tap moves with DELAY.
  localparam int LINE = LATENCY + DELAY - 1;

  logic [LINE-1:0] valid_delay;
  tag_t            tag_delay [LINE];

  initial valid_delay = '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid_delay <= '0;
    else
      valid_delay <= LINE'({valid_delay, dec_strobe && dec_tag_valid});
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= dec_tag;
    for (int k = 1; k < LINE; k++)
      tag_delay[k] <= tag_delay[k-1];
  end

  assign ahead_valid = valid_delay[LATENCY-AHEAD-1];
  assign ahead_tag   = tag_delay[LATENCY-AHEAD-1];

  initial out_valid = 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid_delay[LINE-1];

  (* keep *)
  always_ff @(posedge clk)
    out_tag <= tag_delay[LINE-1];

  if (DELAY == 0) begin : g_lead_out
    assign lead_valid = out_valid;
    assign lead_tag   = out_tag;
  end else begin : g_lead_line
    assign lead_valid = valid_delay[LATENCY-1];
    assign lead_tag   = tag_delay[LATENCY-1];
  end

endmodule
