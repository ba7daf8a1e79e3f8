`timescale 1ps/1ps
// Unit testbench of the clock monitor with dsp_clk edges placed against the sys_clk samplers

module tb_clock_monitor;

  localparam longint SYS_PS = 8000;

  logic       sys_clk = 1'b0;
  logic       rst_monitor = 1'b1;
  logic [3:0] progress_gray = '0;
  logic       dsp_toggle = 1'b0;
  wire        stall, hold, lost, recovered, edge_before;

  clock_monitor dut (.*);

  always #(SYS_PS / 2) sys_clk = ~sys_clk;

  int errors = 0;
  int stalls = 0;
  int hold_cycles = 0;
  logic [3:0] count = '0;

  longint missing_ps = 0;
  longint first_stall_ps = 0;

  always @(posedge sys_clk) begin
    if (stall) begin
      stalls++;
      if (first_stall_ps == 0 && missing_ps != 0) first_stall_ps = $time;
    end
    if (hold) hold_cycles++;
  end

  // each sampler's clean flag equals its count's compare in every cycle
  int flag_checks = 0;

  always @(negedge sys_clk) begin
    flag_checks++;
    if (dut.rise_clean != (dut.rise_quiet == 11'(dut.QUIET_CYCLES)) ||
        dut.fall_clean != (dut.fall_quiet == 11'(dut.QUIET_CYCLES)))
      fail($sformatf("clean flags %b%b against quiet counts %0d and %0d", dut.rise_clean, dut.fall_clean,
                     dut.rise_quiet, dut.fall_quiet));
  end

  task automatic fail(input string message);
    errors++;
    $display("[%0t ps] ERROR: %s", $time, message);
  endtask

  // Edge k of dsp_clk at `offset` ps from sys_clk rising edge k (negative is before it). The rising
  // edges are at 4 ns + k * 8 ns.
  longint edge_index = 2;

  task automatic dsp_edge(input int offset, input bit missing = 1'b0);
    longint due = SYS_PS / 2 + edge_index * SYS_PS + offset;
    edge_index++;
    if (due > $time) #(due - $time);
    if (missing && missing_ps == 0) missing_ps = $time;
    if (!missing) begin
      dsp_toggle = ~dsp_toggle;
      count = count + 4'd1;
      progress_gray = count ^ (count >> 1);
    end
  endtask

  // Edges come one sys_clk period apart; each call covers one cycle
  task automatic clean_cycles(input int cycles, input int offset);
    for (int i = 0; i < cycles; i++) dsp_edge(offset);
  endtask

  // The rising-edge sampler in its aperture: each edge 10 ps before or after its sampling edge
  task automatic noisy_cycles(input int cycles);
    for (int i = 0; i < cycles; i++) dsp_edge($urandom_range(0, 1) ? -10 : 10);
  endtask

  // The dsp_clk edges go on meanwhile at `offset`
  task automatic expect_stalls(input int wanted, input string what, input int offset);
    clean_cycles(4, offset);
    if (stalls != wanted) fail($sformatf("%s: %0d stalls, expected %0d", what, stalls, wanted));
    else $display("TB: %s: %0d stalls", what, stalls);
    stalls = 0;
  endtask

  initial begin
    repeat (4) @(posedge sys_clk);
    rst_monitor = 1'b0;

    // Out of the lost state after 10 us of clean progress, the edges 2 ns before the rising edge
    clean_cycles(1300, -2000);
    if (lost) fail("still lost after 1,300 clean cycles");
    if (!edge_before) fail("edge_before low with the dsp_clk edge 2 ns before the rising edge");
    stalls = 0;

    // A one-cycle hole with both samplers clean
    dsp_edge(-2000, 1'b1);
    clean_cycles(20, -2000);
    expect_stalls(1, "one-cycle hole, both samplers clean", -2000);
    // taken at the edge after the one that set stall
    $display("TB: stall seen %0d ps after the missing edge", first_stall_ps - missing_ps);
    if (first_stall_ps - missing_ps > 5 * SYS_PS + SYS_PS / 2)
      fail($sformatf("stall seen %0d ps after the missing edge, more than 5 cycles", first_stall_ps - missing_ps));
    if (hold) fail("hold still high 20 clean cycles after the hole");

    // The edges drift onto the rising sampler. A lone miss there is a slip, not a hole.
    clean_cycles(1100, -2000);
    for (int offset = -1500; offset <= 10; offset += 250) clean_cycles(1, offset);
    clean_cycles(200, 10);
    expect_stalls(0, "slip across the rising sampler", 10);

    // The rising sampler reads at random, then a hole whose edge the rising sampler would not miss:
    // the edge before it comes late and the one after it early, so only the falling sampler sees it.
    noisy_cycles(300);
    dsp_edge(10);
    dsp_edge(10);
    dsp_edge(0, 1'b1);
    dsp_edge(-10);
    clean_cycles(3, -10);
    hold_cycles = 0;
    noisy_cycles(40);
    expect_stalls(1, "hole seen by the clean falling sampler only", 10);
    if (hold_cycles > 12) fail($sformatf("hold stayed %0d cycles with the rising sampler unsteady", hold_cycles));

    // A two-cycle hole in the noise
    noisy_cycles(100);
    dsp_edge(-10, 1'b1);
    dsp_edge(-10, 1'b1);
    noisy_cycles(40);
    expect_stalls(1, "two-cycle hole while the rising sampler is unsteady", 10);

    // A stop declares the loss
    for (int i = 0; i < 16; i++) dsp_edge(10, 1'b1);
    if (!lost) fail("no loss after 16 missing cycles");
    if (stalls != 1) fail($sformatf("stop: %0d stalls, expected 1", stalls));

    // A hole near the cycle that lifts the loss must keep the loss or be reported as a stall. The
    // hole is placed by the monitor's own recovery count, because the count starts a few cycles
    // after the first clean edge.
    for (int lead = 0; lead <= 8; lead++) begin
      while (lost && dut.stable_count < 11'(dut.RECOVER_CYCLES - lead)) clean_cycles(1, -2000);
      stalls = 0;
      dsp_edge(-2000, 1'b1);
      clean_cycles(20, -2000);
      $display("TB: hole %0d counts before the loss lifts: lost %0d, %0d stalls", lead, lost, stalls);
      if (!lost && stalls == 0)
        fail($sformatf("hole %0d counts before the loss lifts: neither a stall nor the loss", lead));
      for (int i = 0; i < 16; i++) dsp_edge(-2000, 1'b1);
    end

    if (flag_checks == 0) fail("the clean flags were never compared");
    if (errors == 0) $display("TB PASS: clock_monitor");
    else $display("TB FAIL: clock_monitor, %0d errors", errors);
    $finish;
  end

endmodule
