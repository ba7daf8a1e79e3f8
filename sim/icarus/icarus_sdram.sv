`timescale 1ns / 1ps
// SDR SDRAM part for the Icarus run: stores writes and answers reads at the CAS latency

// Only the commands and data of the trace unit are modelled. Timing and protocol are checked by
// the Verilator testbench's part model. A word never written reads as X, so a read of it would
// reach the host as an unknown on the RGMII pins.
module icarus_sdram (
  input  logic        clk,
  input  logic        cke,
  input  logic        csn,
  input  logic        rasn,
  input  logic        casn,
  input  logic        wen,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic        dq_drive
);

  localparam real T_OH_NS = 2.5;
  localparam real T_AC_NS = 6.5;

  // {bank, row[8:0], column}, enough for the slots a short run writes
  logic [31:0] storage [0:(1 << 20) - 1];
  logic [12:0] open_row [4];

  int     cas_latency = 2;
  longint cycle = 0;
  int     mode_writes = 0;
  int     refreshes = 0;
  int     activates = 0;
  int     words_written = 0;
  int     words_read = 0;
  int     high_rows = 0;
  real    first_write_ns = -1.0;
  real    first_read_ns = -1.0;

  // Open bursts, one of each kind, of 8 words in sequential order
  bit          write_open = 1'b0;
  longint      write_start;
  logic [19:0] write_base;
  // Reads run CAS latency behind their command, so a burst can still be sending when the next starts
  bit          read_open [2] = '{1'b0, 1'b0};
  longint      read_start [2];
  logic [19:0] read_base [2];
  int          read_slot = 0;

  function automatic logic [19:0] word_index(input logic [19:0] base, input longint k);
    return {base[19:3], 3'(base[2:0] + k[2:0])};
  endfunction

  function automatic logic [19:0] burst_base(input logic [1:0] bank, input logic [8:0] column);
    return {bank, open_row[bank][8:0], column};
  endfunction

  bit          next_drive = 1'b0;
  logic [31:0] next_value;

  always @(posedge clk) begin
    cycle++;
    if (cke === 1'b1 && csn === 1'b0) begin
      case ({rasn, casn, wen})
        3'b011: begin
          open_row[ba] = addr;
          activates++;
          if (addr[12:9] != 4'd0) high_rows++;
        end
        3'b100: begin
          write_open  = 1'b1;
          write_start = cycle;
          write_base  = burst_base(ba, addr[8:0]);
          if (first_write_ns < 0.0) first_write_ns = $realtime;
        end
        3'b101: begin
          read_open[read_slot]  = 1'b1;
          read_start[read_slot] = cycle + cas_latency;
          read_base[read_slot]  = burst_base(ba, addr[8:0]);
          read_slot = 1 - read_slot;
          if (first_read_ns < 0.0) first_read_ns = $realtime;
        end
        3'b001: refreshes++;
        3'b000: begin
          cas_latency = addr[6:4];
          mode_writes++;
        end
        default: ;
      endcase
    end

    // Write data of this edge
    if (write_open && cycle - write_start < 8) begin
      for (int b = 0; b < 4; b++)
        if (!dqm[b]) storage[word_index(write_base, cycle - write_start)][8*b +: 8] = dq_in[8*b +: 8];
      words_written++;
    end

    // Read word for the next edge
    next_drive = 1'b0;
    for (int r = 0; r < 2; r++)
      if (read_open[r] && cycle + 1 - read_start[r] >= 0 && cycle + 1 - read_start[r] < 8) begin
        next_drive = 1'b1;
        next_value = storage[word_index(read_base[r], cycle + 1 - read_start[r])];
        words_read++;
      end
  end

  // Each word is valid tAC after the edge before its own and held tOH past its own edge
  initial begin
    dq_drive = 1'b0;
    dq_out   = '0;
  end

  always @(posedge clk) begin
    #(T_OH_NS);
    if (!next_drive) dq_drive = 1'b0;
    #(T_AC_NS - T_OH_NS);
    if (next_drive) begin
      dq_drive = 1'b1;
      dq_out   = next_value;
    end
  end

endmodule
