// ADC clock monitor on sys_clk.
// A dsp_clk toggle is sampled on both edges of sys_clk. The dsp_clk edges can sit in the aperture
// of at most one of the two samplers, so at every phase one of them reads the toggle exactly, and
// a missing dsp_clk edge shows as a toggle that did not change. A hole is reported as a stall when
// both samplers miss a change within three cycles, or when a sampler that has been clean for
// QUIET_CYCLES misses one while the other has recently been unsteady. The Gray-coded progress
// count gives the loss: eight samples without progress (64 ns) or a count more than eight off 125
// over a microsecond, and 10 us of clean progress recover it.
module clock_monitor #(
  parameter int LOSS_SAMPLES    = 8,
  parameter int WINDOW_CYCLES   = 125,
  parameter int WINDOW_SLACK    = 8,
  parameter int RECOVER_CYCLES  = 1250,
  parameter int QUIET_CYCLES    = 1024,
  parameter int HOLD_CYCLES     = 8
) (
  input  logic       sys_clk,
  input  logic       rst_monitor,
  input  logic [3:0] progress_gray,
  input  logic       dsp_toggle,
  output logic       stall,
  output logic       hold,
  output logic       lost,
  output logic       recovered,
  output logic       edge_before
);

  //--------------------------------------------------------------------------
  // toggle samplers

  (* async_reg = "true" *) logic rise_meta, rise_sync;
  (* async_reg = "true" *) logic fall_meta, fall_sync;
  logic fall_sample;

  always_ff @(posedge sys_clk) begin
    rise_meta <= dsp_toggle;
    rise_sync <= rise_meta;
  end

  always_ff @(negedge sys_clk) begin
    fall_meta <= dsp_toggle;
    fall_sync <= fall_meta;
  end

  // half-cycle path from the falling-edge flop, the sample is taken 4 ns before the rising one
  always_ff @(posedge sys_clk)
    fall_sample <= fall_sync;

  logic rise_last, fall_last;
  logic rise_zero, fall_zero;
  logic [1:0] rise_zero_q, fall_zero_q;

  always_ff @(posedge sys_clk or posedge rst_monitor)
    if (rst_monitor) begin
      rise_last   <= 1'b0;
      fall_last   <= 1'b0;
      rise_zero   <= 1'b0;
      fall_zero   <= 1'b0;
      rise_zero_q <= '0;
      fall_zero_q <= '0;
    end else begin
      rise_last   <= rise_sync;
      fall_last   <= fall_sample;
      rise_zero   <= rise_sync == rise_last;
      fall_zero   <= fall_sample == fall_last;
      rise_zero_q <= {rise_zero_q[0], rise_zero};
      fall_zero_q <= {fall_zero_q[0], fall_zero};
    end

  // A dsp_clk edge lies between the two sampling points, that is in the 4 ns before a rising edge
  always_ff @(posedge sys_clk)
    edge_before <= rise_sync ^ fall_sample;

  //--------------------------------------------------------------------------
  // hole decision

  // A sampler's quiet count runs since its last missed change that was not part of a hole. Its
  // misses are judged two cycles late, once the other sampler has had its chance to agree.
  logic [10:0] rise_quiet, fall_quiet;
  logic        rise_clean, fall_clean;
  logic        rise_recent, fall_recent;
  logic        hole_both, hole_rise, hole_fall, hole;
  logic        stall_armed;
  logic [2:0]  hole_age;
  logic [3:0]  run_length;
  logic        recover_due;

  assign rise_recent = rise_zero || rise_zero_q != '0;
  assign fall_recent = fall_zero || fall_zero_q != '0;

  assign hole_both = (rise_zero && fall_recent) || (fall_zero && rise_recent);
  assign hole_rise = rise_zero && rise_clean && !fall_clean;
  assign hole_fall = fall_zero && fall_clean && !rise_clean;
  assign hole      = hole_both || hole_rise || hole_fall;

  initial begin
    rise_quiet  = '0;
    fall_quiet  = '0;
    rise_clean  = 1'b0;
    fall_clean  = 1'b0;
    hole_age    = '1;
    stall_armed = 1'b0;
    run_length  = '0;
    stall       = 1'b0;
    hold        = 1'b0;
  end

  always_ff @(posedge sys_clk or posedge rst_monitor) begin
    if (rst_monitor) begin
      rise_quiet  <= '0;
      fall_quiet  <= '0;
      rise_clean  <= 1'b0;
      fall_clean  <= 1'b0;
      hole_age    <= '1;
      stall_armed <= 1'b0;
      run_length  <= '0;
      stall       <= 1'b0;
      hold        <= 1'b0;
    end else begin
      stall <= 1'b0;

      if (hole)
        hole_age <= '0;
      else if (hole_age != '1)
        hole_age <= hole_age + 3'd1;

      // A clean flag is set with the count's step to QUIET_CYCLES, so that the hole decision
      // reads it from a flop rather than through the count's compare.
      if (rise_zero_q[1] && hole_age > 3'd3 && !hole) begin
        rise_quiet <= '0;
        rise_clean <= 1'b0;
      end else if (!rise_clean) begin
        rise_quiet <= rise_quiet + 11'd1;
        rise_clean <= rise_quiet == 11'(QUIET_CYCLES - 1);
      end
      if (fall_zero_q[1] && hole_age > 3'd3 && !hole) begin
        fall_quiet <= '0;
        fall_clean <= 1'b0;
      end else if (!fall_clean) begin
        fall_quiet <= fall_quiet + 11'd1;
        fall_clean <= fall_quiet == 11'(QUIET_CYCLES - 1);
      end

      // clean alternation since the last miss of a sampler that is trusted, that is clean or
      // paired with one that is not clean either
      if ((rise_zero && (rise_clean || !fall_clean)) || (fall_zero && (fall_clean || !rise_clean)))
        run_length <= '0;
      else if (run_length != '1)
        run_length <= run_length + 4'd1;

      // one report per hole, re-armed by four clean cycles
      if (run_length >= 4'd4)
        stall_armed <= 1'b1;
      if (hole && stall_armed) begin
        stall_armed <= 1'b0;
        stall       <= !lost || recover_due;
      end

      // Held from the report until the clock has run cleanly again, because the DSP side may
      // take a trigger late, after the hole.
      if (hole && stall_armed && (!lost || recover_due))
        hold <= 1'b1;
      else if (run_length >= 4'(HOLD_CYCLES))
        hold <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // progress count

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

  assign count = 4'(qrd_pkg::gray_to_binary(32'(gray_sync)));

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

  // Loss watch
  // The decision is registered before it acts, which keeps the window sum off the lost flop.
  logic [3:0]  idle_samples;
  logic [6:0]  window_count;
  logic [7:0]  window_progress;
  logic        window_bad;
  logic        loss_seen, loss_seen_q;
  logic        unsteady, unsteady_q;
  logic [10:0] stable_count;

  assign window_bad = (window_count == 7'(WINDOW_CYCLES - 1)) &&
                      ((window_progress + 8'(advance) < 8'(WINDOW_CYCLES - WINDOW_SLACK)) ||
                       (window_progress + 8'(advance) > 8'(WINDOW_CYCLES + WINDOW_SLACK)));
  assign loss_seen  = (advance == 4'd0 && idle_samples >= 4'(LOSS_SAMPLES - 1)) ||
                      advance >= 4'd8 || window_bad;
  assign unsteady   = hole || (advance == 4'd0 && idle_samples != 4'd0);

  // The recovery count reads unsteady a cycle late, which keeps the hole logic off its enables.
  // A hole in the cycle that clears lost is reported as a stall instead.
  assign recover_due = lost && !loss_seen_q && !unsteady_q && stable_count == 11'(RECOVER_CYCLES - 1);

  initial begin
    idle_samples    = '0;
    window_count    = '0;
    window_progress = '0;
    loss_seen_q     = 1'b0;
    unsteady_q      = 1'b0;
    stable_count    = '0;
    lost            = 1'b1;
    recovered       = 1'b0;
  end

  always_ff @(posedge sys_clk or posedge rst_monitor) begin
    if (rst_monitor) begin
      idle_samples    <= '0;
      window_count    <= '0;
      window_progress <= '0;
      loss_seen_q     <= 1'b0;
      unsteady_q      <= 1'b0;
      stable_count    <= '0;
      lost            <= 1'b1;
      recovered       <= 1'b0;
    end else begin
      recovered   <= 1'b0;
      loss_seen_q <= loss_seen;
      unsteady_q  <= unsteady;

      idle_samples <= (advance == 4'd0) ? idle_samples + ((idle_samples == 4'hF) ? 4'd0 : 4'd1) : 4'd0;
      if (window_count == 7'(WINDOW_CYCLES - 1)) begin
        window_count    <= '0;
        window_progress <= '0;
      end else begin
        window_count    <= window_count + 7'd1;
        window_progress <= window_progress + 8'(advance);
      end

      if (loss_seen_q || unsteady_q) begin
        stable_count <= '0;
        if (loss_seen_q) lost <= 1'b1;
      end else if (lost) begin
        stable_count <= stable_count + 11'd1;
        if (recover_due) begin
          lost      <= 1'b0;
          recovered <= 1'b1;
        end
      end
    end
  end

endmodule
