`timescale 1ps/1ps
// Self-checking top-level testbench for qrd_top

// Internal signals the testbench watches. The synthesized netlist keeps the clocks, resets and
// the done pointer under their own names, but not the bus handshake at the register core nor
// shot control's record port, so a netlist build goes without the checks that need them.
`ifdef QRD_NETLIST
`define TB_BUS_VALID 1'b0
`define TB_BUS_READY 1'b0
`define TB_BUS_ADDR 24'h0
`define TB_BUS_ERROR 1'b0
`endif
`ifndef TB_CTL_CLK
`define TB_CTL_CLK dut.ctl_clk
`endif
`ifndef TB_SYS_CLK
`define TB_SYS_CLK dut.sys_clk
`endif
`ifndef TB_RST_CTL
`define TB_RST_CTL dut.rst_ctl
`endif
`ifndef TB_RST_DSP
`define TB_RST_DSP dut.rst_dsp
`endif
`ifndef TB_RST_SYS
`define TB_RST_SYS dut.rst_sys
`endif
`ifndef TB_CORE
`define TB_CORE dut.core
`endif
`ifndef TB_RST_RX
`define TB_RST_RX dut.rst_rx
`endif
`ifndef TB_RST_TX
`define TB_RST_TX dut.rst_tx
`endif
`ifndef TB_TRACE_DONE
`define TB_TRACE_DONE dut.trace_done_pointer_gray
`endif
// The register core's side of the bus, where the testbench sees when an access lands
`ifndef TB_BUS_VALID
`define TB_BUS_VALID (|dut.slave_valid)
`endif
`ifndef TB_BUS_READY
`define TB_BUS_READY (|dut.slave_ready)
`endif
`ifndef TB_BUS_ADDR
`define TB_BUS_ADDR dut.slave_addr
`endif
`ifndef TB_BUS_ERROR
`define TB_BUS_ERROR (|(dut.slave_ready & dut.slave_error))
`endif

module tb_top;

  localparam real    NOMINAL_DCO_PS    = 4000.0;
  localparam real    OSC_PS            = 20000.0;
  localparam longint SYS_PS            = 8000;
  localparam int     MAX_ERRORS        = 40;
  localparam int     RESET_SEEN_CYCLES = 8;

  // Pins
`include "tb_board_pins.svh"
`include "margin_levels.svh"
`include "adc_lanes.svh"
  wire         adc_spi_miso;
  wire  [31:0] sdram_dq;
  logic        flash_miso = 1'b0;
  wire         config_programn;

`ifdef QRD_HOST_BUS_PORT
  logic        host_bus_valid = 1'b0;
  logic        host_bus_write = 1'b0;
  logic [23:0] host_bus_addr  = '0;
  logic [31:0] host_bus_wdata = '0;
  wire         host_bus_ready;
  wire         host_bus_error;
  wire  [31:0] host_bus_rdata;
`endif

  // trace bulk reads, idle until a test reads slots
  logic        host_trace_req_valid  = 1'b0;
  logic [23:0] host_trace_req_addr   = '0;
  wire         host_trace_req_ready, host_trace_data_valid, host_trace_data_last, host_trace_data_error;
  wire  [31:0] host_trace_data;
  logic        host_trace_data_ready = 1'b1;

  // The short cases' build shortens the PHY reset through the image's own parameter, so that every
  // case keeps the same image and no case simulates 10 ms of it
`ifdef QRD_PHY_RESET_CYCLES
  qrd_top #(.PHY_RESET_CYCLES(`QRD_PHY_RESET_CYCLES)) dut (.*);
