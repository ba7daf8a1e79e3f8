// Shot control owns every shot on sys_clk. Each accepted trigger gets a shot number, a bank
// and an answer time, a descriptor goes to the DSP side, and an entry goes into a 32-entry
// pending table whose head leaves as a link frame at exactly its answer time. DSP results are
// matched to table entries by shot number in a two-stage pipeline. A stall, a clock loss or a DSP
// reset forces every pending shot invalid, and so does a trigger taken while the ADC clock may be
// stopped or the DSP is in reset. The bank state lives in flops that the sys reset leaves alone,
// so a reset never applies a swap twice. Each trigger also takes its trace decision and slot here.
// Every frame is followed by its slot event and, from the separate record part, its feature record.
module shot_control
  import shot_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // trigger after the input flop and a 2-flop synchronizer
  input  logic                   trigger_sync,

  // bank settings and swap requests
  input  logic [1:0][15:0]       answer_latency,
  input  logic                   swap_request,
  input  logic                   swap_target,

  // clock monitor and the DSP reset level (asynchronous)
  input  logic                   monitor_stall,
  input  logic                   monitor_hold,
  input  logic                   monitor_loss,
  input  logic                   dsp_in_reset,

  // trace request and the slot ring
  input  logic [15:0]            trace_first,
  input  logic [15:0]            trace_stride,
  input  logic [15:0]            trace_count,
  input  logic                   trace_start,
  input  logic [15:0]            trace_label,
  input  logic [15:0]            trace_read_pointer,
  input  logic [15:0]            trace_done_pointer_gray,
  output logic [15:0]            trace_write_pointer,
  output logic [15:0]            trace_write_pointer_gray,

  // traces dropped by the staging, dsp_clk toggle with ping-pong slots
  input  logic                   drop_toggle,
  input  logic [1:0][14:0]       drop_data,

  // descriptors to the DSP side
  output logic                   desc_toggle,
  output descriptor_t [1:0]      desc_data,

  // results from the DSP side
  input  logic                   result_toggle,
  input  result_t                result_data,
`ifdef QRD_NO_MARGIN
  /* verilator lint_off UNUSEDSIGNAL */
`endif
  input  logic                   margin_toggle,
  input  margin_t                margin_data,
`ifdef QRD_NO_MARGIN
  /* verilator lint_on UNUSEDSIGNAL */
`endif

  // frame request to the link
  output logic                   frame_valid,
  output logic                   frame_overrun,
  output logic [15:0]            frame_shot,
  output logic [15:0]            frame_states,
  output logic                   frame_parity,
  output logic [15:0]            frame_levels,

  // feature record and slot event, with the frame
  output logic                   feature_valid,
  output feature_record_t        feature_record,
  output logic                   slot_event_valid,
  output logic [14:0]            slot_event_slot,
  output logic                   slot_event_complete,

  // bank status to the register core
  output logic                   status_req,
  output bank_status_t           status_data,
  input  logic                   status_ack,
  output logic                   active_bank,
  output logic                   swap_pending,
  output logic                   swap_draining,

  // counters
  output logic [31:0]            triggers_gray,
  output logic [31:0]            valid_answers_gray,
  output logic [31:0]            invalid_answers_gray,
  output logic [31:0]            late_results_gray,
  output logic [31:0]            stale_results_gray,
  output logic [31:0]            overruns_gray,
  output logic [31:0]            clock_losses_gray,
  output logic [31:0]            stalls_gray,
  output logic [31:0]            no_slot_gray
);

  localparam int TW = 18;
  localparam int DEPTH = 32;
  localparam int TRIGGER_SPACING = 4;
  localparam int FRAME_CYCLES = 4;
  // decision a cycle ahead, for the link's first register
  localparam int ISSUE_LEAD = 1;

  typedef logic [TW-1:0] time_t;

  time_t now, now_lead;
  logic [15:0] head_shot, next_shot;

  //--------------------------------------------------------------------------
  // trigger edge and spacing

  logic       trigger_prev;
  logic [2:0] trigger_gap;
  logic       trigger_edge, trigger_accept, trigger_discard;
  logic       issue, insert_valid;
  logic       accept_last, answer_quiet;
  logic [5:0] pending_count, pending_next;
  logic       table_full;

  assign trigger_edge    = trigger_sync && !trigger_prev;
  assign trigger_accept  = trigger_edge && trigger_gap >= 3'(TRIGGER_SPACING) && !table_full;
  assign pending_next    = pending_count + 6'(insert_valid) - 6'(issue);
  assign trigger_discard = trigger_edge && !trigger_accept;

  //--------------------------------------------------------------------------
  // bank ownership, kept through a sys reset

  logic       bank_active;
  logic       pending_q;
  logic       pending_target;
  logic       draining_q;
  logic [7:0] swap_count;
  logic       held_q;
  logic [2:0] pending_age;

  initial begin
    bank_active    = 1'b0;
    pending_q      = 1'b0;
    pending_target = 1'b0;
    draining_q     = 1'b0;
    swap_count     = '0;
    held_q         = 1'b0;
    pending_age    = '0;
  end

  logic [5:0] bank_uses [2];
  // Registered for each bank, so a drain ends a cycle after its last use has gone
  logic [1:0] bank_idle;
  logic       use_add, use_add_bank, use_sub, use_sub_bank;
  time_t      last_answer;
  logic       last_answer_live;

  logic  swap_fits, swap_ready, swap_apply, shot_bank;
  logic signed [TW-1:0] swap_margin;
  time_t answer_active, answer_target, answer_time;

  // These are one to three cycles old when used. The bank, the last answer time and the latencies
  // only change at an accepted trigger or while the bank is locked, and the next trigger is at
  // least 4 cycles later. The pending target changes at a swap request, which a trigger may follow
  // at once, so the swap is offered to triggers only from the fourth cycle after its request.
  always_ff @(posedge clk) begin
    answer_active <= now + TW'(1) + TW'(answer_latency[bank_active]);
    answer_target <= now + TW'(1) + TW'(answer_latency[pending_target]);
    swap_margin   <= answer_target - last_answer;
    swap_fits     <= !last_answer_live || swap_margin >= TW'(FRAME_CYCLES - 2);
  end

  // The last answer is followed by one frame, so the answer times are quiet from last_answer + 3.
  // quiet_time lags an insertion by a cycle, while the new entry keeps the table from looking empty.
  time_t quiet_time, quiet_margin;
  always_ff @(posedge clk)
    quiet_time <= last_answer + TW'(FRAME_CYCLES - 1);
  assign quiet_margin = now - quiet_time;

  // The bank and answer time are only used with an accepted trigger, so they are selected by the
  // registered swap terms alone, which keeps the trigger edge off the answer time.
  assign swap_ready  = pending_q && pending_age[2] && swap_fits;
  assign swap_apply  = trigger_accept && swap_ready;
  assign shot_bank   = swap_ready ? pending_target : bank_active;
  assign answer_time = swap_ready ? answer_target : answer_active;

  // No trigger and no swap request can arrive while rst is asserted, and the drain finishes
  // at once because the reset empties the pending table.
  always_ff @(posedge clk) begin
    // a trigger that could not take the pending swap marks it held until it is applied
    if (swap_apply)
      held_q <= 1'b0;
    else if (trigger_accept && pending_q)
      held_q <= 1'b1;

    pending_age <= {pending_age[1:0], pending_q && !swap_apply};

    if (swap_apply) begin
      bank_active <= pending_target;
      pending_q   <= 1'b0;
      draining_q  <= 1'b1;
    end else if (swap_request && !pending_q && !draining_q && swap_target != bank_active) begin
      pending_q      <= 1'b1;
      pending_target <= swap_target;
    end

    // A swap is requested only after the last drain has ended, so no swap is applied while a
    // drain runs and the end of the drain does not wait for the trigger logic.
    if (draining_q && bank_idle[~bank_active]) begin
      draining_q <= 1'b0;
      swap_count <= swap_count + 8'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (pending_q && draining_q)
      $error("shot_control: swap pending while the last one drains");
