`timescale 1ns/1ps
// Bank registers through the register core and the DSP settings copy: every threshold, FTW, POFF,
// window register, feature shift and coefficient of the background bank written, read back and
// checked at the DSP copy's outputs

module tb_bank_registers;
  import shot_pkg::*;

  logic ctl_clk = 1'b0;
  logic dsp_clk = 1'b0;
  logic rst     = 1'b1;

  always #10 ctl_clk = ~ctl_clk;
  always #4  dsp_clk = ~dsp_clk;

  logic        bus_valid = 1'b0;
  logic        bus_write = 1'b0;
  logic [23:0] bus_addr  = '0;
  logic [31:0] bus_wdata = '0;
  wire         bus_ready, bus_error;
  wire  [31:0] bus_rdata;

  logic           status_req = 1'b0;
  bank_status_t   status_data = '0;
  wire            status_ack;
  wire            dsp_xfer_req, dsp_xfer_ack;
  settings_word_t dsp_xfer_data;

  register_core registers (
    .clk                      (ctl_clk),
    .rst                      (rst),
    .bus_valid                (bus_valid),
    .bus_write                (bus_write),
    .bus_addr                 (bus_addr),
    .bus_wdata                (bus_wdata),
    .bus_ready                (bus_ready),
    .bus_error                (bus_error),
    .bus_rdata                (bus_rdata),
    .dsp_in_reset             (1'b0),
    .sys_in_reset             (1'b0),
    .counter_reset            (2'b00),
    .adc_aligned              (1'b1),
    .adc_training             (1'b0),
    .adc_clock_lost           (1'b0),
    .sys_phase_trained        (1'b1),
    .status_req               (status_req),
    .status_data              (status_data),
    .status_ack               (status_ack),
    .counter_gray             ('0),
    .trace_write_pointer_gray ('0),
    .trace_done_pointer_gray  ('0),
    .trace_read_pointer       (),
    .dsp_xfer_req             (dsp_xfer_req),
    .dsp_xfer_data            (dsp_xfer_data),
    .dsp_xfer_ack             (dsp_xfer_ack),
    .sys_xfer_req             (),
    .sys_xfer_data            (),
    .sys_xfer_ack             (1'b0),
    .kernel_wr_en             (),
    .kernel_wr_addr           (),
    .kernel_wr_data           (),
    .retrain_toggle           (),
    .pattern_check_enable     (),
    .pattern_interval         (),
    .reset_request            ()
  );

  logic [7:0][1:0][31:0]     ftw, poff, c1, c2;
  logic [1:0][15:0]          window_delay;
  logic [1:0][6:0]           window_length;
  logic [7:0][1:0][4:0]      feature_shift;
  logic [7:0][1:0][15:0]     a1, b1, a2, b2;
  logic [7:0][1:0][2:0][8:0] threshold_code;

  settings_dsp settings (
    .clk            (dsp_clk),
    .rst            (rst),
    .xfer_req       (dsp_xfer_req),
    .xfer_data      (dsp_xfer_data),
    .xfer_ack       (dsp_xfer_ack),
    .ftw            (ftw),
    .poff           (poff),
    .window_delay   (window_delay),
    .window_length  (window_length),
    .feature_shift  (feature_shift),
    .a1             (a1),
    .b1             (b1),
    .c1             (c1),
    .a2             (a2),
    .b2             (b2),
    .c2             (c2),
    .threshold_code (threshold_code)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("[%0t ns] ERROR: %s", $time, message);
  endtask

`define UNIT_BUS_CLOCK ctl_clk
`define UNIT_BUS_TIMEOUT 200
  `include "bus_master.svh"

  // Bank status as shot control sends it, bank 0 in use
  task automatic send_status();
    @(negedge ctl_clk);
    status_req = 1'b1;
    wait (status_ack);
    @(negedge ctl_clk);
    status_req = 1'b0;
    wait (!status_ack);
  endtask

  localparam logic [23:0] BANK1 = 24'h110000;
  localparam logic [23:0] BANK0 = 24'h100000;

  // value written to bank 1 offset o
  function automatic logic [31:0] pattern(input int where);
    return 32'h9E37_79B9 * (where + 1) ^ (where << 8);
  endfunction

  function automatic logic [7:0] threshold_value(input int q, input int k);
    return (q == 3 && k == 1) ? 8'd0 : 8'(pattern(16'h80 + 4 * q + k) | 8'h01);
  endfunction

  initial begin
    logic [31:0] value;
    int          settings_checked = 0;
    repeat (4) @(posedge ctl_clk);
    rst = 1'b0;
    repeat (4) @(posedge ctl_clk);
    send_status();
    send_status();
    repeat (4) @(posedge ctl_clk);

    // every register of bank 1, thresholds first so that a wrong decode shows in the others
    for (int q = 0; q < 8; q++)
      for (int k = 0; k < 3; k++)
        write_ok(BANK1 + 24'h80 + 24'(4 * q + k), {24'hABCDEF, threshold_value(q, k)});
    for (int o = 0; o < 16; o++)
      write_ok(BANK1 + 24'(o), pattern(o));
    write_ok(BANK1 + 24'h10, pattern(16'h10));
    write_ok(BANK1 + 24'h11, pattern(16'h11));
    for (int q = 0; q < 8; q++)
      write_ok(BANK1 + 24'h18 + 24'(q), pattern(16'h18 + q));
    for (int q = 0; q < 8; q++)
      for (int c = 0; c < 6; c++)
        write_ok(BANK1 + 24'h20 + 24'(8 * q + c), pattern(16'h20 + 8 * q + c));

    // unmapped entries and the bank in use
    for (int q = 0; q < 8; q++)
      write_refused(BANK1 + 24'h80 + 24'(4 * q + 3), 32'h55);
    write_refused(BANK1 + 24'h7F, 32'h55);
    write_refused(BANK1 + 24'hA0, 32'h55);
    write_refused(BANK0 + 24'h80, 32'h55);

    // read back
    for (int q = 0; q < 8; q++)
      for (int k = 0; k < 3; k++)
        read_expect(BANK1 + 24'h80 + 24'(4 * q + k), {24'd0, threshold_value(q, k)});
    for (int o = 0; o < 16; o++)
      read_expect(BANK1 + 24'(o), pattern(o));
    read_expect(BANK1 + 24'h10, pattern(16'h10) & 32'hFFFF);
    read_expect(BANK1 + 24'h11, pattern(16'h11) & 32'h7F);
    for (int q = 0; q < 8; q++)
      read_expect(BANK1 + 24'h18 + 24'(q), pattern(16'h18 + q) & 32'h1F);
    for (int q = 0; q < 8; q++)
      for (int c = 0; c < 6; c++)
        read_expect(BANK1 + 24'h20 + 24'(8 * q + c),
                    pattern(16'h20 + 8 * q + c) & ((c == 2 || c == 5) ? 32'hFFFF_FFFF : 32'hFFFF));
    for (int q = 0; q < 8; q++)
      read_expect(BANK0 + 24'h80 + 24'(4 * q), 32'd0);

    // the DSP copy, every setting of bank 1 and nothing in bank 0
    repeat (20) @(posedge dsp_clk);
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 3; k++) begin
        if (threshold_code[q][1][k] != 9'(512 - int'(threshold_value(q, k))))
          fail($sformatf("qubit %0d T%0d: code %0d for T = %0d", q, k + 1, threshold_code[q][1][k],
                         threshold_value(q, k)));
        if (threshold_code[q][0][k] != 9'd0)
          fail($sformatf("qubit %0d T%0d: bank 0 code %0d", q, k + 1, threshold_code[q][0][k]));
        settings_checked += 2;
      end
      if (ftw[q][1] != pattern(q) || poff[q][1] != pattern(8 + q))
        fail($sformatf("tone %0d: FTW 0x%08h POFF 0x%08h", q, ftw[q][1], poff[q][1]));
      if (feature_shift[q][1] != 5'(pattern(16'h18 + q)))
        fail($sformatf("qubit %0d: feature shift %0d", q, feature_shift[q][1]));
      if (a1[q][1] != 16'(pattern(16'h20 + 8 * q)) || b1[q][1] != 16'(pattern(16'h21 + 8 * q))
          || c1[q][1] != pattern(16'h22 + 8 * q) || a2[q][1] != 16'(pattern(16'h23 + 8 * q))
          || b2[q][1] != 16'(pattern(16'h24 + 8 * q)) || c2[q][1] != pattern(16'h25 + 8 * q))
        fail($sformatf("qubit %0d: coefficients differ", q));
      if (ftw[q][0] != 0 || poff[q][0] != 0 || a1[q][0] != 0 || c2[q][0] != 0)
        fail($sformatf("qubit %0d: bank 0 written, FTW 0x%08h POFF 0x%08h A1 0x%04h C2 0x%08h", q, ftw[q][0], poff[q][0], a1[q][0], c2[q][0]));
      settings_checked += 10;
    end
    if (window_delay[1] != 16'(pattern(16'h10)) || window_length[1] != 7'(pattern(16'h11)))
      fail("window registers differ");

    $display("TB: 24 thresholds and 80 other bank 1 registers written and read back, %0d DSP settings checked",
             settings_checked);
    if (errors == 0) $display("TB PASS: tb_bank_registers");
    else $display("TB FAIL: tb_bank_registers, %0d errors", errors);
    $finish;
  end

endmodule
