`timescale 1ps/1ps
// JTAG host on the device's TAP: instruction scans and 64-bit ER1 scans of the register bridge

// The testbench calls the tasks below by hierarchical name. The JTAG pins are not ports of the
// design, so the host sets them in the JTAGG model (dut.jtag_port) by hierarchy; a continuous
// hook-up from testbench nets was dropped by Verilator. TCK idles low, TMS and TDI change half a
// period before each rising edge, and TDO is taken at the rising edge.
module jtag_host;

  localparam logic [7:0] IR_ER1 = 8'h32;

  longint half_ps = 20000;      // 25 MHz, the jtck constraint
  int     errors = 0;
  int     scans = 0;
  bit     trace = 1'b0;

  initial begin
    int period_ns;
    if ($value$plusargs("jtag_tck_ns=%d", period_ns)) half_ps = longint'(period_ns) * 500;
    trace = $test$plusargs("jtag_trace");
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("[%0t ps] ERROR: jtag host: %s", $time, message);
  endfunction

  task automatic clock(input logic mode, input logic data, output logic sampled);
    dut.jtag_port.tms = mode;
    dut.jtag_port.tdi = data;
    #(half_ps);
    sampled = dut.jtag_port.tdo;
    dut.jtag_port.tck = 1'b1;
    #(half_ps);
    dut.jtag_port.tck = 1'b0;
  endtask

  task automatic moves(input logic [7:0] path, input int count);
    logic unused;
    for (int k = 0; k < count; k++) clock(path[k], 1'b0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle with ER1 in the instruction register
  task automatic select_er1();
    logic [7:0] captured;
    moves(8'b0011_1111, 7);              // Test-Logic-Reset, then Idle
    moves(8'b0000_0011, 4);              // Select-DR, Select-IR, Capture-IR, Shift-IR
    for (int k = 0; k < 8; k++) clock(k == 7, IR_ER1[k], captured[k]);
    moves(8'b0000_0001, 2);              // Update-IR, Idle
    if (captured[1:0] != 2'b01) fail($sformatf("instruction scan captured %08b", captured));
  endtask

  // One DR scan from Idle. With park set it stops in Pause-DR, else it updates and returns to Idle.
  task automatic scan(input logic [63:0] word, output logic [63:0] captured, input bit park = 1'b0);
    moves(8'b0000_0001, 3);              // Select-DR, Capture-DR, Shift-DR
    for (int k = 0; k < 64; k++) clock(k == 63, word[k], captured[k]);
    if (park) moves(8'b0000_0000, 1);
    else moves(8'b0000_0001, 2);
    scans++;
  endtask

  // From Pause-DR: Exit2-DR, Update-DR and Idle, with the rising edge that leaves Update-DR (the
  // bridge takes the request there) at update_ps
  task automatic update_at(input real update_ps);
    longint start = longint'(update_ps) - 5 * half_ps - $time;
    if (start > 0) #(start);
    moves(8'b0000_0011, 3);
  endtask

  // From Pause-DR into Update-DR, where TCK stops low, so that update_now can take the request on
  // a rising edge at any moment
  task automatic park_in_update();
    moves(8'b0000_0011, 2);
    dut.jtag_port.tms = 1'b0;
  endtask

  task automatic update_now();
    dut.jtag_port.tck = 1'b1;
    #(half_ps);
    dut.jtag_port.tck = 1'b0;
  endtask

  function automatic logic [63:0] request_word(input bit go, input bit write, input logic [23:0] address,
                                               input logic [31:0] data);
    return {go, write, 6'd0, address, data};
  endfunction

  // Polls until done, at most `polls` scans after the request
  task automatic response(output bit done, output bit error, output logic [31:0] rdata, input int polls = 20);
    logic [63:0] captured;
    done = 1'b0;
    for (int k = 0; k < polls && !done; k++) begin
      scan(request_word(1'b0, 1'b0, 24'h0, 32'h0), captured);
      done  = captured[63];
      error = captured[62];
      rdata = captured[31:0];
      if (captured[61:32] != '0) fail($sformatf("response bits 61:32 are %08h", captured[61:32]));
    end
  endtask

  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                        output bit done, output bit error, output logic [31:0] rdata);
    logic [63:0] captured;
    scan(request_word(1'b1, write, address, data), captured);
    if (!captured[63]) fail("request scanned before the previous one was done");
    response(done, error, rdata);
    if (trace)
      $display("[%0t ps] TB: jtag %0s 0x%06h: done %0b error %0b data 0x%08h", $time, write ? "write" : "read",
               address, done, error, rdata);
  endtask

endmodule
