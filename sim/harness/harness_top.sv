`timescale 1ps/1ps
// qrd_top on its board models, with ADC shots, the link and Ethernet served from sim/harness/harness.cpp

module harness_top;

  import "DPI-C" function int harness_open(input string control_path, input string tap_name, input string frames_path);
  import "DPI-C" function int harness_service(input longint now_ps);
  import "DPI-C" function int harness_adc_word(input longint count, input longint now_ps, input int pattern);
  import "DPI-C" function void harness_trigger(input longint now_ps);
  import "DPI-C" function int harness_dco_stopped(input longint now_ps);
  import "DPI-C" function void harness_link_frame(input longint start_ps, input int shot, input int overrun,
                                                  input int states, input int levels, input int parity_good,
                                                  input int reserved);
  import "DPI-C" function int harness_host_frame(input int room);
  import "DPI-C" function int harness_host_byte(input int index);
  import "DPI-C" function void harness_board_byte(input int value);
  import "DPI-C" function void harness_board_frame(input longint now_ps);
  import "DPI-C" function void harness_close(input longint now_ps);

  localparam longint DCO_PS = 4000;
  localparam longint OSC_HALF_PS = 10000;

  // Pins
`include "tb_board_pins.svh"
`include "adc_lanes.svh"
  wire         adc_spi_miso;
  wire  [31:0] sdram_dq;
  wire         flash_miso;
  wire         config_programn;

  qrd_top dut (.*);

  // Board models
  logic                  adc_pattern_mode;
  logic [1:0][3:0][11:0] adc_user_words;
  int                    spi_frames, spi_errors;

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

`include "tb_top_sdram.svh"

  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  wire phy_model_intn;

  pullup mdio_pullup (phy_mdio);

  mdio_phy_model #(.ADDRESS(PHY_ADDRESS)) phy_management (
    .mdc            (phy_mdc),
    .mdio           (phy_mdio),
    .resetn         (phy_resetn),
    .station_drives (dut.phy_mdio_enable),
    .intn           (phy_model_intn)
  );

  always @(phy_model_intn) phy_intn = phy_model_intn;

  initial begin
    wait (dut.pll_locked === 1'b1);
    wait (dut.rst_ctl === 1'b0);
    phy_management.armed = 1'b1;
  end

  spi_flash_model #(.NAME("flash")) flash (
    .sclk (dut.flash_clock.cclk),
    .csn  (flash_csn),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // The PHY model carries frames between the pins and its queues. Its receive checks start after
  // the first transmit reset, as in tb_top, because the output flops start arbitrary.
  eth_phy_model phy (
    .rxc    (rgmii_rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

  initial begin
    phy.armed = 1'b0;
    wait (dut.pll_locked === 1'b1);
    wait (dut.rst_tx === 1'b0);
    phy.armed = 1'b1;
  end

  // 50 MHz oscillator
  initial begin
    #7000;
    forever begin
      clk_50m = ~clk_50m;
      #(OSC_HALF_PS);
    end
  end

  // ADC source
  //
  // One sample per DCO period, slot 0 then slot 1, data changing midway between DCO edges, with
  // the bit order of the testbench. The trigger pin carries word bit 27 in slot 0 and bit 26 in
  // slot 1, and seq_trigger is the same level.
  task automatic drive_slot(input logic [27:0] word, input int slot);
    logic [12:0] bits;
    bits = adc_lane_bits(word[23:0], slot);
    adc_trigger = (slot == 0) ? word[27] : word[26];
    seq_trigger = adc_trigger;
    adc_data = bits[11:0];
    adc_fco = bits[12];
  endtask

  longint adc_count = 0;

  initial begin
    logic [27:0] word;
    longint      sample_start = 20000;
    #(sample_start);
    forever begin
      // DCO_STOP holds the DCO low and the data still, and the block waits
      while (harness_dco_stopped($time) != 0) #(DCO_PS);
      word = 28'(harness_adc_word(adc_count, $time, int'(adc_pattern_mode)));
      if (adc_pattern_mode) word[23:0] = {adc_user_words[0][adc_count % 4], adc_user_words[1][adc_count % 4]};
      drive_slot(word, 0);
      #(DCO_PS / 4);
      adc_dco = 1'b1;
      #(DCO_PS / 4);
      drive_slot(word, 1);
      #(DCO_PS / 4);
      adc_dco = 1'b0;
      #(DCO_PS / 4);
      adc_count++;
    end
  end

  always @(posedge seq_trigger) harness_trigger($time);

  // Link receiver: the clock rises at every even bit-time, and each bit is taken 2 ns after its
  // clock edge
  int         link_errors = 0;
  int         link_frames = 0;
  bit         in_frame = 1'b0;
  int         frame_cycle = 0;
  logic [4:0] frame_bits [8];
  longint     frame_start_ps = 0;
  int         corrupt_link_frame = -1;   // flips one state bit of this frame, for the checks' own test

  initial void'($value$plusargs("corrupt_link_frame=%d", corrupt_link_frame));

  task automatic decode_frame();
    int          ones = 0;
    logic [3:0]  shot;
    logic [15:0] states;
    logic [15:0] levels;
    if (link_frames == corrupt_link_frame) frame_bits[0][1] = ~frame_bits[0][1];
    for (int b = 0; b < 8; b++) ones += $countones(frame_bits[b]);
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
    if (ones % 2 != 0 || frame_bits[6][0] != 1'b0) link_errors++;
    link_frames++;
    harness_link_frame(frame_start_ps, int'(shot), int'(frame_bits[1][0]), int'(states), int'(levels),
                       int'(ones % 2 == 0), int'(frame_bits[6][0]));
  endtask

  initial begin
    logic [4:0] d0, d1;
    longint     rise_ps;
    forever begin
      @(posedge link_clk);
      rise_ps = $time;
      #2000;
      d0 = link_data;
      @(negedge link_clk);
      #2000;
      d1 = link_data;
      if (!in_frame && d0[0] === 1'b1) begin
        in_frame = 1'b1;
        frame_cycle = 0;
        frame_start_ps = rise_ps;
      end
      if (in_frame) begin
        frame_bits[2*frame_cycle]     = d0;
        frame_bits[2*frame_cycle + 1] = d1;
        frame_cycle++;
        if (frame_cycle == 4) begin
          in_frame = 1'b0;
          decode_frame();
        end
      end else if (dut.pll_locked === 1'b1 && dut.rst_sys === 1'b0 && (d0 !== 5'b0 || d1 !== 5'b0)) begin
        link_errors++;
        $display("[%0t ps] HARNESS: link data %05b %05b outside a frame", $time, d0, d1);
      end
    end
  end

  // Host service
  //
  // Every poll_ns the C++ side polls the control socket and the TAP device without blocking, and
  // frames move between the TAP device and the PHY model's queues. Frames from the host wait in
  // the kernel while the PHY model has more than two full frames queued.
  localparam int ROOM_BYTES = 2 * 1538;

  string  control_path;
  string  tap_name;
  string  frames_path = "";
  longint poll_ns = 100;

  task automatic move_frames();
    int          length;
    byte unsigned frame [$];
    forever begin
      length = harness_host_frame(ROOM_BYTES - phy.symbol_data.size());
      if (length <= 0) break;
      frame.delete();
      for (int i = 0; i < length; i++) frame.push_back(8'(harness_host_byte(i)));
      void'(phy.send_frame(frame));
    end
    while (phy.received_length.size() > 0) begin
      length = phy.received_length.pop_front();
      void'(phy.received_end_ps.pop_front());
      for (int i = 0; i < length; i++) harness_board_byte(int'(phy.received_data.pop_front()));
      harness_board_frame($time);
    end
  endtask

  task automatic finish_run(input bit abandoned);
    int errors = phy.errors + link_errors + spi_errors + phy_management.errors + int'(abandoned);
    $display("HARNESS: %0d link frames, %0d Ethernet frames to the board, %0d from it, ADC SPI frames %0d",
             link_frames, phy.frames_sent, phy.frames_received, spi_frames);
    harness_close($time);
    if (errors != 0)
      $fatal(1, "HARNESS FAIL at %0t ps: %0d errors (PHY %0d, link %0d, ADC SPI %0d, MDIO %0d, abandoned %0b)", $time,
             errors, phy.errors, link_errors, spi_errors, phy_management.errors, abandoned);
    $display("HARNESS PASS at %0t ps", $time);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("control=%s", control_path)) $fatal(1, "HARNESS FAIL: no +control=<socket path>");
    if (!$value$plusargs("tap=%s", tap_name)) tap_name = "qrd0";
    void'($value$plusargs("frames=%s", frames_path));
    void'($value$plusargs("poll_ns=%d", poll_ns));
    if (harness_open(control_path, tap_name, frames_path) != 0)
      $fatal(1, "HARNESS FAIL: cannot open the control socket or the TAP device");
    forever begin
      int code;
      #(poll_ns * 1000);
      move_frames();
      code = harness_service($time);
      if (code != 0) finish_run(code == 2);
    end
  end

endmodule
