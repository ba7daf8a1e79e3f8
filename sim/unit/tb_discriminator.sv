`timescale 1ns/1ps
// Unit testbench for discriminator against the model's discriminator.txt vectors, with margin
// levels from the model's columns where it has them and from the specification's rule otherwise

module tb_discriminator;
  import qrd_pkg::*;

  `include "vector_reader.svh"

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             feat_valid = 1'b0;
  logic [15:0]      feat_i = '0;
  logic [15:0]      feat_q = '0;
  tag_t             feat_tag = '0;
  logic             feat_sat = 1'b0;
  logic [1:0][15:0] a1 = '0, b1 = '0, a2 = '0, b2 = '0;
  logic [1:0][31:0] c1 = '0, c2 = '0;
  logic [1:0][2:0][8:0] threshold_code = '0;
  logic             state_load;
  tag_t             state_load_tag;
  logic             state_valid;
  logic [1:0]       state;
  tag_t             state_tag;
  logic [34:0]      score1;
  logic [34:0]      score2;
  logic             level_load;
  logic             level_valid;
  logic [1:0]       level;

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

  // Records: feat_i feat_q a1 b1 c1 a2 b2 c2 state score1 score2, then from a model with the
  // margin: sat t1 t2 t3 margin coarse level
  localparam int BASE_FIELDS   = 11;
  localparam int MARGIN_FIELDS = 18;

  longint values [$];
  int     starts [$];
  int     lengths [$];

  function automatic longint field(input int record, input int index);
    return values[starts[record] + index];
  endfunction

  // Level by the specification: one's complement candidates, m = min(x, y), u = min(m >> 20, 255),
  // every nonzero threshold that u reaches counts, and a saturated feature gives 0
  function automatic int reference_level(input int state, input longint g1, input longint g2,
                                         input int thresholds [3], input bit sat);
    longint s, x, y, m, u;
    int     count;
    s = g1 + g2;
    case (state)
      0:       begin x = -g1 - 1; y = -s - 1; end
      1:       begin x = g1;      y = -g2 - 1; end
      default: begin x = g2;      y = s;       end
    endcase
    m = x < y ? x : y;
    u = m >>> 20;
    if (u > 255) u = 255;
    count = 0;
    foreach (thresholds[k])
      if (thresholds[k] != 0 && u >= thresholds[k]) count++;
    return sat ? 0 : count;
  endfunction

  // Own boundary records: zero products, so g1 = c1 and g2 = c2
  typedef struct {
    longint g1;
    longint g2;
    int     thresholds [3];
    bit     sat;
  } boundary_t;

  boundary_t boundaries [$];

  task automatic add_boundary(input longint g1, input longint g2, input int t1, input int t2,
                              input int t3, input bit sat = 1'b0);
    boundary_t entry;
    entry.g1 = g1;
    entry.g2 = g2;
    entry.thresholds = '{t1, t2, t3};
    entry.sat = sat;
    boundaries.push_back(entry);
  endtask

  task automatic make_boundaries();
    int     limits [4] = '{1, 17, 90, 255};
    longint v;
    foreach (limits[i])
      for (int below = 0; below < 2; below++) begin
        v = (longint'(limits[i]) << 20) - below;
        add_boundary(5, v, limits[i], limits[i], limits[i]);             // state 2, m = g2
        add_boundary(-5, v + 5, limits[i], 0, limits[i]);                // state 2, m = s
        add_boundary(v, -v - 9, 0, limits[i], limits[i]);                // state 1, m = g1
        add_boundary(v + 9, -v - 1, limits[i], limits[i], 0);            // state 1, m = ~g2
        add_boundary(-v - 1, -7, limits[i], 255, 1);                     // state 0, m = ~g1
        add_boundary(-v - 8, 7, 1, limits[i], 255);                      // state 0, m = ~s
      end
    // ties between states give m = 0
    add_boundary(0, 0, 1, 1, 1);
    add_boundary(0, -1, 1, 0, 0);
    add_boundary(-1, 1, 1, 2, 3);
    // u saturates from m = 2^28, and the bits above 2^27 count
    add_boundary((1 << 28) - 1, 1 << 28, 255, 254, 1);
    add_boundary(1 << 28, (1 << 28) + 5, 255, 0, 255);
    add_boundary((1 << 29) + 5, (1 << 29) + (3 << 20), 4, 100, 255);
    add_boundary(-(1 << 30), -1, 255, 200, 2);
    add_boundary(-(1 << 29) - (3 << 20), 1, 4, 100, 255);
    add_boundary(3 << 20, -(1 << 29), 4, 3, 100);
    add_boundary(1 << 29, -(1 << 29) - (5 << 20), 4, 5, 6);
    add_boundary(2147483647, 2147483647, 255, 255, 255);
    // never written, out of order, repeated
    add_boundary(2147483647, 2147483647, 0, 0, 0);
    add_boundary(5, 20 << 20, 40, 10, 0);
    add_boundary(5, 40 << 20, 40, 10, 0);
    add_boundary(5, 30 << 20, 30, 30, 30);
    add_boundary(5, (30 << 20) - 1, 30, 30, 30);
    add_boundary(5, 200 << 20, 200, 100, 50);
    add_boundary(5, 150 << 20, 200, 100, 50);
    // a saturated feature sends level 0
    add_boundary(5, 200 << 20, 1, 100, 200, 1'b1);
    add_boundary(-(60 << 20) - 1, -5, 10, 20, 30, 1'b1);
    add_boundary(-(60 << 20) - 1, -5, 10, 20, 30);
  endtask

  // Expected outputs in order
  int   expect_record [$];
  tag_t expect_tag [$];
  int   expect_cycle [$];
  int   expect_level [$];
  int   levels_received = 0;
  int   level_latency_min = 1 << 30;
  int   level_latency_max = -1;
  int   model_levels = 0;
  int   nonzero_levels = 0;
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

  // The load strobes lead their results by exactly a cycle, and the loaded tag is the result's
  logic load_last = 1'b0, level_load_last = 1'b0;
  tag_t load_tag_last;

  always @(posedge clk) begin
    load_last       <= state_load;
    level_load_last <= level_load;
    load_tag_last   <= state_load_tag;
  end

  always @(negedge clk)
    if (!rst) begin
      if (state_valid != load_last)
        fail($sformatf("state_valid %0b a cycle after state_load %0b", state_valid, load_last));
      if (state_valid && state_tag != load_tag_last)
        fail($sformatf("tag %03h, loaded as %03h", state_tag, load_tag_last));
      if (level_valid != level_load_last)
        fail($sformatf("level_valid %0b a cycle after level_load %0b", level_valid, level_load_last));
    end

  always @(negedge clk) begin
    if (!rst && level_valid) begin
      if (levels_received >= expect_level.size()) begin
        fail("level beyond the expected ones");
      end else begin
        automatic int latency = cycle + 1 - expect_cycle[levels_received];
        if (latency < level_latency_min) level_latency_min = latency;
        if (latency > level_latency_max) level_latency_max = latency;
        if (int'(level) != expect_level[levels_received])
          fail($sformatf("record %0d: level %0d, expected %0d", expect_record[levels_received], level,
                         expect_level[levels_received]));
        if (expect_level[levels_received] != 0) nonzero_levels++;
      end
      levels_received++;
    end
  end

  // Feature k uses bank k mod 2. A bank's coefficients change only once the feature
  // before last (same bank) has left the pipeline, so close features wait for that.
  localparam int SETTLE = 8;

  // Threshold, saturation flag and model level (-1 where the model gives none) of each record
  int record_thresholds [$][3];
  bit record_sat [$];
  int record_level [$];

  function automatic int state_of(input longint g1, input longint g2);
    return (g2 >= 0 && g1 + g2 >= 0) ? 2 : (g1 >= 0 ? 1 : 0);
  endfunction

  function automatic int coarse_of(input int state, input longint g1, input longint g2);
    int none [3] = '{0, 0, 0};
    int probe [3];
    // the largest u that the reference still reaches, found on single thresholds
    for (int u = 255; u > 0; u--) begin
      probe = '{u, 0, 0};
      if (reference_level(state, g1, g2, probe, 1'b0) == 1) return u;
    end
    return reference_level(state, g1, g2, none, 1'b0);
  endfunction

  initial begin
    string directory;
    automatic int last_cycle [2] = '{-100, -100};
    automatic int next_cycle = 0;
    automatic int gap;
    automatic int model_records;
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/sim/unit/vectors";
    read_vectors({directory, "/discriminator.txt"}, values, starts, lengths);
    if (starts.size() == 0) begin
      $display("TB FAIL: tb_discriminator, no records");
      $finish;
    end
    model_records = starts.size();

    // Thresholds around each record's own coarse margin where the model gives none
    foreach (starts[r]) begin
      automatic int thresholds [3];
      automatic int state = int'(field(r, 8));
      automatic int u;
      if (lengths[r] == MARGIN_FIELDS) begin
        for (int k = 0; k < 3; k++)
          thresholds[k] = int'(field(r, 12 + k));
        record_sat.push_back(field(r, 11) != 0);
        record_level.push_back(int'(field(r, 17)));
        model_levels++;
      end else begin
        if (lengths[r] != BASE_FIELDS) fail($sformatf("discriminator record %0d is malformed", r));
        u = coarse_of(state, field(r, 9), field(r, 10));
        case (r % 4)
          0: thresholds = '{u, u == 255 ? 0 : u + 1, 0};
          1: thresholds = '{u > 1 ? u - 1 : 1, 255, u};
          2: thresholds = '{int'($urandom_range(255)), int'($urandom_range(255)), int'($urandom_range(255))};
          default: thresholds = '{u > 0 ? u : 1, 0, u};
        endcase
        record_sat.push_back(r % 7 == 6);
        record_level.push_back(-1);
      end
      record_thresholds.push_back(thresholds);
    end

    // Own boundary records after the model's
    make_boundaries();
    foreach (boundaries[i]) begin
      automatic longint g1 = boundaries[i].g1;
      automatic longint g2 = boundaries[i].g2;
      starts.push_back(values.size());
      lengths.push_back(BASE_FIELDS);
      values.push_back(0);
      values.push_back(0);
      values.push_back(0);
      values.push_back(0);
      values.push_back(g1);
      values.push_back(0);
      values.push_back(0);
      values.push_back(g2);
      values.push_back(state_of(g1, g2));
      values.push_back(g1);
      values.push_back(g2);
      record_thresholds.push_back(boundaries[i].thresholds);
      record_sat.push_back(boundaries[i].sat);
      record_level.push_back(-1);
    end

    repeat (6) @(negedge clk);
    rst = 1'b0;
    for (int record = 0; record < starts.size(); record++) begin
      automatic bit   bank = record[0];
      automatic tag_t tag;
      automatic int   expected;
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
      for (int k = 0; k < 3; k++)
        threshold_code[bank][k] = 9'(512 - record_thresholds[record][k]);
      @(negedge clk);

      expected = reference_level(int'(field(record, 8)), field(record, 9), field(record, 10),
                                 record_thresholds[record], record_sat[record]);
      if (record_level[record] >= 0 && record_level[record] != expected)
        fail($sformatf("record %0d: model level %0d, specification %0d", record, record_level[record], expected));

      tag.slot  = record[1];
      tag.bank  = bank;
      tag.first = record[2];
      tag.last  = 1'b1;
      tag.index = 6'(record);
      feat_valid = 1'b1;
      feat_i     = 16'(field(record, 0));
      feat_q     = 16'(field(record, 1));
      feat_tag   = tag;
      feat_sat   = record_sat[record];
      if (record > 0 && cycle + 1 - last_cycle[!bank] == 2) minimum_gap_pairs++;
      last_cycle[bank] = cycle + 1;
      expect_record.push_back(record);
      expect_tag.push_back(tag);
      expect_cycle.push_back(cycle + 1);
      expect_level.push_back(record_level[record] >= 0 ? record_level[record] : expected);
      @(negedge clk);
      feat_valid = 1'b0;
      feat_i     = 16'($urandom);
      feat_q     = 16'($urandom);
      feat_tag   = tag_t'($urandom);
      feat_sat   = 1'($urandom);
    end
    repeat (30) @(negedge clk);

    if (received != expect_record.size())
      fail($sformatf("%0d states, expected %0d", received, expect_record.size()));
    if (levels_received != expect_record.size())
      fail($sformatf("%0d levels, expected %0d", levels_received, expect_record.size()));
    $display("TB: %0d records (%0d own boundary records, %0d model levels, %0d nonzero), %0d bank changes two cycles apart, latency %0d .. %0d cycles, level %0d .. %0d",
             expect_record.size(), boundaries.size(), model_levels, nonzero_levels, minimum_gap_pairs,
             latency_min, latency_max, level_latency_min, level_latency_max);
    if (latency_min != latency_max) fail("state latency is not fixed");
    if (level_latency_min != latency_max + 2 || level_latency_max != latency_max + 2)
      fail("level does not follow the state by 2 cycles");
    if (model_records == 0) fail("no model records");
    if (errors == 0) $display("TB PASS: tb_discriminator");
    else $display("TB FAIL: tb_discriminator, %0d errors", errors);
    $finish;
  end

endmodule
