`timescale 1ps/1ps
// Unit testbench of the ADC capture against a behavioural ADC, with its event pulses carried to ctl_clk as in the core

module tb_adc_capture;
  import capture_pkg::*;
`include "adc_lanes.svh"

  localparam int DCO_PS = 4000;
  localparam int CTL_PS = 20000;

  // SPI frame and the ADC's test mode switch, shortened from the image's 2.1 us to keep the run short
  localparam int SPI_CYCLES      = 20;
  localparam int SWITCH_DELAY_PS = 300000;

  logic        adc_dco     = 1'b0;
  logic        adc_fco     = 1'b0;
  logic [11:0] adc_data    = '0;
  logic        adc_trigger = 1'b0;
  logic        ctl_clk     = 1'b0;
  logic        rst_dsp     = 1'b0;
  logic        rst_ctl     = 1'b1;

  // The resets rise after time 0, so the asynchronous resets act before the first clock edge
  initial #1 rst_dsp = 1'b1;
  wire         dsp_clk;

  logic        retrain_request      = 1'b0;
  logic        pattern_check_enable = 1'b1;
  logic [31:0] pattern_interval     = 32'd600;
  logic        pattern_ack          = 1'b0;

  wire [1:0][11:0] sample_i;
  wire [1:0][11:0] sample_q;
  wire             sample_good;
  wire             trigger_hit;
  wire             trigger_odd;
  wire             aligned;
  wire             training;
  wire             frame_error;
  wire             retrain;
  wire             pattern_check_fail;
  wire [3:0]       progress_gray;
  wire             pattern_request;
  wire             pattern_select;

  CLKDIVF edge_divider (.CLKI(adc_dco), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(dsp_clk));

  adc_capture dut (.adc_eclk(adc_dco), .*);

  always #(CTL_PS / 2) ctl_clk = ~ctl_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
  endtask

  // Events to ctl_clk
  // The same toggle crossing as in the core; a pulse of two cycles flips it back and is lost.
  logic [2:0] event_pulse;
  logic [2:0] event_toggle;
  logic [2:0] event_seen;
  logic [2:0] event_last = '0;
  int         event_count [3] = '{0, 0, 0};
  string      event_name [3] = '{"retrain", "frame error", "pattern check fail"};

  assign event_pulse = {pattern_check_fail, frame_error, retrain};

  for (genvar index = 0; index < 3; index++) begin : g_event
    cdc_toggle_tx #(.WIDTH(1)) event_tx (
      .clk (dsp_clk), .send (event_pulse[index]), .data_in (1'b0), .toggle (event_toggle[index]), .data_out ()
    );

    cdc_toggle_rx #(.WIDTH(1)) event_rx (
      .clk (ctl_clk), .rst (rst_ctl), .toggle (event_toggle[index]), .data_in (1'b0),
      .valid (event_seen[index]), .data_out ()
    );

    always @(posedge ctl_clk)
      if (event_seen[index]) event_count[index]++;
  end

  always @(posedge dsp_clk) begin
    for (int index = 0; index < 3; index++)
      if (event_pulse[index] && event_last[index])
        fail($sformatf("%s pulse lasts two cycles", event_name[index]));
    event_last <= event_pulse;
  end

  task automatic expect_events(input int retrains, input int frame_errors, input int check_fails, input string what);
    repeat (8) @(posedge ctl_clk);
    if (event_count[0] != retrains || event_count[1] != frame_errors || event_count[2] != check_fails)
      fail($sformatf("%s: %0d retrains, %0d frame errors, %0d check fails counted, expected %0d, %0d, %0d", what,
                     event_count[0], event_count[1], event_count[2], retrains, frame_errors, check_fails));
    else
      $display("[%0t ps] TB: %s: %0d retrains, %0d frame errors, %0d check fails counted", $time, what,
               event_count[0], event_count[1], event_count[2]);
  endtask

  // ADC
  // Every lane sends two bit-times behind the sample's own slot, so a lane can step either way.
  // lane_step[lane] moves it by whole bit-times (positive is later); lane 12 is the frame lane.
  logic         pattern_mode = 1'b0;
  int           lane_step [13];
  logic [7:0]   lane_history [13];
  logic [23:0]  sent_word [$];
  int           sent_index [logic [23:0]];
  longint       adc_count = 0;

  function automatic logic [23:0] next_word(input longint count);
    if (pattern_mode) return {user_word(0, int'(count % 4)), user_word(1, int'(count % 4))};
    return 24'($urandom());
  endfunction

  task automatic drive_slot(input logic [23:0] word, input int slot);
    logic [12:0] bits;
    bits = adc_lane_bits(word, slot);
    for (int lane = 0; lane < 13; lane++) begin
      lane_history[lane] = {lane_history[lane][6:0], bits[lane]};
      if (lane == 12) adc_fco = lane_history[lane][2 + lane_step[lane]];
      else            adc_data[lane] = lane_history[lane][2 + lane_step[lane]];
    end
  endtask

  initial begin
    logic [23:0] word;
    foreach (lane_step[lane]) begin
      lane_step[lane]    = 0;
      lane_history[lane] = '0;
    end
    #20000;
    forever begin
      word = next_word(adc_count);
      if (!pattern_mode) begin
        sent_index[word] = sent_word.size();
        sent_word.push_back(word);
      end else begin
        sent_word.push_back(24'($urandom()));
      end
      drive_slot(word, 0);
      #(DCO_PS / 4) adc_dco = 1'b1;
      #(DCO_PS / 4) drive_slot(word, 1);
      #(DCO_PS / 4) adc_dco = 1'b0;
      #(DCO_PS / 4);
      adc_count++;
    end
  end

  // ADC SPI master and the ADC's test mode register
  int pattern_writes = 0;

  initial forever begin
    @(posedge ctl_clk);
    if (pattern_request && !pattern_ack) begin
      automatic logic select = pattern_select;
      repeat (SPI_CYCLES) @(posedge ctl_clk);
      pattern_writes++;
      fork
        begin
          #(SWITCH_DELAY_PS);
          pattern_mode = select;
        end
      join_none
      @(negedge ctl_clk);
      pattern_ack = 1'b1;
      wait (!pattern_request);
      @(negedge ctl_clk);
      pattern_ack = 1'b0;
    end
  end

  // Samples
  // Every sample pair marked good must be two consecutive samples that the ADC sent.
  int     good_pairs = 0;
  int     bad_pairs = 0;
  longint first_bad_ps = 0;
  longint last_bad_ps = 0;

  always @(posedge dsp_clk)
    if (sample_good) begin
      automatic logic [23:0] even = {sample_i[0], sample_q[0]};
      automatic logic [23:0] odd  = {sample_i[1], sample_q[1]};
      automatic bit          right = sent_index.exists(even) && sent_index[even] + 1 < sent_word.size()
                                     && sent_word[sent_index[even] + 1] === odd;
      if (right) begin
        good_pairs++;
      end else begin
        if (bad_pairs == 0) first_bad_ps = $time;
        last_bad_ps = $time;
        bad_pairs++;
      end
    end

  task automatic expect_samples(input string what);
    int earlier = good_pairs;
    repeat (200) @(posedge dsp_clk);
    if (good_pairs - earlier < 150) fail($sformatf("%s: %0d good pairs in 200 cycles", what, good_pairs - earlier));
    if (bad_pairs != 0) fail($sformatf("%s: %0d wrong sample pairs marked good", what, bad_pairs));
  endtask

  // Sequence points
  task automatic wait_aligned(input string what);
    fork
      begin
        wait (!aligned);
        wait (aligned);
      end
      begin
        #400_000_000;
        fail($sformatf("%s: no alignment within 400 us", what));
        $finish;
      end
    join_any
    disable fork;
    repeat (100) @(posedge dsp_clk);
  endtask

  task automatic wait_check_start();
    wait (!dut.checking);
    wait (dut.checking);
  endtask

  // Frame lane MOVE pulses since the check started, GUARD_TAPS of them put it at its upper guard position
  task automatic wait_guard_position();
    int moves = 0;
    while (moves < dut.GUARD_TAPS) begin
      @(posedge dsp_clk);
      if (dut.lane_move[12]) moves++;
    end
    repeat (20) @(posedge dsp_clk);
  endtask

  task automatic step_lane(input int lane, input int bits, input string what);
    lane_step[lane] += bits;
    $display("[%0t ps] TB: %s", $time, what);
  endtask

  // Scenarios
  // +step_interval=N measures a lone data lane stepping between checks N cycles apart, 15 us after one
  // has ended, and reports when it is found and how many wrong pairs were marked good until then.
  int step_interval = 0;

  initial begin
    void'($value$plusargs("step_interval=%d", step_interval));
    pattern_interval = step_interval != 0 ? 32'(step_interval) : 32'd600;

    repeat (4) @(posedge ctl_clk);
    rst_ctl = 1'b0;
    #100000 rst_dsp = 1'b0;

    wait_aligned("power-up");
    expect_events(0, 0, 0, "training");
    expect_samples("after training");

    if (step_interval != 0) begin
      longint step_ps;
      int     before_steps;
      wait_check_start();
      wait (!dut.checking);
      wait (sample_good);
      #15_000_000;
      step_ps = $time;
      step_lane(3, 1, "data lane 3 one bit-time late");
      while (event_count[2] == 0 && $time < step_ps + 64'(step_interval) * 8000 + 64'd40_000_000)
        @(posedge ctl_clk);
      if (event_count[2] != 1) fail("the step was not found");
      $display("TB: step found %0.1f us after it, %0d wrong pairs marked good from %0.1f to %0.1f us after it",
               real'($time - step_ps) / 1.0e6, bad_pairs, real'(first_bad_ps - step_ps) / 1.0e6,
               real'(last_bad_ps - step_ps) / 1.0e6);
      wait_aligned("after the step");
      bad_pairs = 0;
      expect_samples("after the step");
    end else begin
      // Checks that pass
      repeat (2) begin
        wait_check_start();
        wait (!dut.checking);
      end
      expect_events(0, 0, 0, "two passed checks");
      expect_samples("after two checks");

      // Frame slip at the trained taps during a check
      wait_check_start();
      repeat (200) @(posedge dsp_clk);
      step_lane(12, 1, "frame lane one bit-time late during a check");
      wait_aligned("frame slip in a check");
      expect_events(1, 1, 0, "frame slip in a check");
      expect_samples("after a frame slip in a check");

      // Frame error at the upper guard position
      wait_check_start();
      wait_guard_position();
      step_lane(12, -1, "frame lane one bit-time early at the guard position");
      wait_aligned("frame error at the guard position");
      expect_events(2, 2, 0, "frame error at the guard position");
      expect_samples("after a frame error at the guard position");

      // Frame slip in operation
      wait (!dut.checking);
      repeat (200) @(posedge dsp_clk);
      step_lane(12, 1, "frame lane one bit-time late in operation");
      wait_aligned("frame slip in operation");
      expect_events(3, 3, 0, "frame slip in operation");
      expect_samples("after a frame slip in operation");

      // Data lane step, found at the next check
      wait (!dut.checking);
      repeat (50) @(posedge dsp_clk);
      step_lane(7, -1, "data lane 7 one bit-time early");
      wait_aligned("data lane step");
      expect_events(4, 3, 1, "data lane step");
      bad_pairs = 0;
      expect_samples("after a data lane step");

      // Retrain from the register side
      @(negedge ctl_clk) retrain_request = 1'b1;
      @(negedge ctl_clk) retrain_request = 1'b0;
      wait_aligned("host retrain");
      expect_events(5, 3, 1, "host retrain");
      expect_samples("after a host retrain");
    end

    $display("TB: %0d good pairs, %0d pattern writes", good_pairs, pattern_writes);
    if (errors == 0) $display("TB PASS: adc_capture");
    else $display("TB FAIL: adc_capture, %0d errors", errors);
    $finish;
  end

endmodule
