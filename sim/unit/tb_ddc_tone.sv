`timescale 1ns/1ps
// Unit testbench for ddc_tone against the model's ddc.txt vectors

module tb_ddc_tone;
  import qrd_pkg::*;

  `include "vector_reader.svh"

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [1:0][11:0] sample_i = '0;
  logic [1:0][11:0] sample_q = '0;
  logic [1:0][31:0] ftw = '0;
  logic [1:0][31:0] poff = '0;
  logic             nco_load = 1'b0;
  logic             nco_load_odd = 1'b0;
  logic             nco_load_bank = 1'b0;
  logic             dec_strobe = 1'b0;
  logic             dec_strobe_odd = 1'b0;
  tag_t             dec_tag = '0;
  logic             dec_tag_valid = 1'b0;
  logic             ahead_valid;
  tag_t             ahead_tag;
  logic             lead_valid;
  tag_t             lead_tag;
  logic             out_valid;
  logic [15:0]      out_i;
  logic [15:0]      out_q;
  logic [16:0]      out_sum;
  tag_t             out_tag;

  ddc_tone dut (.*);

  always #4 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ns] ERROR: %s", $time, message);
    if (errors > 30) begin
      $display("TB FAIL: tb_ddc_tone, too many errors");
      $finish;
    end
  endtask

  // Records: ftw poff parity length count (i q) x count (d_i d_q) x length
  longint values [$];
  int     starts [$];
  int     lengths [$];

  // Stimulus laid out per cycle
  int          order [$];
  int          record_start [$];
  int          stream_i [];
  int          stream_q [];
  bit          cycle_load [];
  bit          cycle_load_odd [];
  bit          cycle_load_bank [];
  bit          cycle_strobe [];
  bit          cycle_strobe_odd [];
  tag_t        cycle_tag [];
  bit          cycle_tag_valid [];
  int          update_cycle [$];

  // Expected outputs in order
  int          expect_i [$];
  int          expect_q [$];
  tag_t        expect_tag [$];
  int          expect_strobe_cycle [$];
  int          expect_record [$];

  int minimum_spacing_pairs = 0;
  int only_record = -1;
  int same_cycle_pairs = 0;

  function automatic longint field(input int record, input int index);
    return values[starts[record] + index];
  endfunction

  task automatic lay_out();
    int previous_last = -1;
    int total_samples;
    int total_cycles;
    int position;

    foreach (starts[r]) if (field(r, 2) == 0 && (only_record < 0 || only_record == r)) order.push_back(r);
    foreach (starts[r]) if (field(r, 2) == 1 && (only_record < 0 || only_record == r)) order.push_back(r);

    // Windows at the spacing limit, with a few idle gaps between them
    foreach (order[j]) begin
      int record = order[j];
      int parity = int'(field(record, 2));
      int needed;
      int gap;
      if (j == 0) begin
        position = 40;
      end else begin
        gap = (j % 4 == 3) ? 6 + 2 * (j % 5) : 0;
        needed = previous_last + 1 + gap;
        position = needed - parity;
        if (position % 2 != 0) position++;
        if (gap == 0 && position + parity == previous_last + 1) minimum_spacing_pairs++;
      end
      record_start.push_back(position);
      previous_last = position + int'(field(record, 4)) - 1;
    end
    total_samples = previous_last + 80;
    total_samples += total_samples % 2;
    total_cycles = total_samples / 2;

    stream_i = new[total_samples];
    stream_q = new[total_samples];
    cycle_load = new[total_cycles];
    cycle_load_odd = new[total_cycles];
    cycle_load_bank = new[total_cycles];
    cycle_strobe = new[total_cycles];
    cycle_strobe_odd = new[total_cycles];
    cycle_tag = new[total_cycles];
    cycle_tag_valid = new[total_cycles];
    for (int s = 0; s < total_samples; s++) begin
      stream_i[s] = int'($urandom_range(4095)) - 2048;
      stream_q[s] = int'($urandom_range(4095)) - 2048;
    end

    previous_last = -1;
    foreach (order[j]) begin
      int record = order[j];
      int parity = int'(field(record, 2));
      int length = int'(field(record, 3));
      int count = int'(field(record, 4));
      int base = record_start[j];
      bit bank = j[0];
      if (count != 24 + 8 * length + parity || lengths[record] != 5 + 2 * count + 2 * length)
        fail($sformatf("ddc record %0d is malformed", record));

      // The first sample of an odd record can be the previous window's last one
      for (int k = 0; k < count; k++)
        if (base + k > previous_last) begin
          stream_i[base + k] = int'(field(record, 5 + 2 * k));
          stream_q[base + k] = int'(field(record, 6 + 2 * k));
        end

      cycle_load[base / 2] = 1'b1;
      cycle_load_odd[base / 2] = parity[0];
      cycle_load_bank[base / 2] = bank;
      if (cycle_strobe[base / 2]) same_cycle_pairs++;

      for (int step = 0; step < length + 3; step++) begin
        int   sample = base + 7 + 8 * step + parity;
        int   m = step - 3;
        tag_t tag;
        tag.slot  = j[0];
        tag.bank  = bank;
        tag.first = (m == 0);
        tag.last  = (m == length - 1);
        tag.index = (m < 0) ? 6'd0 : 6'(m);
        cycle_strobe[sample / 2] = 1'b1;
        cycle_strobe_odd[sample / 2] = sample[0];
        cycle_tag[sample / 2] = tag;
        cycle_tag_valid[sample / 2] = (m >= 0);
        if (m >= 0) begin
          expect_i.push_back(int'(field(record, 5 + 2 * count + 2 * m)));
          expect_q.push_back(int'(field(record, 6 + 2 * count + 2 * m)));
          expect_tag.push_back(tag);
          expect_strobe_cycle.push_back(sample / 2);
          expect_record.push_back(record);
        end
      end

      // A bank is rewritten only once the window before last has left the mixer
      if (j < 2) update_cycle.push_back(0);
      else update_cycle.push_back(record_start[j - 1] / 2 + 12);
      if (j >= 2 && update_cycle[j] >= base / 2)
        fail($sformatf("record %0d: no room to change bank %0d", record, bank));
      previous_last = base + count - 1;
    end
    $display("TB: %0d ddc records, %0d windows at the minimum spacing, %0d loads beside a strobe, %0d outputs expected",
             order.size(), minimum_spacing_pairs, same_cycle_pairs, expect_i.size());
  endtask

  // Output checking
  int received = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int cycle = -1;

  always @(posedge clk) if (!rst) cycle <= cycle + 1;

  // Cycle trace with +trace
  bit trace = 1'b0;

  always @(negedge clk)
    if (trace && (nco_load || dec_strobe || out_valid))
      $display("cycle %0d: load %0d odd %0d bank %0d | strobe %0d odd %0d tag %03h valid %0d | out %0d %0d %0d tag %03h",
               cycle + 1, nco_load, nco_load_odd, nco_load_bank, dec_strobe, dec_strobe_odd, dec_tag,
               dec_tag_valid, out_valid, $signed(out_i), $signed(out_q), out_tag);

  // Every output is announced by ahead_valid and ahead_tag exactly 4 cycles before it
  int   ahead_cycle [$];
  tag_t ahead_seen [$];

  always @(negedge clk)
    if (!rst && ahead_valid) begin
      ahead_cycle.push_back(cycle + 1);
      ahead_seen.push_back(ahead_tag);
    end

  // pair 0 leads itself
  always @(negedge clk)
    if (!rst && (lead_valid != out_valid || (out_valid && lead_tag != out_tag)))
      fail($sformatf("lead valid %0d tag %03h against out valid %0d tag %03h", lead_valid, lead_tag,
                     out_valid, out_tag));

  always @(negedge clk)
    if (!rst && out_valid) begin
      if (ahead_cycle.size() == 0) begin
        fail("output without an announcement");
      end else begin
        automatic int   announced = ahead_cycle.pop_front();
        automatic tag_t tag = ahead_seen.pop_front();
        if (cycle + 1 - announced != 4 || tag != out_tag)
          fail($sformatf("output tag %03h announced as %03h %0d cycles ahead", out_tag, tag, cycle + 1 - announced));
      end
    end

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (received >= expect_i.size()) begin
        fail("output beyond the expected ones");
      end else begin
        automatic int latency = cycle + 1 - expect_strobe_cycle[received];
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if ($signed(out_i) != expect_i[received] || $signed(out_q) != expect_q[received])
          fail($sformatf("record %0d output %0d: got %0d %0d, expected %0d %0d", expect_record[received],
                         expect_tag[received].index, $signed(out_i), $signed(out_q),
                         expect_i[received], expect_q[received]));
        if ($signed(out_sum) != $signed(out_i) + $signed(out_q))
          fail($sformatf("record %0d output %0d: sum %0d, expected %0d", expect_record[received],
                         expect_tag[received].index, $signed(out_sum), $signed(out_i) + $signed(out_q)));
        if (out_tag != expect_tag[received])
          fail($sformatf("record %0d output %0d: tag %03h, expected %03h", expect_record[received],
                         expect_tag[received].index, out_tag, expect_tag[received]));
      end
      received++;
    end
  end

  initial begin
    string directory;
    int    total_cycles;
    automatic int next_update = 0;
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/sim/unit/vectors";
    void'($value$plusargs("only_record=%d", only_record));
    trace = $test$plusargs("trace");
    read_vectors({directory, "/ddc.txt"}, values, starts, lengths);
    if (starts.size() == 0) begin
      $display("TB FAIL: tb_ddc_tone, no ddc records");
      $finish;
    end
    lay_out();
    total_cycles = cycle_load.size();

    repeat (6) @(negedge clk);
    rst = 1'b0;
    for (int c = 0; c < total_cycles; c++) begin
      // inputs for the coming rising edge
      while (next_update < order.size() && update_cycle[next_update] <= c) begin
        automatic int record = order[next_update];
        ftw[next_update % 2]  = 32'(field(record, 0));
        poff[next_update % 2] = 32'(field(record, 1));
        next_update++;
      end
      sample_i       = {12'(stream_i[2 * c + 1]), 12'(stream_i[2 * c])};
      sample_q       = {12'(stream_q[2 * c + 1]), 12'(stream_q[2 * c])};
      // the load goes in the cycle before the one that holds sample W-24
      nco_load       = c + 1 < total_cycles && cycle_load[c + 1];
      // parity and bank as the sequencer gives them: set at least a cycle before the load and
      // held until the next load's are set
      if (c + 2 < total_cycles && cycle_load[c + 2]) begin
        nco_load_odd  = cycle_load_odd[c + 2];
        nco_load_bank = cycle_load_bank[c + 2];
      end
      dec_strobe     = cycle_strobe[c];
      dec_strobe_odd = cycle_strobe_odd[c];
      dec_tag        = cycle_tag[c];
      dec_tag_valid  = cycle_tag_valid[c];
      @(negedge clk);
    end
    repeat (40) @(negedge clk);

    if (received != expect_i.size())
      fail($sformatf("%0d outputs, expected %0d", received, expect_i.size()));
    $display("TB: output latency %0d .. %0d cycles after the strobe", latency_min, latency_max);
    if (latency_min != latency_max) fail("output latency is not fixed");
    if (minimum_spacing_pairs == 0) fail("no windows at the minimum spacing");
    if (errors == 0) $display("TB PASS: tb_ddc_tone");
    else $display("TB FAIL: tb_ddc_tone, %0d errors", errors);
    $finish;
  end

endmodule
