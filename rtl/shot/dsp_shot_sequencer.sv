// DSP side of the shot flow. A captured trigger waits in an 8-entry queue and pairs with the
// descriptor that arrives 4 cycles before to 3 cycles after its capture, where the sys path (bank-3
// input flop, 2-flop synchronizer, edge, toggle, 2-flop synchronizer here) lands against the
// IDDRX2F path at any clock phase, copy skew, lane set and gearing depth. A trigger closer than 18
// samples to the previous trigger edge is dropped, and unpaired triggers and descriptors are
// dropped and counted. Window arithmetic and the spacing rule follow in a short pipeline, and the
// queue head becomes the next shot. Its nco_load is asserted in the cycle before the one that holds
// sample W-24 of tone pair 0's window, which starts 6 samples before W. nco_load_odd and
// nco_load_bank hold the load's parity and bank from at least the cycle before nco_load until the
// cycle after it, and a two-slot shot table holds the shot number and validity until the states
// return.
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
  // the discriminators' states and levels change at the end of the load cycles
  input  logic                   state_load,
  input  tag_t                   state_load_tag,
  input  logic [NUM_QUBITS-1:0][1:0] state,
  input  logic                   level_load,
  input  logic [NUM_QUBITS-1:0][1:0] levels,

  // results to shot control
  output logic                   result_toggle,
  output result_t                result_data,
  output logic                   margin_toggle,
  output margin_t                margin_data,

  // counters
  output logic [31:0]            pairing_errors_gray,
  output logic [31:0]            spacing_errors_gray,

  // trace enable and slot of the shot in each shot-table entry, selected by the tag's slot
  output logic [1:0]             trace_table_enable,
  output logic [1:0][14:0]       trace_table_slot
);

  // Sample indices wrap at 2^21, which is far beyond the longest look-ahead (65,599 + 512).
  localparam int SW = 21;
  localparam int CW = SW - 1;
  localparam int QUEUE_DEPTH = 8;
  // A descriptor arriving in cycle d is used in d+5 and pairs with a trigger captured in d-3 .. d+4.
  // With the gearing bound of 2 extra SCLK stages the testbench sees the trigger 0 to 3 cycles after
  // d over copy skews of 4 ns either way, a straddling lane set and the phase drift at 100 ppm.
  // Gearing of no extra depth moves the trigger 2 cycles earlier, so -2 to 3, and the window keeps
  // a cycle to spare at each end.
  localparam int PAIR_WINDOW = 8;
  localparam int DESC_DELAY = 4;
  // Kept triggers are at least 18 samples (9 cycles) apart, one more than the window, so a
  // trigger's window has closed before the next one is captured.
  localparam int TRIGGER_SPACING = 18;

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
  assign tags_unused         = {feat_tag, state_load_tag};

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

  // Loads, strobes and the spacing rule run on tone pair 0's window, which starts LEAD
  // samples before W. The other pairs follow it by up to LEAD samples in the downconverters.
  localparam int LEAD = 2 * STAGGER;

  sample_t    load_offset [2];
  sample_t    end_offset  [2];
  logic [6:0] bank_length [2];

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      bank_length[b] <= clamp_length(window_length[b]);
      load_offset[b] <= SW'(MIN_DELAY - FILTER_SPAN - LEAD) + SW'(window_delay[b]);
      end_offset[b]  <= SW'(MIN_DELAY - 1 - LEAD) + SW'(window_delay[b])
                        + SW'({clamp_length(window_length[b]), 3'b000});
    end

  //--------------------------------------------------------------------------
  // descriptor crossing, registered once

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

  logic [DESC_DELAY:0]       desc_delay_valid;
  logic [DESC_DELAY:0][15:0] desc_delay_shot;
  logic [DESC_DELAY:0]       desc_delay_bank;
  logic [DESC_DELAY:0]       desc_delay_trace_en;
  logic [DESC_DELAY:0][14:0] desc_delay_trace_slot;
  logic                      desc_valid;
  logic [15:0]               desc_shot;
  logic                      desc_bank;

  initial desc_delay_valid = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      desc_delay_valid <= '0;
    else
      desc_delay_valid <= {desc_delay_valid[DESC_DELAY-1:0], desc_arrive};

  // Descriptors may arrive 3 cycles apart, so every field moves along the delay line.
  always_ff @(posedge clk) begin
    desc_delay_shot[0]       <= desc_in.shot;
    desc_delay_bank[0]       <= desc_in.bank;
    desc_delay_trace_en[0]   <= desc_in.trace_en;
    desc_delay_trace_slot[0] <= desc_in.trace_slot;
    for (int k = 1; k <= DESC_DELAY; k++) begin
      desc_delay_shot[k]       <= desc_delay_shot[k-1];
      desc_delay_bank[k]       <= desc_delay_bank[k-1];
      desc_delay_trace_en[k]   <= desc_delay_trace_en[k-1];
      desc_delay_trace_slot[k] <= desc_delay_trace_slot[k-1];
    end
  end

  assign desc_valid = desc_delay_valid[DESC_DELAY];
  assign desc_shot  = desc_delay_shot[DESC_DELAY];
  assign desc_bank  = desc_delay_bank[DESC_DELAY];

  //--------------------------------------------------------------------------
  // trigger discard and queue entry

  logic [3:0] wr_ptr, head_ptr;
  logic       queue_full;
  logic [3:0] since_trigger;
  logic       last_odd;
  logic       too_close, capture, capture_drop;

  // s - s_last < 18 with s = 2c + odd, read from the cycle distance and the two parities. s_last is
  // the previous trigger of any kind, so every trigger kept here is also kept by shot control, and
  // the descriptor of a trigger dropped here finds no open trigger.
  // The test is registered from the next distance and parity, so only the new trigger's own
  // parity is left behind the trigger flop, which sits in the capture far away.
  localparam logic [3:0] SPACING_CYCLES = 4'(TRIGGER_SPACING / 2);
  logic [3:0] since_next;
  logic       last_odd_next, close_soon, close_tie;

  assign since_next    = trigger_hit ? 4'd1 : since_trigger + 4'(since_trigger != 4'd15);
  assign last_odd_next = trigger_hit ? trigger_odd : last_odd;

  initial begin
    close_soon = 1'b0;
    close_tie  = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      close_soon <= 1'b0;
      close_tie  <= 1'b0;
    end else begin
      close_soon <= since_next < SPACING_CYCLES;
      close_tie  <= since_next == SPACING_CYCLES && last_odd_next;
    end

  assign too_close = close_soon || (close_tie && !trigger_odd);

`ifndef SYNTHESIS
  // the registered test against its definition
  logic too_close_definition;

  assign too_close_definition = since_trigger < SPACING_CYCLES
                        || (since_trigger == SPACING_CYCLES && last_odd && !trigger_odd);

  always_ff @(posedge clk)
    if (!rst && trigger_hit && too_close != too_close_definition)
      $error("dsp_shot_sequencer: registered trigger spacing %0d, definition %0d", too_close, too_close_definition);
`endif
  assign queue_full   = (wr_ptr - head_ptr) == 4'(QUEUE_DEPTH);
  assign capture      = trigger_hit && !too_close && !queue_full;
  assign capture_drop = trigger_hit && !capture;

  //--------------------------------------------------------------------------
  // pairing window

  logic [PAIR_WINDOW-1:0] open_age;
  sample_t                open_sample;
  logic [2:0]             open_index;
  logic                   pair, desc_drop, trigger_expire, resolve;

  assign pair           = desc_valid && open_age != '0;
  assign desc_drop      = desc_valid && open_age == '0;
  assign trigger_expire = open_age[PAIR_WINDOW-1] && !desc_valid;
  assign resolve        = pair || trigger_expire;

  initial begin
    wr_ptr       = '0;
    since_trigger = 4'd15;
    last_odd     = 1'b0;
    open_age     = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_ptr       <= '0;
      since_trigger <= 4'd15;
      last_odd     <= 1'b0;
      open_age     <= '0;
    end else begin
      if (capture)
        wr_ptr <= wr_ptr + 4'd1;

      since_trigger <= since_next;
      last_odd      <= last_odd_next;

      if (capture)
        open_age <= PAIR_WINDOW'(1);
      else if (pair)
        open_age <= '0;
      else
        open_age <= {open_age[PAIR_WINDOW-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk)
    if (capture) begin
      open_sample <= {now_cycle, trigger_odd};
      open_index  <= wr_ptr[2:0];
    end

  //--------------------------------------------------------------------------
  // window arithmetic and spacing, two stages behind the pairing

  // stage 1: the bank's offsets are selected
  logic        stage1_valid, stage1_paired;
  logic [2:0]  stage1_index;
  sample_t     stage1_sample, stage1_load_offset, stage1_end_offset;
  logic [15:0] stage1_shot;
  logic        stage1_bank;

  // stage 2: W-24 and the last window sample
  logic        stage2_valid, stage2_paired;
  logic [2:0]  stage2_index;
  sample_t     stage2_load, stage2_end;
  logic [15:0] stage2_shot;
  logic        stage2_bank;

  initial begin
    stage1_valid = 1'b0;
    stage2_valid = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= resolve;
      stage2_valid <= stage1_valid;
    end

  always_ff @(posedge clk) begin
    stage1_paired      <= pair;
    stage1_index       <= open_index;
    stage1_sample      <= open_sample;
    stage1_load_offset <= load_offset[desc_bank];
    stage1_end_offset  <= end_offset[desc_bank];
    stage1_shot        <= desc_shot;
    stage1_bank        <= desc_bank;

    stage2_paired <= stage1_paired;
    stage2_index  <= stage1_index;
    stage2_load   <= stage1_sample + stage1_load_offset;
    stage2_end    <= stage1_sample + stage1_end_offset;
    stage2_shot   <= stage1_shot;
    stage2_bank   <= stage1_bank;
  end

  // Spacing against the last accepted shot: W-24 <= last_end, read from the sign of the
  // difference. Resolutions come at least 2 cycles apart, so last_end is always up to date.
  sample_t last_end;
  logic    last_live, last_past, last_fresh;
  sample_t spacing_margin;
  logic    spacing_bad, shot_accept;

  assign spacing_margin = last_end - stage2_load;
  assign spacing_bad    = last_live && !spacing_margin[SW-1];
  assign shot_accept    = stage2_valid && stage2_paired && !spacing_bad;

  //--------------------------------------------------------------------------
  // queue of resolved shots

  sample_t     queue_load     [QUEUE_DEPTH];
  logic [15:0] queue_shot     [QUEUE_DEPTH];
  logic        queue_bank     [QUEUE_DEPTH];
  logic        queue_spacing  [QUEUE_DEPTH];

  // Head flags in flops: an entry is ready from its resolution until the head takes it, and its
  // reject bit is kept beside it, so the head decision reads two bits and no pointer compare.
  logic [QUEUE_DEPTH-1:0] queue_ready;
  logic [QUEUE_DEPTH-1:0] queue_reject;
  logic                   head_take;
  logic [2:0]             head_index;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      queue_ready <= '0;
    else
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (capture && wr_ptr[2:0] == 3'(i))
          queue_ready[i] <= 1'b0;
        else if (stage2_valid && stage2_index == 3'(i))
          queue_ready[i] <= 1'b1;
        else if (head_take && head_index == 3'(i))
          queue_ready[i] <= 1'b0;
      end

  logic stage2_reject, stage2_spacing;
  assign stage2_reject  = !stage2_paired || spacing_bad;
  assign stage2_spacing = stage2_paired && spacing_bad;

  always_ff @(posedge clk)
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (stage2_valid && stage2_index == 3'(i))
        queue_reject[i] <= stage2_reject;

  always_ff @(posedge clk)
    if (stage2_valid) begin
      queue_load[stage2_index]    <= stage2_load;
      queue_shot[stage2_index]    <= stage2_shot;
      queue_bank[stage2_index]    <= stage2_bank;
      queue_spacing[stage2_index] <= stage2_spacing;
    end

  //--------------------------------------------------------------------------
  // queue head: hand-over to the next shot

  logic       next_valid;
  logic       head_resolved, head_reject, head_spacing;
  logic       head_accept;
  assign head_index  = head_ptr[2:0];
  assign head_take   = head_resolved && (head_reject || !next_valid);
  assign head_accept = head_take && !head_reject;

  // The head's flags are registered a cycle ahead, for the entry that is the head in the next
  // cycle. Both candidates, the head and the entry behind it, are followed through this cycle's
  // capture and resolution, and the take only selects between them.
  logic [2:0] behind_index;
  logic       head_capture, behind_capture, head_write, behind_write;
  logic       head_ready_next, behind_ready_next;
  logic       head_reject_next, behind_reject_next;
  logic       head_spacing_next, behind_spacing_next;

  assign behind_index   = head_index + 3'd1;
  assign head_capture   = capture && wr_ptr[2:0] == head_index;
  assign behind_capture = capture && wr_ptr[2:0] == behind_index;
  assign head_write     = stage2_valid && stage2_index == head_index;
  assign behind_write   = stage2_valid && stage2_index == behind_index;

  assign head_ready_next     = !head_capture && (head_write || head_resolved);
  assign behind_ready_next   = !behind_capture && (behind_write || queue_ready[behind_index]);
  assign head_reject_next    = head_write ? stage2_reject : head_reject;
  assign behind_reject_next  = behind_write ? stage2_reject : queue_reject[behind_index];
  assign head_spacing_next   = head_write ? stage2_spacing : head_spacing;
  assign behind_spacing_next = behind_write ? stage2_spacing : queue_spacing[behind_index];

  initial head_resolved = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      head_resolved <= 1'b0;
    else
      head_resolved <= head_take ? behind_ready_next : head_ready_next;

  always_ff @(posedge clk) begin
    head_reject  <= head_take ? behind_reject_next : head_reject_next;
    head_spacing <= head_take ? behind_spacing_next : head_spacing_next;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (head_resolved != queue_ready[head_index] ||
                 (head_resolved && (head_reject != queue_reject[head_index] ||
                                    head_spacing != queue_spacing[head_index]))))
      $error("dsp_shot_sequencer: registered head flags differ from queue entry %0d", head_index);
`endif

  initial begin
    head_ptr  = '0;
    last_live = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_ptr  <= '0;
      last_live <= 1'b0;
    end else begin
      if (head_take)
        head_ptr <= head_ptr + 4'd1;

      // last_past lags last_end by a cycle, so it is ignored just after an update
      if (shot_accept)
        last_live <= 1'b1;
      else if (!last_fresh && last_past)
        last_live <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (shot_accept)
      last_end <= stage2_end;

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
  logic [6:0]  run_final;
  logic        run_at_final;
  logic [6:0]  run_step;
  logic [2:0]  run_wait;
  logic        run_good;

  logic [STAGGER-1:0] finish_wait;
  logic        finish_valid;
  logic [15:0] finish_shot;
  logic        finish_slot;
  logic        finish_good;

  logic [15:0] table_shot [2];
  logic        table_good [2];

  // The load is compared a cycle ahead of the run start, and the run starts from nco_load.
  logic load_now, start_run, strobe_now, last_strobe;
  logic [6:0] strobe_index;
  assign load_now     = next_valid && next_load[SW-1:1] == now_ahead;
  assign start_run    = nco_load;
  assign strobe_now   = run_active && run_wait == 3'd0;
  assign last_strobe  = strobe_now && run_at_final;
  assign strobe_index = run_step - 7'd3;
  assign strobe_index_unused = strobe_index;

  // registered timing helpers: the index two cycles on and a load time that has already gone by
  always_ff @(posedge clk) begin
    now_ahead   <= now_cycle + CW'(3);
    next_passed <= next_valid && !start_run && $signed(next_load[SW-1:1] - now_ahead) < 0;
    last_past   <= $signed({now_cycle, 1'b0} - last_end) > 0;
    last_fresh  <= shot_accept;
  end

  initial begin
    next_valid     = 1'b0;
    slot_select    = 1'b0;
    run_active     = 1'b0;
    finish_wait    = '0;
    finish_valid   = 1'b0;
    nco_load       = 1'b0;
    nco_load_odd   = 1'b0;
    nco_load_bank  = 1'b0;
    next_bank      = 1'b0;
    dec_strobe     = 1'b0;
    dec_strobe_odd = 1'b0;
    dec_tag        = '0;
    dec_tag_valid  = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_valid     <= 1'b0;
      slot_select    <= 1'b0;
      run_active     <= 1'b0;
      finish_wait    <= '0;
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

      // NCO load in the cycle before sample W-24, bank switch in its cycle. The load's parity and
      // bank are set with the next shot, at least a cycle before the load, and stay until the
      // next shot is taken, which is at least two cycles after it.
      nco_load <= load_now;
      if (head_accept) begin
        nco_load_odd  <= queue_load[head_index][0];
        nco_load_bank <= queue_bank[head_index];
      end
      if (start_run)
        next_bank <= next_bank_q;

      // strobes at E_m = W + 8m + 7, the first three only prime the combs
      dec_strobe    <= strobe_now;
      dec_tag_valid <= strobe_now && run_step >= 7'd3;
      if (strobe_now) begin
        dec_strobe_odd <= run_odd;
        dec_tag.slot   <= run_slot;
        dec_tag.bank   <= run_bank;
        dec_tag.first  <= run_step == 7'd3;
        dec_tag.last   <= run_at_final;
        dec_tag.index  <= strobe_index[5:0];
      end else begin
        dec_tag <= '0;
      end

      if (start_run)
        run_active <= 1'b1;
      else if (last_strobe)
        run_active <= 1'b0;

      finish_wait  <= STAGGER'({finish_wait, last_strobe});
      finish_valid <= finish_wait[STAGGER-1];
    end
  end

`ifndef SYNTHESIS
  // The downconverters select their load values a cycle ahead of the load and copy the parity and
  // bank a cycle after the sequencer, so both must be steady from the cycle before nco_load to the
  // cycle after it.
  logic [1:0] load_params_before;
  logic       load_before;

  always_ff @(posedge clk) begin
    load_params_before <= {nco_load_odd, nco_load_bank};
    load_before        <= nco_load;
    if (!rst && (nco_load || load_before) && {nco_load_odd, nco_load_bank} != load_params_before)
      $error("dsp_shot_sequencer: NCO load parity or bank changed next to its load");
  end
`endif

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
      run_shot     <= next_shot;
      run_bank     <= next_bank_q;
      run_slot     <= next_slot;
      run_odd      <= ~next_load[0];
      run_final    <= next_length + 7'd2;
      run_step     <= '0;
      run_at_final <= 1'b0;
      run_wait     <= next_load[0] ? 3'd3 : 3'd2;
      run_good     <= 1'b1;
    end else if (run_active) begin
      run_good <= run_good & sample_good;
      if (strobe_now) begin
        run_step     <= run_step + 7'd1;
        run_at_final <= run_step + 7'd1 == run_final;
        run_wait     <= 3'd3;
      end else begin
        run_wait <= run_wait - 3'd1;
      end
    end

    // the last strobe's cycle still counts towards validity, and so do the last pair's cycles
    if (last_strobe) begin
      finish_shot <= run_shot;
      finish_slot <= run_slot;
      finish_good <= run_good & sample_good;
    end else if (finish_wait != '0) begin
      finish_good <= finish_good & sample_good;
    end
    if (finish_valid) begin
      table_shot[finish_slot] <= finish_shot;
      table_good[finish_slot] <= finish_good & sample_good;
    end
  end

  //--------------------------------------------------------------------------
  // trace fields, carried beside the shot from the descriptor to the shot table

  logic        desc_trace_en, stage1_trace_en, stage2_trace_en, next_trace_en;
  logic [14:0] desc_trace_slot, stage1_trace_slot, stage2_trace_slot, next_trace_slot;
  logic        queue_trace_en   [QUEUE_DEPTH];
  logic [14:0] queue_trace_slot [QUEUE_DEPTH];

  assign desc_trace_en   = desc_delay_trace_en[DESC_DELAY];
  assign desc_trace_slot = desc_delay_trace_slot[DESC_DELAY];

  always_ff @(posedge clk) begin
    stage1_trace_en   <= desc_trace_en;
    stage1_trace_slot <= desc_trace_slot;
    stage2_trace_en   <= stage1_trace_en;
    stage2_trace_slot <= stage1_trace_slot;
    if (stage2_valid) begin
      queue_trace_en[stage2_index]   <= stage2_trace_en;
      queue_trace_slot[stage2_index] <= stage2_trace_slot;
    end
    if (head_accept) begin
      next_trace_en   <= queue_trace_en[head_index];
      next_trace_slot <= queue_trace_slot[head_index];
    end
  end

  initial trace_table_enable = '0;

  // A shot-table entry is rewritten two shots later, long after its last sample has left the
  // downconverters.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      trace_table_enable <= '0;
    else if (start_run)
      trace_table_enable[next_slot] <= next_trace_en;

  always_ff @(posedge clk)
    if (start_run)
      trace_table_slot[next_slot] <= next_trace_slot;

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

  // The toggle flips at the edge that loads the discriminators' state flops, and the states cross
  // decoded from those flops rather than from a register of their own, which saves the result a
  // cycle. The flops hold until the next shot's scores, at least 16 cycles later, which covers the
  // 5-cycle hold that the single-buffer crossing needs.
  result_t result_next, result_held;
  logic    result_good;
  assign result_good = table_good[state_load_tag.slot];

  always_comb begin
    result_next.shot     = table_shot[state_load_tag.slot];
    result_next.valid    = result_good;
    result_next.states   = '0;
    result_next.feat_i   = slot_feat_i[state_load_tag.slot];
    result_next.feat_q   = slot_feat_q[state_load_tag.slot];
    result_next.feat_sat = slot_feat_sat[state_load_tag.slot];
  end

  cdc_toggle_tx #(.WIDTH($bits(result_t)), .BUFFERS(1)) result_tx (
    .clk     (clk),
    .send    (state_load),
    .data_in (result_next),
    .toggle  (result_toggle),
    .data_out(result_held)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*NUM_QUBITS-1:0] held_states_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign held_states_unused = result_held.states;

  always_comb begin
    result_data        = result_held;
    result_data.states = result_held.valid ? state : {NUM_QUBITS{STATE_INVALID}};
  end

  //--------------------------------------------------------------------------
  // error counters

  // The four pairing events are registered before their sum, which keeps the head decision and
  // the sum apart. The counters run a cycle later than the events.
  logic       head_spacing_bad;
  logic [3:0] pairing_flags;
  logic [2:0] pairing_events;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pairing_flags <= '0;
    else
      pairing_flags <= {capture_drop, desc_drop, trigger_expire, next_passed && !head_accept};

  assign head_spacing_bad = head_take && head_spacing;
  assign pairing_events   = 3'(pairing_flags[3]) + 3'(pairing_flags[2]) + 3'(pairing_flags[1])
                            + 3'(pairing_flags[0]);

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

  //--------------------------------------------------------------------------
  // margin bundle, two cycles behind the result

  // Like the states, the levels cross decoded from the discriminators' flops, with the shot and
  // validity from the result's own buffer, which holds until the next result. An invalid result
  // sends every level as 0.
  logic margin_toggle_q;

  initial margin_toggle_q = 1'b0;

  always_ff @(posedge clk)
    if (level_load)
      margin_toggle_q <= !margin_toggle_q;

  assign margin_toggle    = margin_toggle_q;
  assign margin_data.shot = result_held.shot;
`ifdef QRD_NO_MARGIN
  assign margin_data.levels = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*NUM_QUBITS-1:0] unused_levels;
  assign unused_levels = levels;
  /* verilator lint_on UNUSEDSIGNAL */
`else
  assign margin_data.levels = result_held.valid ? levels : '0;
`endif

endmodule
