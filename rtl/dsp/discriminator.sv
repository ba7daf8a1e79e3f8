// Three-level linear discriminant for one qubit. Two multipliers are shared over the two
// linear functions, g1 = A1 fI + B1 fQ + C1 in the first cycle and g2 = A2 fI + B2 fQ + C2 in
// the second, and s = g1 + g2 is formed beside g2 from g1 + C2 kept from the first. The state
// (2 if g2 >= 0 and s >= 0, else 1 if g1 >= 0, else 0) and both scores follow feat_valid by
// exactly 4 cycles. Features must be at least 2 cycles apart (the kernel gives one a window).
// The margin level follows the state by 2 cycles: three carry-chain compares test one margin
// candidate against T1 to T3 in the state's cycle and the other candidate in the next.
module discriminator
  import qrd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             feat_valid,
  input  logic [15:0]      feat_i,
  input  logic [15:0]      feat_q,
  input  tag_t             feat_tag,
  input  logic             feat_sat,

  input  logic [1:0][15:0] a1,
  input  logic [1:0][15:0] b1,
  input  logic [1:0][15:0] a2,
  input  logic [1:0][15:0] b2,
  input  logic [1:0][31:0] c1,
  input  logic [1:0][31:0] c2,
  // T1 to T3 of both banks as -T mod 512
  input  logic [1:0][2:0][8:0] threshold_code,

  output logic             state_load,
  output tag_t             state_load_tag,
  output logic             state_valid,
  output logic [1:0]       state,
  output tag_t             state_tag,
  output logic [34:0]      score1,
  output logic [34:0]      score2,
  output logic             level_load,
  output logic             level_valid,
  output logic [1:0]       level
);

  // Stage flags
  logic first_valid, second_valid, score_valid;
  tag_t held_tag;
  tag_t product_tag;
  tag_t score_tag;

  initial begin
    first_valid  = 1'b0;
    second_valid = 1'b0;
    score_valid  = 1'b0;
    state_valid  = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      score_valid  <= 1'b0;
      state_valid  <= 1'b0;
    end else begin
      first_valid  <= feat_valid;
      second_valid <= first_valid;
      score_valid  <= second_valid;
      state_valid  <= score_valid;
    end

  always_ff @(posedge clk) begin
    if (feat_valid)
      held_tag <= feat_tag;
    if (first_valid)
      product_tag <= held_tag;
    if (second_valid)
      score_tag <= product_tag;
  end

  // Multiplier operands, first function then second
  logic signed [15:0] feature_i;
  logic signed [15:0] feature_q;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] coef_a;
  logic signed [15:0] coef_b;

  always_ff @(posedge clk)
    if (feat_valid) begin
      feature_i <= feat_i;
      feature_q <= feat_q;
    end

  assign operand_i = feat_valid ? feat_i : feature_i;
  assign operand_q = feat_valid ? feat_q : feature_q;
  assign coef_a    = feat_valid ? a1[feat_tag.bank] : a2[held_tag.bank];
  assign coef_b    = feat_valid ? b1[feat_tag.bank] : b2[held_tag.bank];

  // Offsets of the held bank
  logic signed [34:0] offset_1;
  logic signed [34:0] offset_2;
  logic signed [34:0] offset_sum;

  always_ff @(posedge clk) begin
    offset_1   <= 35'($signed(c1[held_tag.bank]));
    offset_2   <= 35'($signed(c2[held_tag.bank]));
    offset_sum <= 35'($signed(c1[held_tag.bank])) + 35'($signed(c2[held_tag.bank]));
  end

  // Shared products
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  kernel_multiplier #(.WIDTH(32), .FABRIC_OUTPUT(1'b1)) multiplier_i (
    .clk     (clk),
    .a       (18'(coef_a)),
    .b       (18'(operand_i)),
    .product (product_i)
  );

  kernel_multiplier #(.WIDTH(32), .FABRIC_OUTPUT(1'b1)) multiplier_q (
    .clk     (clk),
    .a       (18'(coef_b)),
    .b       (18'(operand_q)),
    .product (product_q)
  );

  // Scores and decision
  logic signed [34:0] g1;
  logic signed [34:0] g1_c2;
  logic signed [34:0] g2;
  logic signed [34:0] s;

  // Each sum is written with its own operand order so that synthesis builds two carry-save
  // adders rather than sharing product_i + product_q and chaining a second carry chain.
  assign g2 = 35'(product_i) + offset_2 + 35'(product_q);
  assign s  = 35'(product_q) + g1_c2 + 35'(product_i);

  always_ff @(posedge clk)
    if (second_valid) begin
      g1    <= 35'(product_i) + offset_1 + 35'(product_q);
      g1_c2 <= 35'(product_q) + offset_sum + 35'(product_i);
    end

  // The signs are registered and decoded after the flops, because the decision LUT does not
  // fit behind the 35-bit adders in the same cycle. The flops load at the end of state_load, so a
  // crossing can flip its toggle with them and send the decoded state.
  logic first_negative;
  logic second_negative;
  logic total_negative;

  always_ff @(posedge clk)
    if (score_valid) begin
      score1          <= g1;
      score2          <= g2;
      state_tag       <= score_tag;
      first_negative  <= g1 < 0;
      second_negative <= g2 < 0;
      total_negative  <= s < 0;
    end

  assign state_load     = score_valid;
  assign state_load_tag = score_tag;

  always_comb
    if (!second_negative && !total_negative)
      state = STATE_SECOND;
    else if (!first_negative)
      state = STATE_FIRST;
    else
      state = STATE_GROUND;

  // Margin level, one cycle per candidate
  logic level_stage;

  initial begin
    level_stage = 1'b0;
    level_valid = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level_stage <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      level_stage <= state_valid;
      level_valid <= level_stage;
    end

  assign level_load = level_stage;

`ifdef QRD_NO_MARGIN
  assign level = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_margin;
  assign unused_margin = ^{feat_sat, threshold_code};
  /* verilator lint_on UNUSEDSIGNAL */
`else
  // Saturation flag, carried like the tag
  logic held_sat, product_sat, score_sat, saturated;

  always_ff @(posedge clk) begin
    if (feat_valid)
      held_sat <= feat_sat;
    if (first_valid)
      product_sat <= held_sat;
    if (second_valid)
      score_sat <= product_sat;
    if (score_valid)
      saturated <= score_sat;
  end

  // Only m[27:20] and whether m reaches 2^28 decide the level, since every threshold is below 256.
  // A candidate's reach is taken from its score before the one's complement, which is the same
  // because the state rule fixes the sign of every score that the state uses.
  logic [7:0] total_low;
  logic [6:0] total_top;
  logic       first_big, total_big;
  logic [1:0] second_big;

  always_ff @(posedge clk) begin
    if (score_valid) begin
      total_low <= s[27:20];
      total_top <= s[34:28];
      first_big <= g1[33:28] != {6{g1[34]}};
    end
    if (state_valid)
      total_big <= total_top[5:0] != {6{total_top[6]}};
  end

  // in two halves, so that the candidate's top bit is one LUT behind them
  assign second_big = {score2[33:31] != {3{score2[34]}}, score2[30:28] != {3{score2[34]}}};

  // Candidate selection. In the state's cycle it is x (~g1, g1 or g2 for states 0, 1, 2) and in
  // the next y (~s, ~g2 or s). Both have the form (use_other ? g1 or s : g2) ^ flip, so each bit
  // takes one LUT behind a shared pick of g1 or s. The reach of s is registered in the state's
  // cycle, because only y needs it.
  logic       not_second;
  logic       use_other, flip;
  logic [7:0] other_low;
  logic       other_big;
  // The candidate feeds three compares. Its keep holds it as one net for them; packed whole-design
  // comparisons with and without the keep differed by no more than their noise (finding 169).
  (* keep *) logic [8:0] candidate;

  assign not_second = second_negative || total_negative;
  assign use_other  = level_stage ? !not_second || first_negative : not_second;
  assign flip       = level_stage ? not_second : not_second && first_negative;
  assign other_low  = level_stage ? total_low : score1[27:20];
  assign other_big  = level_stage ? total_big : first_big;

  assign candidate[7:0] = (use_other ? other_low : score2[27:20]) ^ {8{flip}};
  assign candidate[8]   = use_other ? other_big : |second_big;

  // Threshold tests
  // Each compare gives missed, candidate < T_k. Both gates below are the flops' own synchronous
  // sets, which take priority over their enables, so no LUT sits between the compares and the
  // level adder. A set outside the enabling cycle only changes a value that is not read:
  // first_missed is read in the cycle after state_valid, and any_missed in the cycle after
  // level_stage (level_valid).
  logic [2:0] missed;
  logic [2:0] first_missed;
  logic [2:0] any_missed;
  logic [3:0] compare_carry;

  // one carry chain through the three compares, so that it has one feed cell at each end
  assign compare_carry[0] = 1'b0;

  for (genvar k = 0; k < 3; k++) begin : g_threshold
    margin_compare compare (
      .candidate (candidate),
      .bank      (state_tag.bank),
      .code      ({threshold_code[1][k], threshold_code[0][k]}),
      .carry_in  (compare_carry[k]),
      .missed    (missed[k]),
      .carry_out (compare_carry[k + 1])
    );

    always_ff @(posedge clk) begin
      if (saturated)
        first_missed[k] <= 1'b1;
      else if (state_valid)
        first_missed[k] <= missed[k];

      if (first_missed[k])
        any_missed[k] <= 1'b1;
      else if (level_stage)
        any_missed[k] <= missed[k];
    end
  end

  // the number of thresholds that both candidates reach
  assign level = 2'(!any_missed[0]) + 2'(!any_missed[1]) + 2'(!any_missed[2]);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_carry;
  assign unused_carry = compare_carry[3];
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
