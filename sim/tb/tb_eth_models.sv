`timescale 1ps/1ps
// Host model and PHY model against the behavioural front end

module tb_eth_models;

  wire       rxc, rx_ctl, txc, tx_ctl;
  wire [3:0] rxd, txd;

  eth_host host (
    .rgmii_rxc    (rxc),
    .rgmii_rx_ctl (rx_ctl),
    .rgmii_rxd    (rxd),
    .rgmii_txc    (txc),
    .rgmii_tx_ctl (tx_ctl),
    .rgmii_txd    (txd)
  );

  eth_image_stub image (
    .rxc    (rxc),
    .rx_ctl (rx_ctl),
    .rxd    (rxd),
    .txc    (txc),
    .tx_ctl (tx_ctl),
    .txd    (txd)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
  endtask

  task automatic expect_result(input logic [63:0] result, input logic [7:0] status, input logic [31:0] data,
                               input string what);
    if (result[63:56] != status || result[31:0] != data)
      fail($sformatf("%s: status %0d data %08h, expected %0d and %08h", what, result[63:56], result[31:0],
                     status, data));
  endtask

  initial begin
    logic [63:0] ops [$];
    logic [63:0] results [$];
    logic [63:0] first_ops [$];
    bit          ok;
    logic [15:0] kept;
    bit          error;
    logic [31:0] data;
    logic [7:0]  status;
    logic [31:0] words [$];
    logic [31:0] packet_number = 0;
    real         ppm = 0.0;
    int          writes;

    if ($value$plusargs("ppm=%f", ppm)) host.phy.ppm = ppm;
    #20000;

    // ARP and echo
    host.arp_request();
    host.arp_request(1'b0);
    host.echo_request(56);
    host.echo_request(1472);
    host.echo_request(1473, 1'b0);   // oversize frame

    // Single and multiple operations, an error stops the rest
    host.access(1'b1, 24'h000010, 32'hcafe0001, error, data);
    if (error) fail("write refused");
    host.access(1'b0, 24'h000010, 32'h0, error, data);
    if (error || data != 32'hcafe0001) fail($sformatf("read back %08h error %0b", data, error));
    ops = '{{1'b1, 7'b0, 24'h000011, 32'h11111111}, {1'b0, 7'b0, 24'h000011, 32'h0},
            {1'b1, 7'b0, 24'h000200, 32'h0}, {1'b0, 7'b0, 24'h000010, 32'h0}};
    host.registers(ops, results, ok, kept);
    if (results.size() == 4) begin
      expect_result(results[0], 0, 32'h0, "write in a list");
      expect_result(results[1], 0, 32'h11111111, "read in a list");
      expect_result(results[2], 1, 32'h0, "unmapped write");
      expect_result(results[3], 2, 32'h0, "op after an error");
    end else fail("four results expected");

    // A repeated request gets the kept response and does not write again
    writes = image.executed_writes;
    first_ops = '{{1'b1, 7'b0, 24'h000012, 32'h12121212}};
    host.registers(first_ops, results, ok, kept);
    host.registers(first_ops, results, ok, kept, int'(host.sequence_number) - 1, 1'b0);
    expect_result(results[0], 0, 32'h0, "repeated request");
    if (image.executed_writes != writes + 1) fail("repeated request wrote again");

    // A late duplicate gets status 3 and the kept number
    ops = '{{1'b1, 7'b0, 24'h000012, 32'h34343434}};
    host.registers(ops, results, ok, kept);
    host.registers(first_ops, results, ok, kept, int'(host.sequence_number) - 2, 1'b0);
    expect_result(results[0], 3, 32'h0, "late duplicate");
    if (kept != host.sequence_number - 1) fail($sformatf("late duplicate names %0d as kept", kept));
    host.access(1'b0, 24'h000012, 32'h0, error, data);
    if (data != 32'h34343434) fail("late duplicate was executed");

    // Frames that must be dropped
    host.bad_request("bad_fcs");
    host.bad_request("runt");
    host.bad_request("oversize");
    host.bad_request("bad_ip_checksum");
    if (image.fcs_errors != 1 || image.runts != 1 || image.oversize != 2 || image.ip_errors != 1)
      fail($sformatf("image counted %0d FCS, %0d runt, %0d oversize, %0d IP errors", image.fcs_errors,
                     image.runts, image.oversize, image.ip_errors));
    host.access(1'b0, 24'h000012, 32'h0, error, data, "short_preamble");
    if (error || data != 32'h34343434) fail("read with a short preamble");

    // Bulk read
    host.bulk_read(8'h05, 24'h201100, status, words);
    if (status != 0 || words.size() != 256) fail("bulk read refused");
    else foreach (words[k]) if (words[k] != {16'h1100, 16'(k)}) begin
      fail($sformatf("bulk word %0d is %08h", k, words[k]));
      break;
    end
    host.bulk_read(8'h05, 24'h201101, status, words);
    if (status != 1) fail("bulk read of an unaligned block accepted");

    // Feature stream of 100 records in packets of 33 and fewer
    for (int shot = 0; shot < 100; shot++) begin
      host.expect_record_shot.push_back(shot);
      host.expect_record_class.push_back("V");
      host.expect_record_states.push_back(image.stub_states(shot));
      host.expect_record_levels.push_back(image.stub_levels(shot));
      host.expect_record_bank.push_back(shot % 2);
      for (int k = 0; k < 16; k++) host.expect_record_features.push_back(image.stub_feature(shot, k));
    end
    image.stream(host.host_mac, host.host_ip, 16'h4000, 0, 40, 33, packet_number);
    image.stream(host.host_mac, host.host_ip, 16'h4000, 40, 60, 7, packet_number);
    wait (image.tx_length.size() == 0);
    #2000000;

    host.final_checks(1'b1);
    errors += host.total_errors();
    if (errors == 0) $display("TB PASS: eth models");
    else $display("TB FAIL: eth models, %0d errors", errors);
    $finish;
  end

  initial begin
    #50_000_000_000;
    $display("TB FAIL: eth models time-out");
    $finish;
  end

endmodule