`else
  qrd_top dut (.*);
`endif

  // Host and PHY on the RGMII pins
  eth_host host (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  logic        adc_pattern_mode;
  logic [1:0][3:0][11:0] adc_user_words;
  int          spi_frames, spi_errors;

  adc_spi_slave adc_spi (
    .sclk         (adc_spi_sclk),
    .csn          (adc_spi_csn),
    .mosi         (adc_spi_mosi),
    .miso         (adc_spi_miso),
    .resetn       (adc_resetn),
    .pattern_mode (adc_pattern_mode),
    .user_words   (adc_user_words),
    .frame_count  (spi_frames),
    .error_count  (spi_errors)
  );

  wire ctl_clk = `TB_CTL_CLK;

  // Limits, and a bit flip in one received frame for the checker's own test
  longint latency_limit_ps = 320000;
  // What the pins add to the simulated latency, all assumed: 2 ns for the LVDS input buffer, 3 ns
  // for the LVDS output buffer, and the routed trigger sampling offset of 1.62 ns with its untimed
  // clock cells at their 2.0 ns maximum, which moves the sys_clk grid and the link later.
  localparam longint PIN_ALLOWANCE_PS = 2000 + 3000 + 1620 + 2000;
  int     corrupt_frame = -1;
  int     corrupt_level_frame = -1;   // flips both bits of M(0) in this received frame, parity kept
  int     lose_frame = -1;            // the receiver drops this frame as if it never came
  int     frame_bits_checked = 0;
  int     bad_sample_trigger = -1;   // marks the first window sample of this trigger as lost

  // Error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors > MAX_ERRORS) return;
    $display("[%0t ps] ERROR: %s", $time, message);
    if (errors == MAX_ERRORS) begin
      $display("TB: too many errors, stopping");
      finish_run();
    end
  endtask

  // Case data
  string       case_dir;
  string       out_dir;
  string       case_name;
  logic [27:0] case_words [$];
  string       config_value [string];

  longint      op_sample [$];
  string       op_kind   [$];
  logic [23:0] op_addr   [$];
  logic [31:0] op_data   [$];
  logic [31:0] op_mask   [$];
  string       op_name   [$];
  string       op_arg    [$];

  int          expect_shot   [$];
  byte         expect_class  [$];
  logic [15:0] expect_states [$];
  logic [15:0] expect_features [$];  // 16 per line: fI0, fQ0, .. fI7, fQ7
  logic [15:0] expect_levels [$];    // qubit q in [2q+1:2q], as the state word
  int          framed_trigger [$];   // triggers that expect a frame (class other than N), in order

  longint      adc_event_sample [$];
  string       adc_event_name   [$];
  real         adc_event_value  [$];
  string       adc_event_text   [$];

  longint      trigger_sample [$];
  longint      end_sample = -1;

  function automatic string strip_line(input string line);
    int cut = line.len();
    for (int i = 0; i < line.len(); i++) begin
      if (line.getc(i) == "#") begin cut = i; break; end
      if (i + 1 < line.len() && line.getc(i) == "/" && line.getc(i + 1) == "/") begin cut = i; break; end
    end
    while (cut > 0 && (line.getc(cut - 1) == " " || line.getc(cut - 1) == "\n" ||
                       line.getc(cut - 1) == "\r" || line.getc(cut - 1) == "\t")) cut--;
    return (cut == 0) ? "" : line.substr(0, cut - 1);
  endfunction

  function automatic string trim(input string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) first++;
    while (last >= first && (text.getc(last) == " " || text.getc(last) == "\t")) last--;
    return (last < first) ? "" : text.substr(first, last);
  endfunction

  task automatic load_case();
    int    fd;
    string line;
    string text;
    logic [27:0] word;
    longint sample;
    string kind, name, arg;
    logic [31:0] addr, data, mask;
    int    shot;
    string class_text;
    logic [15:0] states;
    int    count;
    int    eq;

    // adc.hex
    fd = $fopen({case_dir, "/adc.hex"}, "r");
    if (fd == 0) begin
      $display("TB FAIL: cannot open %s/adc.hex", case_dir);
      $finish;
    end
    while ($fgets(line, fd)) begin
      text = strip_line(line);
      if (text.len() == 0) continue;
      count = $sscanf(text, "%h", word);
      if (count != 1) begin
        $display("TB FAIL: bad adc.hex line '%s'", text);
        $finish;
      end
      case_words.push_back(word);
    end
    $fclose(fd);

    // case.txt
    fd = $fopen({case_dir, "/case.txt"}, "r");
    if (fd == 0) begin
      $display("TB FAIL: cannot open %s/case.txt", case_dir);
      $finish;
    end
    while ($fgets(line, fd)) begin
      text = strip_line(line);
      eq = -1;
      for (int i = 0; i < text.len(); i++) if (text.getc(i) == "=") begin eq = i; break; end
      if (eq <= 0) continue;
      config_value[trim(text.substr(0, eq - 1))] = trim(text.substr(eq + 1, text.len() - 1));
    end
    $fclose(fd);

    // ops.txt
    fd = $fopen({case_dir, "/ops.txt"}, "r");
    if (fd == 0) begin
      $display("TB FAIL: cannot open %s/ops.txt", case_dir);
      $finish;
    end
    while ($fgets(line, fd)) begin
      text = strip_line(line);
      if (text.len() == 0) continue;
      count = $sscanf(text, "%d %s", sample, kind);
      if (count != 2) begin
        $display("TB FAIL: bad ops.txt line '%s'", text);
        $finish;
      end
      addr = '0; data = '0; mask = '0; name = ""; arg = "";
      if (kind == "W" || kind == "WE" || kind == "JW" || kind == "JWE") begin
        count = $sscanf(text, "%d %s %h %h", sample, kind, addr, data);
        if (count != 4) begin $display("TB FAIL: bad write op '%s'", text); $finish; end
      end else if (kind == "R" || kind == "JR") begin
        count = $sscanf(text, "%d %s %h %h %h", sample, kind, addr, data, mask);
        if (count != 5) begin $display("TB FAIL: bad read op '%s'", text); $finish; end
      end else if (kind == "RE") begin
        count = $sscanf(text, "%d %s %h", sample, kind, addr);
        if (count != 3) begin $display("TB FAIL: bad refused read op '%s'", text); $finish; end
      end else if (kind == "EV") begin
        count = $sscanf(text, "%d %s %s %s", sample, kind, name, arg);
        if (count < 3) begin $display("TB FAIL: bad event '%s'", text); $finish; end
        if (name == "clock_stop" || name == "dropout" || name == "lane_slip" || name == "lane_step" ||
            name == "frame_slip" || name == "ppm" || name == "lane_drift" || name == "lane_swap") begin
          adc_event_sample.push_back(sample);
          adc_event_name.push_back(name);
          adc_event_value.push_back(arg.atoreal());
          adc_event_text.push_back(arg);
        end else if (name == "end") begin
          end_sample = sample;
        end else if (name == "done_pointer" || name == "relock" || name == "link_reset" ||
                     name == "reset_before_frame") begin
          ;
        end else if (name == "eth_ppm" && sample == 0) begin
          host.phy.ppm = arg.atoreal();
        end else if (name != "reset" && !(name.len() > 4 && name.substr(0, 3) == "eth_") && !is_host_event(name)) begin
          $display("TB FAIL: unknown event '%s'", name);
          $finish;
        end
      end else begin
        $display("TB FAIL: unknown op '%s'", text);
        $finish;
      end
      op_sample.push_back(sample);
      op_kind.push_back(kind);
      op_addr.push_back(addr[23:0]);
      op_data.push_back(data);
      op_mask.push_back(mask);
      op_name.push_back(name);
      op_arg.push_back(arg);
    end
    $fclose(fd);

    // expect.txt
    fd = $fopen({case_dir, "/expect.txt"}, "r");
    if (fd == 0) begin
      $display("TB FAIL: cannot open %s/expect.txt", case_dir);
      $finish;
    end
    while ($fgets(line, fd)) begin
      text = strip_line(line);
      if (text.len() == 0) continue;
      count = $sscanf(text, "%d %s %h", shot, class_text, states);
      if (count != 3 || !(class_text == "V" || class_text == "I" || class_text == "X" || class_text == "N")) begin
        $display("TB FAIL: bad expect.txt line '%s'", text);
        $finish;
      end
      if (class_text == "V") begin
        for (int q = 0; q < 8; q++)
          if (states[2*q +: 2] == 2'd3) begin
            $display("TB FAIL: expect.txt marks shot %0d valid with an invalid state", shot);
            $finish;
          end
      end
      expect_shot.push_back(shot);
      expect_class.push_back(byte'(class_text.getc(0)));
      expect_states.push_back(states);
      begin
        string       words [$];
        logic [15:0] levels;
        split_words(text, words);
        if (words.size() == 19) begin
          $display("TB FAIL: expect.txt line without its levels column '%s'", text);
          $finish;
        end
        if (words.size() != 20) begin
          $display("TB FAIL: expect.txt line without its 16 features and levels '%s'", text);
          $finish;
        end
        for (int k = 3; k < 19; k++) expect_features.push_back(16'(signed_value(words[k])));
        if (words[19].len() != 4 || $sscanf(words[19], "%h", levels) != 1) begin
          $display("TB FAIL: bad levels '%s' in expect.txt line '%s'", words[19], text);
          $finish;
        end
        if ((class_text == "I" || class_text == "N") && levels != 16'h0000) begin
          $display("TB FAIL: expect.txt gives levels %04h to shot %0d, which is answered invalid", levels, shot);
          $finish;
        end
        expect_levels.push_back(levels);
      end
      if (class_text != "N") framed_trigger.push_back(expect_shot.size() - 1);
    end
    $fclose(fd);

    // Trigger samples by the slot-0 rule
    for (int n = 0; n < case_words.size(); n++) begin
      logic previous = (n == 0) ? 1'b0 : case_words[n - 1][27];
      if (case_words[n][27] && !previous) trigger_sample.push_back(n);
    end

    if (end_sample < 0) end_sample = case_words.size();
    $display("TB: case %s: %0d samples, %0d ops, %0d triggers, %0d expected frames, end at sample %0d",
             case_name, case_words.size(), op_sample.size(), trigger_sample.size(),
             framed_trigger.size(), end_sample);
  endtask

  function automatic int signed_value(input string text);
    if (text.len() > 1 && text.getc(0) == "-") return -text.substr(1, text.len() - 1).atoi();
    return text.atoi();
  endfunction

  function automatic longint config_int(input string key, input longint default_value);
    if (config_value.exists(key)) return config_value[key].atoi();
    return default_value;
  endfunction

  // 50 MHz oscillator
  real osc_phase_ps = 7000.0;
  real osc_gate_until = 0.0;   // the oscillator is held low until then (EV relock), on its own grid

  initial begin
    real edge_time;
    longint delay;
    bit level = 1'b0;
    void'($value$plusargs("osc_phase_ps=%f", osc_phase_ps));
    // The skews are known one step in; the oscillator follows the ADC pins' offset
    #1;
    edge_time = osc_phase_ps + real'(skew_base_ps);
    forever begin
      delay = longint'(edge_time) - $time;
      if (delay > 0) #(delay);
      level = ~level;
      clk_50m = level && real'($time) >= osc_gate_until;
      edge_time += OSC_PS / 2.0;
    end
  end

  // ADC source
  //
  // Each sample is one DCO period: slot 0 then slot 1, with the DCO edges in the middle of
  // the bits. Samples keep counting while the DCO is stopped, so a gap skips stream indices.
  real      dco_period_ps = NOMINAL_DCO_PS;
  real      sample_start_ps;
  longint   adc_count = 0;
  longint   stream_start = -1;
  bit       stream_request = 1'b0;
  bit       stream_running = 1'b0;
  longint   stream_index = -1;
  real      gate_dco_until = 0.0;
  real      gate_data_until = 0.0;
  int       lane_slip [13] = '{default: 0};   // set before training by lane_delay_bits
  logic [7:0] lane_history [13];
  int       lane_skew_ps [13];
  int       lane_source [13];       // pin lane k carries the bits of lane_source[k]
  real      lane_drift_ps [13];     // delay added since a lane_drift event
  real      lane_drift_rate [13];   // ps per us
  real      sample_time [$];
  int       next_adc_event = 0;
  int       ppm_events = 0;
  bit       data_idle = 1'b1;
  bit       sample_bad [$];       // stream sample sent as test pattern or lost in a DCO gap

  // +dco_jitter_ps=N moves every DCO rising edge by a random -N..N ps. With a sys_clk edge on a
  // dsp_clk edge this makes a flop that samples dsp_clk logic read early or late at random, as a
  // flop in its aperture does.
  int dco_jitter_ps = 0;

  initial void'($value$plusargs("dco_jitter_ps=%d", dco_jitter_ps));

  function automatic real dco_jitter();
    if (dco_jitter_ps <= 0) return 0.0;
    return real'(int'($urandom_range(0, 2 * dco_jitter_ps)) - dco_jitter_ps);
  endfunction

  // User word 0 goes out on even ADC samples, or on odd ones with pattern_word0_odd = 1 in case.txt
  int pattern_phase = 0;

  function automatic logic [27:0] adc_word(input longint count);
    logic [27:0] word = '0;
    longint n = count - stream_start;
    int     index = int'((count + 4 - pattern_phase) % 4);
    if (stream_running && n >= 0 && n < case_words.size()) word = case_words[n];
    if (adc_pattern_mode) begin
      word[23:0] = {adc_user_words[0][index], adc_user_words[1][index]};
    end else if (!stream_running || n < 0 || n >= case_words.size()) begin
      word[23:0] = '0;
    end
    return word;
  endfunction

  task automatic wait_until(input real t);
    longint delay = longint'(t) - $time;
    if (delay > 0) #(delay);
  endtask

  // "a:b" as two integers
  function automatic void split_pair(input string text, output int first, output real second);
    first = -1;
    second = 0.0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == ":") begin
        first = text.substr(0, i - 1).atoi();
        second = text.substr(i + 1, text.len() - 1).atoreal();
      end
  endfunction

  task automatic apply_adc_event(input string name, input real value, input string text = "");
    $display("[%0t ps] TB: ADC event %s %0g at stream sample %0d", $time, name, value, stream_index);
    case (name)
      "clock_stop": begin
        gate_dco_until  = sample_start_ps + value * 1000.0;
        gate_data_until = gate_dco_until;
      end
      "dropout": gate_dco_until = sample_start_ps + value * 1000.0;
      "lane_slip": begin
        int lane = int'(value);
        if (lane < 0 || lane > 11) fail($sformatf("lane_slip on lane %0d", lane));
        else if (lane_slip[lane] < 7) lane_slip[lane]++;
      end
      "frame_slip": if (lane_slip[12] < 7) lane_slip[12]++;
      // lane:bits, the lane steps that many bit-times later (earlier if negative) from here on
      "lane_step": begin
        int  lane;
        real bits;
        split_pair(text, lane, bits);
        if (lane < 0 || lane > 12 || lane_slip[lane] + int'(bits) < 0 || lane_slip[lane] + int'(bits) > 7)
          fail({"bad lane_step ", text});
        else lane_slip[lane] += int'(bits);
      end
      // lane:rate, the lane's delay grows by rate ps per us from here on
      "lane_drift": begin
        int  lane;
        real rate;
        split_pair(text, lane, rate);
        if (lane < 0 || lane > 12 || rate < 0.0) fail({"bad lane_drift ", text});
        else lane_drift_rate[lane] = rate;
      end
      // a:b, data lanes a and b exchange their pins
      "lane_swap": begin
        int  first;
        real second;
        int  other;
        split_pair(text, first, second);
        other = int'(second);
        if (first < 0 || first > 11 || other < 0 || other > 11 || first == other) fail({"bad lane_swap ", text});
        else begin
          int keep = lane_source[first];
          lane_source[first] = lane_source[other];
          lane_source[other] = keep;
        end
      end
      "ppm": begin
        dco_period_ps = NOMINAL_DCO_PS / (1.0 + value * 1.0e-6);
        ppm_events++;
      end
      default: fail({"unknown ADC event ", name});
    endcase
  endtask

  task automatic drive_slot(input logic [27:0] word, input int slot);
    logic [12:0] bits;
    logic        out_bit;
    bits = adc_lane_bits(word[23:0], slot);

    // Triggers come from the sequencer and never stop with the ADC clock
    drive_pin(13, trigger_bit(2 * adc_count + slot - trigger_delay_bits), skew_base_ps);
    drive_pin(14, trigger_bit(2 * adc_count + slot - seq_trigger_delay_bits), skew_base_ps + seq_trigger_delay_ps);

    if (real'($time) < gate_data_until) return;
    for (int lane = 0; lane < 13; lane++) begin
      lane_history[lane] = {lane_history[lane][6:0], bits[lane_source[lane]]};
      out_bit = lane_history[lane][lane_slip[lane]];
      drive_pin(lane, out_bit, skew_base_ps + lane_skew_ps[lane] + int'(lane_drift_ps[lane]));
    end
  endtask

  // Trigger bit at a bit position of the ADC stream (two per sample, slot 0 first)
  function automatic logic trigger_bit(input longint position);
    longint n;
    if (!stream_running || position < 0) return 1'b0;
    n = (position >> 1) - stream_start;
    if (n < 0 || n >= case_words.size()) return 1'b0;
    return position[0] ? case_words[n][26] : case_words[n][27];
  endfunction

  // Pin 0..11 data, 12 frame, 13 adc_trigger, 14 seq_trigger
  task automatic set_pin(input int pin, input logic value);
    case (pin)
      12:      adc_fco = value;
      13:      adc_trigger = value;
      14:      seq_trigger = value;
      default: adc_data[pin] = value;
    endcase
  endtask

  task automatic drive_pin(input int pin, input logic value, input int delay_ps);
    if (delay_ps == 0) begin
      set_pin(pin, value);
    end else begin
      fork
        automatic int   late_pin = pin;
        automatic logic late_value = value;
        automatic int   late_delay = delay_ps;
        begin
          #(late_delay);
          set_pin(late_pin, late_value);
        end
      join_none
    end
  endtask

  // Per-lane skew from +lane_skew_ps=<lane 0>,..,<lane 11>,<frame> (ps, -1000..1000). With any
  // skew every pin and the DCO move 1 ns later, so negative skews can be applied.
  int skew_base_ps = 0;
  localparam int TRIGGER_RULE_PS = 500;
  localparam int TRIGGER_COPIES_PS = 4000;

  // Whole bit-time delays against the DCO, held from the start so that training sees them:
  // lane_delay_bits (data lanes 0..11, then the frame lane, 0..7), trigger_delay_bits for
  // adc_trigger and seq_trigger_delay_bits for seq_trigger (either may be negative, an early pin).
  // seq_trigger_delay_ps moves seq_trigger alone a further fixed time later, off the bit grid.
  int trigger_delay_bits = 0;
  int seq_trigger_delay_bits = 0;
  int seq_trigger_delay_ps = 0;

  task automatic read_skews();
    string text;
    string item = "";
    int    lane = 0;
    if (config_value.exists("lane_skew_ps")) text = config_value["lane_skew_ps"];
    void'($value$plusargs("lane_skew_ps=%s", text));
    if (text.len() == 0) return;
    text = {text, ","};
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == "," || text.getc(i) == " ") begin
        if (item.len() > 0 && lane < 13) begin
          lane_skew_ps[lane] = item.atoi();
          if (lane_skew_ps[lane] < -1000 || lane_skew_ps[lane] > 1000)
            fail($sformatf("lane %0d skew %0d ps outside -1000..1000", lane, lane_skew_ps[lane]));
          lane++;
        end
        item = "";
      end else begin
        item = {item, string'(text.getc(i))};
      end
    end
    skew_base_ps = 1000;
    $display("TB: lane skews (ps): %p", lane_skew_ps);
  endtask

  task automatic read_pin_delays();
    string words [$];
    int    lane_ps;
    int    trigger_ps;
    int    copies_ps;
    if (config_value.exists("lane_delay_bits")) begin
      split_words(config_value["lane_delay_bits"], words);
      if (words.size() != 13) fail($sformatf("lane_delay_bits gives %0d lanes, not 13", words.size()));
      foreach (words[lane])
        if (lane < 13) begin
          lane_slip[lane] = words[lane].atoi();
          if (lane_slip[lane] < 0 || lane_slip[lane] > 7) begin
            fail($sformatf("lane %0d delayed by %0d bit-times, outside 0..7", lane, lane_slip[lane]));
            lane_slip[lane] = 0;
          end
        end
      $display("TB: lane delays (bit-times): %p", lane_slip);
    end
    if (config_value.exists("trigger_delay_bits")) trigger_delay_bits = config_value["trigger_delay_bits"].atoi();
    if (config_value.exists("seq_trigger_delay_bits"))
      seq_trigger_delay_bits = config_value["seq_trigger_delay_bits"].atoi();
    if (config_value.exists("seq_trigger_delay_ps")) begin
      seq_trigger_delay_ps = config_value["seq_trigger_delay_ps"].atoi();
      $display("TB: seq_trigger a further %0d ps late", seq_trigger_delay_ps);
    end
    if (seq_trigger_delay_ps < 0) begin
      fail($sformatf("seq_trigger_delay_ps %0d is negative", seq_trigger_delay_ps));
      seq_trigger_delay_ps = 0;
    end
    if (config_value.exists("pattern_word0_odd")) pattern_phase = config_value["pattern_word0_odd"].atoi() != 0;
    if (trigger_delay_bits != 0 || seq_trigger_delay_bits != 0)
      $display("TB: adc_trigger %0d and seq_trigger %0d bit-times late", trigger_delay_bits, seq_trigger_delay_bits);
    if (pattern_phase != 0) $display("TB: user word 0 on odd samples");

    // The pin plan's board rule keeps adc_trigger near data lane 0, and the two copies may be
    // up to 4 ns apart
    lane_ps = lane_skew_ps[0] + 2000 * lane_slip[0];
    trigger_ps = 2000 * trigger_delay_bits;
    if (lane_ps - trigger_ps < -TRIGGER_RULE_PS || lane_ps - trigger_ps > TRIGGER_RULE_PS)
      fail($sformatf("data lane 0 at %0d ps against the trigger is outside the board rule of %0d ps",
                     lane_ps - trigger_ps, TRIGGER_RULE_PS));
    copies_ps = 2000 * (seq_trigger_delay_bits - trigger_delay_bits) + seq_trigger_delay_ps;
    if (copies_ps < -TRIGGER_COPIES_PS || copies_ps > TRIGGER_COPIES_PS)
      fail($sformatf("seq_trigger %0d ps from adc_trigger, beyond the %0d ps the interface allows",
                     copies_ps, TRIGGER_COPIES_PS));
  endtask

  initial begin
    logic [27:0] word;
    sample_start_ps = 20000.0;
    for (int lane = 0; lane < 13; lane++) begin
      lane_history[lane] = '0;
      lane_skew_ps[lane] = 0;
      lane_source[lane] = lane;
      lane_drift_ps[lane] = 0.0;
      lane_drift_rate[lane] = 0.0;
    end
    wait (case_words.size() > 0);

    forever begin
      if (stream_request && !stream_running && adc_count[0] == 1'b0) begin
        stream_start   = adc_count;
        stream_running = 1'b1;
        $display("[%0t ps] TB: stream starts at ADC sample %0d", $time, adc_count);
      end
      if (stream_running) begin
        stream_index = adc_count - stream_start;
        sample_time.push_back(sample_start_ps + real'(skew_base_ps));
        while (next_adc_event < adc_event_sample.size() &&
               adc_event_sample[next_adc_event] <= stream_index) begin
          if (!(adc_event_name[next_adc_event] == "ppm" && adc_event_sample[next_adc_event] == 0))
            apply_adc_event(adc_event_name[next_adc_event], adc_event_value[next_adc_event],
                            adc_event_text[next_adc_event]);
          next_adc_event++;
        end
      end
      word = adc_word(adc_count);
      if (stream_running)
        sample_bad.push_back(adc_pattern_mode ||
                             sample_start_ps + real'(skew_base_ps) + dco_period_ps / 4.0 < gate_dco_until);

      wait_until(sample_start_ps);
      drive_slot(word, 0);
      wait_until(sample_start_ps + real'(skew_base_ps) + dco_period_ps / 4.0 + dco_jitter());
      if (real'($time) >= gate_dco_until) adc_dco = 1'b1;
      wait_until(sample_start_ps + dco_period_ps / 2.0);
      drive_slot(word, 1);
      wait_until(sample_start_ps + real'(skew_base_ps) + 3.0 * dco_period_ps / 4.0);
      adc_dco = 1'b0;

      sample_start_ps += dco_period_ps;
      adc_count++;
      foreach (lane_drift_ps[lane]) lane_drift_ps[lane] += lane_drift_rate[lane] * dco_period_ps / 1.0e6;
    end
  end

  // Register bus master: the test bus port (driven on the falling edge of ctl_clk) or Ethernet
  real sys_reset_write_ps = -1.0;   // a RESET_CONTROL write with the sys bit presented on the bus port
  int bus_accesses = 0;
  int bus_started = 0;

  // Answer of the last access on the bus port, the ctl_clk falling edge at which the master sees
  // ready, and the presentation-to-answer time of a RESET_CONTROL sys write
  real bus_answer_ps = -1.0;
  real sys_reset_answer_latency_ps = -1.0;

  task automatic bus_access(input bit write, input logic [23:0] addr, input logic [31:0] wdata,
                            output bit error, output logic [31:0] rdata, input bit hold_through_reset = 0);
`ifdef QRD_HOST_BUS_PORT
    int cycles = 0;
    int my_access;
    real present_ps;
    bus_started++;
    my_access = bus_started;
    @(negedge ctl_clk);
    host_bus_valid = 1'b1;
    host_bus_write = write;
    host_bus_addr  = addr;
    host_bus_wdata = wdata;
    present_ps = real'($time);
    if (write && addr == 24'h000004 && wdata[1]) sys_reset_write_ps = present_ps;
    forever begin
      #1;
      if (host_bus_ready) break;
      @(negedge ctl_clk);
      cycles++;
      if (cycles > (hold_through_reset ? 2000 : 200)) begin
        fail($sformatf("bus %s 0x%06h: no ready after %0d cycles", write ? "write" : "read", addr, cycles));
        break;
      end
    end
    error = host_bus_error;
    rdata = host_bus_rdata;
    bus_answer_ps = real'($time) - 1.0;
    if (write && addr == 24'h000004 && wdata[1]) sys_reset_answer_latency_ps = bus_answer_ps - present_ps;
    @(posedge ctl_clk);
    bus_accesses++;
    fork
      begin
        @(negedge ctl_clk);
        if (bus_started == my_access) host_bus_valid = 1'b0;
      end
    join_none
`else
    ethernet_access(write, addr, wdata, error, rdata);
    bus_accesses++;
`endif
  endtask

  // JW, JWE and JR are W, WE and R through the JTAG port
  task automatic check_op(input int index, input bit error, input logic [31:0] rdata);
    string kind = op_kind[index].getc(0) == "J" ? op_kind[index].substr(1, op_kind[index].len() - 1) : op_kind[index];
    if (kind == "W" && error)
      fail($sformatf("op %0d: write 0x%06h = 0x%08h got an error", index, op_addr[index], op_data[index]));
    if (kind == "WE" && !error)
      fail($sformatf("op %0d: write 0x%06h = 0x%08h should get an error", index, op_addr[index], op_data[index]));
    if (kind == "RE" && !error)
      fail($sformatf("op %0d: read 0x%06h = 0x%08h should get an error", index, op_addr[index], rdata));
    if (kind == "R" && error)
      fail($sformatf("op %0d: read 0x%06h got an error", index, op_addr[index]));
    else if (kind == "R" && (rdata & op_mask[index]) != op_data[index])
      fail($sformatf("op %0d: read 0x%06h = 0x%08h, expected 0x%08h under mask 0x%08h",
                     index, op_addr[index], rdata, op_data[index], op_mask[index]));
  endtask

  function automatic bit op_is_write(input int index);
    return op_kind[index] == "W" || op_kind[index] == "WE";
  endfunction

  task automatic run_op(input int index, input bit hold_through_reset = 0);
    bit          error;
    logic [31:0] rdata;
    string       kind = op_kind[index];
    if (kind == "W" || kind == "WE" || kind == "R" || kind == "RE") begin
      bus_access(op_is_write(index), op_addr[index], op_is_write(index) ? op_data[index] : '0, error, rdata,
                 hold_through_reset);
      check_op(index, error, rdata);
    end else if (kind == "JW" || kind == "JWE" || kind == "JR") begin
      jtag_access(kind != "JR", op_addr[index], kind == "JR" ? '0 : op_data[index], error, rdata);
      check_op(index, error, rdata);
    end else if (kind == "EV" && is_host_event(op_name[index])) begin
      host_event(op_name[index], op_arg[index]);
    end else if (kind == "EV" && op_name[index] == "reset") begin
      domain_reset(op_arg[index]);
    end else if (kind == "EV" && op_name[index] == "done_pointer") begin
      set_done_pointer(op_arg[index].atoi());
    end else if (kind == "EV" && op_name[index] == "relock") begin
      relock(op_arg[index].atoi());
    end else if (kind == "EV" && op_name[index] == "link_reset") begin
      link_reset(1000.0 * real'(op_arg[index].atoi()));
    end else if (kind == "EV" && op_name[index] == "reset_before_frame") begin
      reset_before_frame(1000.0 * real'(op_arg[index].atoi()));
    end else if (kind == "EV" && op_name[index].substr(0, 3) == "eth_") begin
`ifndef QRD_HOST_BUS_PORT
      ethernet_event(op_name[index], op_arg[index]);
`else
      fail({"Ethernet event ", op_name[index], " in a build without Ethernet"});
`endif
    end
  endtask

  // Domain reset through RESET_CONTROL, then an access in the first cycle after it ends. For ctl
  // that access is the op `held` when one is given (the op after the reset event, at its sample).
  int resets_done = 0;
  real sys_reset_start_ps [$];
  localparam logic [23:0] CAPTURE_COUNTERS [3] = '{24'h000018, 24'h000019, 24'h00001C};

  task automatic domain_reset(input string domain, input int held = -1);
    bit          error;
    logic [31:0] rdata;
    logic [31:0] bit_value;
    logic [23:0] probe_addr;
    real         start_ps;
    real         release_ps;
    int          refused;
    logic [31:0] capture_count [3];
`ifndef QRD_HOST_BUS_PORT
    ethernet_reset(domain, held);
    return;
`endif
    case (domain)
      "dsp": begin bit_value = 32'h1; probe_addr = 24'h000015; end
      "sys": begin bit_value = 32'h2; probe_addr = 24'h000010; end
      "ctl": begin bit_value = 32'h4; probe_addr = 24'h000000; end
      "tx":  begin bit_value = 32'h20; probe_addr = 24'h000000; end
      default: begin
        fail({"unknown reset domain ", domain});
        return;
      end
    endcase
    $display("[%0t ps] TB: reset %s at stream sample %0d", $time, domain, stream_index);
    start_ps = real'($time);
    bus_access(1'b1, 24'h000004, bit_value, error, rdata);
    if (error) fail({"RESET_CONTROL write for ", domain, " got an error"});

    if (domain == "ctl") begin
      // The read waits for the reset and is held through it, so it is there in its first cycle
      wait_with_timeout_ctl();
      release_ps = real'($time);
      if (held >= 0) begin
        run_op(held, 1'b1);
        $display("[%0t ps] TB: op %0d done %0.1f ctl cycles after the ctl reset ended", $time, held,
                 (real'($time) - ctl_reset_end_ps) / 20000.0);
        if (ctl_reset_end_ps < release_ps)
          fail($sformatf("op %0d after ctl reset: reset ended before it was presented", held));
      end
      bus_access(1'b0, probe_addr, '0, error, rdata, 1'b1);
      $display("[%0t ps] TB: ID read done %0.1f ctl cycles after the ctl reset ended", $time,
               (real'($time) - ctl_reset_end_ps) / 20000.0);
      if (error || rdata != 32'h51524401)
        fail($sformatf("ID read after ctl reset: error %0b data 0x%08h", error, rdata));
      if (held < 0 && ctl_reset_end_ps < release_ps)
        fail("ID read after ctl reset: reset ended before the read was presented");
      foreach (capture_count[k]) begin
        bus_access(1'b0, CAPTURE_COUNTERS[k], '0, error, rdata);
        if (error || rdata != 32'd0)
          fail($sformatf("read 0x%06h after the ctl reset: error %0b data 0x%08h, expected 0", CAPTURE_COUNTERS[k],
                         error, rdata));
      end
    end else begin
      // The capture's counters count on ctl_clk, so they are read during the datapath reset and
      // must read the same in the first cycle after it.
      foreach (capture_count[k]) begin
        bus_access(1'b0, CAPTURE_COUNTERS[k], '0, error, capture_count[k]);
        if (error) fail($sformatf("read 0x%06h in the %s reset got an error", CAPTURE_COUNTERS[k], domain));
      end

      // The register core sees the end through synchronizers, so the first reads may still be
      // refused. Each must complete, and one must succeed within RESET_SEEN_CYCLES.
      wait_reset_end(domain);
      release_ps = real'($time);
      bus_access(1'b0, CAPTURE_COUNTERS[0], '0, error, rdata);
      $display("[%0t ps] TB: read 0x%06h from the first cycle after the %s reset: error %0b data %0d, %0d before",
               $time, CAPTURE_COUNTERS[0], domain, error, rdata, capture_count[0]);
      if (error || rdata != capture_count[0])
        fail($sformatf("read 0x%06h from the first cycle after the %s reset: error %0b data 0x%08h, 0x%08h before",
                       CAPTURE_COUNTERS[0], domain, error, rdata, capture_count[0]));
      refused = 0;
      forever begin
        bus_access(1'b0, probe_addr, '0, error, rdata);
        if (!error) break;
        refused++;
        if (real'($time) - release_ps > real'(RESET_SEEN_CYCLES) * 20000.0) begin
          fail($sformatf("read 0x%06h still refused %0.1f ctl cycles after the %s reset ended", probe_addr,
                         (real'($time) - release_ps) / 20000.0, domain));
          break;
        end
      end
      $display("[%0t ps] TB: read 0x%06h after the %s reset: %0d refused, done %0.1f ctl cycles after it",
               $time, probe_addr, domain, refused, (real'($time) - release_ps) / 20000.0);
      for (int k = 1; k < 3; k++) begin
        bus_access(1'b0, CAPTURE_COUNTERS[k], '0, error, rdata);
        if (error || rdata != capture_count[k])
          fail($sformatf("read 0x%06h after the %s reset: error %0b data 0x%08h, 0x%08h before", CAPTURE_COUNTERS[k],
                         domain, error, rdata, capture_count[k]));
      end
    end
    if (domain == "sys") sys_reset_start_ps.push_back(start_ps);
    resets_done++;
  endtask

  real ctl_reset_end_ps = 0.0;

  // Reset edges in stream samples, for reading a case's log against its ops
  always @(posedge `TB_RST_SYS)
    if (stream_running) $display("[%0t ps] TB: rst_sys asserted at stream sample %0d", $time, stream_index);
  always @(negedge `TB_RST_SYS)
    if (stream_running) $display("[%0t ps] TB: rst_sys released at stream sample %0d", $time, stream_index);
  always @(posedge `TB_RST_DSP)
    if (stream_running) $display("[%0t ps] TB: rst_dsp asserted at stream sample %0d", $time, stream_index);
  always @(negedge `TB_RST_DSP)
    if (stream_running) $display("[%0t ps] TB: rst_dsp released at stream sample %0d", $time, stream_index);
  always @(posedge `TB_RST_CTL)
    if (stream_running) $display("[%0t ps] TB: rst_ctl asserted at stream sample %0d", $time, stream_index);

  always @(negedge `TB_RST_CTL) ctl_reset_end_ps = real'($time);

`ifndef QRD_NETLIST
  // Result and level bundles leaving the DSP side, for placing a case's events against them
  logic result_toggle_seen = 1'b0;
  logic margin_toggle_seen = 1'b0;

  always @(posedge dut.dsp_clk) begin
    if (stream_running && `TB_CORE.result_toggle !== result_toggle_seen)
      $display("[%0t ps] TB: result of shot %0d sent at stream sample %0d", $time, `TB_CORE.result_data.shot,
               stream_index);
    if (stream_running && `TB_CORE.margin_toggle !== margin_toggle_seen)
      $display("[%0t ps] TB: levels 0x%04h of shot %0d sent at stream sample %0d", $time,
               `TB_CORE.margin_data.levels, `TB_CORE.margin_data.shot, stream_index);
    result_toggle_seen <= `TB_CORE.result_toggle;
    margin_toggle_seen <= `TB_CORE.margin_toggle;
  end

  // Capture events, for reading a case's log
  always @(posedge dut.capture.dsp_clk)
    if (stream_running && dut.capture.retrain)
      $display("[%0t ps] TB: capture retrains at stream sample %0d%s%s", $time, stream_index,
               dut.capture.pattern_check_fail ? ", pattern check failed" : "",
               dut.capture.frame_error ? ", frame error" : "");

  // Four-phase handshake between the capture and the ADC SPI master: the acknowledge falls only
  // after the master's synchronizer has seen the request low, so the request was low at the two
  // ctl_clk edges before (the capture raises no new request while the acknowledge is up). Sampled
  // between the edges; a fall that rst_ctl causes is not checked.
  logic [1:0] spi_request_seen = 2'b00;
  logic       spi_ack_seen = 1'b0;

  always @(negedge dut.spi.ctl_clk) begin
    if (!`TB_RST_CTL && spi_ack_seen && !dut.spi.pattern_ack && spi_request_seen != 2'b00)
      fail("ADC SPI acknowledge fell while the capture's pattern request was up");
    spi_request_seen <= {spi_request_seen[0], dut.capture.pattern_request};
    spi_ack_seen     <= dut.spi.pattern_ack;
  end
`endif

  task automatic wait_with_timeout_ctl();
    fork
      begin
        if (!`TB_RST_CTL) @(posedge `TB_RST_CTL);
      end
      begin
        #(10000000);
        fail("ctl reset never asserted");
      end
    join_any
    disable fork;
  endtask

  // The end of a domain reset as the register core sees it. The transmit reset has no register
  // yet, so its pulse is timed here: at least 64 ctl_clk cycles.
  real tx_reset_rise_ps = 0.0;

  always @(posedge `TB_RST_TX) tx_reset_rise_ps = real'($time);

  task automatic wait_reset_end(input string domain);
    real rise_ps;
    if (domain == "tx") begin
      if (!`TB_RST_TX) @(posedge `TB_RST_TX);
      @(negedge `TB_RST_TX);
      rise_ps = tx_reset_rise_ps;
      $display("[%0t ps] TB: rst_tx held %0.1f ctl cycles", $time, (real'($time) - rise_ps) / 20000.0);
      if (real'($time) - rise_ps < 64.0 * 20000.0)
        fail($sformatf("rst_tx held %0.1f ctl cycles, less than 64", (real'($time) - rise_ps) / 20000.0));
    end else if (domain == "dsp") begin
      if (!`TB_RST_DSP) @(posedge `TB_RST_DSP);
      @(negedge `TB_RST_DSP);
    end else begin
      if (!`TB_RST_SYS) @(posedge `TB_RST_SYS);
      @(negedge `TB_RST_SYS);
    end
  endtask

  // Link receiver
  //
  // The forwarded clock rises at the start of each even bit-time. Bits are sampled half a
  // bit-time after each clock edge.
  int          frames_received = 0;
  int          valid_frames = 0;
  int          invalid_frames = 0;
  int          overrun_frames = 0;
  real         frame_start_ps [$];
  real         frame_state_end_ps [$];
  real         frame_end_ps [$];
  logic [15:0] frame_states [$];
  logic [15:0] frame_levels [$];
  int          frame_shot [$];
  bit          frame_overrun [$];
  int          frame_trigger [$];   // trigger each frame answers, -1 for a frame that answers none
  int          matched_frames = 0;
  bit          in_frame = 1'b0;
  int          frame_cycle = 0;
  logic [4:0]  frame_bits [8];
  real         current_start_ps;
  real         current_state_end_ps;
  real         current_end_ps;
  bit          expect_overrun = 1'b0;
  bit          optional_frame [$];   // per trigger: a sys reset lands on its frame's issue, so the pins decide
  int          frames_seen = 0;

  task automatic link_pair(input logic [4:0] d0, input logic [4:0] d1, input real rise_ps);
    if (!in_frame) begin
      if (d0[0]) begin
        in_frame = 1'b1;
        frame_cycle = 0;
        current_start_ps = rise_ps;
      end else begin
        if (d0 != 5'b0 || d1 != 5'b0)
          fail($sformatf("link: data %05b %05b outside a frame", d0, d1));
        return;
      end
    end
    frame_bits[2*frame_cycle]     = d0;
    frame_bits[2*frame_cycle + 1] = d1;
    if (frame_cycle == 2) current_state_end_ps = rise_ps;
    if (frame_cycle == 3) current_end_ps = rise_ps + real'(SYS_PS);
    frame_cycle++;
    if (frame_cycle == 4) begin
      in_frame = 1'b0;
      decode_frame();
    end
  endtask

  task automatic decode_frame();
    int          ones = 0;
    bit          overrun;
    logic [3:0]  shot;
    logic [15:0] states;
    logic [15:0] levels;
    bit          levels_lost;
    int          index = frames_received;
    int          trigger;
    frames_seen++;
    if (frames_seen - 1 == lose_frame) begin
      $display("[%0t ps] TB: link frame lost at the receiver (+lose_frame)", $time);
      return;
    end
    if (index == corrupt_frame) frame_bits[0][1] = ~frame_bits[0][1];
    if (index == corrupt_level_frame) begin
      frame_bits[4][1] = ~frame_bits[4][1];
      frame_bits[5][1] = ~frame_bits[5][1];
    end
    for (int b = 0; b < 8; b++) ones += $countones(frame_bits[b]);
    overrun = frame_bits[1][0];
    shot = {frame_bits[2][0], frame_bits[3][0], frame_bits[4][0], frame_bits[5][0]};
    for (int j = 0; j < 4; j++) begin
      states[4*j + 1] = frame_bits[0][1 + j];
      states[4*j]     = frame_bits[1][1 + j];
      states[4*j + 3] = frame_bits[2][1 + j];
      states[4*j + 2] = frame_bits[3][1 + j];
      levels[4*j + 1] = frame_bits[4][1 + j];
      levels[4*j]     = frame_bits[5][1 + j];
      levels[4*j + 3] = frame_bits[6][1 + j];
      levels[4*j + 2] = frame_bits[7][1 + j];
    end
    frames_received++;
    frame_start_ps.push_back(current_start_ps);
    frame_state_end_ps.push_back(current_state_end_ps);
    frame_end_ps.push_back(current_end_ps);
    frame_states.push_back(states);
    frame_levels.push_back(levels);
    frame_shot.push_back(shot);
    frame_overrun.push_back(overrun);
    frame_trigger.push_back(-1);
    if (overrun) overrun_frames++;
    if (states == 16'hffff) invalid_frames++;
    else valid_frames++;

    if (ones % 2 != 0) fail($sformatf("link frame %0d: parity error", index));
    if (frame_bits[6][0] != 1'b0) fail($sformatf("link frame %0d: reserved bit set", index));
    if (states == 16'hffff && levels != 16'h0000)
      fail($sformatf("link frame %0d: invalid answer with levels 0x%04h", index, levels));
    for (int q = 0; q < 8; q++)
      if (states[2*q +: 2] == 2'd3 && states != 16'hffff)
        fail($sformatf("link frame %0d: states 0x%04h mix invalid and valid qubits", index, states));
    if (overrun && !expect_overrun) fail($sformatf("link frame %0d: overrun flag without close triggers", index));

    pass_over_optional(current_start_ps - real'(SYS_PS) / 2.0);

    // Frames answer the triggers that expect one, in order. A frame whose shot number belongs to
    // a skipped class N trigger is reported as such and does not move the matching on.
    begin
      int first_open = (matched_frames == 0) ? 0 : framed_trigger[matched_frames - 1] + 1;
      int last_open  = (matched_frames < framed_trigger.size()) ? framed_trigger[matched_frames] - 1
                                                                 : expect_shot.size() - 1;
      for (int k = first_open; k <= last_open; k++)
        if (expect_class[k] == "N" && expect_shot[k] >= 0 && expect_shot[k][3:0] == shot &&
            (matched_frames >= framed_trigger.size() || expect_shot[framed_trigger[matched_frames]][3:0] != shot)) begin
          fail($sformatf("link frame %0d: shot %0d states 0x%04h answers trigger %0d, which expects no frame",
                         index, shot, states, k));
          return;
        end
    end
    if (matched_frames >= framed_trigger.size()) begin
      fail($sformatf("link frame %0d: extra frame (shot %0d states 0x%04h)", index, shot, states));
      return;
    end
    trigger = framed_trigger[matched_frames];
    matched_frames++;
    frame_trigger[index] = trigger;
    if (shot != expect_shot[trigger][3:0])
      fail($sformatf("link frame %0d: shot number %0d, expected %0d", index, shot, expect_shot[trigger][3:0]));
    case (expect_class[trigger])
      "V": if (states != expect_states[trigger])
        fail($sformatf("link frame %0d (shot %0d): states 0x%04h, expected valid 0x%04h",
                       index, expect_shot[trigger], states, expect_states[trigger]));
      "I": if (states != 16'hffff)
        fail($sformatf("link frame %0d (shot %0d): states 0x%04h, expected invalid",
                       index, expect_shot[trigger], states));
      default: if (states != 16'hffff && states != expect_states[trigger])
        fail($sformatf("link frame %0d (shot %0d): states 0x%04h, expected invalid or 0x%04h",
                       index, expect_shot[trigger], states, expect_states[trigger]));
    endcase
    // a shot in doubt may come valid with its levels lost (margin_levels.svh)
    levels_lost = states != 16'hffff && levels != expect_levels[trigger];
    if (levels_lost && !levels_accepted(expect_class[trigger], levels, expect_levels[trigger]))
      fail($sformatf("link frame %0d (shot %0d): levels 0x%04h, expected 0x%04h", index, expect_shot[trigger],
                     levels, expect_levels[trigger]));
    if (levels_lost && expect_levels[trigger] != 16'h0000)
      $display("TB: link frame %0d (shot %0d) valid with its levels lost", index, expect_shot[trigger]);
    check_frame_bits(index, trigger, states == 16'hffff, levels_lost);
  endtask

  // A trigger whose frame a sys reset may have kept from starting, and whose frame was due before
  // `before_ps` without coming, got none. It is passed over, so that its record must be missing too.
  task automatic pass_over_optional(input real before_ps);
    while (matched_frames < framed_trigger.size() && framed_trigger[matched_frames] < optional_frame.size() &&
           optional_frame[framed_trigger[matched_frames]]) begin
      int  trigger = framed_trigger[matched_frames];
      real due_ps = predicted_frame_ps(trigger);
      if (due_ps < 0.0) begin
        fail($sformatf("trigger %0d may go without a frame, but no earlier frame gives the link's timing", trigger));
        optional_frame[trigger] = 1'b0;
        return;
      end
      if (due_ps >= before_ps) return;
      $display("[%0t ps] TB: trigger %0d (shot %0d) sent no frame, due at %0.0f ps", $time, trigger,
               expect_shot[trigger], due_ps);
      matched_frames++;
    end
  endtask

  // Every bit of the frame against the one the expected answer makes, parity last. The overrun
  // flag is taken as received, because its own checks above decide it.
  task automatic check_frame_bits(input int index, input int trigger, input bit sent_invalid, input bit levels_lost);
    logic [4:0]  want [8];
    logic [15:0] states = sent_invalid ? 16'hffff : expect_states[trigger];
    logic [15:0] levels = sent_invalid || levels_lost ? 16'h0000 : expect_levels[trigger];
    logic [3:0]  shot = 4'(expect_shot[trigger]);
    int          ones = 0;
    int          wrong = 0;
    foreach (want[b]) want[b] = '0;
    want[0][0] = 1'b1;
    want[1][0] = frame_bits[1][0];
    {want[2][0], want[3][0], want[4][0], want[5][0]} = shot;
    for (int j = 0; j < 4; j++) begin
      want[0][1 + j] = states[4*j + 1];
      want[1][1 + j] = states[4*j];
      want[2][1 + j] = states[4*j + 3];
      want[3][1 + j] = states[4*j + 2];
      want[4][1 + j] = levels[4*j + 1];
      want[5][1 + j] = levels[4*j];
      want[6][1 + j] = levels[4*j + 3];
      want[7][1 + j] = levels[4*j + 2];
    end
    for (int b = 0; b < 8; b++) ones += $countones(want[b]);
    want[7][0] = ones[0];
    for (int b = 0; b < 8; b++)
      for (int lane = 0; lane < 5; lane++)
        if (frame_bits[b][lane] !== want[b][lane]) begin
          if (wrong == 0)
            fail($sformatf("link frame %0d (shot %0d): lane %0d bit-time %0d is %0b, expected %0b", index,
                           expect_shot[trigger], lane, b, frame_bits[b][lane], want[b][lane]));
          wrong++;
        end
    if (wrong > 1) $display("TB: link frame %0d differs from the expected frame in %0d bits", index, wrong);
    frame_bits_checked++;
  endtask

  initial begin
    logic [4:0] d0, d1;
    real        rise_ps;
    forever begin
      @(posedge link_clk);
      rise_ps = real'($time);
      #2000;
      d0 = link_data;
      @(negedge link_clk);
      #2000;
      d1 = link_data;
      link_pair(d0, d1, rise_ps);
    end
  end

  // Idle levels of the units not built yet
  task automatic check_idle_outputs(input string when_text);
    if (flash_csn !== 1'b1)
      fail({"the flash is not idle ", when_text});
  endtask

  // Results
  bit finished = 1'b0;
  bit timing_reported = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (!timing_reported) report_timing();
    check_records();
    check_link_resets();
    check_frame_resets();
    $display("TB: frames %0d (valid %0d, invalid %0d, overrun flags %0d), expected %0d, %0d checked bit by bit, bus accesses %0d, ADC SPI frames %0d",
             frames_received, valid_frames, invalid_frames, overrun_frames, framed_trigger.size(),
             frame_bits_checked, bus_accesses, spi_frames);
    if (spi_errors != 0) begin
      errors += spi_errors;
      $display("TB: %0d ADC SPI errors", spi_errors);
    end
    errors += host.total_errors();
`ifndef QRD_NETLIST
    check_phy_resets();
    errors += phy_management.errors + jtag.errors;
`endif
    if (errors == 0) $display("TB PASS: %s", case_name);
    else $display("TB FAIL: %s, %0d errors", case_name, errors);
    $finish;
  endtask

  // Bank contents from case.txt: bank<b>_<field> from sample 0, bank<b>_from_<start>_<field> later
  int     content_bank [$];
  longint content_start [$];
  longint content_delay [$];
  longint content_length [$];
  longint content_latency [$];
  longint content_slack [$];
  int     shot_bank [$];
  bit     shot_bank_free [$];   // both banks hold the same settings, so the swap's exact trigger is free
  longint listed_trigger [$];
  int     overrun_trigger [$];

  function automatic int content_index(input int bank, input longint start);
    foreach (content_bank[i])
      if (content_bank[i] == bank && content_start[i] == start) return i;
    content_bank.push_back(bank);
    content_start.push_back(start);
    content_delay.push_back(-1);
    content_length.push_back(-1);
    content_latency.push_back(-1);
    content_slack.push_back(0);
    return content_bank.size() - 1;
  endfunction

  function automatic void split_words(input string text, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == " " || text.getc(i) == "\t") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text.getc(i))};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic bit parse_bank_key(input string key, output int bank, output longint start, output string field);
    int position;
    bank = 0;
    start = 0;
    field = "";
    if (key.len() < 7 || key.substr(0, 3) != "bank") return 0;
    if (key.getc(4) < "0" || key.getc(4) > "9" || key.getc(5) != "_") return 0;
    bank = key.getc(4) - "0";
    position = 6;
    if (key.len() > 11 && key.substr(6, 10) == "from_") begin
      position = 11;
      while (position < key.len() && key.getc(position) >= "0" && key.getc(position) <= "9") begin
        start = start * 10 + (key.getc(position) - "0");
        position++;
      end
      if (position >= key.len() - 1 || key.getc(position) != "_") return 0;
      position++;
    end
    field = key.substr(position, key.len() - 1);
    return 1;
  endfunction

  task automatic read_case_settings();
    string words [$];
    foreach (config_value[key]) begin
      int     bank;
      longint start;
      string  field;
      int     index;
      if (!parse_bank_key(key, bank, start, field)) continue;
      // thresholds and the other bank fields need no timing of their own
      if (field != "window_delay" && field != "window_length" && field != "answer_latency" && field != "answer_slack")
        continue;
      index = content_index(bank, start);
      case (field)
        "window_delay":   content_delay[index]   = config_value[key].atoi();
        "window_length":  content_length[index]  = config_value[key].atoi();
        "answer_latency": content_latency[index] = config_value[key].atoi();
        "answer_slack":   content_slack[index]   = config_value[key].atoi();
        default: ;
      endcase
    end
    if (config_value.exists("shot_banks")) begin
      split_words(config_value["shot_banks"], words);
      foreach (words[i]) shot_bank.push_back(words[i].atoi());
    end
    foreach (shot_bank[i]) shot_bank_free.push_back(1'b0);
    if (config_value.exists("free_bank_triggers")) begin
      split_words(config_value["free_bank_triggers"], words);
      foreach (words[i])
        if (words[i].atoi() < 0 || words[i].atoi() >= shot_bank_free.size())
          fail($sformatf("case.txt: free bank trigger %s beyond the %0d shots", words[i], shot_bank_free.size()));
        else shot_bank_free[words[i].atoi()] = 1'b1;
    end
    if (config_value.exists("triggers")) begin
      split_words(config_value["triggers"], words);
      foreach (words[i]) listed_trigger.push_back(words[i].atoi());
    end

    // The case description and the stream must agree
    if (shot_bank.size() != expect_shot.size())
      fail($sformatf("case.txt lists %0d shot banks for %0d expect.txt lines", shot_bank.size(), expect_shot.size()));
    if (listed_trigger.size() != trigger_sample.size())
      fail($sformatf("case.txt lists %0d triggers, adc.hex has %0d", listed_trigger.size(), trigger_sample.size()));
    else
      foreach (listed_trigger[i])
        if (listed_trigger[i] != trigger_sample[i])
          fail($sformatf("trigger %0d: case.txt says sample %0d, adc.hex gives %0d", i, listed_trigger[i], trigger_sample[i]));
    if (trigger_sample.size() != expect_shot.size())
      fail($sformatf("%0d triggers but %0d expect.txt lines", trigger_sample.size(), expect_shot.size()));
    foreach (expect_shot[i]) optional_frame.push_back(1'b0);
    if (config_value.exists("optional_frame_triggers")) begin
      split_words(config_value["optional_frame_triggers"], words);
      foreach (words[i])
        if (words[i].atoi() < 0 || words[i].atoi() >= expect_shot.size() || expect_class[words[i].atoi()] == "N")
          fail($sformatf("case.txt: optional frame trigger %s is not a trigger that expects a frame", words[i]));
        else optional_frame[words[i].atoi()] = 1'b1;
    end
    if (config_value.exists("overrun_triggers")) begin
      split_words(config_value["overrun_triggers"], words);
      foreach (words[i]) overrun_trigger.push_back(words[i].atoi());
    end
    foreach (content_bank[i])
      if (content_delay[i] < 0 || content_length[i] < 1 || content_latency[i] < 0)
        fail($sformatf("case.txt: bank %0d from sample %0d is incomplete", content_bank[i], content_start[i]));
  endtask

  // Settings of shot n: its bank's latest contents loaded at or before its trigger
  function automatic int shot_content(input int shot);
    int     best = -1;
    longint sample;
    if (shot >= shot_bank.size() || shot >= trigger_sample.size()) return -1;
    sample = trigger_sample[shot];
    foreach (content_bank[i])
      if (content_bank[i] == shot_bank[shot] && content_start[i] <= sample &&
          (best < 0 || content_start[i] > content_start[best])) best = i;
    return best;
  endfunction

  function automatic longint max_answer_latency();
    longint latency = 0;
    foreach (content_latency[i]) if (content_latency[i] > latency) latency = content_latency[i];
    return latency;
  endfunction

  real sys_edge_ps = 0.0;

  always @(posedge `TB_SYS_CLK) if (stream_running && sys_edge_ps == 0.0) sys_edge_ps = real'($time);

  // Rising edges of the shot-control trigger copy at the pin
  real seq_trigger_rise_ps [$];

  always @(posedge seq_trigger) seq_trigger_rise_ps.push_back(real'($time));

  // Latency from the last window sample at the ADC pins to the end of the frame (bit-time 7) at
  // the link, and to the last state bit (bit-time 3)
  real latency_min, latency_max;
  real state_latency_min, state_latency_max;
  int  latency_count = 0;

  task automatic report_timing();
    int fd;
    int over_limit = 0;
    int first_over = -1;
    timing_reported = 1'b1;
    latency_min = 1.0e12;
    latency_max = -1.0e12;
    state_latency_min = 1.0e12;
    state_latency_max = -1.0e12;
    for (int f = 0; f < frames_received; f++) begin
      longint last_sample;
      longint span_start;
      real    latency;
      real    state_latency;
      int     i = frame_trigger[f];
      int     content;
      if (i < 0 || frame_states[f] == 16'hffff) continue;
      content = shot_content(i);
      if (content < 0) begin
        fail($sformatf("shot %0d: no bank settings in case.txt", i));
        continue;
      end
      last_sample = trigger_sample[i] + 64 + content_delay[content] + 8 * content_length[content] - 1;
      if (last_sample + 1 >= sample_time.size()) begin
        fail($sformatf("shot %0d: window end outside the stream", i));
        continue;
      end

      // A valid shot must have seen every sample from W-30 on, the start of tone pair 0's span
      span_start = trigger_sample[i] + 64 + content_delay[content] - 24 - 2 * qrd_pkg::STAGGER;
      for (longint s = span_start; s <= last_sample; s++)
        if (sample_bad[s] || (i == bad_sample_trigger && s == span_start + 24 + 2 * qrd_pkg::STAGGER)) begin
          fail($sformatf("link frame %0d (trigger %0d) is valid, but sample %0d of its span was lost or a test pattern",
                         f, i, s));
          break;
        end

      // ANSWER_LATENCY set above the minimum delays the frame, so it is taken off
      latency = frame_end_ps[f] - sample_time[last_sample + 1] - real'(content_slack[content] * SYS_PS);
      state_latency = frame_state_end_ps[f] - sample_time[last_sample + 1] - real'(content_slack[content] * SYS_PS);
      latency_count++;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (state_latency < state_latency_min) state_latency_min = state_latency;
      if (state_latency > state_latency_max) state_latency_max = state_latency;
      if (latency + real'(PIN_ALLOWANCE_PS) > real'(latency_limit_ps)) begin
        if (over_limit == 0) first_over = i;
        over_limit++;
      end
      if (state_latency <= 0.0)
        fail($sformatf("shot %0d: state word before the window end (%0.3f ns)", i, state_latency / 1000.0));
    end
    if (over_limit > 0)
      fail($sformatf("%0d of %0d valid shots with latency above %0.1f ns at the pins, over %0.2f ns to bit-time 7 here (first shot %0d)",
                     over_limit, latency_count, real'(latency_limit_ps) / 1000.0,
                     real'(latency_limit_ps - PIN_ALLOWANCE_PS) / 1000.0, first_over));
    if (latency_count > 0)
      $display("TB: latency over %0d valid shots: min %0.3f ns (%0.2f cycles), max %0.3f ns (%0.2f cycles) to bit-time 7, last state bit %0.3f .. %0.3f ns",
               latency_count, latency_min / 1000.0, latency_min / 8000.0, latency_max / 1000.0, latency_max / 8000.0,
               state_latency_min / 1000.0, state_latency_max / 1000.0);
    else
      $display("TB: latency: no valid shot");

    report_answer_times();
    check_fixed_latency();

    if (out_dir.len() > 0) begin
      fd = $fopen({out_dir, "/latency.txt"}, "w");
      if (fd != 0) begin
        $fdisplay(fd, "# Written by sim/tb/tb_top.sv");
        $fdisplay(fd, "case = %s", case_name);
        $fdisplay(fd, "valid_shots = %0d", latency_count);
        if (latency_count > 0) begin
          $fdisplay(fd, "latency_min_ns = %0.3f", latency_min / 1000.0);
          $fdisplay(fd, "latency_max_ns = %0.3f", latency_max / 1000.0);
          $fdisplay(fd, "latency_min_cycles = %0.3f", latency_min / 8000.0);
          $fdisplay(fd, "latency_max_cycles = %0.3f", latency_max / 8000.0);
          $fdisplay(fd, "state_latency_min_ns = %0.3f", state_latency_min / 1000.0);
          $fdisplay(fd, "state_latency_max_ns = %0.3f", state_latency_max / 1000.0);
        end
        foreach (answer_group_bank[g])
          $fdisplay(fd, "answer_bank%0d_latency%0d = %0d frames, trigger to frame %0.3f .. %0.3f ns, spread %0.3f ns",
                    answer_group_bank[g], answer_group_latency[g], answer_group_count[g],
                    answer_group_min[g] / 1000.0, answer_group_max[g] / 1000.0,
                    (answer_group_max[g] - answer_group_min[g]) / 1000.0);
        $fdisplay(fd, "answer_offset_ns = %0.3f .. %0.3f", answer_offset_min / 1000.0, answer_offset_max / 1000.0);
        $fclose(fd);
      end else begin
        fail({"cannot write ", out_dir, "/latency.txt"});
      end
    end
  endtask

  // Trigger-to-frame times at the pins, per bank and answer latency
  int  answer_group_bank [$];
  int  answer_group_latency [$];
  real answer_group_min [$];
  real answer_group_max [$];
  int  answer_group_count [$];
  real answer_offset_min, answer_offset_max;

  task automatic report_answer_times();
    answer_offset_min = 1.0e12;
    answer_offset_max = -1.0e12;

    // Shot numbers count the numbered triggers since the last sys reset began
    for (int f = 0; f < frames_received; f++) begin
      int i = frame_trigger[f];
      int first_after_reset = 0;
      int count = 0;
      if (i < 0 || i >= seq_trigger_rise_ps.size()) continue;
      foreach (sys_reset_start_ps[r])
        if (seq_trigger_rise_ps[i] > sys_reset_start_ps[r])
          for (int k = 0; k <= i; k++)
            if (seq_trigger_rise_ps[k] > sys_reset_start_ps[r]) begin
              if (k > first_after_reset) first_after_reset = k;
              break;
            end
      for (int k = first_after_reset; k < i; k++) if (expect_shot[k] >= 0) count++;
      if (frame_shot[f] != count % 16)
        fail($sformatf("link frame %0d: shot number %0d, but it is numbered trigger %0d since the sys reset", f,
                       frame_shot[f], count));
    end

    // Every trigger dropped for spacing or a full table flags an overrun in the next frames
    foreach (overrun_trigger[d]) begin
      bit  flagged = 1'b0;
      real rise;
      if (overrun_trigger[d] >= seq_trigger_rise_ps.size()) continue;
      rise = seq_trigger_rise_ps[overrun_trigger[d]];
      for (int f = 0; f < frames_received && !flagged; f++)
        if (frame_start_ps[f] > rise) begin
          if (frame_overrun[f]) flagged = 1'b1;
          if (frame_start_ps[f] > rise + real'(16 * SYS_PS)) break;
        end
      if (!flagged)
        fail($sformatf("no overrun flag in the frames after the dropped trigger %0d", overrun_trigger[d]));
    end

    // sys_clk against the trigger's bit grid, to see that the trigger and its first flop do not race
    if (ppm_events == 0) begin
      longint phase = (longint'(sys_edge_ps) - 20000 - skew_base_ps) % 2000;
      if (phase < 0) phase += 2000;
      $display("TB: sys_clk rises %0d ps after an ADC bit boundary", phase);
      if (phase < 200 || phase > 1800) fail("sys_clk edges within 200 ps of the trigger's bit boundaries");
    end

    if (seq_trigger_rise_ps.size() != trigger_sample.size())
      fail($sformatf("%0d trigger edges at the pin for %0d triggers", seq_trigger_rise_ps.size(), trigger_sample.size()));
    for (int f = 0; f < frames_received; f++) begin
      int  i = frame_trigger[f];
      int  content;
      int  group = -1;
      real delta;
      real offset;
      if (i < 0 || i >= seq_trigger_rise_ps.size()) continue;
      content = shot_content(i);
      delta = frame_start_ps[f] - seq_trigger_rise_ps[i];
      if (content < 0) continue;
      offset = delta - real'(content_latency[content] * SYS_PS);
      if (offset < answer_offset_min) answer_offset_min = offset;
      if (offset > answer_offset_max) answer_offset_max = offset;
      foreach (answer_group_bank[g])
        if (answer_group_bank[g] == shot_bank[i] && answer_group_latency[g] == content_latency[content]) group = g;
      if (group < 0) begin
        answer_group_bank.push_back(shot_bank[i]);
        answer_group_latency.push_back(int'(content_latency[content]));
        answer_group_min.push_back(delta);
        answer_group_max.push_back(delta);
        answer_group_count.push_back(0);
        group = answer_group_bank.size() - 1;
      end
      if (delta < answer_group_min[group]) answer_group_min[group] = delta;
      if (delta > answer_group_max[group]) answer_group_max[group] = delta;
      answer_group_count[group]++;
    end
    foreach (answer_group_bank[g]) begin
      real spread = answer_group_max[g] - answer_group_min[g];
      $display("TB: trigger to frame, bank %0d ANSWER_LATENCY %0d: %0d frames, %0.3f .. %0.3f ns, spread %0.3f ns",
               answer_group_bank[g], answer_group_latency[g], answer_group_count[g],
               answer_group_min[g] / 1000.0, answer_group_max[g] / 1000.0, spread / 1000.0);
      if (ppm_events == 0 && spread > real'(SYS_PS))
        fail($sformatf("trigger-to-frame spread %0.3f ns exceeds one sys cycle with locked clocks", spread / 1000.0));
    end
    if (answer_offset_max >= answer_offset_min) begin
      $display("TB: trigger to frame minus ANSWER_LATENCY: %0.3f .. %0.3f ns", answer_offset_min / 1000.0,
               answer_offset_max / 1000.0);
      if (ppm_events == 0 && answer_offset_max - answer_offset_min > real'(SYS_PS))
        fail("trigger-to-frame time does not follow ANSWER_LATENCY to within one sys cycle");
    end
  endtask

  // Feature records and trace slots
  //
  // Records are taken at readout_core's port and matched to the link frames in order. records.txt
  // gives each trigger's trace decision (traced, no free slot, label, slot), the saturation flags,
  // whether the features of a valid shot are known exactly and whether the staging drops its trace.
  int          record_traced  [$];
  int          record_no_slot [$];
  int          record_label   [$];
  int          record_slot    [$];
  int          record_sat     [$];
  int          record_known   [$];
  int          record_dropped [$];
  logic [15:0] record_levels  [$];
  int          expect_feature [$][16];
  logic [10:0][31:0] got_record [$];
  real         got_record_ps  [$];
  int          slot_event_slot [$];
  bit          slot_event_complete [$];
  bit          records_checked = 1'b0;

  task automatic load_records();
    int    fd;
    string line;
    string text;
    int    count;
    int    traced, no_slot, label, slot, sat, known, dropped;
    logic [15:0] levels;
    int    shot;
    string class_text;
    logic [15:0] states;
    int    values [16];

    fd = $fopen({case_dir, "/records.txt"}, "r");
    if (fd == 0) begin
      $display("TB FAIL: cannot open %s/records.txt", case_dir);
      $finish;
    end
    while ($fgets(line, fd)) begin
      text = strip_line(line);
      if (text.len() == 0) continue;
      count = $sscanf(text, "%d %d %d %d %d %d %d %h", traced, no_slot, label, slot, sat, known, dropped, levels);
      if (count == 7) begin
        $display("TB FAIL: records.txt line without its levels column '%s'", text);
        $finish;
      end
      if (count != 8) begin
        $display("TB FAIL: bad records.txt line '%s'", text);
        $finish;
      end
      record_levels.push_back(levels);
      record_traced.push_back(traced);
      record_no_slot.push_back(no_slot);
      record_label.push_back(label);
      record_slot.push_back(slot);
      record_sat.push_back(sat);
      record_known.push_back(known);
      record_dropped.push_back(dropped);
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/expect.txt"}, "r");
    while ($fgets(line, fd)) begin
      text = strip_line(line);
      if (text.len() == 0) continue;
      count = $sscanf(text, "%d %s %h %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", shot, class_text, states,
                      values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                      values[8], values[9], values[10], values[11], values[12], values[13], values[14], values[15]);
      if (count != 19) begin
        $display("TB FAIL: expect.txt line without 16 features '%s'", text);
        $finish;
      end
      expect_feature.push_back(values);
    end
    $fclose(fd);
    // a mismatch is reported and the run goes on, so that the frame checks still speak
    if (record_traced.size() != expect_shot.size())
      fail($sformatf("records.txt has %0d lines for %0d triggers", record_traced.size(), expect_shot.size()));
    foreach (record_levels[i])
      if (i < expect_levels.size() && record_levels[i] != expect_levels[i])
        fail($sformatf("records.txt gives trigger %0d levels 0x%04h, expect.txt 0x%04h", i, record_levels[i],
                       expect_levels[i]));
    while (record_traced.size() < expect_shot.size()) begin
      record_traced.push_back(0);
      record_no_slot.push_back(0);
      record_label.push_back(0);
      record_slot.push_back(0);
      record_sat.push_back(0);
      record_known.push_back(0);
      record_dropped.push_back(0);
      record_levels.push_back(0);
    end
  endtask

  // Descriptors as sent to the DSP side, by shot number, for the trace fields
  shot_pkg::descriptor_t sent_descriptor [int];
  shot_pkg::descriptor_t record_descriptor [$];
  bit                    record_has_descriptor [$];
  logic desc_toggle_seen = 1'b0;

`ifndef QRD_NETLIST
  always @(posedge `TB_SYS_CLK) begin
    shot_pkg::descriptor_t d;
    if (`TB_CORE.desc_toggle != desc_toggle_seen) begin
      d = `TB_CORE.desc_data[`TB_CORE.desc_toggle];
      sent_descriptor[int'(d.shot)] = d;
    end
    desc_toggle_seen <= `TB_CORE.desc_toggle;
  end

  always @(posedge `TB_SYS_CLK) begin
    if (`TB_CORE.feature_valid) begin
      got_record.push_back(`TB_CORE.feature_record);
      got_record_ps.push_back(real'($time));
      // taken now, because shot numbers restart after a sys reset
      record_has_descriptor.push_back(sent_descriptor.exists(int'(`TB_CORE.feature_record[0][31:16])));
      record_descriptor.push_back(sent_descriptor.exists(int'(`TB_CORE.feature_record[0][31:16])) ?
                                  sent_descriptor[int'(`TB_CORE.feature_record[0][31:16])] : '0);
    end
    if (`TB_CORE.slot_event_valid) begin
      slot_event_slot.push_back(int'(`TB_CORE.slot_event_slot));
      slot_event_complete.push_back(`TB_CORE.slot_event_complete);
    end
  end
`endif

  // PLL relock: the oscillator stops for the given ns and comes back on its own grid, so the PLL
  // locks again on a reference edge that an odd number of 20 ns periods moves by 4 ns of sys_clk.
  task automatic relock(input int nanoseconds);
    $display("[%0t ps] TB: oscillator stops for %0d ns at stream sample %0d", $time, nanoseconds, stream_index);
    osc_gate_until = real'($time) + 1000.0 * real'(nanoseconds);
    sys_reset_start_ps.push_back(real'($time));
  endtask

  // sys_clk against dsp_clk, and trigger to frame by the trigger's bit slot in the dsp_clk period
  real last_dsp_rise_ps = 0.0;
  real last_sys_rise_ps = 0.0;

  always @(posedge dut.dsp_clk) last_dsp_rise_ps = real'($time);
  always @(posedge `TB_SYS_CLK) last_sys_rise_ps = real'($time);

  task automatic check_fixed_latency();
    real offset_min [4];
    real offset_max [4];
    int  count [4];
    real phase;
    for (int k = 0; k < 4; k++) begin
      offset_min[k] = 1.0e12;
      offset_max[k] = -1.0e12;
      count[k] = 0;
    end
    phase = last_sys_rise_ps - last_dsp_rise_ps;
    while (phase < 0.0) phase += 8000.0;
    while (phase >= 8000.0) phase -= 8000.0;
    $display("TB: sys_clk rises %0.0f ps after dsp_clk at the end", phase);
    if (ppm_events != 0) return;
    if (phase < 1750.0 || phase > 2250.0)
      fail($sformatf("sys_clk %0.0f ps after dsp_clk, the trained phase is 2000 ps (one PLL step either way)", phase));
    for (int f = 0; f < frames_received; f++) begin
      int  i = frame_trigger[f];
      int  content;
      int  slot;
      real where;
      real offset;
      if (i < 0 || i >= seq_trigger_rise_ps.size()) continue;
      content = shot_content(i);
      if (content < 0) continue;
      where = seq_trigger_rise_ps[i] - 20000.0 - real'(skew_base_ps);
      where = where - 8000.0 * $floor(where / 8000.0);
      slot = int'($floor(where / 2000.0));
      offset = frame_start_ps[f] - seq_trigger_rise_ps[i] - real'(content_latency[content] * SYS_PS);
      if (offset < offset_min[slot]) offset_min[slot] = offset;
      if (offset > offset_max[slot]) offset_max[slot] = offset;
      count[slot]++;
    end
    for (int k = 0; k < 4; k++)
      if (count[k] > 0) begin
        $display("TB: trigger in bit slot %0d of the dsp_clk period: %0d frames, trigger to frame minus ANSWER_LATENCY %0.3f .. %0.3f ns",
                 k, count[k], offset_min[k] / 1000.0, offset_max[k] / 1000.0);
        if (offset_max[k] - offset_min[k] > 300.0)
          fail($sformatf("trigger to frame varies by %0.3f ns for triggers in bit slot %0d", 
                         (offset_max[k] - offset_min[k]) / 1000.0, k));
      end
  endtask

  // Sys reset into a frame on the link (EV link_reset <ns>): rst_sys is to assert that long after
  // the next frame's first bit-time has left the pins. The frame's start is predicted from the
  // last trigger, its ANSWER_LATENCY and the first frame's offset, and the write's delay to rst_sys
  // is taken from an earlier sys reset. rst_sys follows ctl_clk, so the ctl_clk edge is chosen that
  // asserts it nearest to the target within LINK_RESET_SPAN_PS.
  localparam real LINK_BIT_PS        = 4000.0;
  localparam real LINK_RESET_SPAN_PS = 30000.0;
  localparam real LINK_RESET_SPREAD_PS = 24000.0;

  real sys_reset_latency_ps = -1.0;
  real sys_reset_rise_ps = 0.0;
  real ctl_fall_ps = 0.0;
  real link_reset_offset_ps [$];

  always @(negedge ctl_clk) ctl_fall_ps = real'($time);

  always @(posedge `TB_RST_SYS) begin
    sys_reset_rise_ps = real'($time);
    if (sys_reset_write_ps >= 0.0 && real'($time) - sys_reset_write_ps < 1000000.0) begin
      sys_reset_latency_ps = real'($time) - sys_reset_write_ps;
      sys_reset_write_ps = -1.0;
    end
  end

  task automatic link_reset(input real target_ps);
`ifdef QRD_HOST_BUS_PORT
    int          trigger = seq_trigger_rise_ps.size() - 1;
    real         offset_ps;
    real         left_ps;
    real         present_ps = -1.0;
    real         achieved_ps = 0.0;
    int          frame = -1;
    bit          error;
    logic [31:0] rdata;
    if (frames_received == 0 || frame_trigger[0] < 0 || shot_content(frame_trigger[0]) < 0 || trigger < 0 ||
        shot_content(trigger) < 0 || sys_reset_latency_ps < 0.0) begin
      fail("link_reset needs a framed trigger, an answered one before it and a sys reset before it");
      return;
    end
    offset_ps = frame_start_ps[0] - seq_trigger_rise_ps[frame_trigger[0]] -
                real'(content_latency[shot_content(frame_trigger[0])] * SYS_PS);
    left_ps = seq_trigger_rise_ps[trigger] + real'(content_latency[shot_content(trigger)] * SYS_PS) + offset_ps +
              LINK_BIT_PS;
    for (int k = 2; k < 400; k++) begin
      real edge_ps = ctl_fall_ps + 20000.0 * k;
      real after_ps = edge_ps + sys_reset_latency_ps - left_ps;
      if (after_ps < 0.0 || after_ps > LINK_RESET_SPAN_PS) continue;
      if (present_ps < 0.0 || (after_ps > target_ps ? after_ps - target_ps : target_ps - after_ps) <
                              (achieved_ps > target_ps ? achieved_ps - target_ps : target_ps - achieved_ps)) begin
        present_ps = edge_ps;
        achieved_ps = after_ps;
      end
    end
    if (present_ps < 0.0) begin
      fail($sformatf("link_reset: no ctl_clk edge puts rst_sys within %0.1f ns of the frame due at %0t ps",
                     LINK_RESET_SPAN_PS / 1000.0, longint'(left_ps - LINK_BIT_PS)));
      return;
    end
    wait_until(present_ps - 10000.0);
    sys_reset_start_ps.push_back(real'($time));
    bus_access(1'b1, 24'h000004, 32'h2, error, rdata);
    if (error) fail("RESET_CONTROL write for the link reset got an error");
    wait_reset_end("sys");

    // the frame the reset fell into, as received
    for (int f = frames_received - 1; f >= 0; f--)
      if (frame_start_ps[f] <= sys_reset_rise_ps) begin
        frame = f;
        break;
      end
    if (frame < 0) begin
      fail("link_reset: no frame before rst_sys");
      return;
    end
    achieved_ps = sys_reset_rise_ps - frame_start_ps[frame] - LINK_BIT_PS;
    link_reset_offset_ps.push_back(achieved_ps);
    $display("[%0t ps] TB: link reset %0d: rst_sys asserted %0.1f ns after link frame %0d's first bit-time left the pins (target %0.1f ns)",
             $time, link_reset_offset_ps.size() - 1, achieved_ps / 1000.0, frame, target_ps / 1000.0);
    if (achieved_ps < 0.0 || achieved_ps > LINK_RESET_SPAN_PS)
      fail($sformatf("link reset: rst_sys asserted %0.1f ns after link frame %0d's first bit-time, outside 0 to %0.1f ns",
                     achieved_ps / 1000.0, frame, LINK_RESET_SPAN_PS / 1000.0));
`else
    fail("link_reset needs the bus port build");
`endif
  endtask

  // The link resets must sweep the frame, not fall on one point of it
  task automatic check_link_resets();
    real first_ps = 1.0e12;
    real last_ps = -1.0e12;
    if (link_reset_offset_ps.size() < 2) return;
    foreach (link_reset_offset_ps[r]) begin
      if (link_reset_offset_ps[r] < first_ps) first_ps = link_reset_offset_ps[r];
      if (link_reset_offset_ps[r] > last_ps) last_ps = link_reset_offset_ps[r];
    end
    $display("TB: %0d link resets from %0.1f to %0.1f ns after the first bit-time", link_reset_offset_ps.size(),
             first_ps / 1000.0, last_ps / 1000.0);
    if (last_ps - first_ps < LINK_RESET_SPREAD_PS)
      fail($sformatf("link resets span %0.1f ns of the frame, less than %0.1f ns", (last_ps - first_ps) / 1000.0,
                     LINK_RESET_SPREAD_PS / 1000.0));
  endtask

  // First bit-time of a trigger's frame at the pins, from its ANSWER_LATENCY and the first frame's
  // trigger-to-frame time, or -1 before that frame has come
  function automatic real predicted_frame_ps(input int trigger);
    int first;
    if (frames_received == 0 || frame_trigger[0] < 0 || trigger < 0 || trigger >= seq_trigger_rise_ps.size())
      return -1.0;
    first = frame_trigger[0];
    if (shot_content(first) < 0 || shot_content(trigger) < 0) return -1.0;
    return frame_start_ps[0] - seq_trigger_rise_ps[first] - real'(content_latency[shot_content(first)] * SYS_PS) +
           seq_trigger_rise_ps[trigger] + real'(content_latency[shot_content(trigger)] * SYS_PS);
  endfunction

  // Sys reset answered just before a frame (EV reset_before_frame <ns>): the RESET_CONTROL write is
  // presented so that its answer reaches the bus master that long before the last trigger's frame
  // is due at the pins, on the ctl_clk edge nearest to it within the span below. The presentation-to-
  // answer time is taken from an earlier sys reset. rst_sys then lands within a few cycles of the
  // frame's issue, and the pins tell whether the frame started.
  localparam real FRAME_RESET_EARLIEST_PS = 67000.0;
  localparam real FRAME_RESET_LATEST_PS   = 11000.0;

  int  frame_reset_trigger [$];
  real frame_reset_answer_ps [$];   // answer before the frame was due
  real frame_reset_rise_ps [$];     // rst_sys rise after the frame was due, negative before it
  real frame_reset_phase_ps [$];    // frame due after a ctl_clk rising edge, modulo 20 ns
  real ctl_rise_ps = 0.0;

  always @(posedge ctl_clk) ctl_rise_ps = real'($time);

  task automatic reset_before_frame(input real target_ps);
`ifdef QRD_HOST_BUS_PORT
    int          trigger = seq_trigger_rise_ps.size() - 1;
    real         due_ps = predicted_frame_ps(trigger);
    real         present_ps = -1.0;
    real         miss_ps = 0.0;
    real         answer_ps;
    real         phase_ps;
    bit          error;
    logic [31:0] rdata;
    if (due_ps < 0.0 || sys_reset_answer_latency_ps < 0.0 || trigger >= optional_frame.size() ||
        !optional_frame[trigger]) begin
      fail("reset_before_frame needs a frame and a sys reset before it, and a trigger whose frame is left to the pins");
      return;
    end
    for (int k = 2; k < 400; k++) begin
      real edge_ps = ctl_fall_ps + 20000.0 * k;
      real before_ps = due_ps - edge_ps - sys_reset_answer_latency_ps;
      real off_ps = before_ps > target_ps ? before_ps - target_ps : target_ps - before_ps;
      if (before_ps < FRAME_RESET_LATEST_PS || before_ps > FRAME_RESET_EARLIEST_PS) continue;
      if (present_ps < 0.0 || off_ps < miss_ps) begin
        present_ps = edge_ps;
        miss_ps = off_ps;
      end
    end
    if (present_ps < 0.0) begin
      fail($sformatf("reset_before_frame: no ctl_clk edge answers the write %0.1f to %0.1f ns before the frame due at %0.0f ps",
                     FRAME_RESET_LATEST_PS / 1000.0, FRAME_RESET_EARLIEST_PS / 1000.0, due_ps));
      return;
    end
    wait_until(present_ps - 10000.0);
    sys_reset_start_ps.push_back(real'($time));
    bus_access(1'b1, 24'h000004, 32'h2, error, rdata);
    answer_ps = bus_answer_ps;
    if (error) fail("RESET_CONTROL write before a frame got an error");
    wait_reset_end("sys");

    phase_ps = due_ps - ctl_rise_ps;
    phase_ps = phase_ps - 20000.0 * $floor(phase_ps / 20000.0);
    frame_reset_trigger.push_back(trigger);
    frame_reset_answer_ps.push_back(due_ps - answer_ps);
    frame_reset_rise_ps.push_back(sys_reset_rise_ps - due_ps);
    frame_reset_phase_ps.push_back(phase_ps);
    $display("[%0t ps] TB: reset before frame %0d: answered %0.1f ns before trigger %0d's frame was due (target %0.1f ns), rst_sys %0.1f ns after it",
             $time, frame_reset_trigger.size() - 1, (due_ps - answer_ps) / 1000.0, trigger, target_ps / 1000.0,
             (sys_reset_rise_ps - due_ps) / 1000.0);
    if (due_ps - answer_ps < FRAME_RESET_LATEST_PS || due_ps - answer_ps > FRAME_RESET_EARLIEST_PS)
      fail($sformatf("reset before frame: answered %0.1f ns before the frame was due, outside %0.1f to %0.1f ns",
                     (due_ps - answer_ps) / 1000.0, FRAME_RESET_LATEST_PS / 1000.0, FRAME_RESET_EARLIEST_PS / 1000.0));
`else
    fail("reset_before_frame needs the bus port build");
`endif
  endtask

  // The resets before a frame must meet every phase of the frame against ctl_clk, and rst_sys must
  // rise in at least two sys_clk cycles before the frame's issue and two after it, so that some
  // frames start and some do not
  task automatic check_frame_resets();
    int  sent = 0;
    int  recorded = 0;
    bit  phase_seen [5];
    int  phases = 0;
    int  cycles_with [int];      // rst_sys rise against the frame's due time, in sys_clk cycles
    int  cycles_without [int];
    if (frame_reset_trigger.size() == 0) return;
    pair_records();
    foreach (phase_seen[p]) phase_seen[p] = 1'b0;
    foreach (frame_reset_trigger[k]) begin
      int i = frame_reset_trigger[k];
      int frame = -1;
      int cycle = int'($floor(frame_reset_rise_ps[k] / real'(SYS_PS) + 0.5));
      for (int f = 0; f < frames_received; f++) if (frame_trigger[f] == i) frame = f;
      if (frame >= 0) begin
        sent++;
        cycles_with[cycle] = 1;
      end else begin
        cycles_without[cycle] = 1;
      end
      if (frame >= 0 && frame_record[frame] >= 0) recorded++;
      phase_seen[int'($floor(frame_reset_phase_ps[k] / 4000.0 + 0.5)) % 5] = 1'b1;
      $display("TB: reset before frame %0d (trigger %0d): answered %0.1f ns before, rst_sys %0.1f ns after the frame was due, frame %0.1f ns after a ctl_clk edge: %s",
               k, i, frame_reset_answer_ps[k] / 1000.0, frame_reset_rise_ps[k] / 1000.0,
               frame_reset_phase_ps[k] / 1000.0,
               frame < 0 ? "no frame" : frame_record[frame] < 0 ? "frame without record" : "frame and record");
    end
    foreach (phase_seen[p]) if (phase_seen[p]) phases++;
    $display("TB: %0d resets before a frame: %0d frames went out, %0d records for them, %0d of 5 frame phases",
             frame_reset_trigger.size(), sent, recorded, phases);
    if (phases < 5)
      fail($sformatf("resets before a frame met %0d of the 5 frame phases against ctl_clk", phases));
    if (cycles_with.num() < 2 || cycles_without.num() < 2)
      fail($sformatf("rst_sys rose in %0d sys_clk cycles that let the frame start and %0d that kept it, fewer than 2 each",
                     cycles_with.num(), cycles_without.num()));
  endtask

  // The testbench stands in for the trace unit's done pointer when a case sets it
  task automatic set_done_pointer(input int value);
    logic [15:0] binary = 16'(value);
    $display("[%0t ps] TB: done pointer %0d", $time, value);
    force `TB_TRACE_DONE = binary ^ (binary >> 1);
  endtask

  // Records are paired with the frames at the pins, in order. A record comes within RECORD_LAG_PS of
  // its frame's first bit-time, and one that fits the next frame's shot, states and levels but not
  // this one's is left for it, so that a missing record is named at its own frame.
  localparam real RECORD_LAG_PS = 16.0 * real'(SYS_PS);

  int frame_record [$];
  int lone_record [$];

  function automatic bit record_fits(input int n, input int f);
    return got_record[n][0][19:16] == 4'(frame_shot[f]) && got_record[n][0][15:0] == frame_states[f] &&
           got_record[n][2][15:0] == frame_levels[f];
  endfunction

  task automatic pair_records();
    int n = 0;
    frame_record.delete();
    lone_record.delete();
    for (int f = 0; f < frames_received; f++) begin
      frame_record.push_back(-1);
      while (n < got_record.size() && got_record_ps[n] <= frame_start_ps[f]) begin
        lone_record.push_back(n);
        n++;
      end
      if (n >= got_record.size() || got_record_ps[n] > frame_start_ps[f] + RECORD_LAG_PS) continue;
      if (!record_fits(n, f) && f + 1 < frames_received && got_record_ps[n] > frame_start_ps[f + 1] &&
          record_fits(n, f + 1))
        continue;
      frame_record[f] = n;
      n++;
    end
    for (; n < got_record.size(); n++) lone_record.push_back(n);
  endtask

  task automatic check_records();
    int events = 0;
    int released = 0;
    int release_slot [$];
    if (records_checked) return;
    records_checked = 1'b1;
`ifdef QRD_NETLIST
    $display("TB: netlist build, feature records checked at the host against the model only");
    return;
`endif
    // a traced trigger that gets no frame was pending at a sys reset, and its slot is released
    for (int i = 0; i < expect_class.size() && i < record_traced.size(); i++)
      if (expect_class[i] == "N" && record_traced[i] != 0) release_slot.push_back(record_slot[i]);
    pair_records();
    if (got_record.size() != frames_received)
      fail($sformatf("%0d feature records for %0d frames", got_record.size(), frames_received));
    foreach (lone_record[k])
      fail($sformatf("record %0d (shot %0d states 0x%04h) at %0.0f ps answers no link frame", lone_record[k],
                     got_record[lone_record[k]][0][31:16], got_record[lone_record[k]][0][15:0],
                     got_record_ps[lone_record[k]]));
    for (int f = 0; f < frames_received; f++) begin
      int n = frame_record[f];
      logic [10:0][31:0] r = n >= 0 ? got_record[n] : '0;
      logic [7:0] flags = r[1][7:0];
      logic       dropped = r[2][31];
      int i = frame_trigger[f];
      if (n < 0) begin
        fail($sformatf("link frame %0d (trigger %0d, shot %0d states 0x%04h) went out at %0.0f ps without its feature record",
                       f, i, frame_shot[f], frame_states[f], frame_start_ps[f]));
        continue;
      end
      if (r[0][19:16] != 4'(frame_shot[f]) || r[0][15:0] != frame_states[f])
        fail($sformatf("record %0d: shot %0d states 0x%04h, frame has shot %0d states 0x%04h", n, r[0][31:16],
                       r[0][15:0], frame_shot[f], frame_states[f]));
      if (flags[0] != (frame_states[f] != 16'hffff))
        fail($sformatf("record %0d: valid flag %0b for states 0x%04h", n, flags[0], frame_states[f]));
      if (flags[6] != frame_overrun[f])
        fail($sformatf("record %0d: overrun flag %0b, frame has %0b", n, flags[6], frame_overrun[f]));
      if (flags[5] && (r[1][15:8] != 0 || r[3] != 0 || r[10] != 0))
        fail($sformatf("record %0d: features without a result", n));
      if (i >= 0 && expect_class[i] == "V" && flags[5])
        fail($sformatf("record %0d (trigger %0d): no result by the answer time (flag [5]), expected valid", n, i));
      if (flags[0] && (flags[4] || flags[5]))
        fail($sformatf("record %0d: valid but flagged forced or without result (0x%02h)", n, flags));
      // levels: 0 when sent invalid or saturated, else the frame's
      if (!flags[0] && r[2][15:0] != 16'd0)
        fail($sformatf("record %0d: levels 0x%04h in an invalid record", n, r[2][15:0]));
      if (r[2][15:0] != frame_levels[f])
        fail($sformatf("record %0d: levels 0x%04h, its frame has 0x%04h", n, r[2][15:0], frame_levels[f]));
      for (int q = 0; q < 8; q++)
        if (r[1][8 + q] && r[2][2*q +: 2] != 2'd0)
          fail($sformatf("record %0d: qubit %0d saturated with level %0d", n, q, r[2][2*q +: 2]));
      if (flags[0] && i >= 0 && !levels_accepted(expect_class[i], r[2][15:0], expect_levels[i]))
        fail($sformatf("record %0d (trigger %0d): levels 0x%04h, expected 0x%04h", n, i, r[2][15:0],
                       expect_levels[i]));
      if (dropped && (!flags[1] || flags[5]))
        fail($sformatf("record %0d: staging drop without a traced result (flags 0x%02h)", n, flags));
      if (flags[1] && flags[2])
        fail($sformatf("record %0d: traced and without a slot", n));
      if (flags[1] || flags[2]) begin
        if (flags[1]) begin
          // releases after a sys reset may come between the frames' events
          while (events + released < slot_event_slot.size() && !slot_event_complete[events + released] &&
                 slot_event_slot[events + released] != int'(r[2][30:16]) && release_slot.size() > 0 &&
                 slot_event_slot[events + released] == release_slot[0]) begin
            void'(release_slot.pop_front());
            released++;
          end
          if (events + released >= slot_event_slot.size())
            fail($sformatf("record %0d: traced in slot %0d but no slot event", n, r[2][30:16]));
          else if (slot_event_slot[events + released] != int'(r[2][30:16]) ||
                   slot_event_complete[events + released] != (!flags[5] && !dropped))
            fail($sformatf("record %0d: slot event %0d slot %0d complete %0b, record slot %0d result %0b drop %0b", n,
                           events + released, slot_event_slot[events + released],
                           slot_event_complete[events + released], r[2][30:16], !flags[5], dropped));
          events++;
        end
        if (flags[7] != (flags[1] && (flags[4] || flags[5] || dropped)))
          fail($sformatf("record %0d: trace incomplete flag %0b with flags 0x%02h, drop %0b", n, flags[7], flags,
                         dropped));
      end else if (flags[7] || r[1][31:16] != 0) begin
        fail($sformatf("record %0d: not traced but label %0d or incomplete flag", n, r[1][31:16]));
      end
      if (!record_has_descriptor[n])
        fail($sformatf("record %0d: no descriptor was sent for shot %0d", n, r[0][31:16]));
      else begin
        shot_pkg::descriptor_t d = record_descriptor[n];
        if (d.trace_en != flags[1] || d.label != r[1][31:16] || (flags[1] && d.trace_slot != r[2][30:16]))
          fail($sformatf("record %0d: descriptor trace_en %0b slot %0d label %0d, record %0b %0d %0d", n, d.trace_en,
                         d.trace_slot, d.label, flags[1], r[2][30:16], r[1][31:16]));
      end
      if (i < 0) continue;
      if (flags[1] != record_traced[i][0] || flags[2] != record_no_slot[i][0] || int'(r[1][31:16]) != record_label[i] ||
          (flags[1] && int'(r[2][30:16]) != record_slot[i]))
        fail($sformatf("record %0d (trigger %0d): traced %0b no slot %0b label %0d slot %0d, expected %0d %0d %0d %0d",
                       n, i, flags[1], flags[2], r[1][31:16], r[2][30:16], record_traced[i], record_no_slot[i],
                       record_label[i], record_slot[i]));
      if (!flags[5] && dropped != record_dropped[i][0])
        fail($sformatf("record %0d (trigger %0d): staging drop %0b, expected %0d", n, i, dropped, record_dropped[i]));
      if (flags[0] && record_known[i] != 0) begin
        for (int q = 0; q < 8; q++)
          if (r[3 + q] != {16'(expect_feature[i][2 * q]), 16'(expect_feature[i][2 * q + 1])}) begin
            fail($sformatf("record %0d (trigger %0d): qubit %0d feature 0x%08h, expected %0d %0d", n, i, q, r[3 + q],
                           expect_feature[i][2 * q], expect_feature[i][2 * q + 1]));
            break;
          end
        if (int'(r[1][15:8]) != record_sat[i])
          fail($sformatf("record %0d (trigger %0d): saturation flags 0x%02h, expected 0x%02h", n, i, r[1][15:8],
                         record_sat[i]));
      end
    end
    // the rest of the events are releases
    while (events + released < slot_event_slot.size() && release_slot.size() > 0 &&
           !slot_event_complete[events + released] && slot_event_slot[events + released] == release_slot[0]) begin
      void'(release_slot.pop_front());
      released++;
    end
    if (release_slot.size() != 0)
      fail($sformatf("slot %0d of a shot pending at a sys reset was not released", release_slot[0]));
    if (events + released != slot_event_slot.size())
      fail($sformatf("%0d slot events for %0d traced records and %0d releases", slot_event_slot.size(), events,
                     released));
    for (int f = 1; f < got_record_ps.size(); f++)
      if (got_record_ps[f] - got_record_ps[f - 1] < real'(4 * SYS_PS))
        fail($sformatf("records %0d and %0d less than 4 sys cycles apart", f - 1, f));
    $display("TB: %0d feature records, %0d slot events checked, %0d slots released after a sys reset", got_record.size(),
             events, released);
  endtask
`ifndef QRD_HOST_BUS_PORT
`include "tb_top_ethernet.svh"
`include "tb_top_long.svh"
`endif
`include "tb_top_sdram.svh"
`include "tb_top_host.svh"

  // A pattern check just before the stream, so that a case knows where the next one falls.
  // PATTERN_INTERVAL 1 starts one at once, the case's interval is written back while the ADC
  // sends its user pattern, and the stream starts when the ADC returns to normal data.
  localparam longint PATTERN_INTERVAL_RESET = 125000;

  task automatic wait_pattern_mode(input logic level);
    real limit_ps = real'($time) + 200000000.0;
    while (adc_pattern_mode !== level) begin
      if (real'($time) > limit_ps) begin
        fail($sformatf("the ADC did not %s its user pattern within 200 us", level ? "start" : "leave"));
        return;
      end
      #(10000);
    end
  endtask

  task automatic pattern_check_now(input logic [31:0] interval);
    bit          error;
    logic [31:0] rdata;
    bus_access(1'b1, 24'h000005, 32'd1, error, rdata);
    if (error) fail("PATTERN_INTERVAL write of 1 got an error");
    wait_pattern_mode(1'b1);
    bus_access(1'b1, 24'h000005, interval, error, rdata);
    if (error) fail($sformatf("PATTERN_INTERVAL write of %0d got an error", interval));
    if (!adc_pattern_mode) fail("PATTERN_INTERVAL written back after the forced check had left the user pattern");
    wait_pattern_mode(1'b0);
    $display("[%0t ps] TB: forced pattern check leaves the user pattern, PATTERN_INTERVAL %0d", $time, interval);
  endtask

  always @(adc_pattern_mode)
    if (stream_running)
      $display("[%0t ps] TB: ADC user pattern %s at stream sample %0d", $time, adc_pattern_mode ? "on" : "off",
               stream_index);

  // Main sequence
  longint timeout_ns = 5000000;

  initial begin
    bit          error;
    logic [31:0] rdata;
    int          polls;
    int          first_run_op;
    real         drain_until;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("TB FAIL: no +case=<dir>");
      $finish;
    end
    if (!$value$plusargs("outdir=%s", out_dir)) out_dir = "";
    void'($value$plusargs("timeout_ns=%d", timeout_ns));
    void'($value$plusargs("timeout=%d", timeout_ns));
    if ($value$plusargs("latency_limit_ns=%d", latency_limit_ps)) latency_limit_ps *= 1000;
    void'($value$plusargs("corrupt_frame=%d", corrupt_frame));
    void'($value$plusargs("corrupt_level_frame=%d", corrupt_level_frame));
    void'($value$plusargs("lose_frame=%d", lose_frame));
    void'($value$plusargs("bad_sample_trigger=%d", bad_sample_trigger));
    case_name = case_dir;
    for (int i = case_dir.len() - 1; i >= 0; i--)
      if (case_dir.getc(i) == "/" && i < case_dir.len() - 1) begin
        case_name = case_dir.substr(i + 1, case_dir.len() - 1);
        break;
      end
    load_case();
    load_records();
    read_case_settings();
    read_skews();
    read_pin_delays();
    for (int i = 0; i < trigger_sample.size(); i++)
      if (i > 0 && trigger_sample[i] - trigger_sample[i - 1] < 16) expect_overrun = 1'b1;
    if (overrun_trigger.size() > 0) expect_overrun = 1'b1;

    // A ppm offset at sample 0 holds from the start
    foreach (adc_event_name[i])
      if (adc_event_name[i] == "ppm" && adc_event_sample[i] == 0) apply_adc_event("ppm", adc_event_value[i]);

    fork
      begin
        #(timeout_ns * 1000);
        fail($sformatf("timeout at %0d ns", timeout_ns));
        finish_run();
      end
    join_none

    // Register bus up
`ifndef QRD_HOST_BUS_PORT
    ethernet_link_up();
`endif
    polls = 0;
    forever begin
      bus_access(1'b0, 24'h000000, '0, error, rdata, 1'b1);
      if (!error && rdata == 32'h51524401) break;
      polls++;
      if (polls > 1000) begin
        fail($sformatf("ID never read back (last 0x%08h error %0b)", rdata, error));
        finish_run();
      end
    end
    $display("[%0t ps] TB: ID 0x%08h", $time, rdata);

    // Alignment before set-up
    polls = 0;
    forever begin
      bus_access(1'b0, 24'h000001, '0, error, rdata);
      if (!error && rdata[0] && rdata[7]) break;
      polls++;
      if (polls > 20000) begin
        fail($sformatf("ADC never aligned or sys_clk phase never trained (STATUS 0x%08h)", rdata));
        finish_run();
      end
    end
    $display("[%0t ps] TB: aligned, STATUS 0x%08h", $time, rdata);
    check_idle_outputs("after start-up");

    first_run_op = 0;
    while (first_run_op < op_sample.size() && op_sample[first_run_op] == 0) begin
`ifndef QRD_HOST_BUS_PORT
      if (batchable(first_run_op)) begin
        int last;
        last = batch_end(first_run_op, 0);
        run_batch(first_run_op, last);
        first_run_op = last + 1;
        continue;
      end
`endif
      if (op_kind[first_run_op] != "EV" || op_name[first_run_op] == "reset" || is_host_event(op_name[first_run_op]))
        run_op(first_run_op);
      first_run_op++;
    end
    $display("[%0t ps] TB: set-up done (%0d ops)", $time, first_run_op);
`ifndef QRD_HOST_BUS_PORT
    ethernet_calibrate();
    ethernet_stream_on();
    $display("TB: request latency to the register bus %0.1f ns at most over %0d requests, %0d phases, lead %0d samples",
             latency_max_ps / 1000.0, latency_samples, latency_by_phase.num(), lead_samples());
`endif

    polls = 0;
    forever begin
      bus_access(1'b0, 24'h000001, '0, error, rdata);
      if (!error && rdata[0] && rdata[7]) break;
      polls++;
      if (polls > 20000) begin
        fail($sformatf("ADC not aligned or sys_clk phase not trained after set-up (STATUS 0x%08h)", rdata));
        finish_run();
      end
    end

    if (config_value.exists("pattern_check_before_stream"))
      pattern_check_now(32'(config_int("pattern_check_before_stream", PATTERN_INTERVAL_RESET)));

    stream_request = 1'b1;
    wait (stream_running);

    for (int i = first_run_op; i < op_sample.size(); i++) begin
`ifndef QRD_HOST_BUS_PORT
      // Requests go out early by the measured latency, so that each op lands at its sample
      if (batchable(i) || (op_kind[i] == "EV" && op_name[i] == "reset")) begin
        longint lead;
        lead = lead_samples();
        if (!continues_load(i)) wait (stream_index >= op_sample[i] - lead);
        if (batchable(i)) begin
          int last;
          last = traffic_batch_end(i);
          send_batch(i, last);
          i = last;
          continue;
        end
      end
      if ((op_kind[i] == "EV" && (op_name[i].substr(0, 3) == "eth_" || is_host_event(op_name[i]))) ||
          op_kind[i].getc(0) == "J")
        drain_flight();
      if (!(op_kind[i] == "EV" && op_name[i] == "reset"))
`endif
      wait (stream_index >= op_sample[i]);
      if (op_kind[i] == "EV" && op_name[i] != "reset" && op_name[i] != "done_pointer" && op_name[i] != "relock"
          && op_name[i] != "link_reset" && op_name[i] != "reset_before_frame"
          && op_name[i].substr(0, 3) != "eth_" && !is_host_event(op_name[i]))
        continue;
      if (op_kind[i] == "EV" && op_name[i] == "reset" && op_arg[i] == "ctl" && i + 1 < op_sample.size() &&
          op_sample[i + 1] == op_sample[i] && op_kind[i + 1] != "EV") begin
        domain_reset("ctl", i + 1);
        i++;
      end else begin
        run_op(i);
      end
    end
    wait (stream_index >= end_sample);
`ifndef QRD_HOST_BUS_PORT
    drain_flight();
`endif
    $display("[%0t ps] TB: stimulus ends at stream sample %0d", $time, stream_index);

    // Drain: every expected frame, then quiet time for extra ones
    drain_until = real'($time) + 1000.0 * (8.0 * real'(max_answer_latency()) + 20000.0);
    while (matched_frames < framed_trigger.size() && real'($time) < drain_until) begin
      pass_over_optional(real'($time) - 1000000.0);
      #(100000);
    end
    #(4000000);
    pass_over_optional(real'($time) - 1000000.0);
    if (matched_frames < framed_trigger.size())
      fail($sformatf("missing frames: received %0d of %0d", matched_frames, framed_trigger.size()));
    check_idle_outputs("at the end");
`ifndef QRD_HOST_BUS_PORT
    long_run_finish();
    ethernet_stream_end();
`endif
    report_timing();
    finish_run();
  end

endmodule
