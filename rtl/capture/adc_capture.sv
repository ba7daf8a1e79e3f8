// ADC lane capture, alignment and training.
// Each of the 14 lanes passes a DELAYF and an IDDRX2F, and a per-lane offset of 0..7 bits picks its
// 4-bit word from the last three IDDR words. Training switches the ADC to its user pattern, a sequence of
// its own on every data lane that repeats every two cycles, sweeps every delay tap to centre each lane's
// widest eye and then picks the offsets that put every data lane on one sample grid, with the trigger
// lane copying data lane 0 so that a trigger always lands on that grid. In operation the frame lane is
// checked every cycle, and every PATTERN_INTERVAL cycles the pattern is checked at the trained taps and
// with the data and frame lanes moved GUARD_TAPS either side. Any mismatch retrains with sample_good low,
// so a lane drifting towards its eye edge is retrained before it slips.
module adc_capture
  import capture_pkg::*;
#(
  parameter int TAP_SETTLE    = 8,
  parameter int TAP_OBSERVE   = 16,
  parameter int SWITCH_CYCLES = 64,
  parameter int CHECK_CYCLES  = 128,
  parameter int GUARD_TAPS    = 4,
  parameter int MARGIN_CYCLES = 64,
  parameter int MIN_EYE_TAPS  = 2 * GUARD_TAPS + 8
) (
  input  logic              dsp_clk,
  input  logic              rst_dsp,
  input  logic              adc_eclk,

  // pins
  input  logic              adc_fco,
  input  logic [11:0]       adc_data,
  input  logic              adc_trigger,

  // samples (dsp_clk)
  output logic [1:0][11:0]  sample_i,
  output logic [1:0][11:0]  sample_q,
  output logic              sample_good,
  output logic              trigger_hit,
  output logic              trigger_odd,
  output logic              aligned,
  output logic              training,
  output logic              frame_error,
  output logic              retrain,
  output logic              pattern_check_fail,
  output logic [3:0]        progress_gray,

  // control (ctl_clk)
  input  logic              ctl_clk,
  input  logic              retrain_request,
  input  logic              pattern_check_enable,
  input  logic [31:0]       pattern_interval,

  // test pattern handshake towards adc_spi
  output logic              pattern_request,
  output logic              pattern_select,
  input  logic              pattern_ack
);

  localparam int DATA_LANES  = 12;
  localparam int FRAME_LANE  = 12;
  localparam int TRIG_LANE   = 13;
  localparam int LANES       = 14;
  localparam int TRAIN_LANES = 13;

  // An aligned data lane reads its first word in the cycle that holds user words 0 and 1, its second in the next
  localparam logic [3:0] FRAME_PATTERN = 4'b0101;

  function automatic logic [3:0] data_first(input int lane);
    return LANE_PATTERN[8*lane +: 4];
  endfunction

  function automatic logic [3:0] data_rest(input int lane);
    return LANE_PATTERN[8*lane + 4 +: 4];
  endfunction

  // Progress count for the clock monitor
  // It has no reset, so a reset of the DSP domain alone does not look like a clock fault to the monitor.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] progress_count  = 4'd0;
  logic [3:0] progress_gray_q = 4'd0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] progress_next;

  assign progress_next = progress_count + 4'd1;

  always_ff @(posedge dsp_clk) begin
    progress_count  <= progress_next;
    progress_gray_q <= progress_next ^ (progress_next >> 1);
  end

  assign progress_gray = progress_gray_q;

  // Lane primitives
  logic [LANES-1:0]      lane_pin;
  logic [LANES-1:0]      lane_delayed;
  logic [LANES-1:0][3:0] lane_word;
  logic [LANES-1:0]      lane_loadn;
  logic [LANES-1:0]      lane_move;
  logic [LANES-1:0]      lane_direction;

  assign lane_pin = {adc_trigger, adc_fco, adc_data};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (lane_pin[lane]),
      .LOADN     (lane_loadn[lane]),
      .MOVE      (lane_move[lane]),
      .DIRECTION (lane_direction[lane]),
      .Z         (lane_delayed[lane]),
      .CFLAG     ()
    );

    IDDRX2F deserializer (
      .D       (lane_delayed[lane]),
      .SCLK    (dsp_clk),
      .ECLK    (adc_eclk),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (lane_word[lane][0]),
      .Q1      (lane_word[lane][1]),
      .Q2      (lane_word[lane][2]),
      .Q3      (lane_word[lane][3])
    );
  end

  // Word history and lane alignment
  // Offsets 4..7 select the same bits as offsets 0..3 did from a two-word history, so a lane set that fits
  // there has the old latency. Offsets 0..3 are one cycle later and are only taken to keep lanes together.
  // The offset is held one-hot, so the selection is a plain AND-OR of registered bits.
  logic [LANES-1:0][3:0]  word_now;
  logic [LANES-1:0][3:0]  word_prev;
  logic [LANES-1:0][3:0]  word_old;
  logic [LANES-1:0][10:0] history;
  logic [LANES-1:0][7:0]  offset_select;
  logic [LANES-1:0][3:0]  aligned_word;

  always_ff @(posedge dsp_clk) begin
    word_now  <= lane_word;
    word_prev <= word_now;
    word_old  <= word_prev;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    assign history[lane]      = {word_now[lane][2:0], word_prev[lane], word_old[lane]};
    for (genvar position = 0; position < 4; position++) begin : g_position
      assign aligned_word[lane][position] = |(history[lane][position +: 8] & offset_select[lane]);
    end
  end

  // Pattern phase
  // Free-running, so training and every later check see the same two-cycle grid of the test pattern.
  /* verilator lint_off PROCASSINIT */
  logic pattern_phase = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dsp_clk)
    pattern_phase <= !pattern_phase;

  // Frame check
  // sample_good takes frame_ok in the cycle of its samples. frame_seen stays beside the frame lane and
  // frame_confirmed carries it to the sequence, which therefore reacts two cycles after the frame. Both
  // registers also gate sample_good, so it stays low until the sequence has left the run state.
  logic frame_ok;
  logic frame_seen;
  logic frame_confirmed;

  assign frame_ok = (aligned_word[FRAME_LANE] == FRAME_PATTERN);

  always_ff @(posedge dsp_clk) begin
    frame_seen      <= frame_ok;
    frame_confirmed <= frame_seen;
  end

  // Pattern check
  // Every data lane must read its first word in the same cycle and its second in the next, so a lane a
  // whole cycle off the others fails. The grid itself may move by a cycle (a DCO hole of an odd number of
  // cycles moves the trigger lane with it), so the check follows the lanes and not pattern_phase.
  // The comparison is registered per lane, across the lanes and once more as a verdict, so the check
  // looks at the words three cycles late and the frame two cycles late, which only shifts the compared
  // stretch. The sequence counts each compared cycle's verdict in the cycle after it (compared_last).
  logic [DATA_LANES-1:0] lane_first;
  logic [DATA_LANES-1:0] lane_rest;
  logic                  all_first;
  logic                  all_rest;
  logic                  all_first_last;
  logic                  compare_start;
  logic                  pattern_ok;

  always_ff @(posedge dsp_clk) begin
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      lane_first[lane] <= (aligned_word[lane] == data_first(lane));
      lane_rest[lane]  <= (aligned_word[lane] == data_rest(lane));
    end
    all_first      <= &lane_first;
    all_rest       <= &lane_rest;
    all_first_last <= all_first;
    pattern_ok     <= frame_seen && (all_first || all_rest) && (compare_start || all_first != all_first_last);
  end

  // Control from the register side
  /* verilator lint_off PROCASSINIT */
  logic        retrain_toggle = 1'b0;
  logic [2:0]  retrain_sync   = 3'b000;
  logic [1:0]  enable_sync    = 2'b00;
  logic [31:0] interval_meta  = '0;
  logic [31:0] interval       = '0;
  /* verilator lint_on PROCASSINIT */
  logic        retrain_pending;

  always_ff @(posedge ctl_clk)
    if (retrain_request) retrain_toggle <= !retrain_toggle;

  // The toggle path has no reset on either side, so a reset of one domain cannot fake a request.
  always_ff @(posedge dsp_clk)
    retrain_sync <= {retrain_sync[1:0], retrain_toggle};

  assign retrain_pending = retrain_sync[2] ^ retrain_sync[1];

  // A request seen during a pattern check is kept until the check is over
  logic retrain_wanted;

  // PATTERN_INTERVAL is quasi-static, so it is taken through two flops without a handshake.
  // A write can give one interval built from old and new bits, which only moves one check.
  always_ff @(posedge dsp_clk) begin
    enable_sync   <= {enable_sync[0], pattern_check_enable};
    interval_meta <= pattern_interval;
    interval      <= interval_meta;
  end

  // Test pattern handshake
  /* verilator lint_off PROCASSINIT */
  logic [1:0] ack_sync = 2'b00;
  /* verilator lint_on PROCASSINIT */
  logic       ack;

  // No reset here: after a DSP reset the sequence must see the acknowledge that may still be high.
  always_ff @(posedge dsp_clk)
    ack_sync <= {ack_sync[0], pattern_ack};

  assign ack = ack_sync[1];

  // Training state
  typedef enum logic [5:0] {
    S_START,
    S_PATTERN_ON,
    S_PATTERN_ON_ACK,
    S_PATTERN_ON_DONE,
    S_PATTERN_SETTLE,
    S_SWEEP_LOAD,
    S_SWEEP_SETTLE,
    S_SWEEP_OBSERVE,
    S_SWEEP_STEP,
    S_SWEEP_CLOSE,
    S_SWEEP_CENTER,
    S_SWEEP_FINISH,
    S_CENTER_LOAD,
    S_CENTER_MOVE,
    S_CENTER_SETTLE,
    S_OFFSET_OBSERVE,
    S_OFFSET_GRID,
    S_OFFSET_PICK,
    S_PATTERN_OFF,
    S_PATTERN_OFF_ACK,
    S_PATTERN_OFF_DONE,
    S_PATTERN_OFF_SETTLE,
    S_FRAME_CONFIRM,
    S_RUN,
    S_CHECK_ON,
    S_CHECK_ON_ACK,
    S_CHECK_ON_DONE,
    S_CHECK_SETTLE,
    S_CHECK_COMPARE,
    S_MARGIN_MOVE,
    S_MARGIN_SETTLE,
    S_MARGIN_COMPARE,
    S_CHECK_OFF,
    S_CHECK_OFF_ACK,
    S_CHECK_OFF_DONE,
    S_CHECK_OFF_SETTLE
  } state_t;

  // Guard positions of the margin check: up, down past the trained tap, and back
  localparam logic [1:0] SIDE_UP     = 2'd0;
  localparam logic [1:0] SIDE_DOWN   = 2'd1;
  localparam logic [1:0] SIDE_RETURN = 2'd2;

  // The guard is a power of two, so a centre clear of both ends is a test of its upper bits
  localparam int GUARD_SHIFT = $clog2(GUARD_TAPS);

  if (GUARD_TAPS != 1 << GUARD_SHIFT || GUARD_SHIFT < 1 || GUARD_SHIFT > 5) begin : g_guard_check
    $error("GUARD_TAPS must be a power of two from 2 to 32");
  end

  // Wait timer
  // Every compare that ends a wait is made a cycle ahead on the count, so the sequence reads flops.
  // Clearing the timer clears the flags with it, and the flags then match a count of zero.
  typedef struct packed {
    logic [8:0] count;
    logic       started;
    logic       past_start;
    logic       past_settle;
    logic       at_grid;
    logic       at_settle;
    logic       at_observe;
    logic       at_switch;
    logic       at_check;
    logic       at_margin;
  } timer_t;

  function automatic logic reaches(input logic [8:0] count, input int value);
    return count == 9'(value - 1);
  endfunction

  function automatic logic passes(input logic [8:0] count, input int value);
    return count >= 9'(value - 1) && count != '1;
  endfunction

  function automatic timer_t timer_step(input logic [8:0] count);
    timer_t next;
    next.count       = count + 9'd1;
    next.started     = !reaches(count, 0);
    next.past_start  = passes(count, 4);
    next.past_settle = passes(count, TAP_SETTLE - 1);
    next.at_grid     = reaches(count, 3);
    next.at_settle   = reaches(count, TAP_SETTLE + 1);
    next.at_observe  = reaches(count, TAP_OBSERVE);
    next.at_switch   = reaches(count, SWITCH_CYCLES);
    next.at_check    = reaches(count, CHECK_CYCLES - 1);
    next.at_margin   = reaches(count, MARGIN_CYCLES - 1);
    return next;
  endfunction

  // One-hot, because the binary code put eight LUTs between the timer and the state flops
  (* fsm_encoding = "one-hot" *)
  state_t      state;
  timer_t      timer;
  logic [6:0]  tap;
  logic [7:0]  step;
  logic [31:0] interval_count;
  logic        check_failed;
  logic [1:0]  margin_side;
  logic        compared_last;
  logic [GUARD_SHIFT+1:0] margin_pulses;

  // The first compared cycle may hold either word of the pattern
  assign compare_start = !timer.started;

  // Per-lane eye search
  // A lane is judged on the two words of one pattern period, taken in the cycles with pattern_phase low.
  logic [TRAIN_LANES-1:0][7:0] period_word;
  logic [TRAIN_LANES-1:0][7:0] observe_word;
  logic [TRAIN_LANES-1:0]      observe_stable;
  logic [TRAIN_LANES-1:0][7:0] run_word;

  for (genvar lane = 0; lane < TRAIN_LANES; lane++) begin : g_period
    assign period_word[lane] = {word_now[lane], word_prev[lane]};
  end

  // Per-lane offset search
  // A data candidate holds when the lane reads its first word there in the cycles with pattern_phase low
  // and its second in the others. The same lane read on the other phase sits four offsets away.
  logic [TRAIN_LANES-1:0][7:0] candidate_ok;

  logic [TRAIN_LANES-1:0][7:0] candidate_match;

  for (genvar lane = 0; lane < TRAIN_LANES; lane++) begin : g_candidate
    for (genvar candidate = 0; candidate < 8; candidate++) begin : g_offset
      if (lane == FRAME_LANE) begin : g_frame
        assign candidate_match[lane][candidate] = (history[lane][candidate +: 4] == FRAME_PATTERN);
      end else begin : g_data
        assign candidate_match[lane][candidate] =
          (history[lane][candidate +: 4] == (pattern_phase ? data_rest(lane) : data_first(lane)));
      end
    end
  end

  // Sample grid
  // Every data lane has one candidate on each phase, four offsets apart. The grid is the phase on which
  // all data lanes fit within four neighbouring offsets, so lanes up to three bit times apart are put on
  // the same sample. A wider spread is refused and training starts again, because a lane four bit times
  // late reads the same as one four bit times early. When both phases fit, offsets 4..7 are kept
  // because they are a cycle earlier.
  function automatic logic within_four(input logic [7:0] used);
    for (int low = 0; low <= 4; low++)
      if ((used & ~(8'h0f << low)) == 8'h00) return 1'b1;
    return 1'b0;
  endfunction

  // The grid is judged in two registered steps while the sequence waits in S_OFFSET_GRID.
  logic [7:0] grid_any;
  logic [7:0] grid_used;
  logic       grid_flip;
  logic       grid_found;

  always_comb begin
    grid_any = '0;
    for (int lane = 0; lane < DATA_LANES; lane++)
      grid_any = grid_any | candidate_ok[lane];
  end

  always_ff @(posedge dsp_clk) begin
    grid_used  <= grid_any;
    grid_flip  <= (grid_used[7:4] == 4'h0) || !within_four(grid_used);
    grid_found <= within_four(grid_used) || within_four({grid_used[3:0], grid_used[7:4]});
  end

  // Set through the pattern check states, one cycle late; the run state checks the frame itself
  logic checking;

  // The interval comparison is registered, and only in the run state, so a check never follows
  // straight on the one before it
  logic check_due;

  always_ff @(posedge dsp_clk or posedge rst_dsp)
    if (rst_dsp) check_due <= 1'b0;
    else         check_due <= (state == S_RUN) && enable_sync[1] && interval != 32'd0 && interval_count >= interval;

  always_ff @(posedge dsp_clk or posedge rst_dsp)
    if (rst_dsp) checking <= 1'b0;
    else         checking <= (state >= S_CHECK_ON) && (state <= S_CHECK_OFF_SETTLE);

  // Lane delay controls
  // Every lane has its own LOADN and MOVE flop, so the placer can put them beside the pads instead of
  // stretching the sequence along the edge. The keep stops Yosys from merging the LOADN copies into one.
  // In the sweep the sequence raises delay_loadn and move_pulse a cycle ahead, so the lanes see them in the
  // same cycle as without these flops. In the centring they arrive a cycle late and the settle is a cycle longer.
  logic             delay_loadn;
  logic [LANES-1:0] move_enable;
  logic             move_pulse;
  logic             move_down;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_control
    initial begin
      lane_loadn[lane]     = 1'b1;
      lane_move[lane]      = 1'b0;
      lane_direction[lane] = 1'b0;
    end

    (* keep *)
    always_ff @(posedge dsp_clk or posedge rst_dsp)
      if (rst_dsp) begin
        lane_loadn[lane]     <= 1'b1;
        lane_move[lane]      <= 1'b0;
        lane_direction[lane] <= 1'b0;
      end else begin
        lane_loadn[lane]     <= delay_loadn;
        lane_move[lane]      <= move_pulse && move_enable[lane];
        lane_direction[lane] <= move_down;
      end
  end

  // Frame offset choice
  // The frame pattern fits every second offset. We take the highest fit at or below data lane 0, or the
  // lowest fit when there is none, so the frame lane pairs samples the same way as the data lanes.
  // The choice is made for both grids in four registered steps while the sequence waits in S_OFFSET_GRID,
  // and the pick only selects one grid's choice. No step has more than four inputs, because in the whole
  // design Yosys's area recovery stretched wider terms into chains of up to ten LUTs. Lane 0's candidates
  // are one-hot and the frame lane has a fit whenever the pick takes the choice (offsets_found), so the
  // steps rely on both.
  function automatic logic [2:0] one_hot_offset(input logic [7:1] fits);
    return {|fits[7:4], |{fits[7:6], fits[3:2]}, |{fits[7], fits[5], fits[3], fits[1]}};
  endfunction

  // Lowest and highest fit within each half of the offsets
  function automatic logic [7:0] lowest_in_half(input logic [7:0] fits);
    logic [7:0] lowest;
    for (int candidate = 0; candidate < 8; candidate++)
      lowest[candidate] = fits[candidate] && (fits[candidate & 4 +: 4] & ~(4'hf << candidate % 4)) == 4'h0;
    return lowest;
  endfunction

  function automatic logic [7:0] highest_in_half(input logic [7:0] fits);
    logic [7:0] highest;
    for (int candidate = 0; candidate < 8; candidate++)
      highest[candidate] = fits[candidate] && (fits[candidate & 4 +: 4] & (4'he << candidate % 4)) == 4'h0;
    return highest;
  endfunction

  // Candidates are one-hot, so moving a data lane to the other phase is a rotation by four
  function automatic logic [7:0] on_grid(input logic [7:0] fits, input logic flip);
    return flip ? {fits[3:0], fits[7:4]} : fits;
  endfunction

  // The candidates are final in the first cycle of S_OFFSET_GRID and the pick comes four cycles later.
  logic [2:0]      lane0_offset;
  logic [7:0]      frame_lowest_half;
  logic            frame_fit_lower;
  logic [7:0]      frame_lowest;
  logic [1:0][7:0] frame_below;
  logic [1:0][7:0] frame_highest_half;
  logic [1:0]      frame_below_upper;
  logic [1:0]      frame_below_lower;
  logic [1:0][7:0] frame_choice;

  always_ff @(posedge dsp_clk) begin
    lane0_offset      <= one_hot_offset(candidate_ok[0][7:1]);
    frame_lowest_half <= lowest_in_half(candidate_ok[FRAME_LANE]);
    frame_fit_lower   <= |candidate_ok[FRAME_LANE][3:0];
    frame_lowest      <= {frame_lowest_half[7:4] & {4{!frame_fit_lower}}, frame_lowest_half[3:0]};
  end

  for (genvar flip = 0; flip < 2; flip++) begin : g_frame_grid
    always_ff @(posedge dsp_clk) begin
      frame_below[flip] <= candidate_ok[FRAME_LANE] & ~(8'hfe << (lane0_offset ^ {1'(flip), 2'b00}));

      frame_highest_half[flip] <= highest_in_half(frame_below[flip]);
      frame_below_upper[flip]  <= |frame_below[flip][7:4];
      frame_below_lower[flip]  <= |frame_below[flip][3:0];

      frame_choice[flip] <= {frame_highest_half[flip][7:4], frame_highest_half[flip][3:0] & {4{!frame_below_upper[flip]}}}
                            | (frame_lowest & {8{!frame_below_upper[flip] && !frame_below_lower[flip]}});
    end
  end

`ifndef SYNTHESIS
  // the pick must come at least four cycles after the candidates were last written, the depth of the steps
  logic [2:0] candidate_age;

  always_ff @(posedge dsp_clk) begin
    if (state == S_CENTER_SETTLE || state == S_OFFSET_OBSERVE) candidate_age <= 3'd0;
    else if (candidate_age != 3'd7)                            candidate_age <= candidate_age + 3'd1;
    if (state == S_OFFSET_PICK && candidate_age < 3'd4)
      $error("adc_capture: offset pick %0d cycles after the last candidate update", candidate_age);
  end
`endif

  // Eye bookkeeping
  // A run is a stretch of taps on which the lane word was stable and the same; the widest run of each
  // lane is its eye, and the last run closes after the sweep. Only the observation is done on all lanes
  // at once. Each lane's run and eye sit in a ring of registers that turns once after every tap, so one
  // compare and one adder at its head serve every lane. A turn takes TRAIN_LANES cycles and ends well
  // before the next tap's observation, and two more turns after the sweep close the last runs and
  // replace each eye start by its centre. The strobes that start a turn come from the sequence a cycle
  // ahead, so no state decoding sits in front of the lane registers.
  typedef struct packed {
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic [6:0] best_start;
    logic [7:0] best_length;
  } eye_t;

  localparam logic [1:0] TURN_STEP   = 2'd0;
  localparam logic [1:0] TURN_CLOSE  = 2'd1;
  localparam logic [1:0] TURN_CENTER = 2'd2;

  if (TAP_OBSERVE <= TRAIN_LANES) begin : g_turn_check
    $error("a ring turn must end before the next tap is observed");
  end

  logic                        observe_begin;
  logic                        observing;
  logic                        sweep_step;
  logic                        sweep_close;
  logic                        sweep_center;

  eye_t [TRAIN_LANES-1:0]      eye_ring;
  logic [TRAIN_LANES-1:0]      step_same;
  logic [TRAIN_LANES-1:0]      step_stable;
  logic [6:0]                  step_tap;
  logic                        turning;
  logic [1:0]                  turn_kind;
  logic [3:0]                  turn_lane;
  logic                        eyes_found;

  initial begin
    observe_word   = '0;
    observe_stable = '0;
  end

  always_ff @(posedge dsp_clk or posedge rst_dsp) begin
    if (rst_dsp) begin
      observe_word   <= '0;
      observe_stable <= '0;
    end else if (observe_begin) begin
      observe_stable <= '1;
      observe_word   <= period_word;
    end else if (observing) begin
      for (int lane = 0; lane < TRAIN_LANES; lane++)
        if (!pattern_phase && period_word[lane] != observe_word[lane]) observe_stable[lane] <= 1'b0;
    end
  end

  // Each lane's verdict at the tap turns with the ring, so the head reads lane 0 of both
  always_ff @(posedge dsp_clk)
    if (sweep_step) begin
      for (int lane = 0; lane < TRAIN_LANES; lane++)
        step_same[lane] <= (observe_word[lane] == run_word[lane]);
      step_stable <= observe_stable;
      run_word    <= observe_word;
      step_tap    <= tap;
    end else if (turning) begin
      step_same   <= {step_same[0], step_same[TRAIN_LANES-1:1]};
      step_stable <= {step_stable[0], step_stable[TRAIN_LANES-1:1]};
    end

  // At tap 0 the head takes every run and eye as empty, which clears the ring during its first turn
  logic turn_fresh;

  initial begin
    turning    = 1'b0;
    turn_kind  = TURN_STEP;
    turn_lane  = '0;
    turn_fresh = 1'b0;
  end

  always_ff @(posedge dsp_clk or posedge rst_dsp)
    if (rst_dsp) begin
      turning    <= 1'b0;
      turn_kind  <= TURN_STEP;
      turn_lane  <= '0;
      turn_fresh <= 1'b0;
    end else if (sweep_step || sweep_close || sweep_center) begin
      turning    <= 1'b1;
      turn_kind  <= sweep_step ? TURN_STEP : sweep_close ? TURN_CLOSE : TURN_CENTER;
      turn_lane  <= '0;
      turn_fresh <= sweep_step && (tap == 7'd0);
    end else if (turning) begin
      turning   <= (turn_lane != 4'(TRAIN_LANES - 1));
      turn_lane <= turn_lane + 4'd1;
    end

  // Ring head
  eye_t       head;
  eye_t       head_next;
  logic       head_longer;
  logic       head_continues;
  logic [6:0] head_center;
  logic       head_wide;
  logic       head_inside;

  assign head           = eye_ring[0];
  assign head_longer    = (head.run_length > head.best_length);
  assign head_continues = !turn_fresh && step_stable[0] && step_same[0] && (head.run_length != 8'd0);
  assign head_center    = head.best_start + 7'(head.best_length >> 1);

  // the margin check moves a lane GUARD_TAPS either side of its centre, which must stay in range
  assign head_wide   = (head.best_length >= 8'(MIN_EYE_TAPS));
  assign head_inside = (head_center[6:GUARD_SHIFT] != '0) && (head_center[6:GUARD_SHIFT] != '1);

  always_comb begin
    head_next = head;
    case (turn_kind)
      TURN_STEP:
        if (head_continues) begin
          head_next.run_length = head.run_length + 8'd1;
        end else begin
          if (turn_fresh) begin
            head_next.best_length = 8'd0;
          end else if (head_longer) begin
            head_next.best_length = head.run_length;
            head_next.best_start  = head.run_start;
          end
          head_next.run_length = {7'd0, step_stable[0]};
          head_next.run_start  = step_tap;
        end
      TURN_CLOSE:
        if (head_longer) begin
          head_next.best_length = head.run_length;
          head_next.best_start  = head.run_start;
        end
      default:
        head_next.best_start = head_center;
    endcase
  end

  always_ff @(posedge dsp_clk)
    if (turning)
      eye_ring <= {head_next, eye_ring[TRAIN_LANES-1:1]};

  always_ff @(posedge dsp_clk)
    if (sweep_center)
      eyes_found <= 1'b1;
    else if (turning && turn_kind == TURN_CENTER && !(head_wide && head_inside))
      eyes_found <= 1'b0;

  logic [DATA_LANES-1:0]  offset_unique;
  logic                   frame_found;
  logic                   offsets_found;

  // Each lane's verdict is registered before the verdicts of all lanes are combined
  always_ff @(posedge dsp_clk) begin
    for (int lane = 0; lane < DATA_LANES; lane++)
      offset_unique[lane] <= ($countones(candidate_ok[lane]) == 1);
    frame_found   <= (candidate_ok[FRAME_LANE] != 8'h00);
    offsets_found <= (&offset_unique) && frame_found && grid_found;
  end

  // Eye centres, once the ring has turned back to lane 0 at its head
  logic [LANES-1:0][6:0] target_tap;

  for (genvar lane = 0; lane < TRAIN_LANES; lane++) begin : g_target
    assign target_tap[lane] = eye_ring[lane].best_start;
  end
  assign target_tap[TRIG_LANE] = eye_ring[0].best_start;

  // state and margin_side get no initial value, since Yosys would then leave them out of FSM recoding
  initial begin
    timer              = '0;
    tap                = '0;
    step               = '0;
    interval_count     = '0;
    check_failed       = 1'b0;
    margin_pulses      = '0;
    delay_loadn        = 1'b1;
    move_enable        = '0;
    move_pulse         = 1'b0;
    move_down          = 1'b0;
    pattern_request    = 1'b0;
    pattern_select     = 1'b0;
    offset_select      = '0;
    observe_begin      = 1'b0;
    observing          = 1'b0;
    sweep_step         = 1'b0;
    sweep_close        = 1'b0;
    sweep_center       = 1'b0;
    compared_last      = 1'b0;
    candidate_ok       = '0;
    retrain            = 1'b0;
    frame_error        = 1'b0;
    pattern_check_fail = 1'b0;
    retrain_wanted     = 1'b0;
  end

  // Training and monitoring sequence
  always_ff @(posedge dsp_clk or posedge rst_dsp) begin
    if (rst_dsp) begin
      state              <= S_START;
      timer              <= '0;
      tap                <= '0;
      step               <= '0;
      interval_count     <= '0;
      check_failed       <= 1'b0;
      margin_side        <= SIDE_UP;
      margin_pulses      <= '0;
      delay_loadn        <= 1'b1;
      move_enable        <= '0;
      move_pulse         <= 1'b0;
      move_down          <= 1'b0;
      pattern_request    <= 1'b0;
      pattern_select     <= 1'b0;
      offset_select      <= '0;
      observe_begin      <= 1'b0;
      observing          <= 1'b0;
      sweep_step         <= 1'b0;
      sweep_close        <= 1'b0;
      sweep_center       <= 1'b0;
      compared_last      <= 1'b0;
      candidate_ok       <= '0;
      retrain            <= 1'b0;
      frame_error        <= 1'b0;
      pattern_check_fail <= 1'b0;
      retrain_wanted     <= 1'b0;
    end else begin
      if (retrain_pending) retrain_wanted <= 1'b1;
      retrain            <= 1'b0;
      frame_error        <= 1'b0;
      pattern_check_fail <= 1'b0;
      delay_loadn        <= 1'b1;
      move_pulse         <= 1'b0;
      observe_begin      <= 1'b0;
      sweep_step         <= 1'b0;
      sweep_close        <= 1'b0;
      sweep_center       <= 1'b0;
      timer              <= timer_step(timer.count);
      compared_last      <= (state == S_CHECK_COMPARE) || (state == S_MARGIN_COMPARE);
      if (compared_last && !pattern_ok) check_failed <= 1'b1;

      case (state)
        // Ask for the test pattern
        S_START: begin
          retrain_wanted <= 1'b0;
          move_down      <= 1'b0;
          if (timer.past_start && !ack) state <= S_PATTERN_ON;
        end
        S_PATTERN_ON: begin
          pattern_request <= 1'b1;
          pattern_select  <= 1'b1;
          state           <= S_PATTERN_ON_ACK;
        end
        S_PATTERN_ON_ACK:
          if (ack) begin
            pattern_request <= 1'b0;
            state           <= S_PATTERN_ON_DONE;
          end
        S_PATTERN_ON_DONE: begin
          timer <= '0;
          if (!ack) state <= S_PATTERN_SETTLE;
        end
        S_PATTERN_SETTLE:
          if (timer.at_switch) begin
            delay_loadn <= 1'b0;
            state       <= S_SWEEP_LOAD;
          end

        // Sweep every tap on all lanes at once
        S_SWEEP_LOAD: begin
          tap         <= '0;
          timer       <= '0;
          state       <= S_SWEEP_SETTLE;
        end
        // Observation starts in the first cycle with timer at TAP_SETTLE or more and pattern_phase low,
        // which observe_begin marks a cycle ahead
        S_SWEEP_SETTLE: begin
          if (timer.past_settle && pattern_phase) observe_begin <= 1'b1;
          if (observe_begin) begin
            timer     <= '0;
            observing <= 1'b1;
            state     <= S_SWEEP_OBSERVE;
          end
        end
        S_SWEEP_OBSERVE:
          if (timer.at_observe) begin
            observing <= 1'b0;
            if (tap != 7'd127) begin
              move_enable <= '1;
              move_pulse  <= 1'b1;
            end
            sweep_step <= 1'b1;
            state      <= S_SWEEP_STEP;
          end
        S_SWEEP_STEP: begin
          timer <= '0;
          if (tap == 7'd127) begin
            state <= S_SWEEP_CLOSE;
          end else begin
            tap   <= tap + 7'd1;
            state <= S_SWEEP_SETTLE;
          end
        end

        // The ring turns after the last tap, then to close the last runs and then to find the centres
        S_SWEEP_CLOSE:
          if (timer.at_observe) begin
            timer       <= '0;
            sweep_close <= 1'b1;
            state       <= S_SWEEP_CENTER;
          end
        S_SWEEP_CENTER:
          if (timer.at_observe) begin
            timer        <= '0;
            sweep_center <= 1'b1;
            state        <= S_SWEEP_FINISH;
          end
        S_SWEEP_FINISH:
          if (timer.at_observe) state <= S_CENTER_LOAD;

        // Centre each eye
        S_CENTER_LOAD: begin
          if (!eyes_found) begin
            state <= S_START;
          end else begin
            delay_loadn <= 1'b0;
            move_down   <= 1'b0;
            step        <= '0;
            state       <= S_CENTER_MOVE;
          end
        end
        S_CENTER_MOVE: begin
          // one MOVE pulse every second cycle
          if (!move_pulse && !step[0]) begin
            for (int lane = 0; lane < LANES; lane++)
              move_enable[lane] <= (8'(target_tap[lane]) > (step >> 1));
            move_pulse <= 1'b1;
          end
          step <= step + 8'd1;
          timer <= '0;
          if (step == 8'd255) state <= S_CENTER_SETTLE;
        end
        // One cycle longer than TAP_SETTLE, because the last MOVE leaves the lane flops a cycle late
        S_CENTER_SETTLE:
          if (timer.at_settle) begin
            timer        <= '0;
            candidate_ok <= '1;
            state        <= S_OFFSET_OBSERVE;
          end

        // Bit offsets against the pattern
        S_OFFSET_OBSERVE: begin
          candidate_ok <= candidate_ok & candidate_match;
          if (timer.at_observe) begin
            timer <= '0;
            state <= S_OFFSET_GRID;
          end
        end
        S_OFFSET_GRID:
          if (timer.at_grid) state <= S_OFFSET_PICK;
        S_OFFSET_PICK: begin
          if (!offsets_found) begin
            state <= S_START;
          end else begin
            for (int lane = 0; lane < DATA_LANES; lane++)
              offset_select[lane] <= on_grid(candidate_ok[lane], grid_flip);
            offset_select[FRAME_LANE] <= frame_choice[grid_flip];
            offset_select[TRIG_LANE]  <= on_grid(candidate_ok[0], grid_flip);
            state <= S_PATTERN_OFF;
          end
        end

        // Back to normal data
        S_PATTERN_OFF: begin
          pattern_request <= 1'b1;
          pattern_select  <= 1'b0;
          state           <= S_PATTERN_OFF_ACK;
        end
        S_PATTERN_OFF_ACK:
          if (ack) begin
            pattern_request <= 1'b0;
            state           <= S_PATTERN_OFF_DONE;
          end
        S_PATTERN_OFF_DONE: begin
          timer <= '0;
          if (!ack) state <= S_PATTERN_OFF_SETTLE;
        end
        S_PATTERN_OFF_SETTLE:
          if (timer.at_switch) begin
            timer <= '0;
            state <= S_FRAME_CONFIRM;
          end
        S_FRAME_CONFIRM:
          if (!frame_confirmed) begin
            state <= S_START;
          end else if (timer.at_observe) begin
            interval_count <= '0;
            state          <= S_RUN;
          end

        // Normal operation
        S_RUN: begin
          interval_count <= interval_count + 32'd1;
          timer          <= '0;
          if (!frame_confirmed) begin
            frame_error <= 1'b1;
            retrain     <= 1'b1;
            state       <= S_START;
          end else if (retrain_pending || retrain_wanted) begin
            retrain <= 1'b1;
            state   <= S_START;
          end else if (check_due) begin
            state <= S_CHECK_ON;
          end
        end

        // Periodic pattern check
        S_CHECK_ON: begin
          pattern_request <= 1'b1;
          pattern_select  <= 1'b1;
          check_failed    <= 1'b0;
          state           <= S_CHECK_ON_ACK;
        end
        S_CHECK_ON_ACK:
          if (ack) begin
            pattern_request <= 1'b0;
            state           <= S_CHECK_ON_DONE;
          end
        S_CHECK_ON_DONE: begin
          timer <= '0;
          if (!ack) state <= S_CHECK_SETTLE;
        end
        S_CHECK_SETTLE:
          if (timer.at_switch) begin
            timer <= '0;
            state <= S_CHECK_COMPARE;
          end
        S_CHECK_COMPARE: begin
          if (timer.at_check) begin
            // the trigger lane keeps its tap, so a trigger in the check still lands on its sample
            move_enable            <= '1;
            move_enable[TRIG_LANE] <= 1'b0;
            move_down              <= 1'b0;
            margin_side            <= SIDE_UP;
            margin_pulses          <= (GUARD_SHIFT+2)'(GUARD_TAPS);
            step                   <= '0;
            state                  <= S_MARGIN_MOVE;
          end
        end

        // Margin check
        // One MOVE every second cycle from the second cycle on, so the direction is in place first
        S_MARGIN_MOVE: begin
          step  <= step + 8'd1;
          timer <= '0;
          if (step[0]) begin
            if (margin_pulses != '0) begin
              move_pulse    <= 1'b1;
              margin_pulses <= margin_pulses - 1'b1;
            end else begin
              state <= S_MARGIN_SETTLE;
            end
          end
        end
        S_MARGIN_SETTLE:
          if (timer.at_settle) begin
            timer <= '0;
            if (margin_side == SIDE_RETURN) state <= S_CHECK_OFF;
            else                            state <= S_MARGIN_COMPARE;
          end
        S_MARGIN_COMPARE: begin
          if (timer.at_margin) begin
            step  <= '0;
            state <= S_MARGIN_MOVE;
            if (margin_side == SIDE_UP) begin
              margin_side   <= SIDE_DOWN;
              margin_pulses <= (GUARD_SHIFT+2)'(2 * GUARD_TAPS);
              move_down     <= 1'b1;
            end else begin
              margin_side   <= SIDE_RETURN;
              margin_pulses <= (GUARD_SHIFT+2)'(GUARD_TAPS);
              move_down     <= 1'b0;
            end
          end
        end
        S_CHECK_OFF: begin
          pattern_request <= 1'b1;
          pattern_select  <= 1'b0;
          state           <= S_CHECK_OFF_ACK;
        end
        S_CHECK_OFF_ACK:
          if (ack) begin
            pattern_request <= 1'b0;
            state           <= S_CHECK_OFF_DONE;
          end
        S_CHECK_OFF_DONE: begin
          timer <= '0;
          if (!ack) state <= S_CHECK_OFF_SETTLE;
        end
        S_CHECK_OFF_SETTLE:
          if (timer.at_switch) begin
            interval_count <= '0;
            if (check_failed) begin
              pattern_check_fail <= 1'b1;
              retrain            <= 1'b1;
              state              <= S_START;
            end else begin
              state <= S_RUN;
            end
          end

        default: state <= S_START;
      endcase

      // The frame lane is watched through the pattern check as well. checking follows the state a
      // cycle late, so it is still high in the first cycle back in S_START, and retrain (high in every
      // such cycle) keeps the event from pulsing again there.
      if (checking && !frame_confirmed && !retrain) begin
        frame_error     <= 1'b1;
        retrain         <= 1'b1;
        pattern_request <= 1'b0;
        state           <= S_START;
      end
    end
  end

  // Sample outputs
  // The state decodes are registered first, so the outputs follow the sequence a cycle late. At each
  // change of state the frame and retrain terms, or normal data still coming from the ADC, cover it.
  logic trained;
  logic running;
  logic trigger_last;
  logic even_rise;
  logic odd_rise;

  always_ff @(posedge dsp_clk or posedge rst_dsp)
    if (rst_dsp) begin
      trained <= 1'b0;
      running <= 1'b0;
    end else begin
      trained <= (state >= S_RUN);
      running <= (state == S_RUN);
    end

  assign even_rise = aligned_word[TRIG_LANE][0] && !trigger_last;
  assign odd_rise  = aligned_word[TRIG_LANE][2] && !aligned_word[TRIG_LANE][0];

  // Lane k carries bits 2k+1 and 2k of each sample, the even sample first
  logic [1:0][11:0] gear_i;
  logic [1:0][11:0] gear_q;

  for (genvar lane = 0; lane < 6; lane++) begin : g_gear
    assign gear_i[0][2*lane+1] = aligned_word[lane][0];
    assign gear_i[0][2*lane]   = aligned_word[lane][1];
    assign gear_i[1][2*lane+1] = aligned_word[lane][2];
    assign gear_i[1][2*lane]   = aligned_word[lane][3];
    assign gear_q[0][2*lane+1] = aligned_word[lane+6][0];
    assign gear_q[0][2*lane]   = aligned_word[lane+6][1];
    assign gear_q[1][2*lane+1] = aligned_word[lane+6][2];
    assign gear_q[1][2*lane]   = aligned_word[lane+6][3];
  end

  always_ff @(posedge dsp_clk) begin
    sample_i <= gear_i;
    sample_q <= gear_q;
  end

  initial begin
    sample_good  = 1'b0;
    trigger_hit  = 1'b0;
    trigger_odd  = 1'b0;
    trigger_last = 1'b1;
    aligned      = 1'b0;
    training     = 1'b1;
  end

  always_ff @(posedge dsp_clk or posedge rst_dsp) begin
    if (rst_dsp) begin
      sample_good  <= 1'b0;
      trigger_hit  <= 1'b0;
      trigger_odd  <= 1'b0;
      trigger_last <= 1'b1;
      aligned      <= 1'b0;
      training     <= 1'b1;
    end else begin
      sample_good  <= running && frame_ok && frame_seen && frame_confirmed && !retrain_pending && !retrain_wanted;
      trigger_hit  <= trained && (even_rise || odd_rise);
      trigger_odd  <= trained && !even_rise && odd_rise;
      trigger_last <= aligned_word[TRIG_LANE][2];
      aligned      <= trained;
      training     <= !trained;
    end
  end

endmodule
