// Places sys_clk at a fixed phase against dsp_clk after every PLL lock.
// The clock monitor reports whether a dsp_clk edge lies in the 4 ns before a sys_clk rising edge. We
// delay sys_clk in PLL phase steps of 250 ps until that report turns from 0 to 1, which is where the
// sys_clk edge passes the dsp_clk edge, and then by TARGET_STEPS more. Runs on ctl_clk, which is the
// PLL's feedback output and never moves.
module phase_trainer #(
  parameter int TARGET_STEPS  = 8,
  parameter int SEARCH_STEPS  = 40,
  parameter int SETTLE_CYCLES = 16,
  parameter int MEASURE_CYCLES = 16,
  parameter int WAIT_CYCLES   = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic dsp_clock_ok,   // asynchronous
  input  logic edge_before,    // asynchronous, from the clock monitor
  output logic phase_step,
  output logic trained
);

  logic clock_ok, edge_seen;

  cdc_sync #(.WIDTH(2)) input_stage (
    .clk     (clk),
    .data_in ({dsp_clock_ok, edge_before}),
    .data_out({clock_ok, edge_seen})
  );

  typedef enum logic [2:0] {S_WAIT, S_MEASURE, S_STEP, S_SETTLE, S_DONE} state_t;

  state_t     state;
  logic [6:0] count;
  logic [5:0] steps;
  logic       searching;
  logic       previous, have_previous;
  logic       first_value, mixed;

  initial begin
    state         = S_WAIT;
    count         = '0;
    steps         = '0;
    searching     = 1'b1;
    previous      = 1'b0;
    have_previous = 1'b0;
    first_value   = 1'b0;
    mixed         = 1'b0;
    phase_step    = 1'b0;
    trained       = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= S_WAIT;
      count         <= '0;
      steps         <= '0;
      searching     <= 1'b1;
      previous      <= 1'b0;
      have_previous <= 1'b0;
      first_value   <= 1'b0;
      mixed         <= 1'b0;
      phase_step    <= 1'b0;
      trained       <= 1'b0;
    end else begin
      phase_step <= 1'b0;

      case (state)
        S_WAIT: begin
          trained       <= 1'b0;
          searching     <= 1'b1;
          have_previous <= 1'b0;
          steps         <= '0;
          if (!clock_ok)
            count <= '0;
          else if (count == 7'(WAIT_CYCLES - 1)) begin
            count <= '0;
            state <= S_MEASURE;
          end else
            count <= count + 7'd1;
        end

        // A reading that changes within the window is taken as the edge itself
        S_MEASURE: begin
          count <= count + 7'd1;
          if (count == '0) begin
            first_value <= edge_seen;
            mixed       <= 1'b0;
          end else if (edge_seen != first_value) begin
            mixed <= 1'b1;
          end
          if (count == 7'(MEASURE_CYCLES - 1)) begin
            count <= '0;
            if (!searching) begin
              state <= state_t'((steps == '0) ? S_DONE : S_STEP);
            end else if (have_previous && !previous && (mixed || edge_seen)) begin
              searching <= 1'b0;
              steps     <= 6'(TARGET_STEPS);
              state     <= (TARGET_STEPS == 0) ? S_DONE : S_STEP;
            end else if (steps == 6'(SEARCH_STEPS)) begin
              state <= S_WAIT;
            end else begin
              previous      <= mixed ? 1'b1 : edge_seen;
              have_previous <= 1'b1;
              steps         <= steps + 6'd1;
              state         <= S_STEP;
            end
          end
        end

        // one step: PHASESTEP high for a ctl cycle (20 ns), applied on its falling edge
        S_STEP: begin
          phase_step <= 1'b1;
          if (!searching)
            steps <= steps - 6'd1;
          state <= S_SETTLE;
        end

        S_SETTLE: begin
          count <= count + 7'd1;
          if (count == 7'(SETTLE_CYCLES - 1)) begin
            count <= '0;
            state <= S_MEASURE;
          end
        end

        // Kept until the next lock. A DCO restart can move dsp_clk by 4 ns, and moving sys_clk
        // after it would move the link against the triggers, which sys_clk already samples well.
        S_DONE: trained <= 1'b1;

        default: state <= S_WAIT;
      endcase

      if (!clock_ok && state != S_WAIT && state != S_DONE) begin
        count <= '0;
        state <= S_WAIT;
      end
    end
  end

endmodule
