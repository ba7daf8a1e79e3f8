`timescale 1ns/1ps
// Unit testbench of shot_control with the sequencer link: traced shots with staging drops, margin
// levels around their deadline, a stall, a rst_sys in mid-traffic, one in each cycle of a frame and
// one at the issue of a frame with late levels, checked bit by bit at the link, record by record and
// slot event by slot event

module tb_shot_control;
  import shot_pkg::*;

  localparam int LATENCY = 200;
  localparam int LATENCY_FAST = 100;
  localparam int PERIOD = 12;
  localparam int RESULT_DELAY = 30;

  logic sys_clk = 1'b0, dsp_clk = 1'b0;
  always #4 sys_clk = ~sys_clk;
  initial begin #1.7; forever #4 dsp_clk = ~dsp_clk; end

  logic rst = 1'b1;
  // the link's own reset, from the PLL lock only
  logic rst_lock = 1'b1;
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
  logic margin_toggle = 1'b0;
  margin_t margin_data = '0;
  logic frame_valid, frame_overrun;
  logic [15:0] frame_shot, frame_states, frame_levels;
  logic        frame_parity;
  logic [4:0] link_d0, link_d1;
  logic feature_valid;
  feature_record_t feature_record;
  logic slot_event_valid;
  logic [14:0] slot_event_slot;
  logic slot_event_complete;
  logic status_req;
  bank_status_t status_data;
  logic status_ack = 1'b0;
  logic swap_request = 1'b0, swap_target = 1'b0;
  logic [31:0] late_gray, stale_gray, invalid_gray;

  shot_control dut (
    .clk(sys_clk), .rst, .trigger_sync, .answer_latency({16'(LATENCY_FAST), 16'(LATENCY)}), .swap_request,
    .swap_target, .monitor_stall, .monitor_hold(monitor_stall), .monitor_loss(1'b0), .dsp_in_reset(1'b0),
    .trace_first, .trace_stride, .trace_count, .trace_start, .trace_label, .trace_read_pointer(16'd0),
    .trace_done_pointer_gray(trace_write_pointer_gray),
    .trace_write_pointer, .trace_write_pointer_gray, .drop_toggle, .drop_data, .desc_toggle, .desc_data,
    .result_toggle, .result_data, .margin_toggle, .margin_data, .frame_valid, .frame_overrun,
    .frame_shot, .frame_states, .frame_parity, .frame_levels, .feature_valid,
    .feature_record, .slot_event_valid, .slot_event_slot, .slot_event_complete, .status_req, .status_data,
    .status_ack, .active_bank(), .swap_pending(), .swap_draining(), .triggers_gray(), .valid_answers_gray(),
    .invalid_answers_gray(invalid_gray), .late_results_gray(late_gray), .stale_results_gray(stale_gray),
    .overruns_gray(), .clock_losses_gray(),
    .stalls_gray(), .no_slot_gray()
  );

  sequencer_link link (
    .clk(sys_clk), .rst(rst_lock), .sys_reset(rst), .frame_valid, .frame_overrun, .frame_shot, .frame_states, .frame_parity, .frame_levels,
    .frame_ready(), .link_d0, .link_d1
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

  // Margin levels follow each result by 2 dsp_clk cycles, except for the shots named here: one
  // sent under the number of the shot 32 later (same table entry), one never sent, and the
  // deadline shots, whose result is sent in the sys cycle T_ans - result_lead and their levels in
  // T_ans - margin_lead.
  int sys_cycle = 0;
  int result_lead [int];
  int result_due [int];
  int margin_wrong [int];
  int margin_none [int];
  int margin_lead [int];
  int margin_due [int];
  int margin_queue [$];
  int margin_queue_time [$];

  function automatic logic [15:0] levels_of(input int shot);
    return 16'(shot * 16'h9E37 + 16'h1234);
  endfunction

  always @(posedge dsp_clk) begin
    automatic int send_shot = -1;
    if (margin_queue.size() > 0 && cycle - margin_queue_time[0] >= 2) begin
      send_shot = margin_queue.pop_front();
      void'(margin_queue_time.pop_front());
    end else begin
      foreach (margin_due[shot])
        if (send_shot < 0 && sys_cycle >= margin_due[shot]) send_shot = shot;
      if (send_shot >= 0) margin_due.delete(send_shot);
    end
    if (send_shot >= 0) begin
      margin_data.shot   <= 16'(margin_wrong.exists(send_shot) ? send_shot + 32 : send_shot);
      margin_data.levels <= levels_of(send_shot);
      margin_toggle      <= ~margin_toggle;
    end
  end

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
    if (desc_queue.size() > 0 && cycle - desc_time[0] >= RESULT_DELAY
        && (!result_due.exists(desc_queue[0]) || sys_cycle >= result_due[desc_queue[0]])) begin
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
      if (!margin_none.exists(shot) && !margin_lead.exists(shot)) begin
        margin_queue.push_back(shot);
        margin_queue_time.push_back(cycle);
      end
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

  // Traffic: a trigger every PERIOD cycles, each one accepted and numbered from 0 after a reset
  int triggers_sent = 0;
  int next_shot_number = 0;
  int raise_cycle [int];

  task automatic trigger();
    @(negedge sys_clk);
    trigger_now();
  endtask

  task automatic trigger_now();
    trigger_sync = 1'b1;
    raise_cycle[next_shot_number] = sys_cycle;
    if (margin_lead.exists(next_shot_number))
    begin
      margin_due[next_shot_number] = sys_cycle + LATENCY - margin_lead[next_shot_number];
      result_due[next_shot_number] = sys_cycle + LATENCY - result_lead[next_shot_number];
    end
    next_shot_number++;
    repeat (2) @(negedge sys_clk);
    trigger_sync = 1'b0;
    repeat (PERIOD - 3) @(negedge sys_clk);
    triggers_sent++;
  endtask

  task automatic swap(input logic target);
    @(negedge sys_clk);
    swap_target  = target;
    swap_request = 1'b1;
    @(negedge sys_clk);
    swap_request = 1'b0;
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
  int  frames = 0, records = 0, dropped_records = 0, forced_records = 0;
  logic desc_seen_sys = 1'b0;
  int  epoch = 0;
  int  slot_epoch [int];
  int  trigger_cycle [$];

  always @(posedge sys_clk) sys_cycle <= sys_cycle + 1;

  int  latency_of [int];

  always @(posedge sys_clk) begin
    if (desc_toggle != desc_seen_sys) begin
      automatic descriptor_t d = desc_data[desc_toggle];
      latency_of[int'(d.shot)] = d.bank ? LATENCY_FAST : LATENCY;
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

  // Link frames, decoded at the ODDR inputs and compared bit by bit with the frame that the
  // interface specification gives for the shot: its own states and levels if it is answered valid,
  // states 3 and levels 0 if not. Only shots pending at the stall may be answered invalid.
  typedef logic [7:0][4:0] frame_bits_t;

  function automatic frame_bits_t expected_frame(input int shot, input logic overrun, input logic [15:0] states,
                                                 input logic [15:0] levels);
    frame_bits_t bits = '0;
    int          ones = 0;
    bits[0][0] = 1'b1;
    bits[1][0] = overrun;
    for (int b = 0; b < 4; b++) bits[2 + b][0] = 1'(shot >> (3 - b));
    for (int j = 0; j < 4; j++) begin
      bits[0][1 + j] = states[4 * j + 1];
      bits[1][1 + j] = states[4 * j];
      bits[2][1 + j] = states[4 * j + 3];
      bits[3][1 + j] = states[4 * j + 2];
      bits[4][1 + j] = levels[4 * j + 1];
      bits[5][1 + j] = levels[4 * j];
      bits[6][1 + j] = levels[4 * j + 3];
      bits[7][1 + j] = levels[4 * j + 2];
    end
    for (int b = 0; b < 8; b++) for (int lane = 0; lane < 5; lane++) ones += int'(bits[b][lane]);
    bits[7][0] = 1'(ones);
    return bits;
  endfunction

  int expect_invalid [int];

  function automatic logic [15:0] expected_levels(input int shot);
    if (margin_wrong.exists(shot) || margin_none.exists(shot)) return 16'd0;
    if (margin_lead.exists(shot)) return margin_lead[shot] >= 3 ? levels_of(shot) : 16'd0;
    return levels_of(shot);
  endfunction

  bit          invalid_allowed = 1'b0;
  int          link_phase = -1, link_start = 0, frame_number = 0, invalid_frames = 0, link_frames_checked = 0;
  frame_bits_t link_bits;
  int          link_shot_q [$];
  logic [15:0] link_levels_q [$];

  task automatic check_frame(input frame_bits_t bits, input int start, input int shot);
    automatic logic [15:0] sent = 16'(shot * 37 + 5) & 16'h7777;
    automatic logic [15:0] states = 16'hFFFF, levels = 16'd0;
    automatic frame_bits_t expected;
    for (int j = 0; j < 4; j++) begin
      states[4 * j + 1 -: 2] = {bits[0][1 + j], bits[1][1 + j]};
      states[4 * j + 3 -: 2] = {bits[2][1 + j], bits[3][1 + j]};
      levels[4 * j + 1 -: 2] = {bits[4][1 + j], bits[5][1 + j]};
      levels[4 * j + 3 -: 2] = {bits[6][1 + j], bits[7][1 + j]};
    end
    if (states == sent && !expect_invalid.exists(shot)) expected = expected_frame(shot, 1'b0, sent, expected_levels(shot));
    else begin
      expected = expected_frame(shot, 1'b0, 16'hFFFF, 16'd0);
      invalid_frames++;
      if (!invalid_allowed && !expect_invalid.exists(shot))
        fail($sformatf("shot %0d answered invalid outside the stall", shot));
    end
    if (bits != expected)
      fail($sformatf("shot %0d: link frame %h, expected %h (states %04h levels %04h)", shot, bits, expected, states,
                     levels));
    if (!raise_cycle.exists(shot)) fail($sformatf("frame for shot %0d, never triggered", shot));
    else if (start != raise_cycle[shot] + latency_of[shot])
      fail($sformatf("shot %0d: frame in cycle %0d, T_ans is %0d", shot, start, raise_cycle[shot] + latency_of[shot]));
    link_shot_q.push_back(shot);
    link_levels_q.push_back(levels);
    link_frames_checked++;
  endtask

  // A frame takes its shot number when it starts, and it goes on through a rst_sys, so only the
  // lock reset stops the decoder. The pins are idle while that reset is asserted.
  int link_shot;

  always @(posedge sys_clk) begin
    if (rst_lock) begin
      link_phase = -1;
      if (link_d0 != '0 || link_d1 != '0) fail($sformatf("link lanes %h %h in the lock reset", link_d0, link_d1));
    end else begin
      if (link_phase < 0 && link_d0[0]) begin
        link_phase = 0;
        link_start = sys_cycle;
        link_shot  = frame_number;
        frame_number++;
      end
      if (link_phase >= 0) begin
        link_bits[2 * link_phase] = link_d0;
        link_bits[2 * link_phase + 1] = link_d1;
        link_phase++;
        if (link_phase == 4) begin
          check_frame(link_bits, link_start, link_shot);
          link_phase = -1;
        end
      end
    end
  end

  // the link must not take a request in any cycle of a frame in flight
  int link_busy = 0;

  always @(posedge sys_clk) begin
    if (link_busy > 0) begin
      if (link.frame_ready) fail($sformatf("link ready %0d cycles before its frame ends", link_busy));
      link_busy--;
    end
    if (frame_valid) link_busy = 3;
  end

  // Issues, records and the levels' store of one shot, logged around a rst_sys
  bit          watching = 1'b0;
  int          watch_shot = -1;
  int          watch_store_cycle;
  int          watch_issue_shot [$];
  int          watch_issue_cycle [$];
  int          watch_record_shot [$];
  logic [15:0] watch_record_levels [$];

  always @(posedge sys_clk) begin
    if (dut.margin_store && int'(dut.margin_shot) == watch_shot) watch_store_cycle = sys_cycle;
    if (watching && frame_valid) begin
      watch_issue_shot.push_back(int'(frame_shot));
      watch_issue_cycle.push_back(sys_cycle);
    end
    if (watching && feature_valid) begin
      watch_record_shot.push_back(int'(feature_record[0][31:16]));
      watch_record_levels.push_back(feature_record[2][15:0]);
    end
  end

  // Frames and records
  int frame_shot_q [$];
  logic [15:0] frame_states_q [$];

  // Issues still waiting for their records and link frames when a rst_sys drops them
  task automatic forget_pending_frames();
    frame_number = 0;
    frames -= frame_shot_q.size();
    frame_shot_q.delete();
    frame_states_q.delete();
    link_shot_q.delete();
    link_levels_q.delete();
  endtask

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
      if (link_shot_q.size() == 0) fail("record without a link frame");
      else begin
        if (link_shot_q[0] != shot % 65536 || link_levels_q[0] != feature_record[2][15:0])
          fail($sformatf("record of shot %0d levels %04h, link frame of shot %0d levels %04h", shot,
                         feature_record[2][15:0], link_shot_q[0], link_levels_q[0]));
        void'(link_shot_q.pop_front());
        void'(link_levels_q.pop_front());
      end
      if (flags[0] && feature_record[0][15:0] != (16'(shot * 37 + 5) & 16'h7777))
        fail($sformatf("shot %0d: states %04h", shot, feature_record[0][15:0]));
      for (int q = 0; q < 8; q++)
        if (flags[0] && feature_record[3 + q] != {16'(shot * 8 + q), 16'(-shot * 8 - q)})
          fail($sformatf("shot %0d: feature %0d %08h", shot, q, feature_record[3 + q]));
      if (flags[0] && feature_record[1][15:8] != 8'(shot))
        fail($sformatf("shot %0d: saturation %02h", shot, feature_record[1][15:8]));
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

  // the interface specification's example frames: shot 5, state word 0x8524, no overrun
  initial begin
    automatic logic [4:0][7:0] rows = {8'b00100000, 8'b01010000, 8'b10000000, 8'b00010000, 8'b10010100};
    automatic frame_bits_t example = '0;
    for (int lane = 0; lane < 5; lane++) for (int b = 0; b < 8; b++) example[b][lane] = rows[lane][7 - b];
    if (expected_frame(5, 1'b0, 16'h8524, 16'd0) != example)
      fail($sformatf("expected frame of the example is %h, the table gives %h",
                     expected_frame(5, 1'b0, 16'h8524, 16'd0), example));
    // the same with levels word 0x000B: lane 1 carries 1, 1, 1, 0 in b4 to b7 and parity is 1
    example[4][1] = 1'b1;
    example[5][1] = 1'b1;
    example[6][1] = 1'b1;
    example[7][0] = 1'b1;
    if (expected_frame(5, 1'b0, 16'h8524, 16'h000B) != example)
      fail($sformatf("expected frame of the levels example is %h, the text gives %h",
                     expected_frame(5, 1'b0, 16'h8524, 16'h000B), example));
  end

  initial begin
    repeat (3) @(negedge sys_clk);
    rst_lock = 1'b0;
    repeat (2) @(negedge sys_clk);
    rst = 1'b0;
    repeat (10) @(negedge sys_clk);

    // traced shots 2, 10, 18 .. with drops in slots 1, 2 and 5
    drop_slots[1] = 1'b1;
    drop_slots[2] = 1'b1;
    drop_slots[5] = 1'b1;
    margin_wrong[7] = 1;
    margin_none[9] = 1;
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

    // Results and levels around their deadlines. A bundle sent in sys cycle T_ans - k is seen 2
    // cycles later. A result is stored 2 cycles after that, so one sent by T_ans - 6 is stored by
    // T_ans - 2 and its states go out. Levels are stored a cycle after they are seen, so those sent
    // by T_ans - 3 are stored by T_ans and go out. The levels come 1 to 3 cycles behind their
    // result, and shot 69's result is a cycle too late, so it is answered invalid with levels 0.
    begin
      automatic int leads [10][2] = '{'{8, 7}, '{8, 6}, '{8, 5}, '{6, 5}, '{6, 4}, '{6, 3}, '{6, 2}, '{8, 1},
                                      '{6, -1}, '{5, 3}};
      for (int i = 0; i < 10; i++) begin
        result_lead[60 + i] = leads[i][0];
        margin_lead[60 + i] = leads[i][1];
      end
      expect_invalid[69] = 1;
    end
    for (int k = 0; k < 10; k++) trigger();
    repeat (LATENCY + 20) @(negedge sys_clk);
    if (margin_due.size() != 0) fail("margin levels of the deadline shots not sent");
    if (gray_value(late_gray) != 2) fail($sformatf("%0d late results counted, 2 sent", gray_value(late_gray)));

    // a stall in mid-traffic forces the pending shots invalid
    invalid_allowed = 1'b1;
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
    invalid_allowed = 1'b0;
    if (invalid_frames == 0) fail("no frame answered invalid after the stall");

    // rst_sys in mid-traffic, with traced shots pending: every shot traced is in flight
    request(frames % 65536 + 1, 6, 16'h00B2);
    frames_before_reset = frames;
    for (int k = 0; k < 10; k++) trigger();
    @(negedge sys_clk);
    rst = 1'b1;
    next_shot_number = 0;
    frame_number = 0;
    repeat (20) @(negedge sys_clk);
    rst = 1'b0;
    epoch++;
    request(1, 4, 16'h00C3);
    for (int k = 0; k < 40; k++) trigger();
    repeat (LATENCY + 40) @(negedge sys_clk);

    // A swap to the faster bank requested just after a trigger into the empty table must wait,
    // because its answers would overtake that trigger's. The table takes the new entry a cycle
    // after the trigger, and the quiet test must not take the table for idle in between. The swap
    // is applied at the first trigger at least LATENCY - LATENCY_FAST + 4 cycles after the last.
    trigger();
    swap(1'b1);
    repeat (5) @(negedge sys_clk);
    for (int k = 0; k < 3; k++) trigger();
    repeat (LATENCY - LATENCY_FAST) @(negedge sys_clk);
    for (int k = 0; k < 3; k++) trigger();
    repeat (LATENCY + 40) @(negedge sys_clk);

    // A swap back to the slower bank fits at once, but a trigger in the cycle after the request
    // must not take it, because the answer time of the new target is not computed yet.
    @(negedge sys_clk);
    swap_target  = 1'b0;
    swap_request = 1'b1;
    @(negedge sys_clk);
    swap_request = 1'b0;
    trigger_now();
    trigger();
    repeat (LATENCY + 40) @(negedge sys_clk);
    if (latency_of[40] != LATENCY || latency_of[43] != LATENCY || latency_of[44] != LATENCY_FAST
        || latency_of[47] != LATENCY_FAST || latency_of[48] != LATENCY)
      fail($sformatf("answer latencies %0d, %0d, %0d, %0d, %0d of shots 40, 43, 44, 47 and 48", latency_of[40],
                     latency_of[43], latency_of[44], latency_of[47], latency_of[48]));

    // A rst_sys k cycles after a frame request. The request in the cycle of the reset gets no frame,
    // and one that the link has taken goes out whole, levels included, in its own cycles. Their
    // records are checked by the top-level case link_sys_reset_frame.
    for (int k = 0; k < 5; k++) begin
      automatic int checked = link_frames_checked;
      trigger();
      while (!frame_valid) @(negedge sys_clk);
      repeat (k) @(negedge sys_clk);
      rst = 1'b1;
      next_shot_number = 0;
      repeat (20) @(negedge sys_clk);
      if (link_frames_checked - checked != (k == 0 ? 0 : 1))
        fail($sformatf("rst_sys %0d cycles after a frame request: %0d frames, %0d expected", k,
                       link_frames_checked - checked, k == 0 ? 0 : 1));
      forget_pending_frames();
      rst = 1'b0;
      repeat (10) @(negedge sys_clk);
    end

    // A rst_sys rising at the end of the issue cycle T_ans - 1. The shot's result is stored well
    // ahead and its levels are stored in T_ans or T_ans - 1, so the frame and its record must carry
    // them. The results of the three shots behind it are held, because levels are taken only for
    // the result placed last. They are dropped at the reset, as the DSP side drops them.
    begin
      automatic int rounds [3][2] = '{'{LATENCY, 3}, '{LATENCY, 4}, '{6, 3}};
      for (int r = 0; r < 3; r++) begin
        automatic int shot, answer, checked;
        automatic string store;
        for (int k = 0; k < r; k++) trigger();
        shot = next_shot_number;
        result_lead[shot] = rounds[r][0];
        margin_lead[shot] = rounds[r][1];
        for (int behind = 1; behind <= 3; behind++) result_due[shot + behind] = 32'h7FFF_FFFF;
        watch_shot = shot;
        watch_store_cycle = -1;
        for (int k = 0; k < 4; k++) trigger();
        answer = raise_cycle[shot] + LATENCY;

        // Raise rst 1 ns after the edge that ends T_ans - 1, as the reset synchronizer's flop does.
        // A nonblocking write on the edge itself races with the flops in Verilator.
        while (sys_cycle < answer - 1) @(negedge sys_clk);
        watching = 1'b1;
        checked = link_frames_checked;
        @(posedge sys_clk);
        #1 rst = 1'b1;
        next_shot_number = 0;
        @(negedge sys_clk);
        desc_queue.delete();
        desc_time.delete();
        for (int behind = 1; behind <= 3; behind++) result_due.delete(shot + behind);

        // rst held over the frame and its record
        repeat (12) @(negedge sys_clk);

        if (link_shot_q.size() != 0 || frame_shot_q.size() != 0)
          fail($sformatf("shot %0d issued at rst_sys: %0d link frames, %0d issues without a record", shot,
                         link_shot_q.size(), frame_shot_q.size()));
        forget_pending_frames();
        result_lead.delete(shot);
        margin_lead.delete(shot);
        result_due.delete(shot);
        watch_shot = -1;
        rst = 1'b0;

        // shots after the reset
        for (int k = 0; k < 2; k++) trigger();
        repeat (LATENCY + 20) @(negedge sys_clk);
        watching = 1'b0;

        if (watch_store_cycle != answer + 3 - rounds[r][1])
          fail($sformatf("levels of shot %0d stored in cycle %0d, planned for %0d (T_ans %0d)", shot,
                         watch_store_cycle, answer + 3 - rounds[r][1], answer));
        if (watch_issue_shot.size() != 3 || watch_issue_shot[0] != shot || watch_issue_cycle[0] != answer - 1
            || watch_issue_shot[1] != 0 || watch_issue_shot[2] != 1)
          fail($sformatf("rst_sys at the issue of shot %0d: issues of shots %p in cycles %p, shots %0d, 0 and 1 expected",
                         shot, watch_issue_shot, watch_issue_cycle, shot));
        if (link_frames_checked - checked != 3)
          fail($sformatf("rst_sys at the issue of shot %0d: %0d link frames, 3 expected", shot,
                         link_frames_checked - checked));
        if (watch_record_shot.size() != 3 || watch_record_shot[0] != shot || watch_record_shot[1] != 0
            || watch_record_shot[2] != 1)
          fail($sformatf("rst_sys at the issue of shot %0d: records of shots %p, shots %0d, 0 and 1 expected", shot,
                         watch_record_shot, shot));
        else if (watch_record_levels[0] != levels_of(shot))
          fail($sformatf("rst_sys at the issue of shot %0d: record levels %04h, expected %04h", shot,
                         watch_record_levels[0], levels_of(shot)));
        store = rounds[r][1] == 3 ? "T_ans" : $sformatf("T_ans - %0d", rounds[r][1] - 3);
        $display("TB: rst_sys at the issue of shot %0d, levels %04h stored in %s", shot, levels_of(shot), store);
        watch_issue_shot.delete();
        watch_issue_cycle.delete();
        watch_record_shot.delete();
        watch_record_levels.delete();
      end
    end

    for (int k = 0; k < 3; k++) trigger();
    repeat (LATENCY + 40) @(negedge sys_clk);

    orphans = 0;
    foreach (slot_shot[s]) if (slot_event_count.exists(s) && !slot_event_done[s] && slot_epoch[s] == 0 && !drop_slots.exists(s)) orphans++;
    $display("TB: %0d slots assigned, %0d released after the reset", trace_write_pointer, orphans);
    $display("TB: %0d link frames checked bit by bit, %0d of them invalid", link_frames_checked, invalid_frames);
    check_slots(int'(trace_write_pointer));
    if (trace_write_pointer < 16'd15) fail($sformatf("only %0d slots assigned", trace_write_pointer));
    if (forced_records == 0) fail("no traced record forced invalid by the stall");
    if (orphans < 2) fail($sformatf("%0d slots released after the reset, the test needs 2", orphans));
    if (dropped_records != 3) fail($sformatf("%0d records flag a staging drop, 3 expected", dropped_records));
    if (records != frames) fail($sformatf("%0d records for %0d frames", records, frames));
    if (link_shot_q.size() != 0) fail($sformatf("%0d link frames without a record", link_shot_q.size()));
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
