// ADC lane capture, alignment and training.
// Each of the 14 lanes passes a DELAYF and an IDDRX2F, and a per-lane offset of 0..3 bits picks its
// 4-bit word from the last two IDDR words. Training switches the ADC to its test pattern, sweeps every
// delay tap to centre each lane's widest eye and then finds the offsets, with the trigger lane copying
// data lane 0 so that a trigger always lands on the data lanes' sample grid. In operation the frame
// lane is checked every cycle and the pattern every PATTERN_INTERVAL cycles, and any mismatch retrains
// with sample_good low.
module adc_capture #(
  parameter int TAP_SETTLE    = 8,
  parameter int TAP_OBSERVE   = 16,
  parameter int SWITCH_CYCLES = 64,
  parameter int CHECK_CYCLES  = 256,
  parameter int MIN_EYE_TAPS  = 8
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

  localparam logic [3:0] DATA_PATTERN  = 4'b0001;
  localparam logic [3:0] FRAME_PATTERN = 4'b0101;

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
  logic [LANES-1:0]      lane_move;
  logic                  delay_loadn;

  assign lane_pin = {adc_trigger, adc_fco, adc_data};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (lane_pin[lane]),
      .LOADN     (delay_loadn),
      .MOVE      (lane_move[lane]),
      .DIRECTION (1'b0),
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
  logic [LANES-1:0][3:0] word_now;
  logic [LANES-1:0][3:0] word_prev;
  logic [LANES-1:0][7:0] history;
  logic [LANES-1:0][1:0] offset;
  logic [LANES-1:0][3:0] aligned_word;

  always_ff @(posedge dsp_clk) begin
    word_now  <= lane_word;
    word_prev <= word_now;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    assign history[lane]      = {word_now[lane], word_prev[lane]};
    assign aligned_word[lane] = history[lane][{1'b0, offset[lane]} +: 4];
  end

  logic frame_ok;
  logic pattern_ok;

  assign frame_ok = (aligned_word[FRAME_LANE] == FRAME_PATTERN);

  logic [DATA_LANES-1:0] lane_pattern_ok;

  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_pattern
    assign lane_pattern_ok[lane] = (aligned_word[lane] == DATA_PATTERN);
  end

  assign pattern_ok = frame_ok && (&lane_pattern_ok);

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
  typedef enum logic [4:0] {
    S_START,
    S_PATTERN_ON,
    S_PATTERN_ON_ACK,
    S_PATTERN_ON_DONE,
    S_PATTERN_SETTLE,
    S_SWEEP_LOAD,
    S_SWEEP_SETTLE,
    S_SWEEP_OBSERVE,
    S_SWEEP_STEP,
    S_CENTER_LOAD,
    S_CENTER_MOVE,
    S_CENTER_SETTLE,
    S_OFFSET_OBSERVE,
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
    S_CHECK_OFF,
    S_CHECK_OFF_ACK,
    S_CHECK_OFF_DONE,
    S_CHECK_OFF_SETTLE
  } state_t;

  state_t      state;
  logic [8:0]  timer;
  logic [6:0]  tap;
  logic [7:0]  step;
  logic [31:0] interval_count;
  logic        check_failed;

  // Per-lane eye search
  logic [TRAIN_LANES-1:0][3:0] observe_word;
  logic [TRAIN_LANES-1:0]      observe_stable;
  logic [TRAIN_LANES-1:0][3:0] run_word;
  logic [TRAIN_LANES-1:0][6:0] run_start;
  logic [TRAIN_LANES-1:0][7:0] run_length;
  logic [TRAIN_LANES-1:0][6:0] best_start;
  logic [TRAIN_LANES-1:0][7:0] best_length;
  logic [LANES-1:0][6:0]       target_tap;

  // Per-lane offset search
  logic [TRAIN_LANES-1:0][3:0] candidate_ok;

  logic [TRAIN_LANES-1:0][3:0] candidate_match;

  for (genvar lane = 0; lane < TRAIN_LANES; lane++) begin : g_candidate
    for (genvar candidate = 0; candidate < 4; candidate++) begin : g_offset
      assign candidate_match[lane][candidate] =
        (history[lane][candidate +: 4] == ((lane == FRAME_LANE) ? FRAME_PATTERN : DATA_PATTERN));
    end
  end

  // Set through the pattern check states, one cycle late; the run state checks the frame itself
  logic checking;

  always_ff @(posedge dsp_clk or posedge rst_dsp)
    if (rst_dsp) checking <= 1'b0;
    else         checking <= (state >= S_CHECK_ON) && (state <= S_CHECK_OFF_SETTLE);

  logic [LANES-1:0] move_enable;
  logic             move_pulse;

  assign lane_move = move_pulse ? move_enable : '0;

  // Frame offset choice
  // The frame pattern fits at two offsets one sample apart. We take the one nearer to data lane 0, so
  // the frame lane pairs samples the same way as the data lanes.
  function automatic logic [1:0] frame_offset(input logic [3:0] fits, input logic [1:0] reference);
    logic [1:0] low;
    low = fits[0] ? 2'd0 : 2'd1;
    if (!fits[low]) return 2'd0;
    if (fits[low + 2'd2] && (reference > low + 2'd1)) return low + 2'd2;
    return low;
  endfunction

  function automatic logic [1:0] data_offset(input logic [3:0] fits);
    for (int candidate = 0; candidate < 4; candidate++)
      if (fits[candidate]) return 2'(candidate);
    return 2'd0;
  endfunction

  // Eye bookkeeping for the tap just observed
  // A run is a stretch of taps on which the lane word was stable and the same; the widest run of each
  // lane is its eye, and the last run closes with the sweep.
  logic [TRAIN_LANES-1:0][7:0] next_run_length;
  logic [TRAIN_LANES-1:0][6:0] next_run_start;
  logic [TRAIN_LANES-1:0][7:0] next_best_length;
  logic [TRAIN_LANES-1:0][6:0] next_best_start;

  always_comb begin
    for (int lane = 0; lane < TRAIN_LANES; lane++) begin
      next_run_length[lane]  = run_length[lane];
      next_run_start[lane]   = run_start[lane];
      next_best_length[lane] = best_length[lane];
      next_best_start[lane]  = best_start[lane];
      if (observe_stable[lane] && run_length[lane] != 8'd0 && observe_word[lane] == run_word[lane]) begin
        next_run_length[lane] = run_length[lane] + 8'd1;
      end else begin
        if (run_length[lane] > best_length[lane]) begin
          next_best_length[lane] = run_length[lane];
          next_best_start[lane]  = run_start[lane];
        end
        next_run_length[lane] = observe_stable[lane] ? 8'd1 : 8'd0;
        next_run_start[lane]  = tap;
      end
      if (tap == 7'd127 && next_run_length[lane] > next_best_length[lane]) begin
        next_best_length[lane] = next_run_length[lane];
        next_best_start[lane]  = next_run_start[lane];
      end
    end
  end

  logic [TRAIN_LANES-1:0] eye_wide;
  logic [DATA_LANES-1:0]  offset_unique;
  logic                   eyes_found;
  logic                   offsets_found;

  for (genvar lane = 0; lane < TRAIN_LANES; lane++) begin : g_found
    assign eye_wide[lane] = (best_length[lane] >= 8'(MIN_EYE_TAPS));
  end

  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_unique
    assign offset_unique[lane] = ($countones(candidate_ok[lane]) == 1);
  end

  assign eyes_found    = &eye_wide;
  assign offsets_found = (&offset_unique) && (candidate_ok[FRAME_LANE] != 4'b0000);

  // Training and monitoring sequence
  always_ff @(posedge dsp_clk or posedge rst_dsp) begin
    if (rst_dsp) begin
      state              <= S_START;
      timer              <= '0;
      tap                <= '0;
      step               <= '0;
      interval_count     <= '0;
      check_failed       <= 1'b0;
      delay_loadn        <= 1'b1;
      move_enable        <= '0;
      move_pulse         <= 1'b0;
      pattern_request    <= 1'b0;
      pattern_select     <= 1'b0;
      offset             <= '0;
      target_tap         <= '0;
      observe_word       <= '0;
      observe_stable     <= '0;
      run_word           <= '0;
      run_start          <= '0;
      run_length         <= '0;
      best_start         <= '0;
      best_length        <= '0;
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
      timer              <= timer + 9'd1;

      case (state)
        // Ask for the test pattern
        S_START: begin
          retrain_wanted <= 1'b0;
          if (timer >= 9'd4 && !ack) state <= S_PATTERN_ON;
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
          if (timer == 9'(SWITCH_CYCLES)) state <= S_SWEEP_LOAD;

        // Sweep every tap on all lanes at once
        S_SWEEP_LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          run_length  <= '0;
          best_length <= '0;
          timer       <= '0;
          state       <= S_SWEEP_SETTLE;
        end
        S_SWEEP_SETTLE:
          if (timer == 9'(TAP_SETTLE)) begin
            timer          <= '0;
            observe_stable <= '1;
            for (int lane = 0; lane < TRAIN_LANES; lane++)
              observe_word[lane] <= word_now[lane];
            state <= S_SWEEP_OBSERVE;
          end
        S_SWEEP_OBSERVE: begin
          for (int lane = 0; lane < TRAIN_LANES; lane++)
            if (word_now[lane] != observe_word[lane]) observe_stable[lane] <= 1'b0;
          if (timer == 9'(TAP_OBSERVE)) state <= S_SWEEP_STEP;
        end
        S_SWEEP_STEP: begin
          run_length  <= next_run_length;
          run_start   <= next_run_start;
          run_word    <= observe_word;
          best_length <= next_best_length;
          best_start  <= next_best_start;
          timer <= '0;
          if (tap == 7'd127) begin
            state <= S_CENTER_LOAD;
          end else begin
            move_enable <= '1;
            move_pulse  <= 1'b1;
            tap         <= tap + 7'd1;
            state       <= S_SWEEP_SETTLE;
          end
        end

        // Centre each eye
        S_CENTER_LOAD: begin
          if (!eyes_found) begin
            state <= S_START;
          end else begin
            for (int lane = 0; lane < TRAIN_LANES; lane++)
              target_tap[lane] <= best_start[lane] + 7'(best_length[lane] >> 1);
            target_tap[TRIG_LANE] <= best_start[0] + 7'(best_length[0] >> 1);
            delay_loadn <= 1'b0;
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
        S_CENTER_SETTLE:
          if (timer == 9'(TAP_SETTLE)) begin
            timer        <= '0;
            candidate_ok <= '1;
            state        <= S_OFFSET_OBSERVE;
          end

        // Bit offsets against the pattern
        S_OFFSET_OBSERVE: begin
          candidate_ok <= candidate_ok & candidate_match;
          if (timer == 9'(TAP_OBSERVE)) state <= S_OFFSET_PICK;
        end
        S_OFFSET_PICK: begin
          if (!offsets_found) begin
            state <= S_START;
          end else begin
            for (int lane = 0; lane < DATA_LANES; lane++)
              offset[lane] <= data_offset(candidate_ok[lane]);
            offset[FRAME_LANE] <= frame_offset(candidate_ok[FRAME_LANE], data_offset(candidate_ok[0]));
            offset[TRIG_LANE]  <= data_offset(candidate_ok[0]);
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
          if (timer == 9'(SWITCH_CYCLES)) begin
            timer <= '0;
            state <= S_FRAME_CONFIRM;
          end
        S_FRAME_CONFIRM:
          if (!frame_ok) begin
            state <= S_START;
          end else if (timer == 9'(TAP_OBSERVE)) begin
            interval_count <= '0;
            state          <= S_RUN;
          end

        // Normal operation
        S_RUN: begin
          interval_count <= interval_count + 32'd1;
          timer          <= '0;
          if (!frame_ok) begin
            frame_error <= 1'b1;
            retrain     <= 1'b1;
            state       <= S_START;
          end else if (retrain_pending || retrain_wanted) begin
            retrain <= 1'b1;
            state   <= S_START;
          end else if (enable_sync[1] && interval != 32'd0 && interval_count >= interval) begin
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
          if (timer == 9'(SWITCH_CYCLES)) begin
            timer <= '0;
            state <= S_CHECK_COMPARE;
          end
        S_CHECK_COMPARE: begin
          if (!pattern_ok) check_failed <= 1'b1;
          if (timer == 9'(CHECK_CYCLES - 1)) state <= S_CHECK_OFF;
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
          if (timer == 9'(SWITCH_CYCLES)) begin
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

      // The frame lane is watched through the pattern check as well
      if (checking && !frame_ok) begin
        frame_error     <= 1'b1;
        retrain         <= 1'b1;
        pattern_request <= 1'b0;
        state           <= S_START;
      end
    end
  end

  // Sample outputs
  logic trained;
  logic trigger_last;
  logic even_rise;
  logic odd_rise;

  assign trained = (state >= S_RUN);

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

  always_ff @(posedge dsp_clk or posedge rst_dsp) begin
    if (rst_dsp) begin
      sample_good  <= 1'b0;
      trigger_hit  <= 1'b0;
      trigger_odd  <= 1'b0;
      trigger_last <= 1'b1;
      aligned      <= 1'b0;
      training     <= 1'b1;
    end else begin
      sample_good  <= (state == S_RUN) && frame_ok && !retrain_pending && !retrain_wanted;
      trigger_hit  <= trained && (even_rise || odd_rise);
      trigger_odd  <= trained && !even_rise && odd_rise;
      trigger_last <= aligned_word[TRIG_LANE][2];
      aligned      <= trained;
      training     <= !trained;
    end
  end

endmodule
