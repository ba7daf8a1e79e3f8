`timescale 1ns/1ps
// Unit testbench of flash_controller against the SPI NOR model, from the interface specification's
// flash registers, commands and reset cases

module tb_flash_controller;

  localparam int POLL_LIMIT = 4096;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        bus_valid = 1'b0;
  logic        bus_write = 1'b0;
  logic [23:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ready;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        spi_clk;
  logic        spi_csn;
  logic        spi_mosi;
  wire         spi_miso;
  logic        reconfigure_n;

  localparam int RECONFIGURE_DELAY = 100;

  flash_controller #(.POLL_LIMIT(POLL_LIMIT), .RECONFIGURE_DELAY(RECONFIGURE_DELAY)) dut (.*);

  // The recovery image's build, on its own idle bus, for its image ID
  logic        recovery_valid = 1'b0;
  logic        recovery_ready, recovery_error;
  logic [31:0] recovery_rdata;
  logic        recovery_clk, recovery_csn, recovery_mosi, recovery_reconfigure_n;

  flash_controller #(.IMAGE_ID(32'h51524481), .POLL_LIMIT(POLL_LIMIT)) recovery_dut (
    .clk, .rst, .bus_valid(recovery_valid), .bus_write(1'b0), .bus_addr(24'h55), .bus_wdata(32'h0),
    .bus_ready(recovery_ready), .bus_error(recovery_error), .bus_rdata(recovery_rdata),
    .spi_clk(recovery_clk), .spi_csn(recovery_csn), .spi_mosi(recovery_mosi), .spi_miso(1'b1),
    .reconfigure_n(recovery_reconfigure_n)
  );

  // Everything from the golden image's first byte up, the jump sector included, is protected
  localparam longint GOLDEN_BASE = 64'h400000;
  localparam longint JUMP_PAGE = 64'hffff00;

  spi_flash_model #(.TIME_SCALE(100), .PROTECTED_FROM(GOLDEN_BASE)) flash (
    .sclk(spi_clk), .csn(spi_csn), .mosi(spi_mosi), .miso(spi_miso)
  );

  always #10 clk = ~clk;

  localparam logic [23:0] COMMAND = 24'h50, ADDRESS = 24'h51, COUNT = 24'h52, STATUS = 24'h53, JEDEC = 24'h54,
                          IMAGE_ID = 24'h55, GOLDEN = 24'h56, RECONFIGURE = 24'h57,
                          BUFFER = 24'h100;

  int errors = 0;
  int frames = 0;

  always @(negedge spi_csn) frames++;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
  endtask

  // Register bus master
`define UNIT_BUS_CLOCK clk
`define UNIT_BUS_TIMEOUT 2000
`include "bus_master.svh"

  // Commands: start, then poll FLASH_STATUS until busy clears

  task automatic wait_idle(output logic [31:0] status, output longint polls);
    polls = 0;
    do begin
      read_value(STATUS, status);
      polls++;
    end while (status[0] && polls < 2_000_000);
    if (status[0]) fail("FLASH_STATUS busy never cleared");
  endtask

  task automatic run(input int code, input logic [23:0] address, input int count, output logic [31:0] status);
    longint polls;
    write_ok(ADDRESS, address);
    write_ok(COUNT, count);
    write_ok(COMMAND, code);
    wait_idle(status, polls);
  endtask

  task automatic run_ok(input int code, input logic [23:0] address, input int count = 256);
    logic [31:0] status;
    run(code, address, count, status);
    if (status[5:1] != 0) fail($sformatf("command %0d at 0x%06h ended with status 0x%08h", code, address, status));
  endtask

  // Refused command: error on the write, the reason in FLASH_STATUS, no frame on the pins
  task automatic refuse(input int code, input logic [23:0] address, input int count, input int reason_bit);
    int frames_before;
    logic [31:0] status;
    write_ok(ADDRESS, address);
    write_ok(COUNT, count);
    frames_before = frames;
    write_refused(COMMAND, code);
    repeat (20) @(posedge clk);
    if (frames != frames_before) fail($sformatf("refused command %0d at 0x%06h sent %0d frames", code, address,
                                                frames - frames_before));
    read_value(STATUS, status);
    if (status[0] || !status[1] || !status[reason_bit] || (status[5:2] & ~(4'b1 << (reason_bit - 2))) != 0)
      fail($sformatf("refused command %0d at 0x%06h: status 0x%08h, expected error and bit %0d", code, address,
                     status, reason_bit));
    read_expect(COMMAND, code, 32'hf);
  endtask

  // Page buffer: byte i is in word i/4, byte 4k at [31:24]
  // never 0xff, so a programmed byte differs from an erased one
  function automatic logic [7:0] pattern(input int seed, input int i);
    return 8'((seed * 37 + i * 13 + (i >> 3)) % 255);
  endfunction

  task automatic fill_buffer(input int seed);
    for (int k = 0; k < 64; k++)
      write_ok(BUFFER + k, {pattern(seed, 4*k), pattern(seed, 4*k + 1), pattern(seed, 4*k + 2), pattern(seed, 4*k + 3)});
  endtask

  task automatic buffer_byte(input int i, output logic [7:0] value);
    logic [31:0] word;
    read_value(BUFFER + i / 4, word);
    value = word[31 - 8 * (i % 4) -: 8];
  endtask

  task automatic check_flash(input int unsigned address, input int count, input int seed, input string what);
    int bad = 0;
    for (int i = 0; i < count; i++)
      if (flash.peek(address + i) !== pattern(seed, i)) begin
        if (bad < 4) fail($sformatf("%s: flash 0x%06h = 0x%02h, expected 0x%02h", what, address + i,
                                    flash.peek(address + i), pattern(seed, i)));
        bad++;
      end
  endtask

  task automatic check_erased(input int unsigned address, input int count, input string what);
    int bad = 0;
    for (int i = 0; i < count; i++)
      if (flash.peek(address + i) !== 8'hff) begin
        if (bad < 4) fail($sformatf("%s: flash 0x%06h = 0x%02h, expected erased", what, address + i, flash.peek(address + i)));
        bad++;
      end
  endtask

  task automatic reset_pulse(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic cut_program(input logic [23:0] address, input int bytes, input int extra_bits, input int expected);
    int programs_before = flash.programs;
    int programmed = 0;
    fill_buffer(3);
    write_ok(ADDRESS, address);
    write_ok(COUNT, 256);
    write_ok(COMMAND, 5);
    repeat (3) @(negedge spi_csn);
    repeat (32 + 8 * bytes + extra_bits) @(posedge spi_clk);
    reset_pulse(2);
    run_ok(7, 0, 256);
    while (programmed < 256 && flash.peek(address + programmed) !== 8'hff) programmed++;
    if (programmed != expected)
      fail($sformatf("program cut after %0d bytes and %0d bits programmed %0d bytes, expected %0d", bytes, extra_bits,
                     programmed, expected));
    check_flash(address, programmed, 3, "cut program");
    check_erased(address + programmed, 256 - programmed, "after a cut program");
    if ((flash.programs != programs_before) != (expected != 0)) fail("the flash took a cut program it should drop");
  endtask

  initial begin
    logic [31:0] status, value;
    logic [7:0]  byte_value;
    longint      polls;
    realtime     started;
    int          frames_before;
    int          erases_before;
    bit          error;

    // golden and jump bytes that must survive, primary bytes that the erases must clear
    for (int i = 0; i < 64; i++) flash.poke(32'h400000 + i, 8'(i));
    for (int i = 0; i < 64; i++) flash.poke(32'(JUMP_PAGE) + i, 8'(i + 64));
    for (int i = 0; i < 64; i++) flash.poke(32'h000000 + 64 * i, 8'h00);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Reset values and the map
    read_expect(COMMAND, 0);
    read_expect(ADDRESS, 0);
    read_expect(COUNT, 256);
    read_expect(STATUS, 0);
    read_expect(JEDEC, 0);
    read_expect(IMAGE_ID, 32'h51524401);
    read_expect(GOLDEN, 32'h400000);
    read_expect(RECONFIGURE, 0);
    @(negedge clk);
    recovery_valid = 1'b1;
    do @(posedge clk); while (!recovery_ready);
    if (recovery_error || recovery_rdata !== 32'h51524481)
      fail($sformatf("FLASH_IMAGE_ID of the recovery build: error %0b, 0x%08h", recovery_error, recovery_rdata));
    @(negedge clk);
    recovery_valid = 1'b0;
    for (logic [23:0] a = 24'h53; a <= 24'h56; a++) write_refused(a, 0);
    write_refused(RECONFIGURE, 0);
    write_refused(RECONFIGURE, 32'h50524F46);
    read_expect(RECONFIGURE, 0);
    for (logic [23:0] a = 24'h58; a <= 24'h5f; a++) begin read_refused(a); write_refused(a, 0); end
    if (reconfigure_n !== 1'b1) fail("reconfigure_n low without a request");
    if (frames != 0) fail("frames on the flash pins before any command");

    // JEDEC ID
    run_ok(6, 0, 256);
    read_expect(JEDEC, 32'hef4018);

    // Erase 4 KB: busy for the flash's erase time
    started = $realtime;
    run_ok(3, 24'h000123, 256);
    if ($realtime - started < flash.sector_erase_ps / 1000.0)
      fail($sformatf("erase ended after %0.0f ns, the flash needs %0d ns", $realtime - started, flash.sector_erase_ps / 1000));
    if (flash.erases != 1) fail($sformatf("%0d erases in the flash, expected 1", flash.erases));
    check_erased(32'h000000, 4096, "4 KB erase");
    read_expect(STATUS, 0, 32'h0000ff00);

    // Program a page, verify it, read it back into the buffer
    fill_buffer(1);
    run_ok(5, 24'h000000, 256);
    check_flash(32'h000000, 256, 1, "page program");
    run_ok(2, 24'h000000, 256);
    read_expect(STATUS, 0, 32'h01ff003e);
    for (int k = 0; k < 64; k++) write_ok(BUFFER + k, 0);
    run_ok(1, 24'h000000, 256);
    for (int k = 0; k < 64; k++)
      read_expect(BUFFER + k, {pattern(1, 4*k), pattern(1, 4*k + 1), pattern(1, 4*k + 2), pattern(1, 4*k + 3)});

    // Verify finds changed bytes and counts them
    write_ok(BUFFER + 3, 32'h01020304);
    write_ok(BUFFER + 40, 32'h0);
    run(2, 24'h000000, 256, status);
    if (!status[5] || status[1]) fail($sformatf("verify of a changed buffer: status 0x%08h", status));
    begin
      automatic int differ = 0;
      for (int i = 12; i < 16; i++) differ += pattern(1, i) != 8'(i - 11);
      for (int i = 160; i < 164; i++) differ += pattern(1, i) != 8'h00;
      if (status[24:16] != differ) fail($sformatf("verify counted %0d bytes, expected %0d", status[24:16], differ));
    end

    // Partial read from an odd address leaves the other buffer bytes alone
    fill_buffer(5);
    run_ok(1, 24'h000003, 5);
    for (int i = 0; i < 8; i++) begin
      buffer_byte(i, byte_value);
      if (byte_value !== (i < 5 ? pattern(1, 3 + i) : pattern(5, i)))
        fail($sformatf("buffer byte %0d = 0x%02h after a 5-byte read", i, byte_value));
    end

    // Partial page program up to the page end, and one that would cross it
    fill_buffer(2);
    run_ok(5, 24'h0001f0, 16);
    check_flash(32'h0001f0, 16, 2, "partial page");
    check_erased(32'h000200, 16, "after the partial page");
    refuse(5, 24'h0001f0, 17, 3);

    // Arguments: counts 0 and 257 refused on the FLASH_COUNT write, unknown codes
    write_ok(COUNT, 1);
    write_refused(COUNT, 0);
    write_refused(COUNT, 257);
    read_expect(COUNT, 1);
    write_ok(COUNT, 256);
    write_refused(COUNT, 32'h200);
    read_expect(COUNT, 256);
    refuse(0, 24'h000000, 16, 3);
    refuse(8, 24'h000000, 16, 3);
    refuse(15, 24'h000000, 16, 3);

    // Golden region and jump sector: refused, nothing sent, their bytes intact
    refuse(3, 24'h400000, 256, 2);
    refuse(3, 24'h7fffff, 256, 2);
    refuse(3, 24'hfff000, 256, 2);
    refuse(3, 24'hffffff, 256, 2);
    refuse(4, 24'h400000, 256, 2);
    refuse(4, 24'h4fffff, 256, 2);
    refuse(4, 24'hff0000, 256, 2);
    refuse(5, 24'h400000, 256, 2);
    refuse(5, 24'h800010, 16, 2);
    refuse(5, 24'hffff00, 64, 2);
    for (int i = 0; i < 64; i++) begin
      if (flash.peek(32'h400000 + i) !== 8'(i)) fail($sformatf("golden byte 0x%06h changed", 32'h400000 + i));
      if (flash.peek(32'(JUMP_PAGE) + i) !== 8'(i + 64))
        fail($sformatf("jump sector byte 0x%06h changed", 32'(JUMP_PAGE) + i));
    end
    // reads of the golden region and the jump sector are served
    run_ok(1, 24'h400000, 16);
    read_expect(BUFFER, 32'h00010203);
    run_ok(1, 24'hffff00, 4);
    read_expect(BUFFER, 32'h40414243);
    run(2, 24'h400010, 4, status);
    if (!status[5] || status[1]) fail($sformatf("verify of golden bytes against other data: status 0x%08h", status));

    // The last sector, block and page below the golden image belong to the primary
    fill_buffer(4);
    run_ok(3, 24'h3fffff, 256);
    run_ok(5, 24'h3fff00, 256);
    check_flash(32'h3fff00, 256, 4, "last primary page");
    run_ok(4, 24'h3f0000, 256);
    check_erased(32'h3f0000, 65536, "last primary block");

    // While busy: status and reads of the other registers complete, the rest is refused
    write_ok(COUNT, 256);
    write_ok(ADDRESS, 24'h01ffff);
    write_ok(COMMAND, 4);
    read_expect(STATUS, 1, 1);
    read_expect(JEDEC, 32'hef4018);
    read_expect(GOLDEN, 32'h400000);
    write_refused(ADDRESS, 24'h100000);
    write_refused(COUNT, 5);
    write_refused(COMMAND, 1);
    read_refused(BUFFER + 7);
    write_refused(BUFFER + 7, 0);
    read_expect(ADDRESS, 24'h01ffff);
    read_expect(COUNT, 256);
    read_expect(COMMAND, 4, 32'hf);
    wait_idle(status, polls);
    if (status[5:1] != 0) fail($sformatf("64 KB erase ended with status 0x%08h", status));
    if (polls < 10) fail($sformatf("64 KB erase: busy for only %0d status reads", polls));
    check_erased(32'h010000, 65536, "64 KB erase");

    // rst_ctl during an erase: the next command's busy poll waits for the flash
    erases_before = flash.erases;
    write_ok(ADDRESS, 24'h020000);
    write_ok(COMMAND, 4);
    wait (flash.erases == erases_before + 1);
    repeat (300) @(negedge clk);
    reset_pulse(4);
    access(1'b0, STATUS, 0, error, value, 1'b1);
    if (error || value != 0) fail($sformatf("first access after rst_ctl: error %0b, FLASH_STATUS 0x%08h", error, value));
    read_expect(COUNT, 256);
    if (!flash.busy()) fail("the flash finished the erase before the test could look");
    run_ok(7, 0, 256);
    if (flash.busy()) fail("wait ready ended while the flash was still erasing");
    check_erased(32'h020000, 65536, "erase cut by rst_ctl");

    // rst_ctl during a Page Program frame: whole bytes are programmed, a cut byte drops it all
    run_ok(3, 24'h030000, 256);
    cut_program(24'h030000, 40, 0, 40);
    cut_program(24'h030100, 40, 3, 0);

    // Timeout: the flash stays busy past POLL_LIMIT status reads
    flash.sector_erase_ps = 64'd1_000_000_000_000;
    run(3, 24'h040000, 256, status);
    if (status[4:1] != 4'b1001) fail($sformatf("erase past the poll limit: status 0x%08h, expected timeout", status));
    frames_before = frames;
    run(1, 24'h040000, 4, status);
    if (status[4:1] != 4'b1001) fail($sformatf("read while the flash is busy: status 0x%08h, expected timeout", status));
    if (frames != frames_before + 1) fail($sformatf("read after a first-poll timeout sent %0d frames", frames - frames_before));
    flash.busy_until_ps = 0;
    flash.sector_erase_ps = 64'd450_000_000;
    run_ok(1, 24'h040000, 4);
    run_ok(6, 0, 256);
    read_expect(JEDEC, 32'hef4018);

    // Reconfiguration request: PROGRAMN pulled RECONFIGURE_DELAY cycles after the answer, held, and
    // released by rst_ctl
    begin
      automatic int cycles = 0;
      write_ok(RECONFIGURE, 32'h50524F47);
      while (reconfigure_n === 1'b1 && cycles < 10 * RECONFIGURE_DELAY) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles < RECONFIGURE_DELAY - 2 || cycles > RECONFIGURE_DELAY + 2)
        fail($sformatf("reconfigure_n fell %0d cycles after the answer, expected %0d", cycles, RECONFIGURE_DELAY));
      read_expect(RECONFIGURE, 1);
      write_ok(RECONFIGURE, 32'h50524F47);
      repeat (3 * RECONFIGURE_DELAY) @(posedge clk);
      if (reconfigure_n !== 1'b0) fail("reconfigure_n released before a reset");
      reset_pulse(2);
      #1;
      if (reconfigure_n !== 1'b1) fail("reconfigure_n still low after rst_ctl");
      read_expect(RECONFIGURE, 0);
      write_ok(RECONFIGURE, 32'h50524F47);
      repeat (RECONFIGURE_DELAY / 2) @(posedge clk);
      reset_pulse(2);
      repeat (2 * RECONFIGURE_DELAY) @(posedge clk);
      if (reconfigure_n !== 1'b1) fail("a request cut by rst_ctl still pulled reconfigure_n");
    end

    flash.report();
    $display("TB: %0d frames on the flash pins", frames);
    if (errors == 0) $display("TB PASS: tb_flash_controller");
    else $display("TB FAIL: tb_flash_controller, %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("TB FAIL: tb_flash_controller, timeout");
    $finish;
  end

endmodule
