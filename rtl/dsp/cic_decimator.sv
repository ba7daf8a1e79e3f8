// Third-order CIC decimator for two samples a cycle. The output is formed in the second cycle
// after the strobed pair (out_ready) for a register in the caller. The integrators wrap at 26
// bits and restart from zero after a pair marked by restart. The combs are kept as one sum
// (with the rounding bias), and a copy of the last integrator with that sum taken off runs
// beside it, so the output is a single add of two registers.
module cic_decimator (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0][15:0] in_sample,
  input  logic             restart,
  input  logic             strobe,
  input  logic             strobe_odd,
  output logic [15:0]      out_sample,
  output logic             out_ready
);

  localparam int WIDTH = 26;
  localparam int SHIFT = 10;
  typedef logic signed [WIDTH-1:0] acc_t;

  localparam acc_t BIAS = acc_t'(1 << (SHIFT - 1));

  function automatic acc_t extend(logic [15:0] value);
    return acc_t'(signed'(value));
  endfunction

  // Control delays
  logic [1:0] restart_delay;
  logic [3:0] strobe_delay;
  logic [2:0] odd_delay;

  initial begin
    restart_delay = '0;
    strobe_delay  = '0;
    odd_delay     = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      restart_delay <= '0;
      strobe_delay  <= '0;
      odd_delay     <= '0;
    end else begin
      restart_delay <= {restart_delay[0], restart};
      strobe_delay  <= {strobe_delay[2:0], strobe};
      odd_delay     <= {odd_delay[1:0], strobe_odd};
    end
  end

  // Integrators
  // Each odd register is the stage state, and a restart clears it one stage per cycle
  // so that the first pair after the restart sees zero in every stage. pair_2 is the
  // sum of both second-stage outputs, which the third stage adds in one step, and
  // chosen_2 is the second-stage value of the strobed sample for the output add.
  acc_t sum_1, even_1, odd_1;
  acc_t sum_2, even_2, odd_2, pair_2, chosen_2;
  acc_t even_3, odd_3;

  assign sum_1 = odd_1 + extend(in_sample[0]);
  assign sum_2 = odd_2 + even_1;

  always_ff @(posedge clk) begin
    even_1 <= sum_1;
    odd_1  <= restart ? '0 : sum_1 + extend(in_sample[1]);

    even_2 <= sum_2;
    odd_2  <= restart_delay[0] ? '0 : sum_2 + odd_1;
    pair_2 <= (sum_2 << 1) + odd_1;
    chosen_2 <= odd_delay[0] ? (sum_2 << 1) + odd_1 : sum_2;

    even_3 <= odd_3 + even_2;
    odd_3  <= restart_delay[1] ? '0 : odd_3 + pair_2;
  end

  // Combs
  // With y1, y2, y3 the last three strobed values, comb_sum is 3 y3 - 3 y2 + y1 - BIAS,
  // next_sum is 3 y3 - y2 + BIAS and last_value is y3 - BIAS. Three priming strobes fill
  // them whatever they held before.
  acc_t held, tripled, last_value, next_sum, comb_sum;

  assign tripled = (held << 1) + held;

  always_ff @(posedge clk) begin
    if (strobe_delay[2])
      held <= odd_delay[2] ? odd_3 : even_3;

    if (strobe_delay[3]) begin
      last_value <= held - BIAS;
      next_sum   <= tripled - last_value;
      comb_sum   <= tripled - next_sum;
    end
  end

  // Decimation
  // shifted follows odd_3 - comb_sum one cycle late, which is exact for strobes at
  // least 4 cycles apart. It is wrong for the one pair after a restart, and that pair
  // never carries a strobe. The filter output stays below 2^24 in magnitude, so the
  // wrapped sum is exact and its top 16 bits need no clamp.
  acc_t shifted;
  acc_t filtered;

  assign filtered   = shifted + chosen_2;
  assign out_sample = 16'(filtered >>> SHIFT);
  assign out_ready  = strobe_delay[1];

  always_ff @(posedge clk)
    shifted <= odd_3 + pair_2 - comb_sum;

endmodule
