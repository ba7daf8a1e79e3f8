// One qubit's kernel projection over all eight tone streams. The tone pairs of a decimated
// sample arrive a cycle apart, pair 0 with in_valid, and each pair goes to two three-multiplier
// complex MACs in the cycle it arrives, so the last pair adds no wait. Each product has its own
// 42-bit accumulator, and the six are combined after the window's last sample and scaled by the
// bank's feature shift. Weights for the next sample are read ahead from the two weight EBRs (even
// and odd tones), and feat_valid follows the last sample's in_valid by exactly 8 cycles.
module kernel_integrator
  import qrd_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            ahead_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t            ahead_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            in_valid,
  input  tag_t            in_tag,
  input  logic [7:0][15:0] in_i,
  input  logic [7:0][15:0] in_q,
  input  logic [7:0][16:0] in_sum,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            next_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][4:0] feature_shift,

  input  logic            wr_clk,
  input  logic            wr_en,
  input  logic [9:0]      wr_addr,
  input  logic [31:0]     wr_data,

  output logic            feat_valid,
  output logic [15:0]     feat_i,
  output logic [15:0]     feat_q,
  output logic            feat_sat,
  output tag_t            feat_tag
);

  // Weight memories, word {re, im} at {bank, m, tone pair}
  // Even tones are kept in one EBR and odd tones in the other, so tone[0] of the write
  // address selects the memory.
  logic [31:0] weight_even [512];
  logic [31:0] weight_odd  [512];

  initial
    for (int k = 0; k < 512; k++) begin
      weight_even[k] = '0;
      weight_odd[k]  = '0;
    end

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_addr[0])
      weight_even[{wr_addr[9:3], wr_addr[2:1]}] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_en && wr_addr[0])
      weight_odd[{wr_addr[9:3], wr_addr[2:1]}] <= wr_data;

  // Bursts of four tone pairs
  // A sample's burst reads pairs 0 to 2 of the next sample in its steps 1 to 3. The window's
  // first sample is announced by ahead_valid 4 cycles early, and a burst without products
  // (fetching) then reads pairs 0 to 2 of m = 0 in the same way.
  logic       active;
  logic       fetching;
  logic [1:0] step;
  logic       advance;
  logic       shift;
  logic       window_start;
  logic       fetch_start;
  tag_t       sample_tag;
  logic       read_bank;
  logic [5:0] read_index;

  assign advance      = in_valid || active;
  assign shift        = advance || fetching;
  assign window_start = in_valid && in_tag.first;
  assign fetch_start  = ahead_valid && ahead_tag.first;

  initial begin
    active   = 1'b0;
    fetching = 1'b0;
    step     = 2'd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active   <= 1'b0;
      fetching <= 1'b0;
      step     <= 2'd0;
    end else if (in_valid || fetch_start) begin
      active   <= in_valid;
      fetching <= !in_valid;
      step     <= 2'd1;
    end else if (active || fetching) begin
      active   <= active && step != 2'd3;
      fetching <= fetching && step != 2'd3;
      step     <= step + 2'd1;
    end

  always_ff @(posedge clk)
    if (in_valid) begin
      sample_tag <= in_tag;
      read_bank  <= in_tag.bank;
      read_index <= in_tag.index + 6'd1;
    end else if (fetch_start) begin
      read_bank  <= ahead_tag.bank;
      read_index <= 6'd0;
    end

  // Weight reads
  // Pairs 0, 1 and 2 of the next sample wait pre-added in the coefficient register, raw in
  // the weight register and in the EBR output latch, and pair 3 is read as the sample
  // arrives. The EBR output drives flops only, because its clock-to-out alone takes more
  // than two thirds of a cycle.
  logic [8:0]  read_address;
  logic [31:0] read_even;
  logic [31:0] read_odd;

  assign read_address = in_valid ? {in_tag.bank, in_tag.index, 2'd3} : {read_bank, read_index, step - 2'd1};

  always_ff @(posedge clk)
    if (shift) begin
      read_even <= weight_even[read_address];
      read_odd  <= weight_odd[read_address];
    end

  // Weight register and coefficient register
  // Weights are pre-added to {wr, wi - wr, wr + wi} behind the weight register.
  logic [31:0] word       [2];
  logic [49:0] coef_terms [2];

  for (genvar lane = 0; lane < 2; lane++) begin : prefetch
    logic [31:0] read_word;

    assign read_word = lane == 0 ? read_even : read_odd;

    always_ff @(posedge clk)
      if (shift) begin
        word[lane]       <= read_word;
        coef_terms[lane] <= {word[lane][31:16],
                             17'($signed(word[lane][15:0])) - 17'($signed(word[lane][31:16])),
                             17'($signed(word[lane][31:16])) + 17'($signed(word[lane][15:0]))};
      end
  end

