// DSP side of the shot flow. Captured triggers wait in an 8-entry queue, and the oldest
// unpaired trigger pairs with the oldest descriptor from shot control when the descriptor
// arrives from 4 cycles before to 16 cycles after the trigger's capture. The spacing rule is
// checked at pairing, and the queue head becomes the next shot, whose NCO load fires in the
// cycle of sample W-24 and whose decimation strobes follow every 4 cycles. Shots alternate
// between the two slots of the shot table, which keeps the shot number and validity until the
// discriminators return the states, and the result goes to sys with a toggle.
module dsp_shot_sequencer
  import qrd_pkg::*;
  import shot_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // capture
  input  logic                   trigger_hit,
  input  logic                   trigger_odd,
  input  logic [31:0]            sample_count,
  input  logic                   sample_good,

  // descriptors from shot control
  input  logic                   desc_toggle,
  input  descriptor_t [1:0]      desc_data,

  // bank settings
  input  logic [1:0][15:0]       window_delay,
  input  logic [1:0][6:0]        window_length,

  // downconverters and kernels
  output logic                   nco_load,
  output logic                   nco_load_odd,
  output logic                   nco_load_bank,
  output logic                   dec_strobe,
  output logic                   dec_strobe_odd,
  output tag_t                   dec_tag,
  output logic                   dec_tag_valid,
  output logic                   next_bank,

  // features and states
  input  logic                   feat_valid,
  input  tag_t                   feat_tag,
  input  logic [NUM_QUBITS-1:0][15:0] feat_i,
  input  logic [NUM_QUBITS-1:0][15:0] feat_q,
  input  logic [NUM_QUBITS-1:0]  feat_sat,
  input  logic                   state_valid,
  input  tag_t                   state_tag,
  input  logic [NUM_QUBITS-1:0][1:0] state,

  // results to shot control
  output logic                   result_toggle,
  output result_t                result_data,

  // counters
  output logic [31:0]            pairing_errors_gray,
  output logic [31:0]            spacing_errors_gray
);

  // Sample indices wrap at 2^21, which is far beyond the longest look-ahead (65,599 + 512).
  localparam int SW = 21;
  localparam int CW = SW - 1;
  localparam int QUEUE_DEPTH = 8;

  typedef logic [SW-1:0] sample_t;
  typedef logic [CW-1:0] cycle_t;

  // only the slot of each tag and the low sample bits are used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      sample_count_unused;
  logic [2*TAG_W-1:0] tags_unused;
  descriptor_t      desc_unused;
  logic [6:0]       strobe_index_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign sample_count_unused = sample_count;
  assign tags_unused         = {feat_tag, state_tag};

  cycle_t now_cycle;
  assign now_cycle = sample_count[SW-1:1];

  // window length 0 is taken as 1 and anything above 64 as 64
  function automatic logic [6:0] clamp_length(input logic [6:0] value);
    if (value == 7'd0)
      return 7'd1;
    else if (value > 7'(MAX_WINDOW))
      return 7'(MAX_WINDOW);
    else
      return value;
  endfunction

  //--------------------------------------------------------------------------
  // per-bank offsets from the trigger sample, recomputed every cycle from the static settings

  sample_t    load_offset [2];
  sample_t    end_offset  [2];
  logic [6:0] bank_length [2];
  logic [5:0] late_limit  [2][2];

  // A pairing in cycle p can load the NCOs no earlier than p+3, and the load cycle is
  // c_t + 20 + (odd + delay)/2, so the shot is late when the trigger is older than
  // 17 + (odd + delay)/2 cycles at pairing (a descriptor up to 16 cycles late is never late).
  function automatic logic [5:0] late_age(input logic [15:0] delay, input logic odd);
    logic [16:0] limit;
    limit = 17'd17 + 17'(({1'b0, delay} + 17'(odd)) >> 1);
    return limit > 17'd63 ? 6'd63 : limit[5:0];
  endfunction

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      bank_length[b]   <= clamp_length(window_length[b]);
      load_offset[b]   <= SW'(MIN_DELAY - FILTER_SPAN) + SW'(window_delay[b]);
      end_offset[b]    <= SW'(MIN_DELAY - 1) + SW'(window_delay[b])
                          + SW'({clamp_length(window_length[b]), 3'b000});
      late_limit[b][0] <= late_age(window_delay[b], 1'b0);
      late_limit[b][1] <= late_age(window_delay[b], 1'b1);
    end

  //--------------------------------------------------------------------------
  // descriptor crossing and the 2-entry descriptor buffer

  descriptor_t desc_in;
  logic        desc_arrive;

  cdc_toggle_rx #(.WIDTH($bits(descriptor_t)), .BUFFERS(2)) desc_rx (
    .clk     (clk),
    .rst     (rst),
    .toggle  (desc_toggle),
    .data_in (desc_data),
    .valid   (desc_arrive),
    .data_out(desc_in)
  );

  assign desc_unused = desc_in;

  logic [15:0] desc_shot [2];
  logic        desc_bank [2];
  logic [5:0]  desc_age  [2];
  logic [1:0]  desc_wr_ptr, desc_rd_ptr;
  logic        desc_pop;
  logic [1:0]  desc_level;
  logic        desc_index;

  assign desc_level = desc_wr_ptr - desc_rd_ptr;
  assign desc_index = desc_rd_ptr[0];

  //--------------------------------------------------------------------------
  // trigger queue; ages count cycles since the capture and saturate at 63

  // both banks' W-24 and last window sample are worked out at capture
  sample_t     queue_load_bank [2][QUEUE_DEPTH];
  sample_t     queue_end_bank  [2][QUEUE_DEPTH];
  logic        queue_odd     [QUEUE_DEPTH];
  logic [5:0]  queue_age     [QUEUE_DEPTH];
  sample_t     queue_load    [QUEUE_DEPTH];
  logic [15:0] queue_shot    [QUEUE_DEPTH];
  logic        queue_bank    [QUEUE_DEPTH];
  logic        queue_late    [QUEUE_DEPTH];
  logic        queue_spacing [QUEUE_DEPTH];
  logic        queue_dropped [QUEUE_DEPTH];
  logic [3:0]  wr_ptr, pair_ptr, head_ptr;

  logic queue_full, capture;
  logic capture_drop;
  assign queue_full   = (wr_ptr - head_ptr) == 4'(QUEUE_DEPTH);
  assign capture      = trigger_hit && !queue_full;
  assign capture_drop = trigger_hit && queue_full;

  //--------------------------------------------------------------------------
  // pairing, one decision per cycle on the oldest unpaired trigger and oldest descriptor

  // The trigger at pair_ptr and the descriptor at the buffer head are mirrored in registers,
  // and so are the comparisons between their ages, so the decision starts from flops. Each
  // mirror loads either its own next value or that of the following entry, chosen by the
  // decision at the last moment.
  logic [5:0]  pair_age, pair_next_age, desc_head_age;
  logic        pair_odd;
  sample_t     pair_load [2];
  sample_t     pair_end  [2];
  logic        gap_late, gap_early, trig_expired, desc_expired;

  logic        trig_waiting, desc_waiting;
  logic        do_pair, drop_trigger, drop_desc, pair_advance;
  logic [2:0]  pair_index, pair_index_next;

  assign pair_index      = pair_ptr[2:0];
  assign pair_index_next = pair_index + 3'd1;
  assign trig_waiting    = pair_ptr != wr_ptr;
  assign desc_waiting    = desc_level != 2'd0;

  // gap = descriptor arrival cycle minus trigger capture cycle = trigger age - descriptor age
  always_comb begin
    do_pair      = 1'b0;
    drop_trigger = 1'b0;
    drop_desc    = 1'b0;
    if (trig_waiting && desc_waiting) begin
      if (gap_late)
        drop_trigger = 1'b1;
      else if (gap_early)
        drop_desc = 1'b1;
      else
        do_pair = 1'b1;
    end else if (trig_waiting) begin
      drop_trigger = trig_expired;
    end else if (desc_waiting) begin
      drop_desc = desc_expired;
    end
  end

  assign desc_pop     = do_pair || drop_desc;
  assign pair_advance = do_pair || drop_trigger;

  function automatic logic [5:0] older(input logic [5:0] age);
    return age == 6'd63 ? age : age + 6'd1;
  endfunction

  // mirror candidates: the entry at pair_ptr and the one after it, or the trigger captured now
  sample_t    captured_sample;
  sample_t    captured_load [2], captured_end [2];
  logic [5:0] trig_age_option [2];
  logic       next_is_new;
  assign captured_sample    = {now_cycle, trigger_odd};
  assign next_is_new        = pair_ptr + 4'd1 == wr_ptr;
  assign trig_age_option[0] = trig_waiting ? older(pair_age) : 6'd1;
  assign trig_age_option[1] = next_is_new ? 6'd1 : older(pair_next_age);

  // the trigger after pair_ptr is mirrored too, so no queue lookup sits before the comparisons
  logic       after_next_is_new;
  logic [5:0] next_age_option [2];
  assign after_next_is_new  = pair_ptr + 4'd2 == wr_ptr || next_is_new;
  assign next_age_option[0] = next_is_new ? 6'd1 : older(pair_next_age);
  assign next_age_option[1] = after_next_is_new ? 6'd1 : older(queue_age[pair_index + 3'd2]);

  logic       desc_next_is_new;
  logic [5:0] desc_age_option [2];
  assign desc_next_is_new   = desc_rd_ptr + 2'd1 == desc_wr_ptr;
  assign desc_age_option[0] = desc_waiting ? older(desc_head_age) : 6'd1;
  assign desc_age_option[1] = desc_next_is_new ? 6'd1 : older(desc_age[~desc_index]);

  // Comparisons for each pair of outcomes, indexed [trigger advances][descriptor pops]. The
  // bounds are read from the bits of the 7-bit gap to keep carry chains out of this path:
  // gap > 16 and gap < -4.
  logic       option_late [2][2];
  logic       option_early[2][2];
  logic [6:0] option_gap  [2][2];
  always_comb
    for (int t = 0; t < 2; t++)
      for (int d = 0; d < 2; d++) begin
        option_gap[t][d]   = {1'b0, trig_age_option[t]} - {1'b0, desc_age_option[d]};
        option_late[t][d]  = !option_gap[t][d][6] && (option_gap[t][d][5]
                             || (option_gap[t][d][4] && option_gap[t][d][3:0] != 4'd0));
        option_early[t][d] = option_gap[t][d][6] && option_gap[t][d][5:2] != 4'b1111;
      end

  // age > 16 and age > 4
  function automatic logic past_after(input logic [5:0] age);
    return age[5] || (age[4] && age[3:0] != 4'd0);
  endfunction
  function automatic logic past_before(input logic [5:0] age);
    return age[5:3] != 3'd0 || (age[2] && age[1:0] != 2'd0);
  endfunction

  sample_t stay_load [2], next_load_option [2], stay_end [2], next_end_option [2];
  logic    stay_odd, next_odd;
  for (genvar b = 0; b < 2; b++) begin : g_offsets
    assign captured_load[b]    = captured_sample + load_offset[b];
    assign captured_end[b]     = captured_sample + end_offset[b];
    assign stay_load[b]        = trig_waiting ? queue_load_bank[b][pair_index] : captured_load[b];
    assign next_load_option[b] = next_is_new ? captured_load[b] : queue_load_bank[b][pair_index_next];
    assign stay_end[b]         = trig_waiting ? queue_end_bank[b][pair_index] : captured_end[b];
    assign next_end_option[b]  = next_is_new ? captured_end[b] : queue_end_bank[b][pair_index_next];
  end
  assign stay_odd = trig_waiting ? queue_odd[pair_index] : trigger_odd;
  assign next_odd = next_is_new ? trigger_odd : queue_odd[pair_index_next];

  always_ff @(posedge clk) begin
    pair_age      <= trig_age_option[pair_advance];
    pair_next_age <= next_age_option[pair_advance];
    desc_head_age <= desc_age_option[desc_pop];
    trig_expired  <= past_after(trig_age_option[pair_advance]);
    desc_expired  <= past_before(desc_age_option[desc_pop]);
    gap_late      <= option_late[pair_advance][desc_pop];
    gap_early     <= option_early[pair_advance][desc_pop];
    pair_odd      <= pair_advance ? next_odd : stay_odd;
    for (int b = 0; b < 2; b++) begin
      pair_load[b] <= pair_advance ? next_load_option[b] : stay_load[b];
      pair_end[b]  <= pair_advance ? next_end_option[b] : stay_end[b];
    end
  end

  // spacing against the last accepted shot, checked for both banks while the decision settles
  sample_t last_end;
  logic    last_live, last_past, last_fresh;
  logic    pair_bank;
  sample_t spacing_margin [2];
  logic    spacing_bad, pair_late, pair_accept;

  assign pair_bank = desc_bank[desc_index];
  for (genvar b = 0; b < 2; b++) begin : g_margin
    assign spacing_margin[b] = last_end - pair_load[b];
  end
  // W-24 <= last_end, read from the sign of the difference
  assign spacing_bad = last_live && !spacing_margin[pair_bank][SW-1];
  assign pair_late   = pair_age > late_limit[pair_bank][pair_odd];
  assign pair_accept = do_pair && !spacing_bad;

  logic desc_overflow;
  assign desc_overflow = desc_arrive && desc_level == 2'd2 && !desc_pop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      desc_wr_ptr <= '0;
      desc_rd_ptr <= '0;
    end else begin
      if (desc_arrive && !desc_overflow)
        desc_wr_ptr <= desc_wr_ptr + 2'd1;
      if (desc_pop)
        desc_rd_ptr <= desc_rd_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < 2; i++)
      if (desc_arrive && !desc_overflow && desc_wr_ptr[0] == 1'(i)) begin
        desc_shot[i] <= desc_in.shot;
        desc_bank[i] <= desc_in.bank;
        desc_age[i]  <= 6'd1;
      end else begin
        desc_age[i]  <= older(desc_age[i]);
      end

  //--------------------------------------------------------------------------
  // queue head: hand-over to the next shot

  logic       next_valid;
  logic       head_resolved, head_reject;
  logic       head_take, head_accept;
  logic [2:0] head_index;
  assign head_index    = head_ptr[2:0];
  assign head_resolved = head_ptr != pair_ptr;
  assign head_reject   = queue_dropped[head_index] || queue_spacing[head_index] || queue_late[head_index];
  assign head_take     = head_resolved && (head_reject || !next_valid);
  assign head_accept   = head_take && !head_reject;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_ptr    <= '0;
      pair_ptr  <= '0;
      head_ptr  <= '0;
      last_live <= 1'b0;
    end else begin
      if (capture)
        wr_ptr <= wr_ptr + 4'd1;
      if (pair_advance)
        pair_ptr <= pair_ptr + 4'd1;
      if (head_take)
        head_ptr <= head_ptr + 4'd1;

      // last_past lags last_end by a cycle, so it is ignored just after an update
      if (pair_accept)
        last_live <= 1'b1;
      else if (!last_fresh && last_past)
        last_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (capture && wr_ptr[2:0] == 3'(i)) begin
        queue_odd[i]          <= trigger_odd;
        queue_load_bank[0][i] <= captured_load[0];
        queue_load_bank[1][i] <= captured_load[1];
        queue_end_bank[0][i]  <= captured_end[0];
        queue_end_bank[1][i]  <= captured_end[1];
        queue_age[i]     <= 6'd1;
        queue_dropped[i] <= 1'b0;
      end else begin
        queue_age[i] <= older(queue_age[i]);
        if (drop_trigger && pair_index == 3'(i))
          queue_dropped[i] <= 1'b1;
      end
    end
    if (do_pair) begin
      queue_shot[pair_index]    <= desc_shot[desc_index];
      queue_bank[pair_index]    <= pair_bank;
      queue_load[pair_index]    <= pair_load[pair_bank];
      queue_late[pair_index]    <= pair_late;
      queue_spacing[pair_index] <= spacing_bad;
    end
    if (pair_accept)
      last_end <= pair_end[pair_bank];
  end

  //--------------------------------------------------------------------------
  // next shot, running shot and the shot table

  logic [15:0] next_shot;
  logic        next_bank_q;
  logic        next_slot;
  sample_t     next_load;
  logic [6:0]  next_length;
  logic        next_passed;
  logic        slot_select;
  cycle_t      now_ahead;

  logic        run_active;
  logic [15:0] run_shot;
  logic        run_bank;
  logic        run_slot;
  logic        run_odd;
  logic [6:0]  run_length;
  logic [6:0]  run_step;
  logic [2:0]  run_wait;
  logic        run_good;

  logic        finish_valid;
  logic [15:0] finish_shot;
  logic        finish_slot;
  logic        finish_good;

  logic [15:0] table_shot [2];
  logic        table_good [2];

  logic start_run, strobe_now, last_strobe;
  logic [6:0] strobe_index;
  assign start_run    = next_valid && next_load[SW-1:1] == now_ahead;
  assign strobe_now   = run_active && run_wait == 3'd0;
  assign last_strobe  = strobe_now && run_step == run_length + 7'd2;
  assign strobe_index = run_step - 7'd3;
  assign strobe_index_unused = strobe_index;

  // registered timing helpers: next cycle's index and a load time that has already gone by
  always_ff @(posedge clk) begin
    now_ahead   <= now_cycle + CW'(2);
    next_passed <= next_valid && $signed(next_load[SW-1:1] - now_ahead) < 0;
    last_past   <= $signed({now_cycle, 1'b0} - last_end) > 0;
    last_fresh  <= pair_accept;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_valid     <= 1'b0;
      slot_select    <= 1'b0;
      run_active     <= 1'b0;
      finish_valid   <= 1'b0;
      nco_load       <= 1'b0;
      nco_load_odd   <= 1'b0;
      nco_load_bank  <= 1'b0;
      next_bank      <= 1'b0;
      dec_strobe     <= 1'b0;
      dec_strobe_odd <= 1'b0;
      dec_tag        <= '0;
      dec_tag_valid  <= 1'b0;
    end else begin
      // hand-over from the queue
      if (head_accept) begin
        next_valid  <= 1'b1;
        slot_select <= ~slot_select;
      end else if (start_run || next_passed) begin
        next_valid <= 1'b0;
      end

      // NCO load in the cycle of sample W-24
      nco_load <= start_run;
      if (start_run) begin
        nco_load_odd  <= next_load[0];
        nco_load_bank <= next_bank_q;
        next_bank     <= next_bank_q;
      end

      // strobes at E_m = W + 8m + 7, the first three only prime the combs
      dec_strobe    <= strobe_now;
      dec_tag_valid <= strobe_now && run_step >= 7'd3;
      if (strobe_now) begin
        dec_strobe_odd <= run_odd;
        dec_tag.slot   <= run_slot;
        dec_tag.bank   <= run_bank;
        dec_tag.first  <= run_step == 7'd3;
        dec_tag.last   <= run_step == run_length + 7'd2;
        dec_tag.index  <= strobe_index[5:0];
      end else begin
        dec_tag <= '0;
      end

      if (start_run)
        run_active <= 1'b1;
      else if (last_strobe)
        run_active <= 1'b0;

      finish_valid <= last_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (head_accept) begin
      next_shot   <= queue_shot[head_index];
      next_bank_q <= queue_bank[head_index];
      next_slot   <= slot_select;
      next_load   <= queue_load[head_index];
      next_length <= bank_length[queue_bank[head_index]];
    end

    // strobe parity is odd exactly when W, and so W-24, is even
    if (start_run) begin
      run_shot   <= next_shot;
      run_bank   <= next_bank_q;
      run_slot   <= next_slot;
      run_odd    <= ~next_load[0];
      run_length <= next_length;
      run_step   <= '0;
      run_wait   <= next_load[0] ? 3'd3 : 3'd2;
      run_good   <= 1'b1;
    end else if (run_active) begin
      run_good <= run_good & sample_good;
      if (strobe_now) begin
        run_step <= run_step + 7'd1;
        run_wait <= 3'd3;
      end else begin
        run_wait <= run_wait - 3'd1;
      end
    end

    // the last strobe's cycle still counts towards validity
    if (last_strobe) begin
      finish_shot <= run_shot;
      finish_slot <= run_slot;
      finish_good <= run_good & sample_good;
    end
    if (finish_valid) begin
      table_shot[finish_slot] <= finish_shot;
      table_good[finish_slot] <= finish_good & sample_good;
    end
  end

  //--------------------------------------------------------------------------
  // result assembly

  logic [7:0][15:0] slot_feat_i   [2];
  logic [7:0][15:0] slot_feat_q   [2];
  logic [7:0]       slot_feat_sat [2];

  always_ff @(posedge clk)
    if (feat_valid) begin
      slot_feat_i[feat_tag.slot]   <= feat_i;
      slot_feat_q[feat_tag.slot]   <= feat_q;
      slot_feat_sat[feat_tag.slot] <= feat_sat;
    end

  result_t result_next;
  logic    result_good;
  assign result_good = table_good[state_tag.slot];

  always_comb begin
    result_next.shot     = table_shot[state_tag.slot];
    result_next.valid    = result_good;
    result_next.states   = result_good ? state : {NUM_QUBITS{STATE_INVALID}};
    result_next.feat_i   = slot_feat_i[state_tag.slot];
    result_next.feat_q   = slot_feat_q[state_tag.slot];
    result_next.feat_sat = slot_feat_sat[state_tag.slot];
  end

  // Results leave at least 16 cycles apart because of the spacing rule, which covers the
  // 5-cycle hold that the single-buffer crossing needs.
  cdc_toggle_tx #(.WIDTH($bits(result_t)), .BUFFERS(1)) result_tx (
    .clk     (clk),
    .send    (state_valid),
    .data_in (result_next),
    .toggle  (result_toggle),
    .data_out(result_data)
  );

  //--------------------------------------------------------------------------
  // error counters

  logic       head_late, head_spacing_bad;
  logic [2:0] pairing_events;
  assign head_spacing_bad = head_take && !queue_dropped[head_index] && queue_spacing[head_index];
  assign head_late        = head_take && !queue_dropped[head_index] && !queue_spacing[head_index]
                            && queue_late[head_index];
  assign pairing_events   = 3'(capture_drop) + 3'(drop_trigger) + 3'(drop_desc) + 3'(desc_overflow)
                            + 3'(head_late) + 3'(next_passed && !head_accept);

  cdc_gray_counter #(.WIDTH(32), .EVENT_W(3)) pairing_counter (
    .clk       (clk),
    .rst       (rst),
    .events    (pairing_events),
    .count_gray(pairing_errors_gray)
  );

  cdc_gray_counter #(.WIDTH(32), .EVENT_W(1)) spacing_counter (
    .clk       (clk),
    .rst       (rst),
    .events    (head_spacing_bad),
    .count_gray(spacing_errors_gray)
  );

endmodule
