// Two-sample NCO with cosine and sine tables, table values two cycles after their phase.
// Both banks' start phases are kept ready, so a load in the cycle that carries
// sample W-24 only selects one of them. Between loads the phases advance by 2 FTW
// a cycle with the FTW of the last load, in two 16-bit halves. next_load is load a cycle
// early, and load_odd and load_bank hold the load's parity and bank from the cycle before
// next_load until the cycle after load.
module nco_sincos
  import nco_table_pkg::*;
(
  input  logic             clk,
  input  logic [1:0][31:0] ftw,
  input  logic [1:0][31:0] poff,
  input  logic             next_load,
  input  logic             load,
  input  logic             load_odd,
  input  logic             load_bank,
  output logic [1:0][15:0] cosine,
  output logic [1:0][15:0] sine
);

  // Start phases, POFF - 24 FTW .. POFF - 19 FTW per bank
  // A bank's settings must be steady for five cycles before a load from it. They
  // change only while the bank is the shadow bank, so this is always met.
  logic [31:0] start [2][6];

  for (genvar b = 0; b < 2; b++) begin : bank_start
    logic [31:0] ftw_x3, ftw_x5, start_24;

    always_ff @(posedge clk) begin
      ftw_x3      <= ftw[b] + (ftw[b] << 1);
      ftw_x5      <= ftw[b] + (ftw[b] << 2);
      start_24    <= poff[b] - (ftw_x3 << 3);
      start[b][0] <= start_24;
      start[b][1] <= start_24 + ftw[b];
      start[b][2] <= start_24 + (ftw[b] << 1);
      start[b][3] <= start_24 + ftw_x3;
      start[b][4] <= start_24 + (ftw[b] << 2);
      start[b][5] <= start_24 + ftw_x5;
    end
  end

  // Phase accumulators
  // Each phase is kept as its upper half and the lower half of the next cycle's phase,
  // so the carry between the halves is known a cycle early and neither add is longer
  // than 16 bits. A load on an odd sample leaves the even sample on the running phase,
  // because that sample can still be the last one of the previous window.
  logic [15:0] high_even, high_odd;
  logic [15:0] next_low_even, next_low_odd;
  logic        carry_even, carry_odd;
  logic [15:0] step_high, step_low;
  logic [9:0]  address_even;
  logic [9:0]  address_odd;

  // Table addresses of a load, selected a cycle ahead so that the address pins see one
  // multiplexer behind local flops
  logic [9:0] start_even, start_odd;

  always_ff @(posedge clk) begin
    start_even <= start[load_bank][0][31:22];
    start_odd  <= load_odd ? start[load_bank][0][31:22] : start[load_bank][1][31:22];
  end

  // The address multiplexers have select flops of their own. The load flop also drives the
  // whole load selection, and placed among those loads it was 8 ns of route from the tables'
  // fixed sites (full-size run 16). The keep stops Yosys from merging the copies again.
  logic select_even, select_odd;

  (* keep *)
  always_ff @(posedge clk) begin
    select_even <= next_load && !load_odd;
    select_odd  <= next_load;
  end

  assign address_even = select_even ? start_even : high_even[15:6];
  assign address_odd  = select_odd ? start_odd : high_odd[15:6];

  // load selection, registered a cycle ahead of the load
  // The parity and bank flops drive only these selections, which sit in front of flops of
  // their own, so the phase registers see one LUT behind the load. In full-size run 17 the
  // selection was in the load's cycle, and a parity flop 8 ns of route from its loads missed
  // dsp_clk. The first carry after a load is read from bit 16 of the loaded phase, of its step
  // and of their sum, which is the start phase 2 FTW further on.
  logic [15:0] pick_high_even, pick_high_odd;
  logic [16:0] pick_ahead_even, pick_ahead_odd;
  logic [31:0] pick_step;
  logic [15:0] load_high_even, load_high_odd;
  logic [15:0] load_low_even, load_low_odd;
  logic        load_carry_even, load_carry_odd;
  logic [31:0] load_step;

  always_comb begin
    pick_high_even  = load_odd ? start[load_bank][1][31:16] : start[load_bank][2][31:16];
    pick_high_odd   = load_odd ? start[load_bank][2][31:16] : start[load_bank][3][31:16];
    pick_ahead_even = load_odd ? start[load_bank][3][16:0] : start[load_bank][4][16:0];
    pick_ahead_odd  = load_odd ? start[load_bank][4][16:0] : start[load_bank][5][16:0];
    pick_step       = ftw[load_bank] << 1;
  end

  always_ff @(posedge clk) begin
    load_high_even  <= pick_high_even;
    load_high_odd   <= pick_high_odd;
    load_low_even   <= pick_ahead_even[15:0];
    load_low_odd    <= pick_ahead_odd[15:0];
    load_carry_even <= pick_ahead_even[16] ^ pick_high_even[0] ^ pick_step[16];
    load_carry_odd  <= pick_ahead_odd[16] ^ pick_high_odd[0] ^ pick_step[16];
    load_step       <= pick_step;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      high_even     <= load_high_even;
      high_odd      <= load_high_odd;
      next_low_even <= load_low_even;
      next_low_odd  <= load_low_odd;
      carry_even    <= load_carry_even;
      carry_odd     <= load_carry_odd;
      step_high     <= load_step[31:16];
      step_low      <= load_step[15:0];
    end else begin
      high_even <= 16'(({high_even, carry_even} + {step_high, 1'b1}) >> 1);
      high_odd  <= 16'(({high_odd, carry_odd} + {step_high, 1'b1}) >> 1);
      {carry_even, next_low_even} <= 17'(next_low_even) + 17'(step_low);
      {carry_odd, next_low_odd}   <= 17'(next_low_odd) + 17'(step_low);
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
