`timescale 1ns/1ps
// Unit testbench for kernel_integrator against the model's kernel.txt vectors

module tb_kernel_integrator;
  import qrd_pkg::*;

  `include "vector_reader.svh"

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             ahead_valid = 1'b0;
  tag_t             ahead_tag = '0;
  logic             in_valid = 1'b0;
  tag_t             in_tag = '0;
  logic [7:0][15:0] in_i = '0;
  logic [7:0][15:0] in_q = '0;
  logic [7:0][16:0] in_sum = '0;
  logic             next_bank = 1'b0;
  logic [1:0][4:0]  feature_shift = '0;
  logic             wr_clk = 1'b0;
  logic             wr_en = 1'b0;
  logic [9:0]       wr_addr = '0;
  logic [31:0]      wr_data = '0;
  logic             feat_valid;
  logic [15:0]      feat_i;
  logic [15:0]      feat_q;
  logic             feat_sat;
  tag_t             feat_tag;

  kernel_integrator dut (.*);

  // The weight port runs on its own clock, faster than ctl_clk so that a whole bank
  // can be rewritten while the other bank's window is running
  real write_half_period = 1.85;

  always #4 clk = ~clk;

  initial begin
    void'($value$plusargs("write_half_period=%f", write_half_period));
    #1.3;
    forever #(write_half_period) wr_clk = ~wr_clk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ns] ERROR: %s", $time, message);
    if (errors > 30) begin
      $display("TB FAIL: tb_kernel_integrator, too many errors");
      $finish;
    end
  endtask

  // Records: length shift, (d_i d_q w_re w_im) x 8 tones x length, f_re f_im feat_i feat_q sat
  longint values [$];
  int     starts [$];
  int     lengths [$];
  int     records;

  function automatic longint field(input int record, input int index);
    return values[starts[record] + index];
  endfunction

  function automatic int window_length(input int record);
    return int'(field(record, 0));
  endfunction

  function automatic longint term(input int record, input int m, input int tone, input int which);
    return field(record, 2 + 4 * (8 * m + tone) + which);
  endfunction

  function automatic longint result(input int record, input int which);
    return field(record, 2 + 32 * window_length(record) + which);
  endfunction

  int cycle = -1;

  always @(posedge clk) if (!rst) cycle <= cycle + 1;

  // Features come back in window order
  int received = 0;
  int written = 0;
  int window_first [$];
  int window_last [$];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int minimum_spacing_pairs = 0;

  always @(negedge clk) begin
    if (!rst && feat_valid) begin
      if (received >= window_last.size()) begin
        fail("feature beyond the scheduled windows");
      end else begin
        automatic int   record = received;
        automatic int   latency = cycle + 1 - window_last[received];
        automatic tag_t tag;
        tag.slot  = record[0];
        tag.bank  = record[0];
        tag.first = (window_length(record) == 1);
        tag.last  = 1'b1;
        tag.index = 6'(window_length(record) - 1);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (longint'($signed(feat_i)) != result(record, 2) || longint'($signed(feat_q)) != result(record, 3) ||
            feat_sat != result(record, 4)[0])
          fail($sformatf("record %0d (L %0d, shift %0d): feature %0d %0d sat %0d, expected %0d %0d sat %0d",
                         record, window_length(record), field(record, 1), $signed(feat_i), $signed(feat_q),
                         feat_sat, result(record, 2), result(record, 3), result(record, 4)));
        if (feat_tag != tag)
          fail($sformatf("record %0d: tag %03h, expected %03h", record, feat_tag, tag));
      end
      received++;
    end
  end

  // Weight writer: record k goes to bank k mod 2 once window k-2 has given its feature
  initial begin
    wait (records > 0);
    @(negedge wr_clk);
    for (int record = 0; record < records; record++) begin
      automatic bit bank = record[0];
      while (received < record - 1) @(negedge wr_clk);
      feature_shift[bank] = 5'(field(record, 1));
      for (int m = 0; m < window_length(record); m++)
        for (int tone = 0; tone < 8; tone++) begin
          wr_en   = 1'b1;
          wr_addr = {bank, 6'(m), 3'(tone)};
          wr_data = {16'(term(record, m, tone, 2)), 16'(term(record, m, tone, 3))};
          @(negedge wr_clk);
        end
      wr_en   = 1'b0;
      wr_addr = 10'($urandom);
      wr_data = $urandom;
      // Let the last write land before the window may use it
      repeat (2) @(negedge wr_clk);
      written = record + 1;
    end
  end

  // Sample feeder: one decimated sample every 4 cycles, windows at the spacing limit when
  // the weights are ready, next_bank switched 24 cycles before a window's first sample
  initial begin
    string directory;
    automatic int scheduled = 0;
    automatic int next_switch = 0;
    automatic int previous_last = -1000;
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/sim/unit/vectors";
    read_vectors({directory, "/kernel.txt"}, values, starts, lengths);
    foreach (starts[r])
      if (lengths[r] != 7 + 32 * window_length(r)) fail($sformatf("kernel record %0d is malformed", r));
    if (starts.size() == 0) begin
      $display("TB FAIL: tb_kernel_integrator, no records");
      $finish;
    end
    records = starts.size();

    repeat (6) @(negedge clk);
    rst = 1'b0;
    while (received < records) begin
      automatic int coming = cycle + 1;
      if (cycle > 200000) begin
        fail($sformatf("stuck with %0d of %0d features", received, records));
        break;
      end

      // Schedule the next window once its weights are in
      if (scheduled < records && written > scheduled) begin
        automatic int first = previous_last + 16;
        if (first < coming + 26) first = coming + 26;
        else minimum_spacing_pairs++;
        window_first.push_back(first);
        window_last.push_back(first + 4 * (window_length(scheduled) - 1));
        previous_last = window_last[scheduled];
        scheduled++;
      end

      // Inputs for the coming edge
      while (next_switch < scheduled && window_first[next_switch] - 24 <= coming) begin
        next_bank = next_switch[0];
        next_switch++;
      end
      in_valid = 1'b0;
      in_tag   = tag_t'($urandom);
      for (int tone = 0; tone < 8; tone++) begin
        in_i[tone]   = 16'($urandom);
        in_q[tone]   = 16'($urandom);
        in_sum[tone] = 17'($urandom);
      end
      // the downconverter gives every sample's valid and tag 4 cycles early
      ahead_valid = 1'b0;
      ahead_tag   = tag_t'($urandom);
      for (int window = received; window < scheduled; window++) begin
        automatic int offset = coming + 4 - window_first[window];
        if (offset >= 0 && offset % 4 == 0 && offset / 4 < window_length(window)) begin
          automatic int m = offset / 4;
          ahead_valid       = 1'b1;
          ahead_tag.slot    = window[0];
          ahead_tag.bank    = window[0];
          ahead_tag.first   = (m == 0);
          ahead_tag.last    = (m == window_length(window) - 1);
          ahead_tag.index   = 6'(m);
        end
      end
      // Tone pair p comes p cycles after in_valid. Its values are given only in that cycle and
      // are random in every other, so a pair read in any other cycle shows as a wrong feature.
      for (int window = received; window < scheduled; window++) begin
        automatic int offset = coming - window_first[window];
        if (offset >= 0 && offset % 4 == 0 && offset / 4 < window_length(window)) begin
          automatic int m = offset / 4;
          in_valid     = 1'b1;
          in_tag.slot  = window[0];
          in_tag.bank  = window[0];
          in_tag.first = (m == 0);
          in_tag.last  = (m == window_length(window) - 1);
          in_tag.index = 6'(m);
        end
        for (int tone = 0; tone < 8; tone++) begin
          automatic int pair_offset = offset - tone / 2;
          if (pair_offset >= 0 && pair_offset % 4 == 0 && pair_offset / 4 < window_length(window)) begin
            automatic int m = pair_offset / 4;
            // the downconverter delivers the sum dr + di beside the sample
            in_i[tone]   = 16'(term(window, m, tone, 0));
            in_q[tone]   = 16'(term(window, m, tone, 1));
            in_sum[tone] = 17'(term(window, m, tone, 0) + term(window, m, tone, 1));
          end
        end
      end
      @(negedge clk);
    end
    repeat (30) @(negedge clk);

    if (received != records) fail($sformatf("%0d features, expected %0d", received, records));
    $display("TB: %0d windows, %0d at the minimum spacing, feature %0d .. %0d cycles after the last sample (%0d after its last pair)",
             records, minimum_spacing_pairs, latency_min, latency_max, latency_max - 3);
    if (latency_min != latency_max) fail("feature latency is not fixed");
    if (minimum_spacing_pairs == 0) fail("no windows at the minimum spacing");
    if (errors == 0) $display("TB PASS: tb_kernel_integrator");
    else $display("TB FAIL: tb_kernel_integrator, %0d errors", errors);
    $finish;
  end

endmodule
