`timescale 1ns/1ps
// Unit testbench of one qubit's histogram pipeline against a bin model, with operations on a few
// bins in every cycle so that every forwarding distance meets adds, sets, plain reads, saturated
// counts and clears.

module tb_histogram_pipeline;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic        rst = 1'b1;
  logic        op_valid = 1'b0, op_add = 1'b0, op_set = 1'b0, clear = 1'b0;
  logic [11:0] op_bin = '0;
  logic [31:0] op_data = '0;
  logic        read_valid;
  logic [31:0] read_count;

  histogram dut (.*);

  localparam int CYCLES = 200000;
  localparam int LATENCY = 6;
  localparam int DISTANCES = 7;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
    if (errors > 20) begin
      $display("TB FAIL: tb_histogram_pipeline, too many errors");
      $finish;
    end
  endtask

  // Bin model: a count and the epoch it was written in
  longint model_count [4096];
  bit     model_epoch [4096];
  bit     epoch = 1'b0;

  // expected read_count of every operation in flight, oldest first
  longint expected [$];

  // Recent operations at the ports, newest first, for the distance coverage
  int     recent_bin [DISTANCES];
  bit     recent_valid [DISTANCES];
  bit     recent_clear_after [DISTANCES];
  bit     recent_saturated [DISTANCES];
  int     hits [DISTANCES];
  int     hits_clear [DISTANCES];
  int     hits_saturated [DISTANCES];

  // a few hot bins, both banks and both ends
  int hot [6] = '{0, 1, 2047, 2048, 4095, 1234};

  function automatic longint count_before(input int bin);
    return model_epoch[bin] == epoch ? model_count[bin] : 0;
  endfunction

  // One cycle of stimulus at the negative edge; the model applies it in port order
  task automatic drive_cycle(input bit valid, input int kind, input int bin, input logic [31:0] data,
                             input bit do_clear);
    longint previous;
    op_valid = valid;
    op_add   = valid && kind == 0;
    op_set   = valid && kind == 1;
    op_bin   = 12'(bin);
    op_data  = data;
    clear    = do_clear;

    if (valid) begin
      for (int k = 0; k < DISTANCES; k++)
        if (recent_valid[k] && recent_bin[k] == bin) begin
          hits[k]++;
          if (recent_clear_after[k]) hits_clear[k]++;
          if (recent_saturated[k]) hits_saturated[k]++;
        end
      previous = count_before(bin);
      expected.push_back(previous);
      if (kind == 0) model_count[bin] = previous == 64'hffffffff ? previous : previous + 1;
      else if (kind == 1) model_count[bin] = longint'(data);
      else model_count[bin] = previous;
      model_epoch[bin] = epoch;
    end

    // an operation in the same cycle as a clear keeps the old epoch
    if (do_clear) epoch = !epoch;

    for (int k = DISTANCES - 1; k > 0; k--) begin
      recent_bin[k]         = recent_bin[k - 1];
      recent_valid[k]       = recent_valid[k - 1];
      recent_clear_after[k] = recent_clear_after[k - 1] || do_clear;
      recent_saturated[k]   = recent_saturated[k - 1];
    end
    recent_bin[0]         = bin;
    recent_valid[0]       = valid;
    recent_clear_after[0] = do_clear;
    recent_saturated[0]   = valid && model_count[bin] == 64'hffffffff;
  endtask

  // Every operation's count before it comes out LATENCY cycles later
  int reads_seen = 0;

  always @(posedge clk)
    if (!rst && read_valid) begin
      if (expected.size() == 0) fail("read_valid without an operation");
      else begin
        automatic longint want = expected.pop_front();
        if (read_count !== 32'(want))
          fail($sformatf("operation %0d: count %0d, expected %0d", reads_seen, read_count, want));
      end
      reads_seen++;
    end

  // Latency: an operation at the ports in cycle c gives read_valid in cycle c + LATENCY
  int port_cycle [$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (op_valid) port_cycle.push_back(cycle);
    if (!rst && read_valid && port_cycle.size() > 0) begin
      automatic int issued = port_cycle.pop_front();
      if (cycle - issued != LATENCY) fail($sformatf("count %0d cycles after its operation", cycle - issued));
    end
  end

  function automatic logic [31:0] set_value();
    case ($urandom % 5)
      0: return 32'hffffffff;
      1: return 32'hfffffffe;
      2: return 32'hfffffffd;
      3: return 32'd0;
      default: return 32'($urandom);
    endcase
  endfunction

  initial begin
    int kind, bin, gap;
    for (int b = 0; b < 4096; b++) begin
      model_count[b] = 0;
      model_epoch[b] = 1'b0;
    end
    for (int k = 0; k < DISTANCES; k++) begin
      recent_valid[k] = 1'b0;
      hits[k] = 0;
      hits_clear[k] = 0;
      hits_saturated[k] = 0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Random traffic on hot bins, with idle cycles of random length
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      gap = $urandom % 8;
      if (gap >= 5) begin
        drive_cycle(1'b0, 0, 0, 0, ($urandom % 64) == 0);
        continue;
      end
      kind = ($urandom % 10) < 7 ? 0 : ($urandom % 3 == 0) ? 1 : 2;
      bin = ($urandom % 8) != 0 ? hot[$urandom % 6] : int'($urandom % 4096);
      drive_cycle(1'b1, kind, bin, set_value(), ($urandom % 200) == 0);
    end

    // Back-to-back adds on one bin from the top, then across a clear
    @(negedge clk);
    drive_cycle(1'b1, 1, 2049, 32'hfffffffc, 1'b0);
    for (int k = 0; k < 8; k++) begin
      @(negedge clk);
      drive_cycle(1'b1, 0, 2049, 0, k == 4);
    end

    // Every bin read once
    for (int b = 0; b < 4096; b++) begin
      @(negedge clk);
      drive_cycle(1'b1, 2, b, 0, 1'b0);
    end
    @(negedge clk);
    drive_cycle(1'b0, 0, 0, 0, 1'b0);
    repeat (LATENCY + 4) @(negedge clk);
    if (expected.size() != 0) fail($sformatf("%0d operations without a count", expected.size()));

    for (int k = 0; k < 6; k++) begin
      $display("TB: bin repeated %0d cycles apart: %0d times, %0d across a clear, %0d after a saturated count",
               k + 1, hits[k], hits_clear[k], hits_saturated[k]);
      if (hits[k] < 100 || hits_clear[k] < 5 || hits_saturated[k] < 20)
        fail($sformatf("distance %0d not covered enough", k + 1));
    end

    if (errors == 0) $display("TB PASS: tb_histogram_pipeline, %0d operations", reads_seen);
    else $display("TB FAIL: tb_histogram_pipeline, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("TB FAIL: tb_histogram_pipeline, timeout");
    $finish;
  end

endmodule
