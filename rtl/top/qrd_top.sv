// Readout discriminator board top level.
// It holds the clocks and resets, the ADC capture with its SPI master and clock monitor, the bank-3
// trigger input, the register bus fabric with its masters (Ethernet host front end, JTAG bridge) and
// slaves, the flash controller, the trace unit with the SDRAM pins and the link output registers,
// and it instantiates readout_core for everything between capture and link. The golden image is
// qrd_recovery, on the same ports.
module qrd_top #(
  parameter int PHY_RESET_CYCLES = 500000
) (
`include "qrd_ports.svh"
);

  // Clocks and resets
  logic adc_eclk;
  logic dsp_clk;
  logic sys_clk;
  logic sdram_core_clk;
  logic sdram_read_clk;
  logic ctl_clk;
  logic rx_clk;
  logic pll_locked;

  // rst_dsp and rst_sys are also sampled as data on ctl_clk for the register core, and rst_sys on
  // sys_clk by the link and by shot control's frame levels.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_dsp;
  logic rst_sys;
  logic rst_tx;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_ctl;
  // rst_sdram also sets the idle levels of the SDRAM I/O registers and is watched on ctl_clk.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sdram;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_rx;
  logic rst_monitor;
  logic rst_board;
  logic dsp_in_reset;
  logic sys_in_reset;

  logic       monitor_stall;
  logic       monitor_hold;
  logic       monitor_lost;
  logic       monitor_recovered;
  logic [5:0] reset_request;
  logic       dsp_toggle;
  logic       monitor_edge_before;
  logic       sys_phase_trained;
  logic       sdram_in_reset;
  logic       rx_in_reset;
  logic       tx_in_reset;

  assign rx_clk = rgmii_rxc;

  clock_reset clocks (
    .clk_50m        (clk_50m),
    .adc_dco        (adc_dco),
    .rx_clk         (rx_clk),
    .adc_eclk       (adc_eclk),
    .dsp_clk        (dsp_clk),
    .dsp_toggle     (dsp_toggle),
    .sys_clk        (sys_clk),
    .sdram_core_clk (sdram_core_clk),
    .sdram_read_clk (sdram_read_clk),
    .ctl_clk        (ctl_clk),
    .pll_locked     (pll_locked),
    .monitor_lost   (monitor_lost),
    .monitor_edge_before (monitor_edge_before),
    .sys_phase_trained   (sys_phase_trained),
    .reset_request  (reset_request),
    .rst_dsp        (rst_dsp),
    .rst_sys        (rst_sys),
    .rst_ctl        (rst_ctl),
    .rst_sdram      (rst_sdram),
    .rst_rx         (rst_rx),
    .rst_tx         (rst_tx),
    .rst_monitor    (rst_monitor),
    .rst_board      (rst_board),
    .dsp_in_reset   (dsp_in_reset),
    .sys_in_reset   (sys_in_reset),
    .sdram_in_reset (sdram_in_reset),
    .rx_in_reset    (rx_in_reset),
    .tx_in_reset    (tx_in_reset)
  );

  // ADC capture
  logic [1:0][11:0] sample_i;
  logic [1:0][11:0] sample_q;
  logic             sample_good;
  logic             trigger_hit;
  logic             trigger_odd;
  logic             adc_aligned;
  logic             adc_training;
  logic             adc_frame_error;
  logic             adc_retrain;
  logic             pattern_check_fail;
  logic [3:0]       progress_gray;

  logic             capture_retrain_request;
  logic             pattern_check_enable;
  logic [31:0]      pattern_interval;

  logic             pattern_request;
  logic             pattern_select;
  logic             pattern_ack;

  adc_capture capture (
    .dsp_clk              (dsp_clk),
    .rst_dsp              (rst_dsp),
    .adc_eclk             (adc_eclk),
    .adc_fco              (adc_fco),
    .adc_data             (adc_data),
    .adc_trigger          (adc_trigger),
    .sample_i             (sample_i),
    .sample_q             (sample_q),
    .sample_good          (sample_good),
    .trigger_hit          (trigger_hit),
    .trigger_odd          (trigger_odd),
    .aligned              (adc_aligned),
    .training             (adc_training),
    .frame_error          (adc_frame_error),
    .retrain              (adc_retrain),
    .pattern_check_fail   (pattern_check_fail),
    .progress_gray        (progress_gray),
    .ctl_clk              (ctl_clk),
    .retrain_request      (capture_retrain_request),
    .pattern_check_enable (pattern_check_enable),
    .pattern_interval     (pattern_interval),
    .pattern_request      (pattern_request),
    .pattern_select       (pattern_select),
    .pattern_ack          (pattern_ack)
  );

  adc_spi spi (
    .ctl_clk         (ctl_clk),
    .rst_ctl         (rst_ctl),
    .rst_adc         (rst_board),
    .pattern_request (pattern_request),
    .pattern_select  (pattern_select),
    .pattern_ack     (pattern_ack),
    .spi_sclk        (adc_spi_sclk),
    .spi_csn         (adc_spi_csn),
    .spi_mosi        (adc_spi_mosi)
  );

  // The ADC leaves reset with the PLL, never with RESET_CONTROL, so a register reset keeps its clock.
  assign adc_resetn = !rst_board;

  clock_monitor monitor (
    .sys_clk       (sys_clk),
    .rst_monitor   (rst_monitor),
    .progress_gray (progress_gray),
    .dsp_toggle    (dsp_toggle),
    .stall         (monitor_stall),
    .hold          (monitor_hold),
    .edge_before   (monitor_edge_before),
    .lost          (monitor_lost),
    .recovered     (monitor_recovered)
  );

  // Sequencer trigger copy: IO register, then two flops
  // syn_useioff asks the packer to put the first flop into the pin's input register.
  (* syn_useioff *) logic seq_trigger_io;
  logic sys_trigger;

  always_ff @(posedge sys_clk)
    seq_trigger_io <= seq_trigger;

  level_sync trigger_sync (
    .clk    (sys_clk),
    .reset  (rst_sys),
    .level  (seq_trigger_io),
    .synced (sys_trigger)
  );
  // Register bus: masters, fabric and slaves
  logic        bus_valid;
  logic        bus_write;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_error;
  logic [31:0] bus_rdata;

  logic [2:0]        master_valid;
  logic [2:0]        master_write;
  logic [2:0][23:0]  master_addr;
  logic [2:0][31:0]  master_wdata;
  logic [2:0]        master_ready;
  logic              master_error;
  logic [31:0]       master_rdata;
  host_pkg::request_source_t engine_source;
  host_pkg::request_source_t slave_source;

  logic [4:0]        slave_valid;
  logic              slave_write;
  logic [23:0]       slave_addr;
  logic [31:0]       slave_wdata;
  logic [4:0]        slave_ready;
  logic [4:0]        slave_error;
  logic [4:0][31:0]  slave_rdata;

  bus_fabric fabric (
    .clk            (ctl_clk),
    .rst            (rst_ctl),
    .master_valid   (master_valid),
    .master_write   (master_write),
    .master_addr    (master_addr),
    .master_wdata   (master_wdata),
    .master0_source (engine_source),
    .master_ready   (master_ready),
    .master_error   (master_error),
    .master_rdata   (master_rdata),
    .slave_valid    (slave_valid),
    .slave_write    (slave_write),
    .slave_addr     (slave_addr),
    .slave_wdata    (slave_wdata),
    .slave_source   (slave_source),
    .slave_ready    (slave_ready),
    .slave_error    (slave_error),
    .slave_rdata    (slave_rdata)
  );

  // slave 0 is the register core
  assign bus_valid      = slave_valid[0];
  assign bus_write      = slave_write;
  assign bus_addr       = slave_addr;
  assign bus_wdata      = slave_wdata;
  assign slave_ready[0] = bus_ready;
  assign slave_error[0] = bus_error;
  assign slave_rdata[0] = bus_rdata;

  // master 2: the testbench's bus port, lowest priority
`ifdef QRD_HOST_BUS_PORT
  assign master_valid[2] = host_bus_valid;
  assign master_write[2] = host_bus_write;
  assign master_addr[2]  = host_bus_addr;
  assign master_wdata[2] = host_bus_wdata;
  assign host_bus_ready  = master_ready[2];
  assign host_bus_error  = master_error;
  assign host_bus_rdata  = master_rdata;
`else
  assign master_valid[2] = 1'b0;
  assign master_write[2] = 1'b0;
  assign master_addr[2]  = '0;
  assign master_wdata[2] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_port_ready;
  assign unused_port_ready = master_ready[2];
  /* verilator lint_on UNUSEDSIGNAL */
`endif

  // master 1: JTAG bridge, for maintenance
  logic jtck;
  logic jrstn;
  logic jtdi;
  logic jshift;
  logic jupdate;
  logic jce1;
  logic jtdo1;

  JTAGG jtag_port (
    .TCK     (),
    .TMS     (),
    .TDI     (),
    .JTDO2   (1'b0),
    .JTDO1   (jtdo1),
    .TDO     (),
    .JTDI    (jtdi),
    .JTCK    (jtck),
    .JRTI2   (),
    .JRTI1   (),
    .JSHIFT  (jshift),
    .JUPDATE (jupdate),
    .JRSTN   (jrstn),
    .JCE2    (),
    .JCE1    (jce1)
  );

  jtag_bridge host_bridge (
    .jtck      (jtck),
    .jrstn     (jrstn),
    .jtdi      (jtdi),
    .jshift    (jshift),
    .jupdate   (jupdate),
    .jce1      (jce1),
    .jtdo1     (jtdo1),
    .ctl_clk   (ctl_clk),
    .rst_ctl   (rst_ctl),
    .bus_valid (master_valid[1]),
    .bus_write (master_write[1]),
    .bus_addr  (master_addr[1]),
    .bus_wdata (master_wdata[1]),
    .bus_ready (master_ready[1]),
    .bus_error (master_error),
    .bus_rdata (master_rdata)
  );

  // Ethernet host front end, master 0 and slave 1

  logic              rx_ctl_rise;
  logic              rx_ctl_fall;
  logic [3:0]        rxd_rise;
  logic [3:0]        rxd_fall;
  logic [7:0]        tx_byte;
  logic              tx_enable;

  rgmii_io rgmii_pins (
    .rx_clk       (rx_clk),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rx_ctl_rise  (rx_ctl_rise),
    .rx_ctl_fall  (rx_ctl_fall),
    .rxd_rise     (rxd_rise),
    .rxd_fall     (rxd_fall),
    .sys_clk      (sys_clk),
    .tx_byte      (tx_byte),
    .tx_enable    (tx_enable),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  logic              phy_mdio_out;
  logic              phy_mdio_enable;
  logic [2:0]        bulk_req_valid;
  logic [23:0]       bulk_req_addr;
  logic [2:0]        bulk_req_ready;
  logic [2:0]        bulk_data_valid;
  logic [2:0][31:0]  bulk_data;
  logic [2:0]        bulk_data_last;
  logic [2:0]        bulk_data_error;
  logic [2:0]        bulk_data_ready;
  logic              feature_valid;
  logic [10:0][31:0] feature_record;

  host_front_end #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) host (
    .rx_clk          (rx_clk),
    .rst_rx          (rst_rx),
    .sys_clk         (sys_clk),
    .rst_tx          (rst_tx),
    .ctl_clk         (ctl_clk),
    .rst_ctl         (rst_ctl),
    .rst_power       (rst_board),
    .rx_ctl_rise     (rx_ctl_rise),
    .rx_ctl_fall     (rx_ctl_fall),
    .rxd_rise        (rxd_rise),
    .rxd_fall        (rxd_fall),
    .tx_byte         (tx_byte),
    .tx_enable       (tx_enable),
    .phy_mdc         (phy_mdc),
    .phy_mdio_out    (phy_mdio_out),
    .phy_mdio_enable (phy_mdio_enable),
    .phy_mdio_in     (phy_mdio),
    .phy_resetn      (phy_resetn),
    .phy_intn        (phy_intn),
    .bus_valid       (master_valid[0]),
    .bus_write       (master_write[0]),
    .bus_addr        (master_addr[0]),
    .bus_wdata       (master_wdata[0]),
    .bus_source      (engine_source),
    .bus_ready       (master_ready[0]),
    .bus_error       (master_error),
    .bus_rdata       (master_rdata),
    .slave_valid     (slave_valid[1]),
    .slave_write     (slave_write),
    .slave_addr      (slave_addr),
    .slave_wdata     (slave_wdata),
    .slave_source    (slave_source),
    .slave_ready     (slave_ready[1]),
    .slave_error     (slave_error[1]),
    .slave_rdata     (slave_rdata[1]),
    .bulk_req_valid  (bulk_req_valid),
    .bulk_req_addr   (bulk_req_addr),
    .bulk_req_ready  (bulk_req_ready),
    .bulk_data_valid (bulk_data_valid),
    .bulk_data       (bulk_data),
    .bulk_data_last  (bulk_data_last),
    .bulk_data_error (bulk_data_error),
    .bulk_data_ready (bulk_data_ready),
    .feature_valid   (feature_valid),
    .feature_record  (feature_record)
  );

  assign phy_mdio = phy_mdio_enable ? phy_mdio_out : 1'bz;



  // Configuration flash, slave 3
  logic flash_clock_out;

  logic flash_reconfigure_n;

  flash_controller flash (
    .clk           (ctl_clk),
    .rst           (rst_ctl),
    .bus_valid     (slave_valid[3]),
    .bus_write     (slave_write),
    .bus_addr      (slave_addr),
    .bus_wdata     (slave_wdata),
    .bus_ready     (slave_ready[3]),
    .bus_error     (slave_error[3]),
    .bus_rdata     (slave_rdata[3]),
    .spi_clk       (flash_clock_out),
    .spi_csn       (flash_csn),
    .spi_mosi      (flash_mosi),
    .spi_miso      (flash_miso),
    .reconfigure_n (flash_reconfigure_n)
  );

  assign config_programn = flash_reconfigure_n ? 1'bz : 1'b0;

  USRMCLK flash_clock (
    .USRMCLKI  (flash_clock_out),
    .USRMCLKTS (1'b0)
  );

  // Readout core
  logic        slot_event_valid;
  logic [14:0] slot_event_slot;
  logic        slot_event_complete;
  logic [15:0] trace_write_pointer;
  logic [15:0] trace_read_pointer_sys;
  logic [15:0] trace_read_pointer_ctl;
  logic [15:0] trace_done_pointer_gray;

  logic [4:0] link_d0;
  logic [4:0] link_d1;

  logic                  trace_sample_valid;
  qrd_pkg::tag_t         trace_sample_tag;
  logic [7:0][15:0]      trace_sample_i;
  logic [7:0][15:0]      trace_sample_q;
  logic [1:0]            trace_table_enable;
  logic [1:0][14:0]      trace_table_slot;
  logic                  trace_drop_toggle;
  logic [1:0][14:0]      trace_drop_slot;

  readout_core #(
    .UNITS_ON_CORE_BUS (1'b0)
  ) core (
    .dsp_clk                 (dsp_clk),
    .rst_dsp                 (rst_dsp),
    .sys_clk                 (sys_clk),
    .rst_sys                 (rst_sys),
    .rst_link                (rst_monitor),
    .ctl_clk                 (ctl_clk),
    .rst_ctl                 (rst_ctl),
    .sample_i                (sample_i),
    .sample_q                (sample_q),
    .sample_good             (sample_good),
    .trigger_hit             (trigger_hit),
    .trigger_odd             (trigger_odd),
    .adc_aligned             (adc_aligned),
    .adc_training            (adc_training),
    .adc_frame_error         (adc_frame_error),
    .adc_retrain             (adc_retrain),
    .pattern_check_fail      (pattern_check_fail),
    .capture_retrain_request (capture_retrain_request),
    .pattern_check_enable    (pattern_check_enable),
    .pattern_interval        (pattern_interval),
    .monitor_stall           (monitor_stall),
    .monitor_hold            (monitor_hold),
    .sys_phase_trained       (sys_phase_trained),
    .monitor_lost            (monitor_lost),
    .monitor_recovered       (monitor_recovered),
    .sys_trigger             (sys_trigger),
    .link_d0                 (link_d0),
    .link_d1                 (link_d1),
    .reset_request           (reset_request),
    .dsp_in_reset            (dsp_in_reset),
    .sys_in_reset            (sys_in_reset),
    .bus_valid               (bus_valid),
    .bus_write               (bus_write),
    .bus_addr                (bus_addr),
    .bus_wdata               (bus_wdata),
    .bus_ready               (bus_ready),
    .bus_error               (bus_error),
    .bus_rdata               (bus_rdata),
    .units_bus_valid         (slave_valid[2]),
    .units_bus_write         (slave_write),
    .units_bus_addr          (slave_addr),
    .units_bus_wdata         (slave_wdata),
    .units_bus_ready         (slave_ready[2]),
    .units_bus_error         (slave_error[2]),
    .units_bus_rdata         (slave_rdata[2]),
    .hist_bulk_req_valid     (bulk_req_valid[0]),
    .hist_bulk_req_addr      (bulk_req_addr),
    .hist_bulk_req_ready     (bulk_req_ready[0]),
    .hist_bulk_data_valid    (bulk_data_valid[0]),
    .hist_bulk_data          (bulk_data[0]),
    .hist_bulk_data_last     (bulk_data_last[0]),
    .hist_bulk_data_error    (bulk_data_error[0]),
    .hist_bulk_data_ready    (bulk_data_ready[0]),
    .snap_bulk_req_valid     (bulk_req_valid[1]),
    .snap_bulk_req_addr      (bulk_req_addr),
    .snap_bulk_req_ready     (bulk_req_ready[1]),
    .snap_bulk_data_valid    (bulk_data_valid[1]),
    .snap_bulk_data          (bulk_data[1]),
    .snap_bulk_data_last     (bulk_data_last[1]),
    .snap_bulk_data_error    (bulk_data_error[1]),
    .snap_bulk_data_ready    (bulk_data_ready[1]),
    .trace_sample_valid      (trace_sample_valid),
    .trace_sample_tag        (trace_sample_tag),
    .trace_sample_i          (trace_sample_i),
    .trace_sample_q          (trace_sample_q),
    .trace_table_enable      (trace_table_enable),
    .trace_table_slot        (trace_table_slot),
    .trace_drop_toggle       (trace_drop_toggle),
    .trace_drop_slot         (trace_drop_slot),
    .feature_valid           (feature_valid),
    .feature_record          (feature_record),
    .slot_event_valid        (slot_event_valid),
    .slot_event_slot         (slot_event_slot),
    .slot_event_complete     (slot_event_complete),
    .trace_write_pointer     (trace_write_pointer),
    .trace_read_pointer_sys  (trace_read_pointer_sys),
    .trace_read_pointer_ctl  (trace_read_pointer_ctl),
    .trace_done_pointer_gray (trace_done_pointer_gray)
  );


  // Sequencer link output registers
  for (genvar lane = 0; lane < 5; lane++) begin : g_link
    ODDRX1F link_register (
      .SCLK (sys_clk),
      .RST  (1'b0),
      .D0   (link_d0[lane]),
      .D1   (link_d1[lane]),
      .Q    (link_data[lane])
    );
  end

  ODDRX1F link_clock_register (
    .SCLK (sys_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (link_clk)
  );

  // Status LEDs
  logic       aligned_seen;
  logic [24:0] heartbeat;

  level_sync aligned_sync (
    .clk    (sys_clk),
    .reset  (rst_sys),
    .level  (adc_aligned),
    .synced (aligned_seen)
  );

  always_ff @(posedge ctl_clk or posedge rst_ctl)
    if (rst_ctl) heartbeat <= '0;
    else         heartbeat <= heartbeat + 25'd1;

  assign led = {heartbeat[24], aligned_seen, !monitor_lost, pll_locked};

  // Trace capture and SDRAM controller, slave 4 and bulk port 2
  // sdram_clk sends 0 then 1, so the part's rising edge comes half a period after each command.
  ODDRX1F sdram_clock_register (
    .SCLK (sdram_core_clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clk)
  );

  logic [31:0] sdram_dq_out;
  logic        sdram_dq_enable;

  assign sdram_dq = sdram_dq_enable ? sdram_dq_out : 'z;

  trace_unit #(.IO_REGISTERS(1'b1)) trace (
    .dsp_clk                 (dsp_clk),
    .rst_dsp                 (rst_dsp),
    .sample_valid            (trace_sample_valid),
    .sample_tag              (trace_sample_tag),
    .sample_i                (trace_sample_i),
    .sample_q                (trace_sample_q),
    .table_enable            (trace_table_enable),
    .table_slot              (trace_table_slot),
    .drop_toggle             (trace_drop_toggle),
    .drop_slot               (trace_drop_slot),
    .sys_clk                 (sys_clk),
    .slot_event_valid        (slot_event_valid),
    .slot_event_slot         (slot_event_slot),
    .slot_event_complete     (slot_event_complete),
    .sdram_core_clk          (sdram_core_clk),
    .rst_sdram               (rst_sdram),
    .trace_done_pointer_gray (trace_done_pointer_gray),
    .ctl_clk                 (ctl_clk),
    .rst_ctl                 (rst_ctl),
    .dsp_in_reset            (dsp_in_reset),
    .trace_read_pointer      (trace_read_pointer_ctl),
    .bulk_req_valid          (bulk_req_valid[2]),
    .bulk_req_addr           (bulk_req_addr),
    .bulk_req_ready          (bulk_req_ready[2]),
    .bulk_data_valid         (bulk_data_valid[2]),
    .bulk_data               (bulk_data[2]),
    .bulk_data_last          (bulk_data_last[2]),
    .bulk_data_error         (bulk_data_error[2]),
    .bulk_data_ready         (bulk_data_ready[2]),
    .reg_valid               (slave_valid[4]),
    .reg_write               (slave_write),
    .reg_addr                (slave_addr[3:0]),
    .reg_wdata               (slave_wdata),
    .reg_ready               (slave_ready[4]),
    .reg_error               (slave_error[4]),
    .reg_rdata               (slave_rdata[4]),
    .sdram_cke               (sdram_cke),
    .sdram_csn               (sdram_csn),
    .sdram_rasn              (sdram_rasn),
    .sdram_casn              (sdram_casn),
    .sdram_wen               (sdram_wen),
    .sdram_ba                (sdram_ba),
    .sdram_addr              (sdram_addr),
    .sdram_dqm               (sdram_dqm),
    .sdram_dq_out            (sdram_dq_out),
    .sdram_dq_enable         (sdram_dq_enable),
    .sdram_dq_in             (sdram_dq)
  );

  // Inputs not used yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{adc_spi_miso, sdram_read_clk, trace_read_pointer_sys, trace_write_pointer,
                           sdram_in_reset, rx_in_reset, tx_in_reset};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
