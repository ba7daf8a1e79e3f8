// IQ histogram of one qubit's valid shots: 64 x 64 bins of 32-bit counters that stop at all
// ones, held in eight EBRs. The update port on dsp_clk reads a bin on an even cycle and writes
// it back three cycles later on an odd one, and an update whose read came before the previous
// update's write to the same bin takes its count from that write instead. The host reads or
// clears bins on ctl_clk through the other port, one access a cycle, done the next cycle.
module histogram (
  input  logic        clk,
  input  logic        rst,

  input  logic        shot_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] feat_i,
  input  logic [15:0] feat_q,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        host_valid,
  input  logic        host_clear,
  input  logic [11:0] host_addr,
  output logic        host_ready,
  output logic [31:0] host_rdata
);

  // Both ports write, one per clock, as a true dual-port EBR
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] counters [4096];
  /* verilator lint_on MULTIDRIVEN */

  // The EBRs come up cleared after configuration. Simulation gets the same start from this
  // loop, which synthesis skips because 4096 iterations exceed read_slang's unroll limit.
`ifndef SYNTHESIS
  initial
    for (int k = 0; k < 4096; k++)
      counters[k] = '0;
`endif

  // Bin of the shot, waits for an even cycle
  // Shots must be at least two cycles apart, which the kernel's one feature a window meets.
  logic        phase;
  logic        pending;
  logic [11:0] pending_bin;
  logic        read_slot;

  assign read_slot = pending && !phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase   <= 1'b0;
      pending <= 1'b0;
    end else begin
      phase <= !phase;
      if (shot_valid)
        pending <= 1'b1;
      else if (read_slot)
        pending <= 1'b0;
    end

  always_ff @(posedge clk)
    if (shot_valid)
      pending_bin <= {!feat_q[15], feat_q[14:10], !feat_i[15], feat_i[14:10]};

  // Read, increment and write back
  logic        read_valid;
  logic        count_valid;
  logic        write_valid;
  logic        bypass;
  logic [11:0] read_bin;
  logic [11:0] count_bin;
  logic [11:0] write_bin;
  logic [11:0] port_bin;
  logic [31:0] port_data;
  logic [31:0] stored_count;
  logic [31:0] count;
  logic [31:0] write_count;

  assign port_bin = phase ? write_bin : pending_bin;

  always_ff @(posedge clk) begin
    if (write_valid)
      counters[port_bin] <= write_count;
    port_data <= counters[port_bin];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid  <= 1'b0;
      count_valid <= 1'b0;
      write_valid <= 1'b0;
      bypass      <= 1'b0;
    end else begin
      read_valid  <= read_slot;
      count_valid <= read_valid;
      write_valid <= count_valid;
      bypass      <= read_valid && write_valid && read_bin == write_bin;
    end

  always_ff @(posedge clk) begin
    read_bin <= pending_bin;
    if (read_valid) begin
      count_bin    <= read_bin;
      stored_count <= port_data;
    end
  end

  // The EBR read came one cycle before the previous update's write when both used the
  // same bin, so that count is taken from the write register instead.
  assign count = bypass ? write_count : stored_count;

  always_ff @(posedge clk)
    if (count_valid) begin
      write_bin   <= count_bin;
      write_count <= &count ? count : count + 32'd1;
    end

  // Host read and clear
  // Host accesses are not ordered against updates. A read of a bin that is being written
  // back can return a wrong count for that access only, and a clear that lands between an
  // update's read and its write back is lost, so bins are cleared while no shots arrive.
  always_ff @(posedge host_clk) begin
    if (host_valid && host_clear)
      counters[host_addr] <= '0;
    if (host_valid && !host_clear)
      host_rdata <= counters[host_addr];
  end

  always_ff @(posedge host_clk or posedge host_rst)
    if (host_rst)
      host_ready <= 1'b0;
    else
      host_ready <= host_valid;

endmodule
