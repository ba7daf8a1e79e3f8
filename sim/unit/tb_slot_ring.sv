`timescale 1ns/1ps
// Unit testbench of the slot ring: shot control and the trace unit with the SDRAM model, a stub of
// the DSP side, two rst_sys close together, and a run that leaves the drain behind

module tb_slot_ring;
  import qrd_pkg::*;
  import shot_pkg::*;

  logic dsp_clk = 1'b0, sys_clk = 1'b0, sdram_core_clk = 1'b0, ctl_clk = 1'b0;
  always #4 dsp_clk = ~dsp_clk;
  initial begin #1.3; forever #4 sys_clk = ~sys_clk; end
  initial begin #0.7; forever #5 sdram_core_clk = ~sdram_core_clk; end
  initial begin #2.9; forever #10 ctl_clk = ~ctl_clk; end

  // The resets rise after time 0, so their asynchronous edges are seen
  logic rst_sys = 1'b0, rst_sdram = 1'b0, rst_ctl = 1'b0;
  initial begin
    #0.5;
    rst_sys = 1'b1;
    rst_sdram = 1'b1;
    rst_ctl = 1'b1;
  end

  // Shot control
  logic        trigger_sync = 1'b0;
  logic [15:0] latency = 16'd40;
  logic [15:0] trace_first = '0, trace_stride = 16'd8, trace_count = '0;
  logic        trace_start = 1'b0;
  logic [15:0] trace_write_pointer, trace_write_pointer_gray, trace_done_pointer_gray;
  logic        drop_toggle;
  logic [1:0][14:0] drop_slot;
  logic        desc_toggle;
  descriptor_t [1:0] desc_data;
  logic        result_toggle = 1'b0;
  result_t     result_data = '0;
  logic        frame_valid, feature_valid;
  logic        slot_event_valid, slot_event_complete;
  logic [14:0] slot_event_slot;
  logic        status_req, status_ack = 1'b0;

  shot_control control (
    .clk(sys_clk), .rst(rst_sys), .trigger_sync, .answer_latency({latency, latency}), .swap_request(1'b0),
    .swap_target(1'b0), .monitor_stall(1'b0), .monitor_hold(1'b0), .monitor_loss(1'b0), .dsp_in_reset(rst_sys),
    .trace_first, .trace_stride, .trace_count, .trace_start, .trace_label(16'h5107),
    .trace_read_pointer(16'd0), .trace_done_pointer_gray, .trace_write_pointer, .trace_write_pointer_gray,
    .drop_toggle, .drop_data(drop_slot), .desc_toggle, .desc_data, .result_toggle, .result_data,
    .margin_toggle(1'b0), .margin_data('0), .frame_valid, .frame_overrun(), .frame_shot(), .frame_states(),
    .feature_valid, .feature_record(), .slot_event_valid, .slot_event_slot, .slot_event_complete,
    .status_req, .status_data(), .status_ack, .active_bank(), .swap_pending(), .swap_draining(),
    .triggers_gray(), .valid_answers_gray(), .invalid_answers_gray(), .late_results_gray(),
    .stale_results_gray(), .overruns_gray(), .clock_losses_gray(), .stalls_gray(), .no_slot_gray()
  );

  always @(posedge sys_clk) status_ack <= status_req;

  // Trace unit. The host never frees a slot here, and 32,768 slots are far more than the run
  // assigns, so the read pointer stays at 0.
  logic                       sample_valid = 1'b0;
  tag_t                       sample_tag = '0;
  logic [NUM_TONES-1:0][15:0] sample_i = '0, sample_q = '0;
  logic [1:0]                 table_enable = '0;
  logic [1:0][14:0]           table_slot = '0;

  logic        sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_enable;
  wire  [31:0] sdram_dq_in;

  trace_unit trace (
    .dsp_clk, .rst_dsp(rst_sys), .sample_valid, .sample_tag, .sample_i, .sample_q, .table_enable, .table_slot,
    .drop_toggle, .drop_slot,
    .sys_clk, .slot_event_valid, .slot_event_slot, .slot_event_complete,
    .sdram_core_clk, .rst_sdram, .trace_done_pointer_gray,
    .ctl_clk, .rst_ctl, .dsp_in_reset(rst_sys), .trace_read_pointer(16'd0),
    .bulk_req_valid(1'b0), .bulk_req_addr('0), .bulk_req_ready(), .bulk_data_valid(), .bulk_data(),
    .bulk_data_last(), .bulk_data_error(), .bulk_data_ready(1'b0),
    .reg_valid(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ready(), .reg_error(), .reg_rdata(),
    .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen, .sdram_ba, .sdram_addr, .sdram_dqm,
    .sdram_dq_out, .sdram_dq_enable, .sdram_dq_in
  );

  wire        part_cke, part_csn, part_rasn, part_casn, part_wen, part_dq_enable;
  wire [1:0]  part_ba;
  wire [12:0] part_addr;
  wire [3:0]  part_dqm;
  wire [31:0] part_dq_out;
  wire [31:0] part_dq;

  assign #5 {part_cke, part_csn, part_rasn, part_casn, part_wen, part_ba, part_addr, part_dqm} =
            {sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_addr, sdram_dqm};
  assign #5 part_dq_out = sdram_dq_out;
  assign #5 part_dq_enable = sdram_dq_enable;
  assign part_dq = part_dq_enable ? part_dq_out : 'z;
  assign #1 sdram_dq_in = part_dq;

  sdram_model #(.REFRESH_POSTPONE(16)) memory (
    .clk(sdram_core_clk), .cke(part_cke), .csn(part_csn), .rasn(part_rasn), .casn(part_casn), .wen(part_wen),
    .ba(part_ba), .addr(part_addr), .dqm(part_dqm), .dq(part_dq), .controller_dq_oe(part_dq_enable)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
  endtask

  // DSP side: a traced shot's window of one sample starts window_delay cycles after its
  // descriptor, and every shot's result follows result_delay cycles after the descriptor. A
  // rst_sys loses every descriptor and result in flight.
  int window_delay = 2;
  int result_delay = 20;
  int cycle = 0;
  logic desc_seen = 1'b0;
  int result_shot [$], result_time [$];
  int window_slot [$], window_time [$];
  int entry = 0;

  always @(posedge dsp_clk) begin
    cycle <= cycle + 1;
    sample_valid <= 1'b0;
    if (rst_sys) begin
      result_shot.delete();
      result_time.delete();
      window_slot.delete();
      window_time.delete();
      desc_seen <= desc_toggle;
    end else begin
      if (desc_toggle != desc_seen) begin
        automatic descriptor_t d = desc_data[desc_toggle];
        result_shot.push_back(int'(d.shot));
        result_time.push_back(cycle + result_delay);
        if (d.trace_en) begin
          window_slot.push_back(int'(d.trace_slot));
          window_time.push_back(cycle + window_delay);
        end
      end
      desc_seen <= desc_toggle;
      if (window_slot.size() > 0 && cycle >= window_time[0]) begin
        table_enable[entry] <= 1'b1;
        table_slot[entry] <= 15'(window_slot.pop_front());
        void'(window_time.pop_front());
        sample_valid <= 1'b1;
        sample_tag <= '0;
        sample_tag.slot <= 1'(entry);
        sample_tag.first <= 1'b1;
        sample_tag.last <= 1'b1;
        entry <= 1 - entry;
      end
      if (result_shot.size() > 0 && cycle >= result_time[0]) begin
        result_data.shot <= 16'(result_shot.pop_front());
        result_data.valid <= 1'b1;
        result_data.states <= '0;
        void'(result_time.pop_front());
        result_toggle <= ~result_toggle;
      end
    end
  end

  // Triggers and trace requests on sys_clk
  int shots = 0;

  task automatic trigger(input int period);
    @(negedge sys_clk);
    trigger_sync = 1'b1;
    repeat (2) @(negedge sys_clk);
    trigger_sync = 1'b0;
    repeat (period - 3) @(negedge sys_clk);
    shots++;
  endtask

  task automatic request(input int first, input int count);
    @(negedge sys_clk);
    trace_first = 16'(first);
    trace_count = 16'(count);
    trace_start = 1'b1;
    @(negedge sys_clk);
    trace_start = 1'b0;
    repeat (2) @(negedge sys_clk);
  endtask

  task automatic sys_reset();
    @(negedge sys_clk);
    rst_sys = 1'b1;
    repeat (4) @(negedge sys_clk);
    rst_sys = 1'b0;
    shots = 0;
  endtask

  // Slot bookkeeping: a slot's first event tells whether its trace must be in the SDRAM before the
  // done pointer passes it. Drains are seen inside the controller.
  bit first_complete [int];
  bit drained [int];
  int events_seen = 0, second_events = 0;
  logic [15:0] done_now;

  function automatic logic [15:0] gray_value(input logic [15:0] gray);
    logic [15:0] value = gray;
    for (int k = 14; k >= 0; k--) value[k] = value[k] ^ value[k + 1];
    return value;
  endfunction

  always @(posedge sys_clk)
    if (slot_event_valid) begin
      events_seen++;
      if (first_complete.exists(int'(slot_event_slot))) second_events++;
      else first_complete[int'(slot_event_slot)] = slot_event_complete;
      if (15'(slot_event_slot - done_now[14:0]) >= 15'd32 && 15'(slot_event_slot - done_now[14:0]) < 15'd16384)
        fail($sformatf("slot event for slot %0d with the done pointer at %0d, beyond the scoreboard",
                       slot_event_slot, done_now));
    end

  always @(posedge sdram_core_clk) begin
    if (trace.controller.drain_done) drained[int'(trace.controller.row_slot)] = 1'b1;
    if (trace.controller.advance) begin
      automatic int slot = int'(trace.controller.done_pointer[14:0]);
      if (first_complete.exists(slot) && first_complete[slot] && !drained.exists(slot))
        fail($sformatf("slot %0d done before its complete trace was written", slot));
    end
    done_now <= trace.controller.done_pointer;
  end

  task automatic settle(input string what);
    int waited = 0;
    while (gray_value(trace_done_pointer_gray) != trace_write_pointer && waited < 100_000) begin
      @(negedge ctl_clk);
      waited++;
    end
    $display("TB: %s: write pointer %0d, done pointer %0d", what, trace_write_pointer,
             gray_value(trace_done_pointer_gray));
    if (gray_value(trace_done_pointer_gray) != trace_write_pointer)
      fail($sformatf("%s: done pointer stopped at %0d, write pointer %0d", what, gray_value(trace_done_pointer_gray),
                     trace_write_pointer));
  endtask

  int slot_late, assigned_before;

  initial begin
    repeat (4) @(negedge ctl_clk);
    rst_ctl = 1'b0;
    @(posedge sdram_core_clk);
    rst_sdram = 1'b0;
    @(negedge sys_clk);
    rst_sys = 1'b0;
    wait (memory.ready_ps >= 0);
    repeat (20) @(negedge ctl_clk);

    // Two rst_sys close together. Every shot is traced and answered late, and the windows come
    // late, so at the first reset 7 traces are staged and 20 traced shots are pending. Their
    // release runs for about 90 cycles. A traced shot answered right after the reset sends its
    // own complete event, and the second reset comes before the release has ended.
    latency = 16'd1000;
    window_delay = 110;
    for (int k = 0; k < 20; k++) begin
      request(shots, 1);
      trigger(4);
    end
    sys_reset();
    latency = 16'd40;
    window_delay = 2;
    repeat (3) @(negedge sys_clk);
    slot_late = int'(trace_write_pointer);
    request(0, 1);
    trigger(4);
    wait (slot_event_valid && slot_event_slot == 15'(slot_late));
    if (!slot_event_complete) fail($sformatf("slot %0d: its frame's event says incomplete", slot_late));
    repeat (4) @(negedge sys_clk);
    if (trace.staging.staged == trace.controller.drained) fail("no trace staged ahead of the late slot");
    sys_reset();
    settle("two rst_sys");
    $display("TB: %0d slot events, %0d of them a slot's second", events_seen, second_events);
    if (second_events == 0) fail("the second rst_sys released no slot twice");

    // The drain held in reset while 60 traced shots come: 8 are staged and the others dropped.
    // Slots must stay within the scoreboard's reach of the done pointer.
    @(posedge sdram_core_clk);
    rst_sdram = 1'b1;
    assigned_before = int'(trace_write_pointer);
    request(shots + 1, 60);
    for (int k = 0; k < 480; k++) trigger(8);
    repeat (100) @(negedge sys_clk);
    $display("TB: drain in reset: %0d slots assigned for 60 traced shots", int'(trace_write_pointer) - assigned_before);
    @(posedge sdram_core_clk);
    rst_sdram = 1'b0;
    settle("drain behind");

    // and the ring goes on afterwards
    request(shots + 1, 8);
    for (int k = 0; k < 70; k++) trigger(8);
    repeat (200) @(negedge sys_clk);
    settle("after the drain caught up");

    if (errors == 0) $display("TB PASS: tb_slot_ring");
    else $display("TB FAIL: tb_slot_ring, %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("TB FAIL: tb_slot_ring, timeout");
    $finish;
  end

endmodule
