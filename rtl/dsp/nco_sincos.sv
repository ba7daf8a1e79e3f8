// Two-sample NCO with cosine and sine tables, table values two cycles after their phase.
// Both banks' start phases are kept ready, so a load in the cycle that carries
// sample W-24 only selects one of them. Between loads the phases advance by 2 FTW
// a cycle with the FTW of the last load.
module nco_sincos
  import nco_table_pkg::*;
(
  input  logic             clk,
  input  logic [1:0][31:0] ftw,
  input  logic [1:0][31:0] poff,
  input  logic             load,
  input  logic             load_odd,
  input  logic             load_bank,
  output logic [1:0][15:0] cosine,
  output logic [1:0][15:0] sine
);

  // Start phases, POFF - 24 FTW .. POFF - 21 FTW per bank
  // A bank's settings must be steady for three cycles before a load from it. They
  // change only while the bank is the shadow bank, so this is always met.
  logic [31:0] start [2][4];

  for (genvar b = 0; b < 2; b++) begin : bank_start
    logic [31:0] ftw_x3, start_24;

    always_ff @(posedge clk) begin
      ftw_x3      <= ftw[b] + (ftw[b] << 1);
      start_24    <= poff[b] - (ftw_x3 << 3);
      start[b][0] <= start_24;
      start[b][1] <= start_24 + ftw[b];
      start[b][2] <= start_24 + (ftw[b] << 1);
      start[b][3] <= start_24 + ftw_x3;
    end
  end

  // Phase accumulators
  // A load on an odd sample leaves the even sample on the running phase, because
  // that sample can still be the last one of the previous window.
  logic [31:0] phase_even;
  logic [31:0] phase_odd;
  logic [31:0] step;
  logic [9:0]  address_even;
  logic [9:0]  address_odd;

  always_comb begin
    address_even = phase_even[31:22];
    address_odd  = phase_odd[31:22];
    if (load) begin
      if (!load_odd)
        address_even = start[load_bank][0][31:22];
      address_odd = load_odd ? start[load_bank][0][31:22] : start[load_bank][1][31:22];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      phase_even <= load_odd ? start[load_bank][1] : start[load_bank][2];
      phase_odd  <= load_odd ? start[load_bank][2] : start[load_bank][3];
      step       <= ftw[load_bank] << 1;
    end else begin
      phase_even <= phase_even + step;
      phase_odd  <= phase_odd + step;
    end
  end

  // Tables, one dual-port EBR each
  logic [15:0] cosine_table [1024];
  logic [15:0] sine_table [1024];

  initial begin
    for (int k = 0; k < 1024; k++) begin
      cosine_table[k] = NCO_COSINE[16*k +: 16];
      sine_table[k]   = NCO_SINE[16*k +: 16];
    end
  end

  logic [1:0][15:0] cosine_read, sine_read;

  always_ff @(posedge clk) begin
    cosine_read[0] <= cosine_table[address_even];
    cosine_read[1] <= cosine_table[address_odd];
    sine_read[0]   <= sine_table[address_even];
    sine_read[1]   <= sine_table[address_odd];
  end

  // The inferred EBR has no output register and its clock to output is about
  // 4.3 ns, so its data goes straight into fabric flops.
  always_ff @(posedge clk) begin
    cosine <= cosine_read;
    sine   <= sine_read;
  end

endmodule
