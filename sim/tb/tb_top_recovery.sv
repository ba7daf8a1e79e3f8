`timescale 1ps/1ps
// Top-level testbench of the recovery image over its RGMII pins

module tb_top_recovery;

  localparam logic [31:0] RECOVERY_IMAGE_ID = 32'h51524481;
  localparam logic [23:0] FLASH_JEDEC = 24'hEF4018;
  localparam logic [23:0] ID = 24'h000000, PATTERN_INTERVAL = 24'h000005, STREAM_CONTROL = 24'h000020,
                          DSP_UNITS = 24'h000030, TRACE_STATISTICS = 24'h000060, BANK_WEIGHT = 24'h110000;
  localparam logic [23:0] FLASH_COMMAND = 24'h000050, FLASH_STATUS = 24'h000053, FLASH_JEDEC_ID = 24'h000054,
                          FLASH_IMAGE_ID = 24'h000055;
  localparam int          FLASH_READ_ID = 6;
  localparam longint      LEVELS_FROM_PS = 1_000_000;

  // Pins
`include "tb_board_pins.svh"
  logic        adc_spi_miso = 1'b0;
  // Pulled up on the board side, so a pin the image drives low shows
  tri1  [31:0] sdram_dq;
  wire         flash_miso;
  tri1         config_programn;

  always #10000 clk_50m = ~clk_50m;

  qrd_recovery dut (.*);

  eth_host host (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // The configuration clock pin is not a port, so the flash takes it from the USRMCLK model
  spi_flash_model #(.NAME("flash"), .JEDEC_ID(FLASH_JEDEC)) flash (
    .sclk (dut.flash_clock.cclk),
    .csn  (flash_csn),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
  endtask

  // Safe levels of the absent units' pins, from shortly after configuration to the end
  int level_faults [string];

  task automatic check_level(input string pin, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      if (!level_faults.exists(pin)) fail($sformatf("%s is %0h, the recovery image holds it at %0h", pin, value,
                                                    expected));
      level_faults[pin] = 1;
    end
  endtask

  bit pll_seen = 1'b0;

  // the checker's own test: expects the ADC chip select low
  bit plant_level = 1'b0;

  initial plant_level = $test$plusargs("plant_level");

  always @(posedge clk_50m) begin
    if ($time >= LEVELS_FROM_PS) begin
      check_level("adc_resetn", 32'(adc_resetn), 0);
      check_level("adc_spi_sclk", 32'(adc_spi_sclk), 0);
      check_level("adc_spi_mosi", 32'(adc_spi_mosi), 0);
      check_level("adc_spi_csn", 32'(adc_spi_csn), plant_level ? 0 : 1);
      check_level("link_clk", 32'(link_clk), 0);
      check_level("link_data", 32'(link_data), 0);
      check_level("sdram_clk", 32'(sdram_clk), 0);
      check_level("sdram_cke", 32'(sdram_cke), 0);
      check_level("sdram_csn", 32'(sdram_csn), 1);
      check_level("sdram_rasn", 32'(sdram_rasn), 1);
      check_level("sdram_casn", 32'(sdram_casn), 1);
      check_level("sdram_wen", 32'(sdram_wen), 1);
      check_level("sdram_ba", 32'(sdram_ba), 0);
      check_level("sdram_addr", 32'(sdram_addr), 0);
      check_level("sdram_dqm", 32'(sdram_dqm), 32'hF);
      check_level("sdram_dq (pulled up)", sdram_dq, 32'hFFFFFFFF);
      check_level("led[2:1]", 32'(led[2:1]), 0);
      if (config_programn === 1'b0 && !level_faults.exists("config_programn")) begin
        fail("config_programn pulled low without a FLASH_RECONFIGURE request");
        level_faults["config_programn"] = 1;
      end
    end
    if (led[0] === 1'b1) pll_seen = 1'b1;
  end

  // Register access over Ethernet
  task automatic read_expect(input logic [23:0] addr, input logic [31:0] expected);
    bit          error;
    logic [31:0] value;
    host.access(1'b0, addr, 32'h0, error, value);
    if (error) fail($sformatf("read 0x%06h got an error", addr));
    else if (value !== expected) fail($sformatf("read 0x%06h = 0x%08h, expected 0x%08h", addr, value, expected));
  endtask

  // An access to a unit that the recovery image leaves out ends with an error and read data 0
  task automatic expect_absent(input bit write, input logic [23:0] addr);
    bit          error;
    logic [31:0] value;
    host.access(write, addr, 32'h0, error, value);
    if (!error) fail($sformatf("%s 0x%06h completed, the unit is not in the recovery image", write ? "write" : "read",
                               addr));
    else if (!write && value !== 32'h0) fail($sformatf("refused read 0x%06h returned 0x%08h", addr, value));
  endtask

  task automatic link_up();
    logic [63:0] ops [$];
    byte unsigned response [$];
    bit          found = 1'b0;
    ops.push_back({1'b0, 7'b0, FLASH_IMAGE_ID, 32'h0});
    for (int tries = 0; tries < 200 && !found; tries++) begin
      void'(host.send_request(8'h01, host.sequence_number, ops));
      host.take_response(8'h01, host.sequence_number, 20_000_000, response, found);
    end
    host.sequence_number++;
    if (!found) begin
      fail("no answer over Ethernet");
      finish_run();
    end
    $display("[%0t ps] TB: Ethernet up", $time);
  endtask

  task automatic read_flash_id();
    bit          error;
    logic [31:0] value;
    int          polls = 0;
    host.access(1'b1, FLASH_COMMAND, FLASH_READ_ID, error, value);
    if (error) fail("FLASH_COMMAND read ID refused");
    do begin
      host.access(1'b0, FLASH_STATUS, 32'h0, error, value);
      polls++;
    end while (!error && value[0] && polls < 100);
    if (error || value[0]) fail($sformatf("FLASH_STATUS 0x%08h after %0d polls", value, polls));
    read_expect(FLASH_JEDEC_ID, {8'h0, FLASH_JEDEC});
    $display("[%0t ps] TB: flash ID read after %0d status polls", $time, polls);
  endtask

  task automatic finish_run();
    host.final_checks(1'b0);
    errors += host.total_errors();
    if (!pll_seen) fail("led[0] never showed the PLL locked");
    $display("TB: %0d level faults, %0d errors", level_faults.num(), errors);
    if (errors == 0) $display("TB PASS: recovery image");
    else $display("TB FAIL: recovery image, %0d errors", errors);
    $finish;
  endtask

  initial begin
    link_up();
    read_expect(FLASH_IMAGE_ID, RECOVERY_IMAGE_ID);
    expect_absent(1'b0, ID);
    expect_absent(1'b1, PATTERN_INTERVAL);
    expect_absent(1'b0, DSP_UNITS);
    expect_absent(1'b0, TRACE_STATISTICS);
    expect_absent(1'b1, BANK_WEIGHT);
    read_flash_id();
    // the stream may be switched on, and sends nothing
    begin
      bit          error;
      logic [31:0] value;
      host.access(1'b1, STREAM_CONTROL, 32'h1, error, value);
      if (error) fail("STREAM_CONTROL write refused");
    end
    #(200_000_000);
    if (host.packets_received != 0) fail($sformatf("%0d feature packets from the recovery image", host.packets_received));
    finish_run();
  end

  initial begin
    #(5_000_000_000);
    fail("timeout");
    finish_run();
  end

endmodule
