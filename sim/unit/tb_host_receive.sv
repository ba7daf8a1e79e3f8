`timescale 1ps/1ps
// Receive MAC of the host front end: good frames, receive errors in the preamble, start delimiter and
// data, and RX_ER without RX_DV, checked at the FIFO commits and the counters

module tb_host_receive;
  import host_pkg::*;

  localparam longint RX_PS = 8000;
  localparam int ADDR_W = 10;

  logic rx_clk = 1'b0;
  logic rst_rx = 1'b1;

  always #(RX_PS / 2) rx_clk = ~rx_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
  endtask

  // Design under test, fed with the samples of the pin registers
  logic       rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic [3:0] rxd_rise = '0, rxd_fall = '0;
  wire        write_enable, commit;
  wire [ADDR_W-1:0] write_offset;
  wire [31:0] write_data;
  wire [ADDR_W:0] commit_words;
  wire [31:0] good_gray, fcs_error_gray, runt_gray, oversize_gray, overflow_gray;

  rgmii_rx #(.ADDR_W(ADDR_W)) dut (
    .rx_clk, .rst_rx, .rx_ctl_rise, .rx_ctl_fall, .rxd_rise, .rxd_fall,
    .write_enable, .write_offset, .write_data, .commit, .commit_words,
    .free_words((ADDR_W + 1)'(1 << ADDR_W)),
    .good_gray, .fcs_error_gray, .runt_gray, .oversize_gray, .overflow_gray
  );

  function automatic int gray_value(input logic [31:0] gray);
    logic [31:0] value = gray;
    for (int b = 30; b >= 0; b--) value[b] = value[b + 1] ^ gray[b];
    return int'(value);
  endfunction

  int commits = 0;
  always @(posedge rx_clk) if (commit && !rst_rx) commits++;

  // One byte per cycle: RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
  task automatic send_byte(input logic [7:0] data, input logic dv, input logic er);
    @(negedge rx_clk);
    rx_ctl_rise = dv;
    rx_ctl_fall = dv ^ er;
    rxd_rise    = data[3:0];
    rxd_fall    = data[7:4];
  endtask

  task automatic gap(input int bytes);
    repeat (bytes) send_byte(8'h00, 1'b0, 1'b0);
  endtask

  // A 64-byte frame with its FCS after seven preamble bytes and the start delimiter. error_at marks
  // the byte sent with RX_ER (0 to 6 preamble, 7 start delimiter, 8 on the frame), -1 for none, and
  // error_data replaces that byte's value if it is not negative.
  task automatic send_frame(input int seed, input int error_at = -1, input int error_data = -1,
                            input int gap_after = 12);
    logic [7:0]  bytes [$];
    logic [31:0] crc = '1;
    repeat (7) bytes.push_back(8'h55);
    bytes.push_back(8'hD5);
    for (int i = 0; i < 60; i++) begin
      automatic logic [7:0] data = 8'(seed * 29 + i * 7 + 1);
      bytes.push_back(data);
      crc = crc32_byte(crc, data);
    end
    for (int i = 0; i < 4; i++) bytes.push_back(8'(~crc >> (8 * i)));
    foreach (bytes[i]) begin
      automatic bit error = i == error_at;
      send_byte(error && error_data >= 0 ? 8'(error_data) : bytes[i], 1'b1, error);
    end
    gap(gap_after);
  endtask

  int good_seen = 0, fcs_seen = 0, commits_seen = 0;

  task automatic expect_counts(input string what, input int good, input int fcs);
    repeat (12) @(posedge rx_clk);
    if (gray_value(good_gray) - good_seen != good || gray_value(fcs_error_gray) - fcs_seen != fcs
        || commits - commits_seen != good)
      fail($sformatf("%s: %0d good, %0d FCS errors, %0d commits, expected %0d, %0d and %0d", what,
                     gray_value(good_gray) - good_seen, gray_value(fcs_error_gray) - fcs_seen,
                     commits - commits_seen, good, fcs, good));
    if (gray_value(runt_gray) != 0 || gray_value(oversize_gray) != 0 || gray_value(overflow_gray) != 0)
      fail($sformatf("%s: runt, oversize or overflow counted", what));
    good_seen    = gray_value(good_gray);
    fcs_seen     = gray_value(fcs_error_gray);
    commits_seen = commits;
  endtask

  initial begin
    repeat (4) @(negedge rx_clk);
    rst_rx = 1'b0;
    gap(4);

    send_frame(1);
    expect_counts("good frame", 1, 0);

    // RX_ER in every position of the preamble and on the start delimiter drops the frame
    for (int position = 0; position < 8; position++) begin
      send_frame(2 + position, position);
      expect_counts($sformatf("RX_ER on byte %0d of the preamble and delimiter", position), 0, 1);
    end

    // an errored byte's value means nothing, so it neither ends the preamble nor hides the error
    send_frame(10, 3, 8'h0E);
    expect_counts("RX_ER with data 0x0E on preamble byte 3", 0, 1);
    send_frame(11, 7, 8'h0E);
    expect_counts("RX_ER with data 0x0E on the start delimiter", 0, 1);
    send_frame(12, 0, 8'hD5);
    expect_counts("RX_ER with data 0xD5 on preamble byte 0", 0, 1);

    send_frame(13, 40);
    expect_counts("RX_ER in the data", 0, 1);

    // RX_ER without RX_DV (false carrier 0x0E) is no frame, and the frame after it is good
    repeat (6) send_byte(8'h0E, 1'b0, 1'b1);
    gap(4);
    send_frame(14);
    expect_counts("false carrier, then a good frame", 1, 0);

    // a burst without preamble and without an error is ignored
    for (int i = 0; i < 20; i++) send_byte(8'(i + 3), 1'b1, 1'b0);
    gap(12);
    expect_counts("burst without preamble", 0, 0);

    // an error does not reach the next frame, even one byte behind it
    send_frame(15, 30, -1, 1);
    send_frame(16);
    expect_counts("errored frame, then a good frame", 1, 1);

    if (errors == 0) $display("TB PASS: tb_host_receive");
    else $display("TB FAIL: tb_host_receive, %0d errors", errors);
    $display("TB: %0d frames received, %0d FCS errors counted", gray_value(good_gray), gray_value(fcs_error_gray));
    $finish;
  end

  initial begin
    #5ms;
    $display("TB FAIL: tb_host_receive, timeout");
    $finish;
  end

endmodule