`ifndef SYNTHESIS
  // checked only after the first reset, because random initial values can show anything
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && in_valid && (active || fetching))
      $error("kernel_integrator: a sample arrived during a burst");

  always_ff @(posedge clk)
    if (reset_seen && fetch_start && (advance || fetching))
      $error("kernel_integrator: a window was announced during a burst");

  logic announced;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      announced <= 1'b0;
    else if (fetch_start)
      announced <= 1'b1;
    else if (window_start)
      announced <= 1'b0;

  always_ff @(posedge clk)
    if (reset_seen && window_start && !announced)
      $error("kernel_integrator: a window started without its announcement");
`endif

  // Pair at the multipliers
  // Pair p's outputs change in the cycle it arrives, p cycles after in_valid, and hold for
  // 4 cycles, so the pair is picked straight from the downconverter outputs. The pick has its
  // own flops, because the step drives the weight reads as well.
  logic [1:0] pick;

  initial pick = 2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pick <= 2'd0;
    else if (in_valid)
      pick <= 2'd1;
    else if (pick != 2'd0)
      pick <= pick + 2'd1;

  // Three-multiplier complex products
  // k1 = wr (dr + di), k2 = dr (wi - wr), k3 = di (wr + wi), re = k1 - k3, im = k1 + k2.
  // The downconverter delivers dr + di, so the data side has no adder here.
  logic signed [15:0] weight_re   [2];
  logic signed [16:0] weight_diff [2];
  logic signed [16:0] weight_sum  [2];
  logic signed [15:0] data_re     [2];
  logic signed [15:0] data_im     [2];
  logic signed [16:0] data_sum    [2];
  logic signed [32:0] product_1   [2];
  logic signed [32:0] product_2   [2];
  logic signed [32:0] product_3   [2];

  for (genvar lane = 0; lane < 2; lane++) begin : mac
    assign {weight_re[lane], weight_diff[lane], weight_sum[lane]} = coef_terms[lane];
    assign data_re[lane]  = in_i[2 * pick + lane];
    assign data_im[lane]  = in_q[2 * pick + lane];
    assign data_sum[lane] = in_sum[2 * pick + lane];

    kernel_multiplier #(.WIDTH(33)) multiplier_1 (
      .clk     (clk),
      .a       (18'(weight_re[lane])),
      .b       (18'(data_sum[lane])),
      .product (product_1[lane])
    );

    kernel_multiplier #(.WIDTH(33)) multiplier_2 (
      .clk     (clk),
      .a       (18'(data_re[lane])),
      .b       (18'(weight_diff[lane])),
      .product (product_2[lane])
    );

    kernel_multiplier #(.WIDTH(33)) multiplier_3 (
      .clk     (clk),
      .a       (18'(data_im[lane])),
      .b       (18'(weight_sum[lane])),
      .product (product_3[lane])
    );
  end

  // Stage flags
  logic operand_valid, operand_first, operand_last;
  logic product_valid, product_first, product_last;
  logic sum_ready, total_ready;
  tag_t window_tag;

  initial begin
    operand_valid = 1'b0;
    operand_first = 1'b0;
    operand_last  = 1'b0;
    product_valid = 1'b0;
    product_first = 1'b0;
    product_last  = 1'b0;
    sum_ready     = 1'b0;
    total_ready   = 1'b0;
    feat_valid    = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      sum_ready     <= 1'b0;
      total_ready   <= 1'b0;
      feat_valid    <= 1'b0;
    end else begin
      operand_valid <= advance;
      operand_first <= window_start;
      operand_last  <= active && step == 2'd3 && sample_tag.last;
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last  <= operand_last;
      sum_ready     <= product_last;
      total_ready   <= sum_ready;
      feat_valid    <= total_ready;
    end

  always_ff @(posedge clk)
    if (active && step == 2'd3 && sample_tag.last)
      window_tag <= sample_tag;

  // Rounding constant, shift and clamp mask of the sample's bank
  // The rounding half of rnd_shr is loaded into the even common accumulator at the window's
  // first product, so scaling only shifts and clamps. A feature clamps when bits [40:15+S]
  // of the sum are not all equal to its sign, and clamp_mask marks those bits.
  // The shift has one copy for the mask and one for each shifter, so that no flop fans out
  // across the whole scaling stage.
  localparam int WIDTH = 42;
  typedef logic signed [WIDTH-1:0] sum_t;

  logic [4:0]  round_shift;
  sum_t        round_half;
  logic [4:0]  shift_mask;
  logic [4:0]  shift_re;
  logic [4:0]  shift_im;
  logic [25:0] clamp_mask;

  assign round_shift = feature_shift[sample_tag.bank];

  always_ff @(posedge clk)
    round_half <= round_shift == 5'd0 ? '0 : sum_t'(1) <<< (round_shift - 5'd1);

  (* keep *)
  always_ff @(posedge clk) begin
    shift_mask <= feature_shift[window_tag.bank];
    shift_re   <= feature_shift[window_tag.bank];
    shift_im   <= feature_shift[window_tag.bank];
  end

  always_ff @(posedge clk)
    for (int k = 0; k < 26; k++)
      clamp_mask[k] <= k >= int'(shift_mask);

  // Accumulators, one per product and lane
  // A window's feature is below 2^41 in magnitude with the rounding half, so 42 bits are
  // exact. Every accumulator but the even common one is cleared in each cycle without a
  // product, which leaves no multiplexer ahead of its adder. Products run without a gap
  // through a window, and windows always have idle cycles between them.
  sum_t acc_common [2];
  sum_t acc_re     [2];
  sum_t acc_im     [2];

  always_ff @(posedge clk)
    if (product_valid)
      acc_common[0] <= (product_first ? round_half : acc_common[0]) + sum_t'(product_1[0]);

  always_ff @(posedge clk)
    if (!product_valid) begin
      acc_common[1] <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        acc_re[lane] <= '0;
        acc_im[lane] <= '0;
      end
    end else begin
      acc_common[1] <= acc_common[1] + sum_t'(product_1[1]);
      for (int lane = 0; lane < 2; lane++) begin
        acc_re[lane] <= acc_re[lane] - sum_t'(product_3[lane]);
        acc_im[lane] <= acc_im[lane] + sum_t'(product_2[lane]);
      end
    end

`ifndef SYNTHESIS
  logic product_seen;

  always_ff @(posedge clk)
    product_seen <= product_valid;

  always_ff @(posedge clk)
    if (reset_seen && product_first && product_seen)
      $error("kernel_integrator: a window started without an idle cycle before it");
`endif

  // Combine the accumulators
  // Each part adds four sums, through two carry-save stages into one carry chain. Written as
  // plain additions, Yosys put a carry chain in front of its carry-save stage, and the two
  // chains with the LUT level between them did not fit in the cycle.
  function automatic logic [2*WIDTH-1:0] compress(input sum_t a, input sum_t b, input sum_t c);
    sum_t sum_bits;
    sum_t carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  logic [2*WIDTH-1:0] first_re, second_re;
  logic [2*WIDTH-1:0] first_im, second_im;
  sum_t               total_re;
  sum_t               total_im;

  assign first_re  = compress(acc_common[0], acc_common[1], acc_re[0]);
  assign second_re = compress(first_re[WIDTH-1:0], first_re[2*WIDTH-1:WIDTH], acc_re[1]);
  assign first_im  = compress(acc_common[0], acc_common[1], acc_im[0]);
  assign second_im = compress(first_im[WIDTH-1:0], first_im[2*WIDTH-1:WIDTH], acc_im[1]);

  always_ff @(posedge clk)
    if (sum_ready) begin
      total_re <= second_re[WIDTH-1:0] + second_re[2*WIDTH-1:WIDTH];
      total_im <= second_im[WIDTH-1:0] + second_im[2*WIDTH-1:WIDTH];
    end

  // Shift and clamp
  logic [15:0] shifted_re;
  logic [15:0] shifted_im;
  logic        high_re;
  logic        high_im;
  logic        low_re;
  logic        low_im;

  assign shifted_re = 16'(total_re >>> shift_re);
  assign shifted_im = 16'(total_im >>> shift_im);
  assign high_re    = !total_re[41] && |(total_re[40:15] & clamp_mask);
  assign high_im    = !total_im[41] && |(total_im[40:15] & clamp_mask);
  assign low_re     = total_re[41] && !(&(total_re[40:15] | ~clamp_mask));
  assign low_im     = total_im[41] && !(&(total_im[40:15] | ~clamp_mask));

  always_ff @(posedge clk)
    if (total_ready) begin
      feat_i   <= high_re ? 16'h7fff : low_re ? 16'h8000 : shifted_re;
      feat_q   <= high_im ? 16'h7fff : low_im ? 16'h8000 : shifted_im;
      feat_sat <= high_re || low_re || high_im || low_im;
      feat_tag <= window_tag;
    end

endmodule
