`timescale 1ns/1ps
// Unit testbench of shot_control: traced shots with staging drops, a stall and a rst_sys in
// mid-traffic, checked frame by frame, record by record and slot event by slot event

module tb_shot_control;
  import shot_pkg::*;

  localparam int LATENCY = 200;
  localparam int PERIOD = 12;
  localparam int RESULT_DELAY = 30;

  logic sys_clk = 1'b0, dsp_clk = 1'b0;
  always #4 sys_clk = ~sys_clk;
  initial begin #1.7; forever #4 dsp_clk = ~dsp_clk; end

  logic rst = 1'b1;
  logic trigger_sync = 1'b0;
  logic monitor_stall = 1'b0;
  logic [15:0] trace_first = '0, trace_stride = 16'd8, trace_count = '0, trace_label = '0;
  logic trace_start = 1'b0;
  logic [15:0] trace_write_pointer, trace_write_pointer_gray;
  logic drop_toggle = 1'b0;
  logic [1:0][14:0] drop_data = '0;
  logic desc_toggle;
  descriptor_t [1:0] desc_data;
  logic result_toggle = 1'b0;
  result_t result_data = '0;
  logic frame_valid, frame_overrun;
  logic [15:0] frame_shot, frame_states;
  logic feature_valid;
  feature_record_t feature_record;
  logic slot_event_valid;
  logic [14:0] slot_event_slot;
  logic slot_event_complete;
  logic status_req;
  bank_status_t status_data;
  logic status_ack = 1'b0;
  logic [31:0] late_gray, stale_gray, invalid_gray;

  shot_control dut (
    .clk(sys_clk), .rst, .trigger_sync, .answer_latency({16'(LATENCY), 16'(LATENCY)}), .swap_request(1'b0),
    .swap_target(1'b0), .monitor_stall, .monitor_hold(monitor_stall), .monitor_loss(1'b0), .dsp_in_reset(1'b0),
    .trace_first, .trace_stride, .trace_count, .trace_start, .trace_label, .trace_read_pointer(16'd0), .trace_done_pointer_gray(trace_write_pointer_gray),
    .trace_write_pointer, .trace_write_pointer_gray, .drop_toggle, .drop_data, .desc_toggle, .desc_data,
    .result_toggle, .result_data, .frame_valid, .frame_overrun, .frame_shot, .frame_states, .feature_valid,
    .feature_record, .slot_event_valid, .slot_event_slot, .slot_event_complete, .status_req, .status_data,
    .status_ack, .active_bank(), .swap_pending(), .swap_draining(), .triggers_gray(), .valid_answers_gray(),
    .invalid_answers_gray(invalid_gray), .late_results_gray(late_gray), .stale_results_gray(stale_gray),
    .overruns_gray(), .clock_losses_gray(),
    .stalls_gray(), .no_slot_gray()
  );

  always @(posedge sys_clk) status_ack <= status_req;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
  endtask

  // DSP side: every descriptor gets a result RESULT_DELAY cycles later, and a traced shot whose
  // slot is in drop_slots gets its staging drop a few cycles after its descriptor
  bit          drop_slots [int];
  logic [15:0] states_of [int];
  int          desc_queue [$];
  int          desc_time [$];
  int          cycle = 0;
  logic        desc_seen = 1'b0;
  int          drops_sent = 0;
  int          stall_cycle = -1000;

  always @(posedge dsp_clk) cycle <= cycle + 1;

  // extra results sent while no shot is in flight: one for a shot already answered (late) and one
  // for a shot number ahead of the table (stale)
  int inject [$];

  always @(posedge dsp_clk) begin
    if (desc_toggle != desc_seen) begin
      automatic descriptor_t d = desc_data[desc_toggle];
      desc_queue.push_back(int'(d.shot));
      desc_time.push_back(cycle);
      if (d.trace_en && drop_slots.exists(int'(d.trace_slot))) begin
        drop_data[~drop_toggle] <= d.trace_slot;
        drop_toggle <= ~drop_toggle;
        drops_sent++;
      end
    end
    desc_seen <= desc_toggle;
    if (desc_queue.size() > 0 && cycle - desc_time[0] >= RESULT_DELAY) begin
      automatic int shot = desc_queue.pop_front();
      void'(desc_time.pop_front());
      result_data.shot <= 16'(shot);
      result_data.valid <= 1'b1;
      result_data.states <= 16'(shot * 37 + 5) & 16'h7777;
      for (int q = 0; q < 8; q++) begin
        result_data.feat_i[q] <= 16'(shot * 8 + q);
        result_data.feat_q[q] <= 16'(-shot * 8 - q);
      end
      result_data.feat_sat <= 8'(shot);
      result_toggle <= ~result_toggle;
    end else if (desc_queue.size() == 0 && inject.size() > 0 && cycle % 16 == 0) begin
      result_data.shot <= 16'(inject.pop_front());
      result_data.valid <= 1'b1;
      result_toggle <= ~result_toggle;
    end
  end

  function automatic int gray_value(input logic [31:0] gray);
    logic [31:0] value = gray;
    for (int b = 30; b >= 0; b--) value[b] = value[b + 1] ^ gray[b];
    return int'(value);
  endfunction

  // Traffic: a trigger every PERIOD cycles
  int triggers_sent = 0;

  task automatic trigger();
    @(negedge sys_clk);
    trigger_sync = 1'b1;
    repeat (2) @(negedge sys_clk);
    trigger_sync = 1'b0;
    repeat (PERIOD - 3) @(negedge sys_clk);
    triggers_sent++;
  endtask

  task automatic request(input int first, input int count, input int label);
    @(negedge sys_clk);
    trace_first = 16'(first);
    trace_count = 16'(count);
    trace_label = 16'(label);
    trace_start = 1'b1;
    @(negedge sys_clk);
    trace_start = 1'b0;
  endtask

  // Expected slot fates, filled from the descriptors on sys_clk
  int  slot_shot [int];
  int  slot_event_count [int];
  bit  slot_event_done [int];
  int  last_event_cycle = -100;
  int  sys_cycle = 0;
  int  frames = 0, records = 0, dropped_records = 0, forced_records = 0;
  logic desc_seen_sys = 1'b0;
  int  epoch = 0;
  int  slot_epoch [int];
  int  trigger_cycle [$];

  always @(posedge sys_clk) sys_cycle <= sys_cycle + 1;

  always @(posedge sys_clk) begin
    if (desc_toggle != desc_seen_sys) begin
      automatic descriptor_t d = desc_data[desc_toggle];
      if (d.trace_en) begin
        if (slot_shot.exists(int'(d.trace_slot))) fail($sformatf("slot %0d assigned twice", d.trace_slot));
        slot_shot[int'(d.trace_slot)] = int'(d.shot);
        slot_epoch[int'(d.trace_slot)] = epoch;
      end
    end
    desc_seen_sys <= desc_toggle;

    if (slot_event_valid) begin
      if (sys_cycle - last_event_cycle < 4)
        fail($sformatf("slot events %0d cycles apart", sys_cycle - last_event_cycle));
      last_event_cycle = sys_cycle;
      if (!slot_shot.exists(int'(slot_event_slot)))
        fail($sformatf("slot event for slot %0d, never assigned", slot_event_slot));
      if (slot_event_count.exists(int'(slot_event_slot)))
        fail($sformatf("second slot event for slot %0d", slot_event_slot));
      slot_event_count[int'(slot_event_slot)] = 1;
      slot_event_done[int'(slot_event_slot)] = slot_event_complete;
    end
  end

  // Frames and records
  int frame_shot_q [$];
  logic [15:0] frame_states_q [$];

  always @(posedge sys_clk) begin
    if (frame_valid) begin
      frames++;
      frame_shot_q.push_back(int'(frame_shot));
      frame_states_q.push_back(frame_states);
    end
    if (feature_valid) begin
      automatic logic [7:0] flags = feature_record[1][7:0];
      automatic int         shot = int'(feature_record[0][31:16]);
      automatic int         slot = int'(feature_record[2][30:16]);
      automatic bit         drop = feature_record[2][31];
      records++;
      if (frame_shot_q.size() == 0) fail("record without a frame");
      else begin
        if (frame_shot_q[0] != shot || frame_states_q[0] != feature_record[0][15:0])
          fail($sformatf("record of shot %0d states %04h, frame shot %0d states %04h", shot, feature_record[0][15:0],
                         frame_shot_q[0], frame_states_q[0]));
        void'(frame_shot_q.pop_front());
        void'(frame_states_q.pop_front());
      end
      if (flags[0] && feature_record[0][15:0] != (16'(shot * 37 + 5) & 16'h7777))
        fail($sformatf("shot %0d: states %04h", shot, feature_record[0][15:0]));
      if (flags[0] && (feature_record[3] != {16'(shot * 8), 16'(-shot * 8)} || feature_record[1][15:8] != 8'(shot)))
        fail($sformatf("shot %0d: features %08h saturation %02h", shot, feature_record[3], feature_record[1][15:8]));
      if (flags[1]) begin
        automatic bit expected_drop = drop_slots.exists(slot) && !flags[5];
        if (drop != expected_drop) fail($sformatf("shot %0d slot %0d: staging drop %0b, expected %0b", shot, slot, drop,
                                                  expected_drop));
        if (flags[7] != (flags[4] || flags[5] || drop))
          fail($sformatf("shot %0d: trace incomplete %0b with flags %02h drop %0b", shot, flags[7], flags, drop));
        dropped_records += drop;
        forced_records += flags[4];
      end else if (drop || flags[7]) begin
        fail($sformatf("untraced shot %0d: word 2 %08h flags %02h", shot, feature_record[2], flags));
      end
    end
  end

  // Slot events are checked once everything has settled. A traced shot with a frame gets complete =
  // its result and no drop; one without a frame (pending at the reset) gets complete = 0.
  int  framed_shot [int];

  task automatic check_slots(input int assigned);
    if (trace_write_pointer != 16'(assigned))
      fail($sformatf("write pointer %0d, %0d slots assigned", trace_write_pointer, assigned));
    for (int s = 0; s < assigned; s++) begin
      if (!slot_event_count.exists(s)) fail($sformatf("slot %0d got no slot event", s));
      else if (slot_event_done[s] && drop_slots.exists(s)) fail($sformatf("slot %0d dropped but complete", s));
    end
  endtask

  int frames_before_reset;
  int orphans;

  initial begin
    repeat (5) @(negedge sys_clk);
    rst = 1'b0;
    repeat (10) @(negedge sys_clk);

    // traced shots 2, 10, 18 .. with drops in slots 1, 2 and 5
    drop_slots[1] = 1'b1;
    drop_slots[2] = 1'b1;
    drop_slots[5] = 1'b1;
    request(2, 12, 16'h00A1);
    for (int k = 0; k < 60; k++) trigger();
    repeat (LATENCY + 20) @(negedge sys_clk);
    if (frames != 60) fail($sformatf("%0d frames for 60 triggers", frames));
    $display("TB: %0d frames, %0d records, %0d dropped traces flagged", frames, records, dropped_records);
    inject.push_back(3);
    inject.push_back(160);
    repeat (100) @(negedge sys_clk);
    if (gray_value(late_gray) != 1 || gray_value(stale_gray) != 1)
      fail($sformatf("late and stale results counted %0d and %0d, 1 and 1 sent", gray_value(late_gray),
                     gray_value(stale_gray)));

    // a stall in mid-traffic forces the pending shots invalid
    fork
      for (int k = 0; k < 20; k++) trigger();
      begin
        repeat (8 * PERIOD + 3) @(negedge sys_clk);
        monitor_stall = 1'b1;
        stall_cycle = sys_cycle;
        @(negedge sys_clk);
        monitor_stall = 1'b0;
      end
    join
    repeat (LATENCY + 20) @(negedge sys_clk);

    // rst_sys in mid-traffic, with traced shots pending: every shot traced is in flight
    request(frames % 65536 + 1, 6, 16'h00B2);
    frames_before_reset = frames;
    for (int k = 0; k < 10; k++) trigger();
    @(negedge sys_clk);
    rst = 1'b1;
    repeat (20) @(negedge sys_clk);
    rst = 1'b0;
    epoch++;
    request(1, 4, 16'h00C3);
    for (int k = 0; k < 40; k++) trigger();
    repeat (LATENCY + 40) @(negedge sys_clk);

    orphans = 0;
    foreach (slot_shot[s]) if (slot_event_count.exists(s) && !slot_event_done[s] && slot_epoch[s] == 0 && !drop_slots.exists(s)) orphans++;
    $display("TB: %0d slots assigned, %0d released after the reset", trace_write_pointer, orphans);
    check_slots(int'(trace_write_pointer));
    if (trace_write_pointer < 16'd15) fail($sformatf("only %0d slots assigned", trace_write_pointer));
    if (forced_records == 0) fail("no traced record forced invalid by the stall");
    if (orphans < 2) fail($sformatf("%0d slots released after the reset, the test needs 2", orphans));
    if (dropped_records != 3) fail($sformatf("%0d records flag a staging drop, 3 expected", dropped_records));
    if (records != frames) fail($sformatf("%0d records for %0d frames", records, frames));
    if (errors == 0) $display("TB PASS: tb_shot_control");
    else $display("TB FAIL: tb_shot_control, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TB FAIL: tb_shot_control, timeout");
    $finish;
  end

endmodule
