`timescale 1ns / 1ps
// Four-state check of the board outputs after reset, through a traced case (Icarus)

module tb_x_check;

  // The PHY reset is cut so that the host can start inside the run. The SDRAM start-up keeps its
  // full length.
  localparam int PHY_RESET_CYCLES = 200;
  localparam real SAMPLE_NS = 0.5;
  localparam real DCO_NS = 4.0;

  // Pins
  logic        clk_50m      = 1'b0;
  logic        adc_dco      = 1'b0;
  logic        adc_fco      = 1'b0;
  logic [11:0] adc_data     = '0;
  logic        adc_trigger  = 1'b0;
  logic        adc_spi_miso = 1'b0;
  logic        seq_trigger  = 1'b0;
  wire         rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0]  rgmii_rxd;
  logic        phy_intn     = 1'b1;
  logic        flash_miso   = 1'b0;

  wire         adc_spi_sclk, adc_spi_csn, adc_spi_mosi, adc_resetn;
  wire         link_clk;
  wire  [4:0]  link_data;
  wire  [3:0]  led;
  wire         sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_addr;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc, phy_resetn, phy_mdio;
  wire         flash_csn, flash_mosi;
  wire         config_programn;

  // Board pulls: the data bus rests low between SDRAM reads, MDIO has its pull-up. A strong X from the
  // design still shows through either of them.
  assign (weak0, weak1) sdram_dq = '0;
  pullup mdio_pullup (phy_mdio);
  pullup programn_pullup (config_programn);

  qrd_top #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
    .clk_50m      (clk_50m),
    .adc_dco      (adc_dco),
    .adc_fco      (adc_fco),
    .adc_data     (adc_data),
    .adc_trigger  (adc_trigger),
    .adc_spi_sclk (adc_spi_sclk),
    .adc_spi_csn  (adc_spi_csn),
    .adc_spi_mosi (adc_spi_mosi),
    .adc_spi_miso (adc_spi_miso),
    .adc_resetn   (adc_resetn),
    .seq_trigger  (seq_trigger),
    .link_clk     (link_clk),
    .link_data    (link_data),
    .led          (led),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_csn    (sdram_csn),
    .sdram_rasn   (sdram_rasn),
    .sdram_casn   (sdram_casn),
    .sdram_wen    (sdram_wen),
    .sdram_ba     (sdram_ba),
    .sdram_addr   (sdram_addr),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_mdc      (phy_mdc),
    .phy_resetn   (phy_resetn),
    .phy_mdio     (phy_mdio),
    .phy_intn     (phy_intn),
    .flash_csn    (flash_csn),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .config_programn (config_programn)
  );

  // Icarus workaround for the capture's offset pick
  // Icarus 13.0 evaluates $countones of a part-select with a variable index from a scratch buffer
  // whose unused high bits may hold stale data, so offset_unique can read 0 on a lane with exactly
  // one candidate and the capture then never aligns. Verilator and Yosys evaluate the RTL as the
  // standard says, so the RTL stays as it is and the testbench forces the same flops, counted bit by
  // bit. +no_countones_workaround runs without it.
  logic [11:0] offset_unique_counted;

  function automatic logic one_candidate(input logic [7:0] candidates);
    int ones;
    ones = 0;
    for (int b = 0; b < 8; b++) if (candidates[b] === 1'b1) ones++;
    return ones == 1;
  endfunction

  always @(posedge dut.dsp_clk)
    for (int lane = 0; lane < 12; lane++)
      offset_unique_counted[lane] <= one_candidate(dut.capture.candidate_ok[lane]);

  bit countones_workaround;

  initial begin
    countones_workaround = !$test$plusargs("no_countones_workaround");
    if (countones_workaround) force dut.capture.offset_unique = offset_unique_counted;
  end

  always @(posedge dut.dsp_clk)
    if (!countones_workaround && dut.capture.state == dut.capture.S_OFFSET_PICK)
      $display("[%0.1f ns] offset pick: candidates %h, offset_unique %b, counted %b", $realtime,
               dut.capture.candidate_ok, dut.capture.offset_unique, offset_unique_counted);

  // Clocks
  initial begin
    #7.0;
    forever #10.0 clk_50m = !clk_50m;
  end

  // Host and PHY
  icarus_rgmii_host host (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // SDRAM part
  // Every FPGA output reaches the part 5 ns late and the part's data comes back 1 ns late. The part
  // drives the bus only while the FPGA does not.
  wire        part_clk, part_cke, part_csn, part_rasn, part_casn, part_wen;
  wire [1:0]  part_ba;
  wire [12:0] part_addr;
  wire [3:0]  part_dqm;
  wire [31:0] part_dq_in;
  wire [31:0] part_dq_out;
  wire        part_dq_drive;
  wire [31:0] part_dq_back;
  wire        part_drive_back;

  assign #5.0 {part_clk, part_cke, part_csn, part_rasn, part_casn, part_wen, part_ba, part_addr, part_dqm} =
              {sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_addr,
               sdram_dqm};
  assign #5.0 part_dq_in = dut.sdram_dq_out;
  assign #1.0 part_dq_back = part_dq_out;
  assign #1.0 part_drive_back = part_dq_drive;
  assign sdram_dq = (part_drive_back && dut.sdram_dq_enable === 1'b0) ? part_dq_back : 'z;

  icarus_sdram part (
    .clk      (part_clk),
    .cke      (part_cke),
    .csn      (part_csn),
    .rasn     (part_rasn),
    .casn     (part_casn),
    .wen      (part_wen),
    .ba       (part_ba),
    .addr     (part_addr),
    .dqm      (part_dqm),
    .dq_in    (part_dq_in),
    .dq_out   (part_dq_out),
    .dq_drive (part_dq_drive)
  );

  // ADC configuration port
  // SPI mode 0, 24-bit write frames. Register 0x05 picks the channels that the user word registers
  // (0x19 + 2n low byte, 0x1A + 2n high nibble) go to, and 0x08 in register 0x0D sends user words
  // 0 to 3 in turn, 540 ns after CSB rises.
  localparam real PATTERN_SWITCH_NS = 540.0;

  logic [7:0]  channel_select = 8'h03;
  logic [7:0]  user_register [2][8];
  logic [23:0] spi_shift;
  int          spi_bits = 0;
  int          spi_frames = 0;
  bit          pattern_mode = 1'b0;
  int          adc_resets = 0;

  initial
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < 8; r++) user_register[c][r] = 8'h00;

  always @(negedge adc_resetn) begin
    channel_select = 8'h03;
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < 8; r++) user_register[c][r] = 8'h00;
    pattern_mode = 1'b0;
    adc_resets++;
  end

  always @(negedge adc_spi_csn) spi_bits = 0;

  always @(posedge adc_spi_sclk)
    if (adc_spi_csn === 1'b0) begin
      spi_shift = {spi_shift[22:0], adc_spi_mosi};
      spi_bits++;
    end

  always @(posedge adc_spi_csn)
    if (spi_bits == 24 && spi_shift[23] == 1'b0) begin
      spi_frames++;
      if (spi_shift[22:8] == 15'h0005) channel_select = spi_shift[7:0];
      if (spi_shift[22:8] >= 15'h0019 && spi_shift[22:8] <= 15'h0020)
        for (int c = 0; c < 2; c++)
          if (channel_select[c]) user_register[c][spi_shift[22:8] - 15'h0019] = spi_shift[7:0];
      if (spi_shift[22:8] == 15'h000d) switch_pattern(spi_shift[7:0] == 8'h08, adc_resets);
    end

  task automatic switch_pattern(input bit mode, input int resets_then);
    fork
      begin
        #(PATTERN_SWITCH_NS);
        if (adc_resets == resets_then) pattern_mode = mode;
      end
    join_none
  endtask

  // ADC samples
  // Each sample is one DCO period: slot 0 then slot 1, with the DCO edges in the middle of the bits.
  // Case words carry I in [23:12], Q in [11:0] and the trigger of slots 0 and 1 in [27:26].
  localparam int MAX_SAMPLES = 16384;

  logic [27:0] case_word [MAX_SAMPLES];
  int          case_samples = 0;
  longint      adc_count = 0;
  longint      stream_start = -1;
  longint      stream_index = -1;
  bit          stream_request = 1'b0;

  function automatic logic [11:0] user_word(input int channel, input longint count);
    int n;
    n = int'(count % 4);
    return {user_register[channel][2 * n + 1][3:0], user_register[channel][2 * n]};
  endfunction

  function automatic logic [27:0] adc_word(input longint count);
    logic [27:0] word;
    word = '0;
    if (stream_start >= 0 && count - stream_start < case_samples) word = case_word[count - stream_start];
    if (pattern_mode) word[23:0] = {user_word(0, count), user_word(1, count)};
    return word;
  endfunction

  `include "adc_lanes.svh"

  task automatic drive_slot(input logic [27:0] word, input int slot);
    {adc_fco, adc_data} = adc_lane_bits(word[23:0], slot);
    adc_trigger = (slot == 0) ? word[27] : word[26];
    seq_trigger = adc_trigger;
  endtask

  initial begin
    logic [27:0] word;
    real         sample_start;
    sample_start = 20.0;
    forever begin
      if (stream_request && stream_start < 0 && adc_count % 2 == 0) stream_start = adc_count;
      if (stream_start >= 0) stream_index = adc_count - stream_start;
      word = adc_word(adc_count);
      #(sample_start - $realtime);
      drive_slot(word, 0);
      #(sample_start + DCO_NS / 4.0 - $realtime);
      adc_dco = 1'b1;
      #(sample_start + DCO_NS / 2.0 - $realtime);
      drive_slot(word, 1);
      #(sample_start + 3.0 * DCO_NS / 4.0 - $realtime);
      adc_dco = 1'b0;
      sample_start += DCO_NS;
      adc_count++;
    end
  end

  // Domain releases
  // Each flag rises once its reset has been low on a sample and stays up, so a later reset does not
  // hide an unknown.
  bit board_free, ctl_free, sys_free, monitor_free, tx_free, sdram_free;
  realtime board_time, ctl_time, sys_time, monitor_time, tx_time, sdram_time;

  always #(SAMPLE_NS) begin
    if (!board_free && dut.rst_board === 1'b0)     begin board_free = 1'b1;   board_time = $realtime;   end
    if (!ctl_free && dut.rst_ctl === 1'b0)         begin ctl_free = 1'b1;     ctl_time = $realtime;     end
    if (!sys_free && dut.rst_sys === 1'b0)         begin sys_free = 1'b1;     sys_time = $realtime;     end
    if (!monitor_free && dut.rst_monitor === 1'b0) begin monitor_free = 1'b1; monitor_time = $realtime; end
    if (!tx_free && dut.rst_tx === 1'b0)           begin tx_free = 1'b1;      tx_time = $realtime;      end
    if (!sdram_free && dut.rst_sdram === 1'b0)     begin sdram_free = 1'b1;   sdram_time = $realtime;   end
  end

  // Output checks
  // Each sample first tests a whole group, and only a group holding an unknown is looked at signal by
  // signal. A signal's first unknown is reported at once and its count at the end.
  localparam int SIGNALS = 29;

  string   signal_name [SIGNALS];
  int      bad_samples [SIGNALS];
  realtime first_bad   [SIGNALS];
  longint  samples = 0;
  int      failures = 0;

  initial
    for (int id = 0; id < SIGNALS; id++) begin
      bad_samples[id] = 0;
      first_bad[id]   = -1;
    end

  // Z is refused too unless allow_z is set, because every other output must be driven to a level.
  task automatic check(input int id, input string name, input logic [31:0] value, input int width,
                       input bit allow_z);
    bit    bad;
    string bits;
    bad  = 1'b0;
    bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      if (value[i] === 1'bx || (!allow_z && value[i] === 1'bz)) bad = 1'b1;
      bits = {bits, $sformatf("%b", value[i])};
    end
    signal_name[id] = name;
    if (!bad) return;
    if (bad_samples[id] == 0) begin
      first_bad[id] = $realtime;
      $display("[%0.3f ns] FAIL: %s = %s after its domain's reset was released", $realtime, name, bits);
    end
    bad_samples[id]++;
  endtask

  wire [2:0]  board_outputs = {adc_resetn, phy_resetn, led[0]};
  wire [8:0]  ctl_outputs   = {adc_spi_sclk, adc_spi_csn, adc_spi_mosi, led[3], phy_mdc, phy_mdio,
                               flash_csn, flash_mosi, config_programn};
  wire [6:0]  sys_outputs   = {link_clk, link_data, led[2]};
  wire [5:0]  tx_outputs    = {rgmii_txc, rgmii_tx_ctl, rgmii_txd};
  // The data bus is checked as the FPGA drives it, because the part drives it too during reads
  wire [31:0] fpga_dq       = dut.sdram_dq_enable ? dut.sdram_dq_out : 32'hzzzzzzzz;
  wire [62:0] sdram_outputs = {sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen,
                               sdram_ba, sdram_addr, sdram_dqm, fpga_dq};

  // Sampled off the clock edges so that no output is caught inside its own update
  always #(SAMPLE_NS) begin
    #0.1;
    if (board_free) begin
      samples++;
      if ($isunknown(board_outputs)) begin
        check(0, "adc_resetn", {31'b0, adc_resetn}, 1, 1'b0);
        check(1, "phy_resetn", {31'b0, phy_resetn}, 1, 1'b0);
        check(2, "led[0]",     {31'b0, led[0]},     1, 1'b0);
      end
    end
    if (ctl_free) begin
      samples++;
      if ($isunknown(ctl_outputs)) begin
        check(3,  "adc_spi_sclk", {31'b0, adc_spi_sclk}, 1, 1'b0);
        check(4,  "adc_spi_csn",  {31'b0, adc_spi_csn},  1, 1'b0);
        check(5,  "adc_spi_mosi", {31'b0, adc_spi_mosi}, 1, 1'b0);
        check(6,  "led[3]",       {31'b0, led[3]},       1, 1'b0);
        check(7,  "phy_mdc",      {31'b0, phy_mdc},      1, 1'b0);
        check(8,  "phy_mdio",     {31'b0, phy_mdio},     1, 1'b1);
        check(9,  "flash_csn",    {31'b0, flash_csn},    1, 1'b0);
        check(10, "flash_mosi",   {31'b0, flash_mosi},   1, 1'b0);
        check(28, "config_programn", {31'b0, config_programn}, 1, 1'b0);
      end
    end
    if (sys_free) begin
      samples++;
      if ($isunknown(sys_outputs)) begin
        check(11, "link_clk",  {31'b0, link_clk},  1, 1'b0);
        check(12, "link_data", {27'b0, link_data}, 5, 1'b0);
        check(13, "led[2]",    {31'b0, led[2]},    1, 1'b0);
      end
    end
    if (monitor_free) begin
      samples++;
      if ($isunknown(led[1])) check(14, "led[1]", {31'b0, led[1]}, 1, 1'b0);
    end
    if (tx_free) begin
      samples++;
      if ($isunknown(tx_outputs)) begin
        check(15, "rgmii_txc",    {31'b0, rgmii_txc},    1, 1'b0);
        check(16, "rgmii_tx_ctl", {31'b0, rgmii_tx_ctl}, 1, 1'b0);
        check(17, "rgmii_txd",    {28'b0, rgmii_txd},    4, 1'b0);
      end
    end
    if (sdram_free) begin
      samples++;
      if ($isunknown(sdram_outputs)) begin
        check(18, "sdram_clk",  {31'b0, sdram_clk},  1,  1'b0);
        check(19, "sdram_cke",  {31'b0, sdram_cke},  1,  1'b0);
        check(20, "sdram_csn",  {31'b0, sdram_csn},  1,  1'b0);
        check(21, "sdram_rasn", {31'b0, sdram_rasn}, 1,  1'b0);
        check(22, "sdram_casn", {31'b0, sdram_casn}, 1,  1'b0);
        check(23, "sdram_wen",  {31'b0, sdram_wen},  1,  1'b0);
        check(24, "sdram_ba",   {30'b0, sdram_ba},   2,  1'b0);
        check(25, "sdram_addr", {19'b0, sdram_addr}, 13, 1'b0);
        check(26, "sdram_dqm",  {28'b0, sdram_dqm},  4,  1'b0);
        check(27, "sdram_dq",   fpga_dq,             32, 1'b1);
      end
    end
  end

  // Run evidence
  // Every clock must run and every step of the case must happen, or the checks above have not been
  // exercised where they matter.
  int ctl_edges, sys_edges, dsp_edges, sdram_edges, rx_edges;
  realtime lock_time = -1, phy_time = -1, sdram_idle_time = -1, link_clk_time = -1, aligned_time = -1;
  realtime trace_write_time = -1, sdram_read_time = -1, host_read_time = -1;
  int      training_attempts = 0;
  bit      training_left_start = 1'b0;

  always @(posedge dut.ctl_clk)        ctl_edges++;
  always @(posedge dut.sys_clk)        sys_edges++;
  always @(posedge dut.dsp_clk)        dsp_edges++;
  always @(posedge dut.sdram_core_clk) sdram_edges++;
  always @(posedge dut.rx_clk)         rx_edges++;

  // RXC must keep its 100 ppm offset, which a delay rounded to the time precision would lose
  realtime rxc_first = -1, rxc_last = -1;
  int      rxc_edges = 0;
  real     rxc_ppm = 0.0;

  always @(posedge rgmii_rxc) begin
    if (rxc_first < 0) rxc_first = $realtime;
    rxc_last = $realtime;
    rxc_edges++;
  end

  always @(posedge dut.pll_locked) if (lock_time < 0) lock_time = $realtime;
  always @(posedge phy_resetn)     if (phy_time < 0) phy_time = $realtime;
  always @(posedge link_clk)       if (link_clk_time < 0) link_clk_time = $realtime;

  // A training attempt starts when the capture leaves S_START
  always @(dut.capture.state)
    if (dut.rst_dsp === 1'b0) begin
      if (dut.capture.state == dut.capture.S_START) training_left_start = 1'b0;
      else if (!training_left_start) begin
        training_left_start = 1'b1;
        training_attempts++;
      end
      if (aligned_time < 0 && dut.capture.state == dut.capture.S_RUN) aligned_time = $realtime;
    end

  always @(posedge dut.sdram_core_clk)
    if (sdram_idle_time < 0 && dut.trace.controller.state == dut.trace.controller.STATE_IDLE)
      sdram_idle_time = $realtime;

  // Commands at the FPGA pins, on the rising edge of sdram_clk as the part sees them
  always @(posedge sdram_clk)
    if (sdram_cke === 1'b1 && sdram_csn === 1'b0) begin
      if ({sdram_rasn, sdram_casn, sdram_wen} == 3'b100 && trace_write_time < 0) trace_write_time = $realtime;
      if ({sdram_rasn, sdram_casn, sdram_wen} == 3'b101 && sdram_read_time < 0) sdram_read_time = $realtime;
    end

  // Link frames, found by their start bit on lane 0 just after a link_clk rise, against triggers
  int triggers_sent = 0;
  int link_frames = 0;
  int frame_cycles_left = 0;

  always @(posedge seq_trigger) triggers_sent++;

  always @(posedge link_clk) begin
    #1.0;
    if (frame_cycles_left > 0) begin
      frame_cycles_left--;
    end else if (link_data[0] === 1'b1) begin
      link_frames++;
      frame_cycles_left = 3;
    end
  end

  task automatic need(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  // Case
  // adc.hex gives the samples and ops.txt the register operations, by stream sample. Writes are sent
  // at their sample, consecutive writes in one request, and reads are left to the Verilator cases,
  // because a request over Ethernet lands some hundred samples after it is sent.
  localparam int MAX_OPS = 256;

  string       case_dir;
  longint      op_sample [MAX_OPS];
  logic [15:0] op_kind   [MAX_OPS];
  logic [23:0] op_addr   [MAX_OPS];
  logic [31:0] op_data   [MAX_OPS];
  int          ops = 0;
  longint      end_sample = -1;

  task automatic load_case();
    int           file;
    int           fields;
    string        line;
    longint       sample;
    logic [8*8-1:0] kind;
    logic [8*8-1:0] name;
    logic [31:0]  addr, data;

    file = $fopen({case_dir, "/adc.hex"}, "r");
    if (file == 0) $fatal(1, "X-CHECK FAIL: cannot open %s/adc.hex", case_dir);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line[0] == "/") continue;
      if (case_samples == MAX_SAMPLES) $fatal(1, "X-CHECK FAIL: more than %0d samples", MAX_SAMPLES);
      void'($sscanf(line, "%h", case_word[case_samples]));
      case_samples++;
    end
    $fclose(file);

    file = $fopen({case_dir, "/ops.txt"}, "r");
    if (file == 0) $fatal(1, "X-CHECK FAIL: cannot open %s/ops.txt", case_dir);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 3 || line[0] == "#") continue;
      kind = 0;
      fields = $sscanf(line, "%d %s", sample, kind);
      if (fields < 2) continue;
      if (kind == "EV") begin
        void'($sscanf(line, "%d %s %s", sample, kind, name));
        if (name == "end") end_sample = sample;
        else $fatal(1, "X-CHECK FAIL: event %0s is not supported in this run", name);
        continue;
      end
      if (kind != "W" && kind != "WE" && kind != "R") $fatal(1, "X-CHECK FAIL: op %0s is not supported", kind);
      void'($sscanf(line, "%d %s %h %h", sample, kind, addr, data));
      if (ops == MAX_OPS) $fatal(1, "X-CHECK FAIL: more than %0d ops", MAX_OPS);
      op_sample[ops] = sample;
      op_kind[ops]   = kind[15:0];
      op_addr[ops]   = addr[23:0];
      op_data[ops]   = data;
      ops++;
    end
    $fclose(file);
    if (case_samples == 0 || ops == 0 || end_sample < 0) $fatal(1, "X-CHECK FAIL: case %0s is empty", case_dir);
    $display("case %0s: %0d samples, %0d ops, ends at sample %0d", case_dir, case_samples, ops, end_sample);
  endtask

  // Consecutive writes from op `first` that start at one sample or run on without a gap, as one request
  task automatic send_writes(input int first, output int last);
    bit done;
    last = first;
    while (last + 1 < ops && op_kind[last + 1] == "W" && last + 1 - first < 128 &&
           (op_sample[last + 1] == op_sample[first] || op_sample[last + 1] <= stream_index + 400))
      last++;
    for (int i = first; i <= last; i++) begin
      host.op_write[i - first] = 1'b1;
      host.op_addr[i - first]  = op_addr[i];
      host.op_data[i - first]  = op_data[i];
    end
    host.register_ops(last - first + 1, 1'b0, done);
    if (!done) begin
      failures++;
      return;
    end
    for (int i = first; i <= last; i++)
      if (host.op_status[i - first] != 8'h00) begin
        failures++;
        $display("FAIL: write of %08h to %06h gave status %0d", op_data[i], op_addr[i], host.op_status[i - first]);
      end
  endtask

  task automatic read_register(input logic [23:0] addr, output logic [31:0] value);
    logic [7:0] status;
    host.access(1'b0, addr, 32'h0, status, value);
    if (status != 8'h00) begin
      failures++;
      $display("FAIL: read of %06h gave status %0d", addr, status);
      value = 'x;
    end
  endtask

  // Figures, checks and the verdict
  real         run_ns;
  bit          finished = 1'b0;
  logic [31:0] write_pointer = 'x;
  logic [31:0] done_pointer = 'x;
  int          trace_words_read = 0;
  int          trace_words_unknown = 0;
  int          trace_words_nonzero = 0;
  int          skipped_reads = 0;

  task automatic finish_run(input string why);
    if (finished) return;
    finished = 1'b1;
    $display("run ends at %0.1f ns: %0s", $realtime, why);
    $display("PLL lock               %10.1f ns", lock_time);
    $display("board reset ends       %10.1f ns", board_time);
    $display("ctl reset ends         %10.1f ns", ctl_time);
    $display("sys reset ends         %10.1f ns", sys_time);
    $display("monitor reset ends     %10.1f ns", monitor_time);
    $display("tx reset ends          %10.1f ns", tx_time);
    $display("sdram reset ends       %10.1f ns", sdram_time);
    $display("PHY reset ends         %10.1f ns", phy_time);
    $display("first link clock       %10.1f ns", link_clk_time);
    $display("ADC aligned            %10.1f ns (attempt %0d, %0d SPI frames)", aligned_time, training_attempts,
             spi_frames);
    $display("SDRAM idle             %10.1f ns", sdram_idle_time);
    $display("first trace write      %10.1f ns (WRITE at the pins)", trace_write_time);
    $display("first SDRAM read       %10.1f ns (READ at the pins)", sdram_read_time);
    $display("first host read        %10.1f ns (response at the host)", host_read_time);
    $display("first feature packet   %10.1f ns (at the host)", host.first_packet_ns);
    $display("SDRAM part: %0d activates, %0d words written, %0d read, %0d refreshes, %0d rows above 511",
             part.activates, part.words_written, part.words_read, part.refreshes, part.high_rows);
    $display("trace pointers: write %0d, done %0d; %0d words read, %0d unknown, %0d not zero", write_pointer,
             done_pointer, trace_words_read, trace_words_unknown, trace_words_nonzero);
    $display("link: %0d frames for %0d triggers", link_frames, triggers_sent);
    $display("host: %0d frames received, %0d feature packets, %0d errors; %0d case reads left out",
             host.frames_received, host.stream_packets, host.errors, skipped_reads);
    $display("clock edges: ctl %0d, sys %0d, dsp %0d, sdram %0d, rx %0d", ctl_edges, sys_edges, dsp_edges,
             sdram_edges, rx_edges);
    if (rxc_edges > 1) rxc_ppm = (8.0 * (rxc_edges - 1) / (rxc_last - rxc_first) - 1.0) * 1.0e6;
    $display("RXC offset %0.1f ppm over %0d rising edges", rxc_ppm, rxc_edges);
    $display("group samples taken: %0d", samples);
    for (int id = 0; id < SIGNALS; id++)
      if (bad_samples[id] != 0) begin
        failures++;
        $display("FAIL: %s unknown in %0d samples, first at %0.1f ns", signal_name[id], bad_samples[id],
                 first_bad[id]);
      end

    need(board_free && ctl_free && sys_free && monitor_free && tx_free && sdram_free,
         "a domain reset was never released, so its outputs were not checked");
    need(ctl_edges > 100 && sys_edges > 100 && dsp_edges > 100 && sdram_edges > 100 && rx_edges > 100,
         "a clock did not run");
    need(phy_time >= 0, "phy_resetn never rose");
    need(rxc_ppm > -150.0 && rxc_ppm < -50.0, "RXC is not 100 ppm slow");
    need(aligned_time >= 0, "the ADC capture never aligned");
    need(sdram_idle_time >= 0 && sdram_idle_time - sdram_time >= 100000.0,
         "the SDRAM did not finish a start-up of at least 100 us");
    need(trace_write_time > sdram_idle_time && part.words_written >= 512,
         "no whole trace was written to the SDRAM after its start-up");
    need(write_pointer === 32'd3, "the trace request did not assign three slots");
    need(host_read_time > trace_write_time && trace_words_read == 512,
         "the host did not read back a whole trace after the first trace write");
    need(trace_words_unknown == 0 && trace_words_nonzero > 0, "the trace read back is unknown or all zero");
    need(host.stream_packets > 0, "no feature packet reached the host");
    need(triggers_sent > 0 && link_frames == triggers_sent, "the link did not answer every trigger once");
    need(host.errors == 0, "the host saw a bad frame or a missing response");

    if (failures != 0) $fatal(1, "X-CHECK FAIL: %0d unknown outputs or missing steps", failures);
    $display("X-CHECK PASS");
    $finish;
  endtask

  // Main sequence
  initial begin
    logic [31:0] value;
    logic [7:0]  status;
    bit          done;
    int          polls;
    int          first;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "X-CHECK FAIL: no +case=<folder>");
    run_ns = 600000.0;
    void'($value$plusargs("run_ns=%f", run_ns));
    load_case();
    fork
      begin
        #(run_ns);
        finish_run("time limit");
      end
    join_none

    // Host up: the first request repeats until the image answers
    host.op_write[0] = 1'b0;
    host.op_addr[0]  = 24'h000000;
    host.op_data[0]  = 32'h0;
    host.register_ops(1, 1'b1, done);
    if (!done || host.op_result[0] != 32'h51524401) finish_run("ID not read over Ethernet");
    $display("[%0.1f ns] ID %08h", $realtime, host.op_result[0]);

    // Alignment
    polls = 0;
    value = 0;
    while (!(value[0] === 1'b1 && value[7] === 1'b1) && polls < 400) begin
      read_register(24'h000001, value);
      polls++;
    end
    $display("[%0.1f ns] STATUS %08h after %0d polls", $realtime, value, polls);

    // Set-up writes at sample 0, then the feature stream on
    first = 0;
    while (first < ops && op_sample[first] == 0) begin
      if (op_kind[first] == "W") send_writes(first, first);
      first++;
    end
    host.access(1'b1, 24'h000020, 32'h1, status, value);
    if (status != 8'h00) need(1'b0, "STREAM_CONTROL write refused");
    $display("[%0.1f ns] set-up done, %0d ops", $realtime, first);

    // Case stream
    stream_request = 1'b1;
    wait (stream_start >= 0);
    $display("[%0.1f ns] stream starts at ADC sample %0d", $realtime, stream_start);
    for (int i = first; i < ops; i++) begin
      wait (stream_index >= op_sample[i]);
      if (op_kind[i] == "W") begin
        send_writes(i, i);
      end else if (op_kind[i] == "WE") begin
        host.access(1'b1, op_addr[i], op_data[i], status, value);
        if (status != 8'h01) need(1'b0, $sformatf("write of %08h to %06h was not refused", op_data[i], op_addr[i]));
      end else begin
        skipped_reads++;
      end
    end
    wait (stream_index >= end_sample);
    $display("[%0.1f ns] stream ends at sample %0d", $realtime, stream_index);

    // Trace slots and the first host read
    read_register(24'h000026, write_pointer);
    polls = 0;
    done_pointer = 0;
    while (done_pointer[15:0] < write_pointer[15:0] && polls < 200) begin
      read_register(24'h000027, done_pointer);
      polls++;
    end
    for (int half = 0; half < 2; half++) begin
      host.bulk_read(8'h02, 24'(half), status);
      if (status != 8'h00) begin
        need(1'b0, $sformatf("trace read of slot 0 half %0d gave status %0d", half, status));
        continue;
      end
      if (host_read_time < 0) host_read_time = $realtime;
      for (int w = 0; w < 256; w++) begin
        trace_words_read++;
        if ($isunknown(host.bulk_word[w])) trace_words_unknown++;
        else if (host.bulk_word[w] != 0) trace_words_nonzero++;
      end
    end

    // A packet of fewer than 33 records closes 100 us after its first record
    wait (host.stream_packets > 0);

    // Outputs keep being sampled for a while after the last frame
    #(5000.0);
    finish_run("case done");
  end

endmodule
