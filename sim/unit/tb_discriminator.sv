`timescale 1ns/1ps
// Unit testbench for discriminator against the model's discriminator.txt vectors

module tb_discriminator;
  import qrd_pkg::*;

  `include "vector_reader.svh"

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             feat_valid = 1'b0;
  logic [15:0]      feat_i = '0;
  logic [15:0]      feat_q = '0;
  tag_t             feat_tag = '0;
  logic [1:0][15:0] a1 = '0, b1 = '0, a2 = '0, b2 = '0;
  logic [1:0][31:0] c1 = '0, c2 = '0;
  logic             state_valid;
  logic [1:0]       state;
  tag_t             state_tag;
  logic [34:0]      score1;
  logic [34:0]      score2;

  discriminator dut (.*);

  always #4 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ns] ERROR: %s", $time, message);
    if (errors > 30) begin
      $display("TB FAIL: tb_discriminator, too many errors");
      $finish;
    end
  endtask

  // Records: feat_i feat_q a1 b1 c1 a2 b2 c2 state score1 score2
  longint values [$];
  int     starts [$];
  int     lengths [$];

  function automatic longint field(input int record, input int index);
    return values[starts[record] + index];
  endfunction

  // Expected outputs in order
  int   expect_record [$];
  tag_t expect_tag [$];
  int   expect_cycle [$];
  int   received = 0;
  int   latency_min = 1 << 30;
  int   latency_max = -1;
  int   cycle = -1;
  int   minimum_gap_pairs = 0;

  always @(posedge clk) if (!rst) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (!rst && state_valid) begin
      if (received >= expect_record.size()) begin
        fail("state beyond the expected ones");
      end else begin
        automatic int     record = expect_record[received];
        automatic int     latency = cycle + 1 - expect_cycle[received];
        automatic longint expected_score1 = field(record, 9);
        automatic longint expected_score2 = field(record, 10);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (state != 2'(field(record, 8)))
          fail($sformatf("record %0d: state %0d, expected %0d", record, state, field(record, 8)));
        if (longint'($signed(score1)) != expected_score1 || longint'($signed(score2)) != expected_score2)
          fail($sformatf("record %0d: scores %0d %0d, expected %0d %0d", record, $signed(score1),
                         $signed(score2), expected_score1, expected_score2));
        if (state_tag != expect_tag[received])
          fail($sformatf("record %0d: tag %03h, expected %03h", record, state_tag, expect_tag[received]));
      end
      received++;
    end
  end

  // Feature k uses bank k mod 2. A bank's coefficients change only once the feature
  // before last (same bank) has left the pipeline, so close features wait for that.
  localparam int SETTLE = 8;

  initial begin
    string directory;
    automatic int last_cycle [2] = '{-100, -100};
    automatic int next_cycle = 0;
    automatic int gap;
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/sim/unit/vectors";
    read_vectors({directory, "/discriminator.txt"}, values, starts, lengths);
    if (starts.size() == 0) begin
      $display("TB FAIL: tb_discriminator, no records");
      $finish;
    end
    foreach (starts[r])
      if (lengths[r] != 11) fail($sformatf("discriminator record %0d is malformed", r));

    repeat (6) @(negedge clk);
    rst = 1'b0;
    for (int record = 0; record < starts.size(); record++) begin
      automatic bit   bank = record[0];
      automatic tag_t tag;
      gap = (record % 5 == 4) ? 16 + record % 23 : 2 + record % 3;
      next_cycle = cycle + gap;
      if (next_cycle < last_cycle[bank] + SETTLE + 1) next_cycle = last_cycle[bank] + SETTLE + 1;
      while (cycle + 1 < next_cycle - 1) @(negedge clk);

      // Settings of this feature's bank, one cycle ahead of it
      a1[bank] = 16'(field(record, 2));
      b1[bank] = 16'(field(record, 3));
      c1[bank] = 32'(field(record, 4));
      a2[bank] = 16'(field(record, 5));
      b2[bank] = 16'(field(record, 6));
      c2[bank] = 32'(field(record, 7));
      @(negedge clk);

      tag.slot  = record[1];
      tag.bank  = bank;
      tag.first = record[2];
      tag.last  = 1'b1;
      tag.index = 6'(record);
      feat_valid = 1'b1;
      feat_i     = 16'(field(record, 0));
      feat_q     = 16'(field(record, 1));
      feat_tag   = tag;
      if (record > 0 && cycle + 1 - last_cycle[!bank] == 2) minimum_gap_pairs++;
      last_cycle[bank] = cycle + 1;
      expect_record.push_back(record);
      expect_tag.push_back(tag);
      expect_cycle.push_back(cycle + 1);
      @(negedge clk);
      feat_valid = 1'b0;
      feat_i     = 16'($urandom);
      feat_q     = 16'($urandom);
      feat_tag   = tag_t'($urandom);
    end
    repeat (30) @(negedge clk);

    if (received != expect_record.size())
      fail($sformatf("%0d states, expected %0d", received, expect_record.size()));
    $display("TB: %0d records, %0d bank changes two cycles apart, latency %0d .. %0d cycles",
             expect_record.size(), minimum_gap_pairs, latency_min, latency_max);
    if (latency_min != latency_max) fail("state latency is not fixed");
    if (errors == 0) $display("TB PASS: tb_discriminator");
    else $display("TB FAIL: tb_discriminator, %0d errors", errors);
    $finish;
  end

endmodule