`endif

  assign active_bank   = bank_active;
  assign swap_pending  = pending_q;
  assign swap_draining = draining_q;

  //--------------------------------------------------------------------------
  // trace request and slot ring

  // The request state is cleared by a sys reset, because shot numbers restart then. The write
  // pointer is not: slots already handed out stay handed out.
  logic        request_active;
  logic [15:0] request_target, request_left, request_stride, request_label;
  logic [15:0] write_pointer, write_pointer_gray;
  logic        ring_free;
  logic        trace_hit, trace_assign, trace_no_slot;

  initial begin
    write_pointer      = '0;
    write_pointer_gray = '0;
  end

  // The shot-number compare is registered. Its inputs move only at a trigger, 4 cycles before the
  // next one can come, and at a TRACE_START, after which the hit is held off for a cycle.
  logic hit_ready, start_seen;

  initial begin
    hit_ready  = 1'b0;
    start_seen = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit_ready  <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      hit_ready  <= request_active && next_shot == request_target;
      start_seen <= trace_start;
    end

  assign trace_hit     = hit_ready && !start_seen;
  assign trace_assign  = trace_hit && ring_free;
  assign trace_no_slot = trace_hit && !ring_free;

  // ring_free lags the pointers by a cycle, which is conservative for the read pointer, and the
  // write pointer moves only at a trigger, at least 4 cycles before the next one.
  logic [15:0] ring_used;
  assign ring_used = write_pointer - trace_read_pointer;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] ring_used_low;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ring_used_low = ring_used[14:0];

  // A slot is also held back until it lies within 31 of the done pointer, because the trace unit's
  // scoreboard covers only that far and would lose a mark beyond it. The copy of the done pointer
  // lags, which only holds a slot back longer.
  logic [15:0] done_sync, done_pointer, done_used;

  initial done_pointer = '0;

  cdc_sync #(.WIDTH(16)) done_sync_stage (
    .clk     (clk),
    .data_in (trace_done_pointer_gray),
    .data_out(done_sync)
  );

  always_ff @(posedge clk)
    done_pointer <= 16'(qrd_pkg::gray_to_binary(32'(done_sync)));

  assign done_used = write_pointer - done_pointer;

  always_ff @(posedge clk)
    ring_free <= !ring_used[15] && done_used < 16'd32;

  initial begin
    request_active = 1'b0;
    request_target = '0;
    request_left   = '0;
    request_stride = '0;
    request_label  = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_active <= 1'b0;
      request_target <= '0;
      request_left   <= '0;
      request_stride <= '0;
      request_label  <= '0;
    end else if (trace_start) begin
      request_active <= trace_count != 16'd0;
      request_target <= trace_first;
      request_left   <= trace_count;
      request_stride <= trace_stride;
      request_label  <= trace_label;
    end else if (trigger_accept && trace_hit) begin
      request_target <= request_target + request_stride;
      request_left   <= request_left - 16'd1;
      if (request_left == 16'd1)
        request_active <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (trigger_accept && trace_assign)
      write_pointer <= write_pointer + 16'd1;

  // The Gray copy follows the pointer a cycle later and has no enable, because its flops sit
  // beside the crossing to ctl_clk, far from the trigger logic.
  always_ff @(posedge clk)
    write_pointer_gray <= write_pointer ^ (write_pointer >> 1);

  assign trace_write_pointer      = write_pointer;
  assign trace_write_pointer_gray = write_pointer_gray;

  //--------------------------------------------------------------------------
  // pending table

  time_t       entry_answer [DEPTH];
  logic        entry_bank   [DEPTH];
  logic [15:0] entry_states [DEPTH];
  logic        entry_parity [DEPTH];
  logic [DEPTH-1:0] entry_ok, entry_seen, entry_forced;
  logic [DEPTH-1:0] entry_traced, entry_no_slot;
  logic [14:0] entry_slot   [DEPTH];
  logic [15:0] entry_label  [DEPTH];

  logic [4:0]  head_ptr, tail_ptr;
  logic        force_all, force_entry;

  // insertion stage
  // An accepted trigger is written into the table a cycle later. The trigger edge then only
  // reaches these flops' enables and the counters beside it, not the table's write data.
  time_t       insert_answer;
  logic        insert_bank, insert_forced, insert_traced, insert_no_slot;
  logic [14:0] insert_slot;
  logic [15:0] insert_label;

  initial insert_valid = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      insert_valid <= 1'b0;
    else
      insert_valid <= trigger_accept;

  always_ff @(posedge clk) begin
    insert_answer  <= answer_time;
    insert_bank    <= shot_bank;
    insert_forced  <= force_entry;
    insert_traced  <= trace_assign;
    insert_no_slot <= trace_no_slot;
    insert_slot    <= write_pointer[14:0];
    insert_label   <= trace_hit ? request_label : 16'd0;
  end

  //--------------------------------------------------------------------------
  // result channel, ignored while the DSP is in reset and 4 cycles after

  logic    result_arrive;
  result_t result_in;
  logic    dsp_reset_sync;
  logic [2:0] ignore_count;
  logic    result_take;

  cdc_toggle_rx #(.WIDTH($bits(result_t)), .BUFFERS(1)) result_rx (
    .clk     (clk),
    .rst     (rst),
    .toggle  (result_toggle),
    .data_in (result_data),
    .valid   (result_arrive),
    .data_out(result_in)
  );

  cdc_sync #(.WIDTH(1), .INIT(1'b1)) dsp_reset_stage (
    .clk     (clk),
    .data_in (dsp_in_reset),
    .data_out(dsp_reset_sync)
  );

  assign result_take = result_arrive && !dsp_reset_sync && ignore_count == 3'd0;

  // the features go to the record part on its own receiver
  /* verilator lint_off UNUSEDSIGNAL */
  logic [263:0] result_features_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign result_features_unused = {result_in.feat_i, result_in.feat_q, result_in.feat_sat};

  // stage 1: capture; stage 2: place against the head; stage 3: store or count
  logic        capture_valid, capture_ok;
  logic [15:0] capture_shot, capture_states;
  logic        place_valid, place_ok, place_found, place_popped, place_behind, place_at_head, place_seen;
  logic [15:0] place_states;
  logic        place_parity;
  logic [4:0]  place_index;
  logic [15:0] place_offset, place_distance;
  logic        place_still, result_store, result_late, result_stale;

  assign place_offset   = capture_shot - head_shot;
  assign place_distance = head_shot - capture_shot;

  initial begin
    capture_valid = 1'b0;
    place_valid   = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      capture_valid <= 1'b0;
      place_valid   <= 1'b0;
    end else begin
      capture_valid <= result_take;
      place_valid   <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_shot   <= result_in.shot;
    capture_ok     <= result_in.valid;
    capture_states <= result_in.states;
    place_ok       <= capture_ok;
    place_states   <= capture_states;
    place_parity   <= ^capture_states;
    // head_ptr and head_shot advance together from 0, so an entry's index is its shot number mod 32
    place_index    <= capture_shot[4:0];
    place_seen     <= entry_seen[capture_shot[4:0]];
    place_found    <= place_offset < 16'(pending_count);
    place_popped   <= issue && place_offset == 16'd0;
    place_at_head  <= place_offset == 16'(issue);
    place_behind   <= place_distance != 16'd0 && !place_distance[15];
  end

  // The head may leave once between the stages and once more in stage 3 (never twice in a row).
  assign place_still  = place_found && !place_popped && !(issue && place_at_head);
  // place_seen is a cycle old. Only a store can set it, and stores are a window apart; only an
  // insertion can clear it, and that entry was not pending, so place_still is false for it.
  assign result_store = place_valid && place_still && !place_seen;
  assign result_late  = place_valid && !place_still && (place_found || place_behind);
  assign result_stale = place_valid && !result_store && !result_late;

  //--------------------------------------------------------------------------
  // traces dropped by the staging

  // A slot's mark is cleared when the slot is assigned and set when the staging drops its trace.
  // The drop is sent at the first sample of the window and the result at least 12 dsp_clk cycles
  // after its last, over crossings of the same depth, so the mark is in place before the result is
  // stored and well before the frame. Only 32 slots can be assigned in that time, so slot[4:0]
  // names the slot.
  logic        drop_valid, drop_seen;
  logic [14:0] drop_slot;
  logic [4:0]  drop_seen_slot;
  logic [31:0] dropped;

  initial dropped = '0;

  cdc_toggle_rx #(.WIDTH(15), .BUFFERS(2)) drop_rx (
    .clk     (clk),
    .rst     (rst),
    .toggle  (drop_toggle),
    .data_in (drop_data),
    .valid   (drop_valid),
    .data_out(drop_slot)
  );

  initial drop_seen = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      drop_seen <= 1'b0;
    else
      drop_seen <= drop_valid;

  // the clear follows the assignment a cycle late, long before the window of that shot begins
  logic       assigned;
  logic [4:0] assigned_slot;

  initial assigned = 1'b0;

  always_ff @(posedge clk) begin
    assigned      <= trigger_accept && trace_assign;
    assigned_slot <= write_pointer[4:0];
    if (drop_valid)
      drop_seen_slot <= drop_slot[4:0];
    for (int e = 0; e < 32; e++)
      if (assigned && assigned_slot == 5'(e))
        dropped[e] <= 1'b0;
      else if (drop_seen && drop_seen_slot == 5'(e))
        dropped[e] <= 1'b1;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] drop_slot_high;
  /* verilator lint_on UNUSEDSIGNAL */
  assign drop_slot_high = drop_slot[14:5];

  //--------------------------------------------------------------------------
  // head entry registers

  // The head entry is read into registers every cycle, and a result stored in this cycle for it
  // is taken from the store itself. The registers are only used in a cycle of issue. Issues are
  // 4 cycles apart and an entry inserted into an empty table is issued 2 cycles later at the
  // earliest, so the new head has been read by then (checked below in simulation).
  logic [4:0]  head_plus;
  logic        head_store;
  logic [15:0] head_states, head_label;
  logic        head_parity;
  logic [14:0] head_slot;
  logic        head_ok, head_seen, head_forced, head_bank, head_traced, head_no_slot;
  // Own copy of head_traced for the slot events, which sit far from the frame and record logic.
  // Its reset only keeps Yosys from merging the two flops. issue is low in reset and for a cycle
  // after it, and the copy is reloaded every cycle, so the reset changes no event.
  logic head_traced_event;

  assign head_store = result_store && place_index == head_ptr;

  always_ff @(posedge clk) begin
    head_states  <= head_store ? place_states : entry_states[head_ptr];
    head_parity  <= head_store ? place_parity : entry_parity[head_ptr];
    head_ok      <= head_store ? place_ok : entry_ok[head_ptr];
    head_seen    <= head_store || entry_seen[head_ptr];
    head_forced  <= force_all || entry_forced[head_ptr];
    head_bank    <= entry_bank[head_ptr];
    head_traced  <= entry_traced[head_ptr];
    head_no_slot <= entry_no_slot[head_ptr];
    head_label   <= entry_label[head_ptr];
    head_slot    <= entry_slot[head_ptr];
  end

  initial head_traced_event = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      head_traced_event <= 1'b0;
    else
      head_traced_event <= entry_traced[head_ptr];

`ifndef SYNTHESIS
  logic [1:0] issue_recent;
  logic       inserted_at_head;

  initial issue_recent = '0;

  always_ff @(posedge clk) begin
    issue_recent     <= {issue_recent[0], issue};
    inserted_at_head <= insert_valid && tail_ptr == head_ptr;
    if (issue && issue_recent != 2'b00)
      $error("shot_control: issue within 2 cycles of the previous one, before the head was read");
    if (issue && inserted_at_head)
      $error("shot_control: issue of an entry in the cycle after its insertion");
  end
`endif

  //--------------------------------------------------------------------------
  // frame issue, decided ISSUE_LEAD cycles before the answer time

  logic [2:0]           frame_gap;
  logic                 head_good;
  time_t                issue_margin;
  logic                 overrun_flag;

  // The stall and loss levels are registered here, so they force the table a cycle after the
  // monitor reports them. A trigger in that cycle is covered by monitor_hold, which rises with the
  // stall, or by the loss level in the next cycle, which forces the whole table. A shot issued in
  // that cycle had its result stored before the hole began, because a result is stored at least 20
  // cycles after its window and the stall follows the hole within 5.
  logic stall_level, loss_level;

  initial begin
    stall_level = 1'b0;
    loss_level  = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stall_level <= 1'b0;
      loss_level  <= 1'b1;
    end else begin
      stall_level <= monitor_stall;
      loss_level  <= monitor_loss;
    end

  // The monitor holds monitor_hold from the first missing count until the clock has run cleanly
  // again, so a trigger taken while the ADC clock may be stopped, and captured late on the DSP side
  // after the hole, enters the table forced invalid.
  assign force_all   = stall_level || loss_level || dsp_reset_sync;
  assign force_entry = force_all || monitor_hold;
  assign head_good   = head_ok && !head_forced && !force_all;

  // The head's answer time is registered too. An entry inserted into an empty table is taken
  // from the insertion itself, and the cycle after an issue, when the register still holds the
  // issued entry, cannot decide a frame.
  time_t head_answer;

  always_ff @(posedge clk)
    head_answer <= insert_valid && tail_ptr == head_ptr ? insert_answer : entry_answer[head_ptr];

  assign issue_margin = now_lead - head_answer;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && pending_count != 6'd0 && frame_gap >= 3'(FRAME_CYCLES - 1) && !issue
        && head_answer != entry_answer[head_ptr])
      $error("shot_control: registered answer time of the head is not the table's");
`endif

  initial issue = 1'b0;

  // The frame decision is registered one cycle ahead. An entry inserted into an empty table
  // is seen one cycle after its insertion, which is a cycle after its trigger, so answers are
  // exact for ANSWER_LATENCY >= 4.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      issue <= 1'b0;
    else
      issue <= pending_count != 6'd0 && !issue && frame_gap >= 3'(FRAME_CYCLES - 1)
               && !issue_margin[TW-1];
  end

  //--------------------------------------------------------------------------
  // sequential state

  initial begin
    now              = '0;
    now_lead         = TW'(ISSUE_LEAD + 1);
    trigger_prev     = 1'b1;
    trigger_gap      = 3'(TRIGGER_SPACING);
    head_ptr         = '0;
    head_plus        = 5'd1;
    tail_ptr         = '0;
    pending_count    = '0;
    table_full       = 1'b0;
    head_shot        = '0;
    next_shot        = '0;
    bank_uses[0]     = '0;
    bank_uses[1]     = '0;
    bank_idle        = '1;
    use_add          = 1'b0;
    use_add_bank     = 1'b0;
    use_sub          = 1'b0;
    use_sub_bank     = 1'b0;
    last_answer      = '0;
    last_answer_live = 1'b0;
    accept_last      = 1'b0;
    answer_quiet     = 1'b0;
    ignore_count     = 3'd4;
    frame_gap        = 3'(FRAME_CYCLES);
    overrun_flag     = 1'b0;
    entry_seen       = '0;
    entry_ok         = '0;
    entry_traced     = '0;
    entry_no_slot    = '0;
    entry_forced     = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      now              <= '0;
      now_lead         <= TW'(ISSUE_LEAD + 1);
      trigger_prev     <= 1'b1;
      trigger_gap      <= 3'(TRIGGER_SPACING);
      head_ptr         <= '0;
      head_plus        <= 5'd1;
      tail_ptr         <= '0;
      pending_count    <= '0;
      table_full       <= 1'b0;
      head_shot        <= '0;
      next_shot        <= '0;
      bank_uses[0]     <= '0;
      bank_uses[1]     <= '0;
      bank_idle        <= '1;
      use_add          <= 1'b0;
      use_add_bank     <= 1'b0;
      use_sub          <= 1'b0;
      use_sub_bank     <= 1'b0;
      last_answer      <= '0;
      last_answer_live <= 1'b0;
      accept_last      <= 1'b0;
      answer_quiet     <= 1'b0;
      ignore_count     <= 3'd4;
      frame_gap        <= 3'(FRAME_CYCLES);
      overrun_flag     <= 1'b0;
      entry_seen       <= '0;
      entry_ok         <= '0;
      entry_traced     <= '0;
      entry_no_slot    <= '0;
      entry_forced     <= '0;
    end else begin
      now          <= now + TW'(1);
      now_lead     <= now_lead + TW'(1);
      trigger_prev <= trigger_sync;

      if (trigger_accept)
        trigger_gap <= 3'd1;
      else if (trigger_gap < 3'(TRIGGER_SPACING))
        trigger_gap <= trigger_gap + 3'd1;

      if (dsp_reset_sync)
        ignore_count <= 3'd4;
      else if (ignore_count != 3'd0)
        ignore_count <= ignore_count - 3'd1;

      // acceptance and insertion
      if (insert_valid)
        tail_ptr         <= tail_ptr + 5'd1;
      if (trigger_accept) begin
        next_shot        <= next_shot + 16'd1;
        last_answer      <= answer_time;
        last_answer_live <= 1'b1;
      end else if (answer_quiet && !accept_last) begin
        last_answer_live <= 1'b0;
      end
      // answer_quiet is registered from the table a cycle before, and the table takes the new
      // entry a cycle after the trigger, so it is ignored for the two cycles after an acceptance
      accept_last  <= trigger_accept || insert_valid;
      answer_quiet <= pending_count == 6'd0 && !quiet_margin[TW-1];
      pending_count <= pending_next;
      table_full    <= pending_next == 6'(DEPTH);
      // bank use counts follow a cycle late, which only delays the end of a drain by a cycle
      use_add      <= trigger_accept;
      use_add_bank <= shot_bank;
      use_sub      <= issue;
      use_sub_bank <= head_bank;
      for (int b = 0; b < 2; b++) begin
        bank_uses[b] <= bank_uses[b] + 6'(use_add && use_add_bank == 1'(b))
                                     - 6'(use_sub && use_sub_bank == 1'(b));
        bank_idle[b] <= bank_uses[b] == 6'd0;
      end

      // results
      if (result_store) begin
        entry_seen[place_index] <= 1'b1;
        entry_ok[place_index]   <= place_ok;
      end

      // a monitor report or a DSP reset invalidates everything not yet sent
      if (force_all)
        entry_forced <= '1;

      if (insert_valid) begin
        entry_seen[tail_ptr]    <= 1'b0;
        entry_ok[tail_ptr]      <= 1'b0;
        entry_forced[tail_ptr]  <= insert_forced || force_all;
        entry_traced[tail_ptr]  <= insert_traced;
        entry_no_slot[tail_ptr] <= insert_no_slot;
      end

      // frame issue
      if (frame_gap < 3'(FRAME_CYCLES) || issue)
        frame_gap <= issue ? 3'd1 : frame_gap + 3'd1;
      if (issue) begin
        head_ptr  <= head_plus;
        head_plus <= head_plus + 5'd1;
        head_shot <= head_shot + 16'd1;
      end
      if (trigger_discard)
        overrun_flag <= 1'b1;
      else if (issue)
        overrun_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      entry_answer[tail_ptr] <= insert_answer;
      entry_bank[tail_ptr]   <= insert_bank;
      entry_slot[tail_ptr]   <= insert_slot;
      entry_label[tail_ptr]  <= insert_label;
    end
    if (result_store) begin
      entry_states[place_index] <= place_states;
      entry_parity[place_index] <= place_parity;
    end
  end

  // The link registers the frame's first cycle from the head registers in the cycle of issue.
  assign frame_valid   = issue;
  assign frame_overrun = overrun_flag;
  assign frame_shot    = head_shot;
  assign frame_states  = head_good ? head_states : {8{qrd_pkg::STATE_INVALID}};
  // every qubit at 3 has even parity
  assign frame_parity  = head_good && head_parity;

  //--------------------------------------------------------------------------
  // frame header, for the slot events and the record part

  // The header is taken at the issue, and the staging drop mark a cycle later from the
  // registered slot. A slot with the same low bits can be assigned again 3 cycles after the issue
  // at the earliest. The mark's load has no reset, so a frame's slot event still gets its mark
  // across a reset.
  record_header_t header;
  logic           header_drop_mark, issue_last;
  logic [4:0]     issue_index;

  initial issue_last = 1'b0;

  always_ff @(posedge clk) begin
    if (issue) begin
      header.shot    <= head_shot;
      header.states  <= frame_states;
      header.valid   <= head_good;
      header.bank    <= head_bank;
      header.forced  <= head_forced || force_all;
      header.seen    <= head_seen;
      header.traced  <= head_traced;
      header.no_slot <= head_no_slot;
      header.label   <= head_label;
      header.slot    <= head_slot;
      header.overrun <= overrun_flag;
      issue_index    <= head_ptr;
    end
    issue_last <= issue;
    if (issue_last)
      header_drop_mark <= header.traced && dropped[header.slot[4:0]];
  end

  //--------------------------------------------------------------------------
  // margin levels

`ifndef QRD_NO_MARGIN
  // The levels follow their result on their own toggle and are seen 1 to 3 cycles behind it.
  // Only the result placed last can take them, once it is stored, checked by its full shot
  // number. The store is decided up to T_ans and written into the entry in that cycle.
  logic        margin_arrive, margin_valid, margin_store;
  margin_t     margin_in;
  logic [15:0] margin_shot, margin_levels, last_shot;
  logic        stored_live;
  logic [15:0] entry_levels [DEPTH];

  cdc_toggle_rx #(.WIDTH($bits(margin_t)), .BUFFERS(1)) margin_rx (
    .clk     (clk),
    .rst     (rst),
    .toggle  (margin_toggle),
    .data_in (margin_data),
    .valid   (margin_arrive),
    .data_out(margin_in)
  );

  assign margin_store = margin_valid && last_shot == margin_shot && (result_store || stored_live);

  // A result's store writes its entry's levels from margin_levels, which is 0 unless its margin
  // came in the cycle before. That margin is then stored in the same cycle, on the same entry.
  // Results come a window apart, so a margin never meets another shot's store.
  always_ff @(posedge clk) begin
    margin_shot   <= margin_in.shot;
    margin_levels <= margin_arrive ? margin_in.levels : '0;
    if (capture_valid)
      last_shot <= capture_shot;
    if (margin_store || result_store)
      entry_levels[margin_store ? margin_shot[4:0] : place_index] <= margin_levels;
  end

  // The frame in flight at a sys reset takes its levels in T_ans, the cycle after rst_sys may have
  // risen, so this part sees the reset a cycle late, as the link saw it at the issue.
  logic rst_last;

  initial begin
    rst_last     = 1'b1;
    margin_valid = 1'b0;
    stored_live  = 1'b0;
  end

  always_ff @(posedge clk)
    rst_last <= rst;

  always_ff @(posedge clk)
    if (rst_last) begin
      margin_valid <= 1'b0;
      stored_live  <= 1'b0;
    end else begin
      margin_valid <= margin_arrive && !dsp_reset_sync && ignore_count == 3'd0;

      // one margin per stored result
      if (result_store)
        stored_live <= !margin_store;
      else if (margin_valid || capture_valid)
        stored_live <= 1'b0;
    end

  // The frame's levels are read from its entry every cycle, with a store decided in the same
  // cycle taken directly, so the register holds them in T_ans + 1 when the link reads them. The
  // entry, the index and the header hold through a sys reset, so a frame in flight keeps its
  // levels. An answer sent invalid sends every level 0.
  logic frame_store;

  assign frame_store = margin_store && margin_shot[4:0] == issue_index;

  initial frame_levels = '0;

  always_ff @(posedge clk)
    if (!header.valid)
      frame_levels <= '0;
    else
      frame_levels <= frame_store ? margin_levels : entry_levels[issue_index];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && margin_store && result_store && margin_shot[4:0] != place_index)
      $error("shot_control: margin levels stored in the cycle of another shot's result");
`endif
`else
  assign frame_levels = '0;
`endif

  // result store, registered for the record part
  logic       record_store;
  logic [4:0] record_store_index;

  initial record_store = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      record_store <= 1'b0;
    else
      record_store <= result_store;

  always_ff @(posedge clk)
    record_store_index <= place_index;

  //--------------------------------------------------------------------------
  // feature record

  shot_record record (
    .clk            (clk),
    .rst            (rst),
    .result_toggle  (result_toggle),
    .result_data    (result_data),
    .store_valid    (record_store),
    .store_index    (record_store_index),
    .issued         (issue_last),
    .issued_index   (issue_index),
    .header         (header),
    .header_dropped (header_drop_mark),
    .header_levels  (frame_levels),
    .feature_valid  (feature_valid),
    .feature_record (feature_record)
  );

  //--------------------------------------------------------------------------
  // slot events and the release of slots orphaned by a reset

  // Every assigned slot gets exactly one slot event. A traced frame sends its own. The traced shots
  // still pending at a reset lose their frames, so their slots, [event_pointer, write_pointer) at
  // the reset, are released after it with complete = 0, one event every 4 cycles. A frame's event
  // goes first and waits at most 3 cycles behind a release. None of this has a reset, so an event
  // waiting when the reset comes still goes out and the pointers stay exact.
  // The send is decided in cycle t and leaves in t + 3. A frame's event is decided within 3 cycles
  // of its issue, so its slot and result flag are taken from the header in t + 1 and its drop mark
  // in t + 2, while they still belong to that frame.
  logic        regular_event, event_ready, send_regular, send_release, release_busy;
  logic        event_waiting;
  logic [1:0]  event_gap;
  logic [15:0] event_pointer, release_next, release_end;
  logic [15:0] event_pointer_plus, release_next_plus;
  logic        started, started_q, started_settled, restart;
  logic        chosen_valid, chosen_regular;
  logic [14:0] chosen_slot;
  logic        outgoing_valid, outgoing_regular, outgoing_seen;
  logic [14:0] outgoing_slot;

  initial begin
    event_waiting    = 1'b0;
    event_gap        = 2'd3;
    event_ready      = 1'b1;
    event_pointer    = '0;
    release_next     = '0;
    release_end      = '0;
    release_busy     = 1'b0;
    chosen_valid     = 1'b0;
    outgoing_valid   = 1'b0;
    slot_event_valid = 1'b0;
  end

  initial begin
    started         = 1'b0;
    started_q       = 1'b0;
    started_settled = 1'b0;
  end

  // restart is the second cycle after the reset, before any trigger can move the write pointer.
  // Releases wait for started_settled, so release_busy, registered, has seen restart's pointers.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started         <= 1'b0;
      started_q       <= 1'b0;
      started_settled <= 1'b0;
    end else begin
      started         <= 1'b1;
      started_q       <= started;
      started_settled <= started_q;
    end

  assign restart = started && !started_q;

  assign regular_event      = issue && head_traced_event;
  assign send_regular       = (event_waiting || regular_event) && event_ready;
  assign send_release       = !event_waiting && !regular_event && event_ready && release_busy && started_settled;

  // The sends only select between the pointers and their increments, so the carry chains start
  // from flops.
  assign event_pointer_plus = event_pointer + 16'd1;
  assign release_next_plus  = release_next + 16'd1;

  always_ff @(posedge clk) begin
    // release_busy lags release_next by a cycle. A release send is followed by 3 cycles
    // without a send, and the first 2 cycles after restart send no release.
    release_busy <= release_next != release_end;

    if (send_regular || send_release)
      event_gap <= 2'd0;
    else if (!event_ready)
      event_gap <= event_gap + 2'd1;
    event_ready <= !(send_regular || send_release) && (event_ready || event_gap == 2'd2);

    if (regular_event && !event_ready)
      event_waiting <= 1'b1;
    else if (send_regular)
      event_waiting <= 1'b0;

    // A second reset while a release is still running extends it over the slots in between,
    // which have had their events already. Their second event is complete = 0.
    if (restart)
      event_pointer <= write_pointer;
    else if (send_regular)
      event_pointer <= event_pointer_plus;
    if (restart)
      release_end <= write_pointer;
    if (restart && !release_busy)
      release_next <= send_regular ? event_pointer_plus : event_pointer;
    else if (send_release)
      release_next <= release_next_plus;

    // event out in t + 3
    chosen_valid   <= send_regular || send_release;
    chosen_regular <= send_regular;
    chosen_slot    <= release_next[14:0];

    outgoing_valid   <= chosen_valid;
    outgoing_regular <= chosen_regular;
    outgoing_slot    <= chosen_regular ? header.slot : chosen_slot;
    outgoing_seen    <= header.seen;

    slot_event_valid    <= outgoing_valid;
    slot_event_slot     <= outgoing_slot;
    slot_event_complete <= outgoing_regular && outgoing_seen && !header_drop_mark;
  end

`ifndef SYNTHESIS
  // a frame's event never finds another one waiting, and frames' events go in slot order
  logic [14:0] expected_chosen, expected_outgoing;

  always_ff @(posedge clk) begin
    expected_chosen   <= event_pointer[14:0];
    expected_outgoing <= expected_chosen;
    if (regular_event && event_waiting)
      $error("shot_control: slot event of a frame while another one waits");
    if (outgoing_valid && outgoing_regular && outgoing_slot != expected_outgoing)
      $error("shot_control: slot event for slot %0d, expected slot %0d", outgoing_slot, expected_outgoing);
    if (restart && event_waiting && !send_regular)
      $error("shot_control: slot event still waiting two cycles after a reset");
  end
`endif

  //--------------------------------------------------------------------------
  // descriptor crossing, ping-pong because triggers may come every 4 cycles

  descriptor_t desc_next;
  always_comb begin
    desc_next            = '0;
    desc_next.shot       = next_shot;
    desc_next.bank       = shot_bank;
    desc_next.trace_en   = trace_assign;
    desc_next.trace_slot = write_pointer[14:0];
    desc_next.label      = trace_hit ? request_label : 16'd0;
  end

  cdc_toggle_tx #(.WIDTH($bits(descriptor_t)), .BUFFERS(2)) desc_tx (
    .clk     (clk),
    .send    (trigger_accept),
    .data_in (desc_next),
    .toggle  (desc_toggle),
    .data_out(desc_data)
  );

  //--------------------------------------------------------------------------
  // bank status to the register core

  // The status is sent again as soon as each transfer completes, so the register core gets a
  // fresh copy after its own reset without asking for one.
  bank_status_t status_now;
  logic         status_busy, status_send;

  always_comb begin
    status_now.active_bank  = bank_active;
    status_now.swap_pending = pending_q;
    status_now.draining     = draining_q;
    status_now.swap_count   = swap_count;
    status_now.swap_held    = held_q && pending_q;
    status_now.trace_active = request_active;
    status_now.trace_left   = request_left;
  end
  assign status_send = !status_busy;

  cdc_handshake_tx #(.WIDTH($bits(bank_status_t))) status_tx (
    .clk     (clk),
    .rst     (rst),
    .start   (status_send),
    .data_in (status_now),
    .busy    (status_busy),
    .req     (status_req),
    .data_out(status_data),
    .ack     (status_ack)
  );

  //--------------------------------------------------------------------------
  // counters

  logic loss_prev;
  always_ff @(posedge clk or posedge rst)
    if (rst)
      loss_prev <= 1'b0;
    else
      loss_prev <= monitor_loss;

  // registered once more, to keep the table lookups behind these events off the counters' carries
  logic late_event, stale_event, valid_event, invalid_event;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_event    <= 1'b0;
      stale_event   <= 1'b0;
      valid_event   <= 1'b0;
      invalid_event <= 1'b0;
    end else begin
      late_event    <= result_late;
      stale_event   <= result_stale;
      valid_event   <= issue && head_good;
      invalid_event <= issue && !head_good;
    end

  cdc_gray_counter trigger_counter (
    .clk(clk), .rst(rst), .events(trigger_accept), .count_gray(triggers_gray));
  cdc_gray_counter valid_counter (
    .clk(clk), .rst(rst), .events(valid_event), .count_gray(valid_answers_gray));
  cdc_gray_counter invalid_counter (
    .clk(clk), .rst(rst), .events(invalid_event), .count_gray(invalid_answers_gray));

  cdc_gray_counter late_counter (
    .clk(clk), .rst(rst), .events(late_event), .count_gray(late_results_gray));
  cdc_gray_counter stale_counter (
    .clk(clk), .rst(rst), .events(stale_event), .count_gray(stale_results_gray));
  cdc_gray_counter overrun_counter (
    .clk(clk), .rst(rst), .events(trigger_discard), .count_gray(overruns_gray));
  cdc_gray_counter loss_counter (
    .clk(clk), .rst(rst), .events(monitor_loss && !loss_prev), .count_gray(clock_losses_gray));
  cdc_gray_counter stall_counter (
    .clk(clk), .rst(rst), .events(monitor_stall), .count_gray(stalls_gray));
  cdc_gray_counter no_slot_counter (
    .clk(clk), .rst(rst), .events(trigger_accept && trace_no_slot), .count_gray(no_slot_gray));

endmodule
