// Board ports of qrd_top and qrd_recovery, which share one pin file
  input  logic        clk_50m,

  // ADC, bank 6 and 7
  input  logic        adc_dco,
  input  logic        adc_fco,
  input  logic [11:0] adc_data,
  input  logic        adc_trigger,
  output logic        adc_spi_sclk,
  output logic        adc_spi_csn,
  output logic        adc_spi_mosi,
  input  logic        adc_spi_miso,
  output logic        adc_resetn,

  // sequencer, bank 3
  input  logic        seq_trigger,
  output logic        link_clk,
  output logic [4:0]  link_data,

  output logic [3:0]  led,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_csn,
  output logic        sdram_rasn,
  output logic        sdram_casn,
  output logic        sdram_wen,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // Ethernet PHY
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  output logic        phy_resetn,
  inout  wire         phy_mdio,
  input  logic        phy_intn,

  // configuration flash
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // wired to the device's PROGRAMN, pulled low only
  output wire         config_programn

`ifdef QRD_HOST_BUS_PORT
  ,
  input  logic        host_bus_valid,
  input  logic        host_bus_write,
  input  logic [23:0] host_bus_addr,
  input  logic [31:0] host_bus_wdata,
  output logic        host_bus_ready,
  output logic        host_bus_error,
  output logic [31:0] host_bus_rdata
`endif
