// Clock generation, domain resets and the RESET_CONTROL pulse generator.
// The PLL runs its VCO at 500 MHz from the 50 MHz oscillator with ctl_clk (/10) as its feedback and
// gives sys_clk (/4), the SDRAM clock and its read-capture copy 90 degrees later (/5). The phase
// trainer moves sys_clk in dynamic phase steps to a fixed phase against dsp_clk after every lock.
// The ADC clock enters an edge clock and CLKDIVF halves it for dsp_clk. Every domain reset releases
// after two edges of its own clock. It asserts asynchronously, except that a RESET_CONTROL pulse
// asserts rst_sys on a sys_clk edge.
module clock_reset (
  input  logic       clk_50m,
  input  logic       adc_dco,
  input  logic       rx_clk,

  output logic       adc_eclk,
  output logic       dsp_clk,
  output logic       dsp_toggle,
  output logic       sys_clk,
  output logic       sdram_core_clk,
  output logic       sdram_read_clk,
  output logic       ctl_clk,
  output logic       pll_locked,

  input  logic       monitor_lost,
  input  logic       monitor_edge_before,
  output logic       sys_phase_trained,
  input  logic [5:0] reset_request,

  output logic       rst_dsp,
  output logic       rst_sys,
  output logic       rst_ctl,
  output logic       rst_sdram,
  output logic       rst_rx,
  output logic       rst_tx,
  output logic       rst_monitor,
  output logic       rst_board,
  output logic       dsp_in_reset,
  output logic       sys_in_reset,
  output logic       sdram_in_reset,
  output logic       rx_in_reset,
  output logic       tx_in_reset
);

  // System PLL
  // Phases follow the divide-minus-one convention, so every output has a rising edge with CLKOP once
  // per 20 VCO cycles; CLKOS2 is 1.25 VCO cycles (90 degrees) after CLKOS. The feedback is ctl_clk,
  // because a dynamic phase step of the fed-back output would only move the loop.
  logic phase_step;

  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("ENABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("CLKOS3"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (5),
    .CLKOS2_CPHASE    (5),
    .CLKOS2_FPHASE    (2),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (10),
    .CLKOS3_CPHASE    (9),
    .CLKOS3_FPHASE    (0)
  ) pll (
    .CLKI         (clk_50m),
    .CLKFB        (ctl_clk),
    .PHASESEL1    (1'b1),
    .PHASESEL0    (1'b1),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (phase_step),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sys_clk),
    .CLKOS        (sdram_core_clk),
    .CLKOS2       (sdram_read_clk),
    .CLKOS3       (ctl_clk),
    .LOCK         (pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // ADC edge clock and dsp_clk
  // The stop and divider-reset sequence is not used: the lane offsets are found in the fabric, so the
  // word boundary that CLKDIVF starts with does not matter.
  ECLKSYNCB edge_sync (
    .ECLKI (adc_dco),
    .STOP  (1'b0),
    .ECLKO (adc_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) edge_divider (
    .CLKI    (adc_eclk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (dsp_clk)
  );

  // Toggle for the clock monitor, no reset, so it keeps running through every reset
  logic toggle_q;
  initial toggle_q = 1'b0;
  always_ff @(posedge dsp_clk)
    toggle_q <= !toggle_q;
  assign dsp_toggle = toggle_q;

  // Power-on resets
  // The monitor and the pulse generator see only the PLL lock, so RESET_CONTROL never resets them.
  logic rst_pulse;

  reset_sync monitor_reset (.clk(sys_clk), .async_reset(!pll_locked), .reset(rst_monitor));
  reset_sync pulse_reset   (.clk(ctl_clk), .async_reset(!pll_locked), .reset(rst_pulse));

  assign rst_board = rst_pulse;

  // sys_clk phase against dsp_clk (CLKOP selected, steps delay it)
  phase_trainer trainer (
    .clk          (ctl_clk),
    .rst          (rst_pulse),
    .dsp_clock_ok (!monitor_lost),
    .edge_before  (monitor_edge_before),
    .phase_step   (phase_step),
    .trained      (sys_phase_trained)
  );

  // RESET_CONTROL pulses, 64 ctl_clk cycles each
  // The request is taken a cycle late because the bus fabric registers the register core's answer.
  // The master of a write that resets ctl then sees its answer in the cycle before the reset.
  localparam int DOMAINS = 6;

  logic [DOMAINS-1:0][6:0] pulse_count;
  logic [DOMAINS-1:0]      pulse_active;
  logic [DOMAINS-1:0]      request_taken;

  initial begin
    pulse_count   = '0;
    pulse_active  = '0;
    request_taken = '0;
  end

  always_ff @(posedge ctl_clk or posedge rst_pulse) begin
    if (rst_pulse) begin
      pulse_count   <= '0;
      pulse_active  <= '0;
      request_taken <= '0;
    end else begin
      request_taken <= reset_request;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (request_taken[domain])
          pulse_count[domain] <= 7'd64;
        else if (pulse_count[domain] != 7'd0)
          pulse_count[domain] <= pulse_count[domain] - 7'd1;
        pulse_active[domain] <= request_taken[domain] || pulse_count[domain] > 7'd1;
      end
    end
  end

  // Domain resets
  // A sys reset also resets the DSP side, because shot numbers restart at 0 and a shot paired before
  // the reset would otherwise return its result under a new shot's number.
  reset_sync dsp_reset   (.clk(dsp_clk),        .async_reset(monitor_lost || pulse_active[0] || rst_sys), .reset(rst_dsp));
  reset_sync ctl_reset   (.clk(ctl_clk),        .async_reset(!pll_locked || pulse_active[2]),  .reset(rst_ctl));
  reset_sync sdram_reset (.clk(sdram_core_clk), .async_reset(!pll_locked || pulse_active[3]),  .reset(rst_sdram));
  reset_sync rx_reset    (.clk(rx_clk),         .async_reset(!pll_locked || pulse_active[4]),  .reset(rst_rx));
  reset_sync tx_reset    (.clk(sys_clk),        .async_reset(!pll_locked || pulse_active[5]),  .reset(rst_tx));

  // A RESET_CONTROL sys pulse enters through two sys_clk flops instead of the asynchronous set, so
  // rst_sys rises on a sys_clk edge. The link is not reset by it and takes rst_sys as data, so it
  // starts no frame from shot control's registers while they are being cleared.
  level_sync #(.RESET_VALUE(1'b1)) sys_reset (
    .clk(sys_clk), .reset(!pll_locked), .level(pulse_active[1]), .synced(rst_sys)
  );

  // Reset state seen by the register core
  logic dsp_reset_seen;
  logic sys_reset_seen;

  level_sync #(.RESET_VALUE(1'b1)) dsp_reset_watch (
    .clk(ctl_clk), .reset(rst_pulse), .level(rst_dsp), .synced(dsp_reset_seen)
  );
  level_sync #(.RESET_VALUE(1'b1)) sys_reset_watch (
    .clk(ctl_clk), .reset(rst_pulse), .level(rst_sys), .synced(sys_reset_seen)
  );

  logic sdram_reset_seen;
  logic rx_reset_seen;
  logic tx_reset_seen;

  level_sync #(.RESET_VALUE(1'b1)) sdram_reset_watch (
    .clk(ctl_clk), .reset(rst_pulse), .level(rst_sdram), .synced(sdram_reset_seen)
  );
  level_sync #(.RESET_VALUE(1'b1)) rx_reset_watch (
    .clk(ctl_clk), .reset(rst_pulse), .level(rst_rx), .synced(rx_reset_seen)
  );
  level_sync #(.RESET_VALUE(1'b1)) tx_reset_watch (
    .clk(ctl_clk), .reset(rst_pulse), .level(rst_tx), .synced(tx_reset_seen)
  );

  // a taken request counts, so the register core sees the reset as early as before the delay
  assign dsp_in_reset   = request_taken[0] || pulse_active[0] || dsp_reset_seen;
  assign sys_in_reset   = request_taken[1] || pulse_active[1] || sys_reset_seen;
  assign sdram_in_reset = request_taken[3] || pulse_active[3] || sdram_reset_seen;
  assign rx_in_reset    = request_taken[4] || pulse_active[4] || rx_reset_seen;
  assign tx_in_reset    = request_taken[5] || pulse_active[5] || tx_reset_seen;

endmodule
