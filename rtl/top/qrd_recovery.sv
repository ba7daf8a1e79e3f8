// Recovery image, the golden image of the flash, on the pins of qrd_top.
// It keeps what the host needs to rewrite the primary and start it again: the clocks and resets, the
// Ethernet host front end with the JTAG bridge, the bus fabric, the flash controller and its
// reconfiguration request. The register core, the DSP units and the trace unit are absent, so their
// registers answer with the bus error, and every pin of an absent unit is held at a fixed level.
module qrd_recovery #(
  parameter int PHY_RESET_CYCLES = 500000
) (
`include "qrd_ports.svh"
);

  localparam logic [31:0] RECOVERY_IMAGE_ID = 32'h51524481;

  // Clocks and resets
  logic adc_eclk;
  logic dsp_clk;
  logic dsp_toggle;
  logic sys_clk;
  logic sdram_core_clk;
  logic sdram_read_clk;
  logic ctl_clk;
  logic rx_clk;
  logic pll_locked;
  logic sys_phase_trained;

  logic rst_dsp;
  logic rst_sys;
  logic rst_ctl;
  logic rst_sdram;
  logic rst_rx;
  logic rst_tx;
  logic rst_monitor;
  logic rst_board;
  logic dsp_in_reset;
  logic sys_in_reset;
  logic sdram_in_reset;
  logic rx_in_reset;
  logic tx_in_reset;

  assign rx_clk = rgmii_rxc;

  // With no clock monitor the phase trainer sees the ADC clock as lost and never steps sys_clk,
  // which nothing in this image needs. Without the register core no domain reset is requested.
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
    .monitor_lost   (1'b1),
    .monitor_edge_before (1'b0),
    .sys_phase_trained   (sys_phase_trained),
    .reset_request  (6'd0),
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

  // Register bus: masters, fabric and slaves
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

  // absent slaves: 0 register core, 2 DSP units, 4 trace statistics
  for (genvar index = 0; index < 5; index += 2) begin : g_absent
    bus_error_slave absent (
      .clk       (ctl_clk),
      .rst       (rst_ctl),
      .bus_valid (slave_valid[index]),
      .bus_ready (slave_ready[index]),
      .bus_error (slave_error[index]),
      .bus_rdata (slave_rdata[index])
    );
  end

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

  // master 1: JTAG bridge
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
    .feature_valid   (1'b0),
    .feature_record  ('0)
  );

  assign phy_mdio = phy_mdio_enable ? phy_mdio_out : 1'bz;

  // bulk reads of the histograms, the snapshot and the traces end in one error beat
  for (genvar channel = 0; channel < 3; channel++) begin : g_bulk
    bulk_refuse refuse (
      .clk             (ctl_clk),
      .rst             (rst_ctl),
      .bulk_req_valid  (bulk_req_valid[channel]),
      .bulk_req_ready  (bulk_req_ready[channel]),
      .bulk_data_valid (bulk_data_valid[channel]),
      .bulk_data       (bulk_data[channel]),
      .bulk_data_last  (bulk_data_last[channel]),
      .bulk_data_error (bulk_data_error[channel]),
      .bulk_data_ready (bulk_data_ready[channel])
    );
  end

  // Configuration flash, slave 3
  logic flash_clock_out;
  logic flash_reconfigure_n;

  flash_controller #(
    .IMAGE_ID (RECOVERY_IMAGE_ID)
  ) flash (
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

  // Pins of the absent units
  // The ADC stays in reset with its SPI idle, the link sends no frame and no clock, and the SDRAM
  // sees a stopped clock with CKE low and chip select high, so it ignores every other pin.
  assign adc_resetn   = 1'b0;
  assign adc_spi_sclk = 1'b0;
  assign adc_spi_csn  = 1'b1;
  assign adc_spi_mosi = 1'b0;

  assign link_clk  = 1'b0;
  assign link_data = '0;

  assign sdram_clk  = 1'b0;
  assign sdram_cke  = 1'b0;
  assign sdram_csn  = 1'b1;
  assign sdram_rasn = 1'b1;
  assign sdram_casn = 1'b1;
  assign sdram_wen  = 1'b1;
  assign sdram_ba   = '0;
  assign sdram_addr = '0;
  assign sdram_dqm  = '1;
  assign sdram_dq   = 'z;

  // Status LEDs: PLL lock and the heartbeat as in qrd_top, the two ADC lamps dark
  logic [24:0] heartbeat;

  always_ff @(posedge ctl_clk or posedge rst_ctl)
    if (rst_ctl) heartbeat <= '0;
    else         heartbeat <= heartbeat + 25'd1;

  assign led = {heartbeat[24], 2'b00, pll_locked};

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{bulk_req_addr, adc_fco, adc_data, adc_trigger, adc_spi_miso, seq_trigger, sdram_dq, adc_eclk,
                           dsp_clk, dsp_toggle, sdram_core_clk, sdram_read_clk, sys_phase_trained, rst_dsp,
                           rst_sys, rst_sdram, rst_monitor, dsp_in_reset, sys_in_reset, sdram_in_reset,
                           rx_in_reset, tx_in_reset};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
