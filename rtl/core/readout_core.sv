// Readout core: everything between ADC capture and the link output registers.
// The DSP path (eight downconverters, eight kernel integrators, eight discriminators and the DSP shot
// sequencer) runs on dsp_clk, shot control, the histograms and the link serializer on sys_clk, and
// the register core on ctl_clk. The domains meet only through the crossings inside the shot, register
// and DSP units.
module readout_core
  import qrd_pkg::*;
  import shot_pkg::*;
  import dsp_units_pkg::*;
#(
  // 1: the DSP units' slave hangs off this core's register bus through the decoder below, and the
  // units_bus port is unused. 0: the bus fabric reaches it through units_bus.
  parameter bit UNITS_ON_CORE_BUS = 1'b1
) (
  input  logic                  dsp_clk,
  input  logic                  rst_dsp,
  input  logic                  sys_clk,
  input  logic                  rst_sys,
  // sys_clk reset from the PLL lock only, for the link
  input  logic                  rst_link,
  input  logic                  ctl_clk,
  input  logic                  rst_ctl,

  // capture, dsp_clk
  input  logic [1:0][11:0]      sample_i,
  input  logic [1:0][11:0]      sample_q,
  input  logic                  sample_good,
  input  logic                  trigger_hit,
  input  logic                  trigger_odd,
  input  logic                  adc_aligned,
  input  logic                  adc_training,
  input  logic                  adc_frame_error,
  input  logic                  adc_retrain,
  input  logic                  pattern_check_fail,

  // capture control, ctl_clk
  output logic                  capture_retrain_request,
  output logic                  pattern_check_enable,
  output logic [31:0]           pattern_interval,

  // clock monitor, sys_clk
  input  logic                  monitor_stall,
  input  logic                  monitor_hold,
  input  logic                  sys_phase_trained,
  input  logic                  monitor_lost,
  input  logic                  monitor_recovered,

  input  logic                  sys_trigger,

  output logic [4:0]            link_d0,
  output logic [4:0]            link_d1,

  // resets
  output logic [5:0]            reset_request,
  input  logic                  dsp_in_reset,
  input  logic                  sys_in_reset,

  // register bus, ctl_clk
  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [23:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_ready,
  output logic                  bus_error,
  output logic [31:0]           bus_rdata,

  // DSP units' slave, ctl_clk
  input  logic                  units_bus_valid,
  input  logic                  units_bus_write,
  input  logic [23:0]           units_bus_addr,
  input  logic [31:0]           units_bus_wdata,
  output logic                  units_bus_ready,
  output logic                  units_bus_error,
  output logic [31:0]           units_bus_rdata,

  // histogram bulk read port, ctl_clk
  input  logic                  hist_bulk_req_valid,
  input  logic [23:0]           hist_bulk_req_addr,
  output logic                  hist_bulk_req_ready,
  output logic                  hist_bulk_data_valid,
  output logic [31:0]           hist_bulk_data,
  output logic                  hist_bulk_data_last,
  output logic                  hist_bulk_data_error,
  input  logic                  hist_bulk_data_ready,

  // snapshot bulk read port, ctl_clk
  input  logic                  snap_bulk_req_valid,
  input  logic [23:0]           snap_bulk_req_addr,
  output logic                  snap_bulk_req_ready,
  output logic                  snap_bulk_data_valid,
  output logic [31:0]           snap_bulk_data,
  output logic                  snap_bulk_data_last,
  output logic                  snap_bulk_data_error,
  input  logic                  snap_bulk_data_ready,

  // decimated samples for the trace staging, dsp_clk
  output logic                  trace_sample_valid,
  output tag_t                  trace_sample_tag,
  output logic [NUM_TONES-1:0][15:0] trace_sample_i,
  output logic [NUM_TONES-1:0][15:0] trace_sample_q,
  output logic [1:0]            trace_table_enable,
  output logic [1:0][14:0]      trace_table_slot,
  input  logic                  trace_drop_toggle,
  input  logic [1:0][14:0]      trace_drop_slot,

  // feature records and trace slots, sys_clk unless marked
  output logic                  feature_valid,
  output feature_record_t       feature_record,
  output logic                  slot_event_valid,
  output logic [14:0]           slot_event_slot,
  output logic                  slot_event_complete,
  output logic [15:0]           trace_write_pointer,
  output logic [15:0]           trace_read_pointer_sys,
  output logic [15:0]           trace_read_pointer_ctl,   // ctl_clk
  input  logic [15:0]           trace_done_pointer_gray   // sdram_core_clk
);

  // Bus decoder
  // This stands in for the bus fabric: it routes 0x30-0x3F, 0x200000-0x207FFF and 0x300000-0x304FFF
  // of the core's bus to the DSP units' slave and the rest to the register core. The fabric takes it
  // over with UNITS_ON_CORE_BUS = 0.
  logic        core_bus_valid;
  logic        core_bus_ready;
  logic        core_bus_error;
  logic [31:0] core_bus_rdata;
  logic        units_valid;
  logic        units_write;
  logic [23:0] units_addr;
  logic [31:0] units_wdata;
  logic        units_ready;
  logic        units_error;
  logic [31:0] units_rdata;

  if (UNITS_ON_CORE_BUS) begin : g_core_decoder
    logic units_select;

    assign units_select = bus_addr[23:4] == 20'h00003 || bus_addr[23:15] == 9'h040
                          || (bus_addr[23:20] == 4'h3 && bus_addr[19:0] < 20'd20480);

    assign core_bus_valid = bus_valid && !units_select;
    assign units_valid    = bus_valid && units_select;
    assign units_write    = bus_write;
    assign units_addr     = bus_addr;
    assign units_wdata    = bus_wdata;
    assign bus_ready      = core_bus_ready || units_ready;
    assign bus_error      = units_ready ? units_error : core_bus_error;
    assign bus_rdata      = units_ready ? units_rdata : core_bus_rdata;

    assign units_bus_ready = 1'b0;
    assign units_bus_error = 1'b0;
    assign units_bus_rdata = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_units_bus;
    assign unused_units_bus = ^{units_bus_valid, units_bus_write, units_bus_addr, units_bus_wdata};
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_fabric
    assign core_bus_valid  = bus_valid;
    assign bus_ready       = core_bus_ready;
    assign bus_error       = core_bus_error;
    assign bus_rdata       = core_bus_rdata;
    assign units_valid     = units_bus_valid;
    assign units_write     = units_bus_write;
    assign units_addr      = units_bus_addr;
    assign units_wdata     = units_bus_wdata;
    assign units_bus_ready = units_ready;
    assign units_bus_error = units_error;
    assign units_bus_rdata = units_rdata;
  end

  // Register core and settings copies
  logic                  dsp_xfer_req;
  settings_word_t        dsp_xfer_data;
  logic                  dsp_xfer_ack;
  logic                  sys_xfer_req;
  settings_word_t        sys_xfer_data;
  logic                  sys_xfer_ack;
  logic                  status_req;
  bank_status_t          status_data;
  logic                  status_ack;
  logic [13:0][31:0]     counter_gray;
  logic [15:0]           trace_write_pointer_gray;
  logic [7:0]            kernel_wr_en;
  logic [9:0]            kernel_wr_addr;
  logic [31:0]           kernel_wr_data;
  logic                  retrain_toggle;
  logic                  retrain_toggle_seen;

  register_core registers (
    .clk                  (ctl_clk),
    .rst                  (rst_ctl),
    .bus_valid            (core_bus_valid),
    .bus_write            (bus_write),
    .bus_addr             (bus_addr),
    .bus_wdata            (bus_wdata),
    .bus_ready            (core_bus_ready),
    .bus_error            (core_bus_error),
    .bus_rdata            (core_bus_rdata),
    .dsp_in_reset         (dsp_in_reset),
    .sys_in_reset         (sys_in_reset),
    .counter_reset        ({rst_dsp, rst_sys}),
    .adc_aligned          (adc_aligned),
    .adc_training         (adc_training),
    .adc_clock_lost       (monitor_lost),
    .sys_phase_trained    (sys_phase_trained),
    .status_req           (status_req),
    .status_data          (status_data),
    .status_ack           (status_ack),
    .counter_gray         (counter_gray),
    .trace_write_pointer_gray (trace_write_pointer_gray),
    .trace_done_pointer_gray  (trace_done_pointer_gray),
    .trace_read_pointer       (trace_read_pointer_ctl),
    .dsp_xfer_req         (dsp_xfer_req),
    .dsp_xfer_data        (dsp_xfer_data),
    .dsp_xfer_ack         (dsp_xfer_ack),
    .sys_xfer_req         (sys_xfer_req),
    .sys_xfer_data        (sys_xfer_data),
    .sys_xfer_ack         (sys_xfer_ack),
    .kernel_wr_en         (kernel_wr_en),
    .kernel_wr_addr       (kernel_wr_addr),
    .kernel_wr_data       (kernel_wr_data),
    .retrain_toggle       (retrain_toggle),
    .pattern_check_enable (pattern_check_enable),
    .pattern_interval     (pattern_interval),
    .reset_request        (reset_request)
  );

  // Neither side of the retrain toggle has a reset, or a ctl reset after a host retrain would
  // request another one.
  initial retrain_toggle_seen = 1'b0;

  always_ff @(posedge ctl_clk)
    retrain_toggle_seen <= retrain_toggle;

  assign capture_retrain_request = retrain_toggle ^ retrain_toggle_seen;

  logic [7:0][1:0][31:0] ftw;
  logic [7:0][1:0][31:0] poff;
  logic [1:0][15:0]      window_delay;
  logic [1:0][6:0]       window_length;
  logic [7:0][1:0][4:0]  feature_shift;
  logic [7:0][1:0][15:0] a1;
  logic [7:0][1:0][15:0] b1;
  logic [7:0][1:0][31:0] c1;
  logic [7:0][1:0][15:0] a2;
  logic [7:0][1:0][15:0] b2;
  logic [7:0][1:0][31:0] c2;
  logic [7:0][1:0][2:0][8:0] threshold_code;

  settings_dsp dsp_settings (
    .clk           (dsp_clk),
    .rst           (rst_dsp),
    .xfer_req      (dsp_xfer_req),
    .xfer_data     (dsp_xfer_data),
    .xfer_ack      (dsp_xfer_ack),
    .ftw           (ftw),
    .poff          (poff),
    .window_delay  (window_delay),
    .window_length (window_length),
    .feature_shift (feature_shift),
    .a1            (a1),
    .b1            (b1),
    .c1            (c1),
    .a2            (a2),
    .b2            (b2),
    .c2            (c2),
    .threshold_code (threshold_code)
  );

  logic [1:0][15:0] answer_latency;
  logic             swap_request;
  logic             swap_target;

  // trace request, sys copy
  logic [15:0]      trace_first;
  logic [15:0]      trace_stride;
  logic [15:0]      trace_count;
  logic             trace_start;
  logic [15:0]      trace_label;

  settings_sys sys_settings (
    .clk            (sys_clk),
    .rst            (rst_sys),
    .xfer_req       (sys_xfer_req),
    .xfer_data      (sys_xfer_data),
    .xfer_ack       (sys_xfer_ack),
    .answer_latency (answer_latency),
    .swap_request   (swap_request),
    .swap_target    (swap_target),
    .trace_first        (trace_first),
    .trace_stride       (trace_stride),
    .trace_count        (trace_count),
    .trace_start        (trace_start),
    .trace_label        (trace_label),
    .trace_read_pointer (trace_read_pointer_sys)
  );

  // DSP shot sequencer
  logic [31:0]       sample_count;
  logic              nco_load;
  logic              nco_load_odd;
  logic              nco_load_bank;
  logic              dec_strobe;
  logic              dec_strobe_odd;
  tag_t              dec_tag;
  logic              dec_tag_valid;
  logic              next_bank;
  logic              desc_toggle;
  descriptor_t [1:0] desc_data;
  logic              result_toggle;
  result_t           result_data;
  logic              margin_toggle;
  margin_t           margin_data;

  initial sample_count = '0;

  // sample index of the even sample in this cycle
  always_ff @(posedge dsp_clk or posedge rst_dsp)
    if (rst_dsp) sample_count <= '0;
    else         sample_count <= sample_count + 32'd2;

  logic [NUM_TONES-1:0]             tone_ahead_valid;
  tag_t [NUM_TONES-1:0]             tone_ahead_tag;
  logic [NUM_TONES-1:0]             tone_lead_valid;
  tag_t [NUM_TONES-1:0]             tone_lead_tag;
  logic [NUM_TONES-1:0]             tone_valid;
  logic [NUM_TONES-1:0][15:0]       tone_i;
  logic [NUM_TONES-1:0][15:0]       tone_q;
  logic [NUM_TONES-1:0][16:0]       tone_sum;
  tag_t [NUM_TONES-1:0]             tone_tag;

  logic [NUM_QUBITS-1:0]            feat_valid;
  logic [NUM_QUBITS-1:0][15:0]      feat_i;
  logic [NUM_QUBITS-1:0][15:0]      feat_q;
  logic [NUM_QUBITS-1:0]            feat_sat;
  tag_t [NUM_QUBITS-1:0]            feat_tag;

  logic [NUM_QUBITS-1:0]            state_load;
  logic [NUM_QUBITS-1:0][1:0]       state;
  tag_t [NUM_QUBITS-1:0]            state_load_tag;
  logic [NUM_QUBITS-1:0]            level_load;
  logic [NUM_QUBITS-1:0][1:0]       level;

  dsp_shot_sequencer sequencer (
    .clk                 (dsp_clk),
    .rst                 (rst_dsp),
    .trigger_hit         (trigger_hit),
    .trigger_odd         (trigger_odd),
    .sample_count        (sample_count),
    .sample_good         (sample_good),
    .desc_toggle         (desc_toggle),
    .desc_data           (desc_data),
    .window_delay        (window_delay),
    .window_length       (window_length),
    .nco_load            (nco_load),
    .nco_load_odd        (nco_load_odd),
    .nco_load_bank       (nco_load_bank),
    .dec_strobe          (dec_strobe),
    .dec_strobe_odd      (dec_strobe_odd),
    .dec_tag             (dec_tag),
    .dec_tag_valid       (dec_tag_valid),
    .next_bank           (next_bank),
    .feat_valid          (feat_valid[0]),
    .feat_tag            (feat_tag[0]),
    .feat_i              (feat_i),
    .feat_q              (feat_q),
    .feat_sat            (feat_sat),
    .state_load          (state_load[0]),
    .state_load_tag      (state_load_tag[0]),
    .state               (state),
    .level_load          (level_load[0]),
    .levels              (level),
    .result_toggle       (result_toggle),
    .result_data         (result_data),
    .margin_toggle       (margin_toggle),
    .margin_data         (margin_data),
    .pairing_errors_gray (counter_gray[5]),
    .spacing_errors_gray (counter_gray[6]),
    .trace_table_enable  (trace_table_enable),
    .trace_table_slot    (trace_table_slot)
  );

  // Downconverters
  for (genvar tone = 0; tone < NUM_TONES; tone++) begin : g_tone
    ddc_tone #(.DELAY(tone / 2)) downconverter (
      .clk            (dsp_clk),
      .rst            (rst_dsp),
      .sample_i       (sample_i),
      .sample_q       (sample_q),
      .ftw            (ftw[tone]),
      .poff           (poff[tone]),
      .nco_load       (nco_load),
      .nco_load_odd   (nco_load_odd),
      .nco_load_bank  (nco_load_bank),
      .dec_strobe     (dec_strobe),
      .dec_strobe_odd (dec_strobe_odd),
      .dec_tag        (dec_tag),
      .dec_tag_valid  (dec_tag_valid),
      .ahead_valid    (tone_ahead_valid[tone]),
      .ahead_tag      (tone_ahead_tag[tone]),
      .lead_valid     (tone_lead_valid[tone]),
      .lead_tag       (tone_lead_tag[tone]),
      .out_valid      (tone_valid[tone]),
      .out_i          (tone_i[tone]),
      .out_q          (tone_q[tone]),
      .out_sum        (tone_sum[tone]),
      .out_tag        (tone_tag[tone])
    );
  end

  // Trace stream: the last tone pair's handshake serves all, because every other pair's sample
  // arrived before it and still holds
  assign trace_sample_valid = tone_valid[NUM_TONES-1];
  assign trace_sample_tag   = tone_tag[NUM_TONES-1];
  assign trace_sample_i     = tone_i;
  assign trace_sample_q     = tone_q;

  // Kernel integrators and discriminators
  for (genvar qubit = 0; qubit < NUM_QUBITS; qubit++) begin : g_qubit
    kernel_integrator kernel (
      .clk           (dsp_clk),
      .rst           (rst_dsp),
      .ahead_valid   (tone_ahead_valid[qubit]),
      .ahead_tag     (tone_ahead_tag[qubit]),
      .in_valid      (tone_lead_valid[qubit]),
      .in_tag        (tone_lead_tag[qubit]),
      .in_i          (tone_i),
      .in_q          (tone_q),
      .in_sum        (tone_sum),
      .next_bank     (next_bank),
      .feature_shift (feature_shift[qubit]),
      .wr_clk        (ctl_clk),
      .wr_en         (kernel_wr_en[qubit]),
      .wr_addr       (kernel_wr_addr),
      .wr_data       (kernel_wr_data),
      .feat_valid    (feat_valid[qubit]),
      .feat_i        (feat_i[qubit]),
      .feat_q        (feat_q[qubit]),
      .feat_sat      (feat_sat[qubit]),
      .feat_tag      (feat_tag[qubit])
    );

    discriminator classifier (
      .clk         (dsp_clk),
      .rst         (rst_dsp),
      .feat_valid  (feat_valid[qubit]),
      .feat_i      (feat_i[qubit]),
      .feat_q      (feat_q[qubit]),
      .feat_tag    (feat_tag[qubit]),
      .feat_sat    (feat_sat[qubit]),
      .a1          (a1[qubit]),
      .b1          (b1[qubit]),
      .c1          (c1[qubit]),
      .a2          (a2[qubit]),
      .b2          (b2[qubit]),
      .c2          (c2[qubit]),
      .threshold_code (threshold_code[qubit]),
      .state_load  (state_load[qubit]),
      .state_load_tag (state_load_tag[qubit]),
      .state_valid (),
      .state       (state[qubit]),
      .state_tag   (),
      .score1      (),
      .score2      (),
      .level_load  (level_load[qubit]),
      .level_valid (),
      .level       (level[qubit])
    );
  end

  // Shot control and the sequencer link
  logic        frame_valid;
  logic        frame_overrun;
  logic [15:0] frame_shot;
  logic [15:0] frame_states;
  logic        frame_parity;
  logic [15:0] frame_levels;
  logic        active_bank;
  logic        swap_pending;
  logic        swap_draining;

  shot_control control (
    .clk                  (sys_clk),
    .rst                  (rst_sys),
    .trigger_sync         (sys_trigger),
    .answer_latency       (answer_latency),
    .swap_request         (swap_request),
    .swap_target          (swap_target),
    .monitor_stall        (monitor_stall),
    .monitor_hold         (monitor_hold),
    .monitor_loss         (monitor_lost),
    .dsp_in_reset         (rst_dsp),
    .trace_first          (trace_first),
    .trace_stride         (trace_stride),
    .trace_count          (trace_count),
    .trace_start          (trace_start),
    .trace_label          (trace_label),
    .trace_read_pointer   (trace_read_pointer_sys),
    .trace_done_pointer_gray (trace_done_pointer_gray),
    .trace_write_pointer  (trace_write_pointer),
    .trace_write_pointer_gray (trace_write_pointer_gray),
    .drop_toggle          (trace_drop_toggle),
    .drop_data            (trace_drop_slot),
    .desc_toggle          (desc_toggle),
    .desc_data            (desc_data),
    .result_toggle        (result_toggle),
    .result_data          (result_data),
    .margin_toggle        (margin_toggle),
    .margin_data          (margin_data),
    .frame_valid          (frame_valid),
    .frame_overrun        (frame_overrun),
    .frame_shot           (frame_shot),
    .frame_states         (frame_states),
    .frame_parity         (frame_parity),
    .frame_levels         (frame_levels),
    .feature_valid        (feature_valid),
    .feature_record       (feature_record),
    .slot_event_valid     (slot_event_valid),
    .slot_event_slot      (slot_event_slot),
    .slot_event_complete  (slot_event_complete),
    .status_req           (status_req),
    .status_data          (status_data),
    .status_ack           (status_ack),
    .active_bank          (active_bank),
    .swap_pending         (swap_pending),
    .swap_draining        (swap_draining),
    .triggers_gray        (counter_gray[0]),
    .valid_answers_gray   (counter_gray[1]),
    .invalid_answers_gray (counter_gray[2]),
    .late_results_gray    (counter_gray[3]),
    .stale_results_gray   (counter_gray[4]),
    .overruns_gray        (counter_gray[7]),
    .clock_losses_gray    (counter_gray[10]),
    .stalls_gray          (counter_gray[11]),
    .no_slot_gray         (counter_gray[13])
  );

  sequencer_link link (
    .clk           (sys_clk),
    .rst           (rst_link),
    .sys_reset     (rst_sys),
    .frame_valid   (frame_valid),
    .frame_overrun (frame_overrun),
    .frame_shot    (frame_shot),
    .frame_states  (frame_states),
    .frame_parity  (frame_parity),
    .frame_levels  (frame_levels),
    .frame_ready   (),
    .link_d0       (link_d0),
    .link_d1       (link_d1)
  );

  // Capture event counters
  // The capture's events are counted on ctl_clk, so neither a DSP reset nor a clock loss clears
  // them. Each event flips a toggle that has no reset; events come at least one training apart.
  logic [2:0] capture_event;
  logic [2:0] capture_toggle;
  logic [2:0] capture_seen;

  assign capture_event = {pattern_check_fail, adc_frame_error, adc_retrain};

  for (genvar event_index = 0; event_index < 3; event_index++) begin : g_capture_event
    cdc_toggle_tx #(.WIDTH(1)) event_tx (
      .clk      (dsp_clk),
      .send     (capture_event[event_index]),
      .data_in  (1'b0),
      .toggle   (capture_toggle[event_index]),
      .data_out ()
    );

    cdc_toggle_rx #(.WIDTH(1)) event_rx (
      .clk      (ctl_clk),
      .rst      (rst_ctl),
      .toggle   (capture_toggle[event_index]),
      .data_in  (1'b0),
      .valid    (capture_seen[event_index]),
      .data_out ()
    );
  end

  cdc_gray_counter retrain_count (
    .clk        (ctl_clk),
    .rst        (rst_ctl),
    .events     (capture_seen[0]),
    .count_gray (counter_gray[8])
  );

  cdc_gray_counter frame_error_count (
    .clk        (ctl_clk),
    .rst        (rst_ctl),
    .events     (capture_seen[1]),
    .count_gray (counter_gray[9])
  );

  cdc_gray_counter pattern_fail_count (
    .clk        (ctl_clk),
    .rst        (rst_ctl),
    .events     (capture_seen[2]),
    .count_gray (counter_gray[12])
  );

  // Histograms and snapshot
  // The histograms take shot control's feature records on sys_clk, so they count exactly the
  // records that leave with the valid flag.
  logic [NUM_QUBITS-1:0][15:0] record_feat_i;
  logic [NUM_QUBITS-1:0][15:0] record_feat_q;

  for (genvar qubit = 0; qubit < NUM_QUBITS; qubit++) begin : g_record_features
    assign record_feat_i[qubit] = feature_record[3 + qubit][31:16];
    assign record_feat_q[qubit] = feature_record[3 + qubit][15:0];
  end

  logic              hist_command_req;
  hist_command_t     hist_command_data;
  logic              hist_command_ack;
  logic              hist_response_req;
  hist_response_t    hist_response_data;
  logic              hist_response_ack;
  logic [7:0]        hist_buffer_addr;
  logic [31:0]       hist_buffer_data;

  histogram_array histograms (
    .clk           (sys_clk),
    .rst           (rst_sys),
    .record_valid  (feature_valid),
    .record_shot   (feature_record[0][31:16]),
    .record_good   (feature_record[1][0]),
    .feat_i        (record_feat_i),
    .feat_q        (record_feat_q),
    .command_req   (hist_command_req),
    .command_data  (hist_command_data),
    .command_ack   (hist_command_ack),
    .response_req  (hist_response_req),
    .response_data (hist_response_data),
    .response_ack  (hist_response_ack),
    .buffer_clk    (ctl_clk),
    .buffer_addr   (hist_buffer_addr),
    .buffer_data   (hist_buffer_data)
  );

  logic              snap_command_req;
  snapshot_command_t snap_command_data;
  logic              snap_command_ack;
  logic              snap_busy;
  logic              snap_prefill;
  logic              snap_filling;
  logic              snap_done;
  logic [2:0]        snap_marks;
  logic [1:0]        snap_fired;
  logic [14:0]       snap_trigger_sample;
  logic [31:0]       snap_trigger_time;
  logic [13:0]       snap_read_cycle;
  logic [47:0]       snap_read_data;

  snapshot raw_snapshot (
    .clk            (dsp_clk),
    .rst            (rst_dsp),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_good    (sample_good),
    .training       (adc_training),
    .trigger_hit    (trigger_hit),
    .trigger_odd    (trigger_odd),
    .sample_count   (sample_count),
    .command_req    (snap_command_req),
    .command_data   (snap_command_data),
    .command_ack    (snap_command_ack),
    .busy           (snap_busy),
    .prefill        (snap_prefill),
    .filling        (snap_filling),
    .done           (snap_done),
    .marks          (snap_marks),
    .fired          (snap_fired),
    .trigger_sample (snap_trigger_sample),
    .trigger_time   (snap_trigger_time),
    .read_clk       (ctl_clk),
    .read_cycle     (snap_read_cycle),
    .read_data      (snap_read_data)
  );

  dsp_units_regs units_regs (
    .clk                  (ctl_clk),
    .rst                  (rst_ctl),
    .dsp_in_reset         (dsp_in_reset),
    .sys_in_reset         (sys_in_reset),
    .adc_clock_lost       (monitor_lost),
    .bus_valid            (units_valid),
    .bus_write            (units_write),
    .bus_addr             (units_addr),
    .bus_wdata            (units_wdata),
    .bus_ready            (units_ready),
    .bus_error            (units_error),
    .bus_rdata            (units_rdata),
    .hist_bulk_req_valid  (hist_bulk_req_valid),
    .hist_bulk_req_addr   (hist_bulk_req_addr),
    .hist_bulk_req_ready  (hist_bulk_req_ready),
    .hist_bulk_data_valid (hist_bulk_data_valid),
    .hist_bulk_data       (hist_bulk_data),
    .hist_bulk_data_last  (hist_bulk_data_last),
    .hist_bulk_data_error (hist_bulk_data_error),
    .hist_bulk_data_ready (hist_bulk_data_ready),
    .snap_bulk_req_valid  (snap_bulk_req_valid),
    .snap_bulk_req_addr   (snap_bulk_req_addr),
    .snap_bulk_req_ready  (snap_bulk_req_ready),
    .snap_bulk_data_valid (snap_bulk_data_valid),
    .snap_bulk_data       (snap_bulk_data),
    .snap_bulk_data_last  (snap_bulk_data_last),
    .snap_bulk_data_error (snap_bulk_data_error),
    .snap_bulk_data_ready (snap_bulk_data_ready),
    .hist_command_req     (hist_command_req),
    .hist_command_data    (hist_command_data),
    .hist_command_ack     (hist_command_ack),
    .hist_response_req    (hist_response_req),
    .hist_response_data   (hist_response_data),
    .hist_response_ack    (hist_response_ack),
    .hist_buffer_addr     (hist_buffer_addr),
    .hist_buffer_data     (hist_buffer_data),
    .snap_command_req     (snap_command_req),
    .snap_command_data    (snap_command_data),
    .snap_command_ack     (snap_command_ack),
    .snap_busy            (snap_busy),
    .snap_prefill         (snap_prefill),
    .snap_filling         (snap_filling),
    .snap_done            (snap_done),
    .snap_marks           (snap_marks),
    .snap_fired           (snap_fired),
    .snap_trigger_sample  (snap_trigger_sample),
    .snap_trigger_time    (snap_trigger_time),
    .snap_read_cycle      (snap_read_cycle),
    .snap_read_data       (snap_read_data)
  );

  // Only the first kernel's handshakes are used; every copy runs in lockstep.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_core;
  assign unused_core = ^{feat_valid[NUM_QUBITS-1:1],
                         feat_tag[NUM_QUBITS-1:1], state_load[NUM_QUBITS-1:1],
                         state_load_tag[NUM_QUBITS-1:1], level_load[NUM_QUBITS-1:1],
                         monitor_recovered, active_bank, swap_pending, swap_draining};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
