// ADC clock monitor on sys_clk.
// We sample the capture's Gray-coded progress count through two flops and track how far it falls behind
// sys_clk, so a sampled code is exact or one count late, never worse. A deficit of two counts over the
// running baseline is a stall (pulse), eight samples without progress (64 ns) or a count more than eight
// off over a microsecond declare the clock lost, and 10 us of clean progress recover it.
// Guarantee: a stall of three or more dsp_clk cycles is always reported. A two-cycle stall is reported
// unless the dsp_clk edge sits inside the synchronizer's sampling window, where a read can come one count
// late. With the clocks locked no false stall is reported; with up to +-100 ppm between them a false
// stall is possible when a phase slip meets a late read, and it only invalidates the open shots.
module clock_monitor #(
  parameter int LOSS_SAMPLES    = 8,
  parameter int WINDOW_CYCLES   = 125,
  parameter int WINDOW_SLACK    = 8,
  parameter int FOLLOW_CYCLES   = 256,
  parameter int RECOVER_CYCLES  = 1250
) (
  input  logic       sys_clk,
  input  logic       rst_monitor,
  input  logic [3:0] progress_gray,
  output logic       stall,
  output logic       lost,
  output logic       recovered
);

  // Count synchronizer
  (* async_reg = "true" *) logic [3:0] gray_meta;
  (* async_reg = "true" *) logic [3:0] gray_sync;

  always_ff @(posedge sys_clk) begin
    gray_meta <= progress_gray;
    gray_sync <= gray_meta;
  end

  logic [3:0] count;
  logic [3:0] count_now;
  logic [3:0] count_last;
  logic [3:0] advance;

  always_comb
    for (int bit_index = 0; bit_index < 4; bit_index++)
      count[bit_index] = ^(gray_sync >> bit_index);

  // Registered so the Gray decode stays out of the deficit path
  always_ff @(posedge sys_clk or posedge rst_monitor)
    if (rst_monitor) begin
      count_now  <= '0;
      count_last <= '0;
      advance    <= '0;
    end else begin
      count_now  <= count;
      count_last <= count_now;
      advance    <= count_now - count_last;
    end

  // Deficit against the baseline
  // The baseline follows a lower deficit at once and a deficit one higher after FOLLOW_CYCLES, which
  // tracks a drifting phase; a jump of two or more is a stall.
  logic signed [7:0] deficit;
  logic signed [7:0] deficit_next;
  logic [8:0]        follow_count;
  logic              stall_armed;
  logic              stall_seen;

  assign deficit_next = deficit + 8'sd1 - $signed({4'd0, advance});
  assign stall_seen   = (advance < 4'd8) && (deficit_next >= 8'sd2);

  // Progress watch
  logic [3:0]  idle_samples;
  logic [6:0]  window_count;
  logic [7:0]  window_progress;
  logic        window_bad;
  logic        loss_seen;
  logic [10:0] stable_count;

  assign window_bad = (window_count == 7'(WINDOW_CYCLES - 1)) &&
                      ((window_progress + 8'(advance) < 8'(WINDOW_CYCLES - WINDOW_SLACK)) ||
                       (window_progress + 8'(advance) > 8'(WINDOW_CYCLES + WINDOW_SLACK)));
  assign loss_seen  = (advance == 4'd0 && idle_samples >= 4'(LOSS_SAMPLES - 1)) ||
                      advance >= 4'd8 || window_bad;

  always_ff @(posedge sys_clk or posedge rst_monitor) begin
    if (rst_monitor) begin
      deficit         <= '0;
      follow_count    <= '0;
      stall_armed     <= 1'b0;
      idle_samples    <= '0;
      window_count    <= '0;
      window_progress <= '0;
      stable_count    <= '0;
      stall           <= 1'b0;
      lost            <= 1'b1;
      recovered       <= 1'b0;
    end else begin
      stall      <= 1'b0;
      recovered  <= 1'b0;

      // baseline
      if (stall_seen || deficit_next < 0) begin
        deficit      <= '0;
        follow_count <= '0;
      end else if (deficit_next == 8'sd1) begin
        deficit      <= deficit_next;
        follow_count <= follow_count + 9'd1;
        if (follow_count == 9'(FOLLOW_CYCLES - 1)) begin
          deficit      <= '0;
          follow_count <= '0;
        end
      end else begin
        deficit      <= deficit_next;
        follow_count <= '0;
      end

      // one stall report until progress resumes
      if (advance != 4'd0) stall_armed <= 1'b1;
      if (stall_seen && stall_armed) begin
        stall_armed <= 1'b0;
        stall       <= !lost;
      end

      // idle run and frequency window
      idle_samples <= (advance == 4'd0) ? idle_samples + ((idle_samples == 4'hF) ? 4'd0 : 4'd1) : 4'd0;
      if (window_count == 7'(WINDOW_CYCLES - 1)) begin
        window_count    <= '0;
        window_progress <= '0;
      end else begin
        window_count    <= window_count + 7'd1;
        window_progress <= window_progress + 8'(advance);
      end

      // loss and recovery
      if (loss_seen || stall_seen || (advance == 4'd0 && idle_samples != 4'd0)) begin
        stable_count <= '0;
        if (loss_seen) lost <= 1'b1;
      end else if (lost) begin
        stable_count <= stable_count + 11'd1;
        if (stable_count == 11'(RECOVER_CYCLES - 1)) begin
          lost      <= 1'b0;
          recovered <= 1'b1;
        end
      end
    end
  end

endmodule
