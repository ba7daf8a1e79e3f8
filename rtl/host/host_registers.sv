// Host front end registers on ctl_clk: STREAM_CONTROL, the board addresses, the stream
// destination, PHY_CONTROL with the PHY reset and the clause 22 MDIO master, and the Ethernet
// counters. The address and stream registers have no reset, so only configuration sets them.
module host_registers
  import host_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 500000
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_power,

  input  logic             bus_valid,
  input  logic             bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]      bus_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      bus_wdata,
  input  request_source_t  bus_source,
  output logic             bus_ready,
  output logic             bus_error,
  output logic [31:0]      bus_rdata,

  output logic [47:0]      own_mac,
  output logic [31:0]      own_ip,
  output logic [15:0]      own_port,
  output stream_settings_t stream_settings,

  // counters, Gray coded in their own domains, and the ctl one as an event
  input  logic [4:0][31:0] rx_counter_gray,
  input  logic [2:0][31:0] tx_counter_gray,
  input  logic             ip_checksum_error,
  input  logic             rx_in_reset,
  input  logic             tx_in_reset,

  output logic             phy_resetn,
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_enable,
  input  logic             mdio_in,
  input  logic             phy_intn
);

  // Address and stream registers, no reset
  logic        stream_enable;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;

  initial begin
    own_mac          = DEFAULT_MAC;
    own_ip           = DEFAULT_IP;
    own_port         = DEFAULT_PORT;
    stream_enable    = 1'b0;
    destination_mac  = '0;
    destination_ip   = '0;
    destination_port = '0;
  end

  assign stream_settings.enable           = stream_enable;
  assign stream_settings.own_mac          = own_mac;
  assign stream_settings.own_ip           = own_ip;
  assign stream_settings.destination_mac  = destination_mac;
  assign stream_settings.destination_ip   = destination_ip;
  assign stream_settings.destination_port = destination_port;

  // Crossings in
  logic [4:0][31:0] rx_counter_sync;
  logic [2:0][31:0] tx_counter_sync;
  logic             rx_reset_sync, tx_reset_sync;
  logic             mdio_sync, intn_sync;

  cdc_sync #(.WIDTH(5 * 32)) rx_counter_stage (.clk(clk), .data_in(rx_counter_gray), .data_out(rx_counter_sync));
  cdc_sync #(.WIDTH(3 * 32)) tx_counter_stage (.clk(clk), .data_in(tx_counter_gray), .data_out(tx_counter_sync));
  cdc_sync #(.WIDTH(2), .INIT(1'b1)) reset_stage (.clk(clk), .data_in({rx_in_reset, tx_in_reset}),
                                                  .data_out({rx_reset_sync, tx_reset_sync}));
  cdc_sync #(.WIDTH(2), .INIT(1'b1)) pin_stage (.clk(clk), .data_in({mdio_in, phy_intn}),
                                                .data_out({mdio_sync, intn_sync}));

  // IP checksum errors, counted here
  logic [31:0] ip_errors;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ip_errors <= '0;
    else if (ip_checksum_error && ip_errors != '1)
      ip_errors <= ip_errors + 32'd1;

  // PHY reset, timed from the PLL lock and never from rst_ctl
  logic [19:0] phy_reset_count;
  logic        phy_reset_pulse;

  always_ff @(posedge clk or posedge rst_power)
    if (rst_power)
      phy_reset_count <= 20'(PHY_RESET_CYCLES);
    else if (phy_reset_pulse)
      phy_reset_count <= 20'(PHY_RESET_CYCLES);
    else if (phy_reset_count != '0)
      phy_reset_count <= phy_reset_count - 20'd1;

  always_ff @(posedge clk or posedge rst_power)
    if (rst_power) phy_resetn <= 1'b0;
    else           phy_resetn <= phy_reset_count == '0;

  // MDIO master: 64 bits of 20 ctl cycles, MDC low for the first 10, data set as MDC falls
  logic        mdio_busy;
  logic        mdio_start;
  logic [26:16] mdio_command;
  logic [15:0] mdio_data;
  logic [63:0] mdio_frame;
  logic [5:0]  mdio_bit;
  logic [4:0]  mdio_phase;
  logic        mdio_read;

  initial begin
    mdio_busy    = 1'b0;
    mdio_command = '0;
    mdio_data    = '0;
    mdio_frame   = '0;
    mdio_bit     = '0;
    mdio_phase   = '0;
    mdio_read    = 1'b0;
    mdc          = 1'b0;
    mdio_out     = 1'b1;
    mdio_enable  = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mdio_busy    <= 1'b0;
      mdio_command <= '0;
      mdio_data    <= '0;
      mdio_frame   <= '0;
      mdio_bit     <= '0;
      mdio_phase   <= '0;
      mdio_read    <= 1'b0;
      mdc          <= 1'b0;
      mdio_out     <= 1'b1;
      mdio_enable  <= 1'b0;
    end else if (mdio_start) begin
      mdio_busy    <= 1'b1;
      mdio_command <= bus_wdata[26:16];
      mdio_data    <= bus_wdata[15:0];
      mdio_read    <= bus_wdata[26];
      mdio_frame   <= {32'hFFFF_FFFF, 2'b01, bus_wdata[26] ? 2'b10 : 2'b01, bus_wdata[25:16],
                       2'b10, bus_wdata[15:0]};
      mdio_bit     <= 6'd63;
      mdio_phase   <= '0;
    end else if (mdio_busy) begin
      mdio_phase <= mdio_phase == 5'd19 ? 5'd0 : mdio_phase + 5'd1;
      if (mdio_phase == 5'd0) begin
        mdc         <= 1'b0;
        mdio_out    <= mdio_frame[mdio_bit];
        // a read releases the line from the turnaround on
        mdio_enable <= !(mdio_read && mdio_bit <= 6'd17);
      end
      if (mdio_phase == 5'd10)
        mdc <= 1'b1;
      // the synchronizer shows the line as it was at the rising edge
      if (mdio_phase == 5'd12 && mdio_read && mdio_bit <= 6'd15)
        mdio_data <= {mdio_data[14:0], mdio_sync};
      if (mdio_phase == 5'd19) begin
        if (mdio_bit == '0) begin
          mdio_busy   <= 1'b0;
          mdc         <= 1'b0;
          mdio_enable <= 1'b0;
        end else
          mdio_bit <= mdio_bit - 6'd1;
      end
    end
  end

  // Bus access: the request is decided in the cycle it is seen and answered in the next, and a
  // counter is selected in Gray code first so that one converter serves all of them.
  logic [7:0]  index;
  logic        counter_read;
  logic [3:0]  counter_index;
  logic        counter_in_reset;
  logic [31:0] counter_gray;
  logic        counter_is_gray;
  logic        decide_error;
  logic [31:0] read_value;
  logic        seen;
  logic        answer_gray;

  assign index         = bus_addr[7:0];
  assign counter_read  = index >= 8'h47 && index <= 8'h4F;
  assign counter_index = 4'(index - 8'h47);

  always_comb begin
    counter_in_reset = 1'b0;
    counter_is_gray  = 1'b1;
    case (counter_index)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4: begin
        counter_gray     = rx_counter_sync[counter_index[2:0]];
        counter_in_reset = rx_reset_sync;
      end
      4'd5: begin
        counter_gray    = ip_errors;
        counter_is_gray = 1'b0;
      end
      default: begin
        counter_gray     = tx_counter_sync[2'(counter_index - 4'd6)];
        counter_in_reset = tx_reset_sync;
      end
    endcase
  end

  always_comb begin
    decide_error = 1'b0;
    read_value   = '0;
    mdio_start   = 1'b0;
    case (index)
      8'h20: read_value = {31'd0, stream_enable};
      8'h40: read_value = {own_port, own_mac[47:32]};
      8'h41: read_value = own_mac[31:0];
      8'h42: read_value = own_ip;
      8'h43: begin
        read_value = {phy_reset_count != '0, mdio_busy, !intn_sync, 2'd0, mdio_command[26:16], mdio_data};
        if (bus_write && bus_wdata[30]) begin
          decide_error = mdio_busy;
          mdio_start   = !mdio_busy && bus_valid && !seen && !bus_ready;
        end
      end
      8'h44: begin read_value = {destination_port, destination_mac[47:32]}; decide_error = bus_write; end
      8'h45: begin read_value = destination_mac[31:0];                      decide_error = bus_write; end
      8'h46: begin read_value = destination_ip;                             decide_error = bus_write; end
      default:
        if (counter_read) begin
          read_value   = counter_gray;
          decide_error = bus_write || counter_in_reset;
        end else
          decide_error = 1'b1;
    endcase
  end

  // a write refused for a running transaction must not pulse the reset either
  assign phy_reset_pulse = bus_valid && !seen && !bus_ready && bus_write && index == 8'h43 && bus_wdata[31]
                           && !decide_error;

  logic        error_q;
  logic [31:0] value_q;

  initial begin
    seen        = 1'b0;
    answer_gray = 1'b0;
    error_q     = 1'b0;
    value_q     = '0;
    bus_ready   = 1'b0;
    bus_error   = 1'b0;
    bus_rdata   = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seen        <= 1'b0;
      answer_gray <= 1'b0;
      error_q     <= 1'b0;
      value_q     <= '0;
      bus_ready   <= 1'b0;
      bus_error   <= 1'b0;
      bus_rdata   <= '0;
    end else begin
      bus_ready <= 1'b0;
      if (bus_valid && !seen && !bus_ready) begin
        seen        <= 1'b1;
        answer_gray <= counter_read && counter_is_gray;
        error_q     <= decide_error;
        value_q     <= bus_write || decide_error ? '0 : read_value;
      end else if (seen) begin
        seen      <= 1'b0;
        bus_ready <= 1'b1;
        bus_error <= error_q;
        bus_rdata <= answer_gray && !error_q ? qrd_pkg::gray_to_binary(value_q) : value_q;
      end
    end
  end

  always_ff @(posedge clk)
    if (bus_valid && !seen && !bus_ready && bus_write && !rst)
      case (index)
        8'h20: begin
          stream_enable <= bus_wdata[0];
          if (bus_wdata[0] && bus_source.ethernet) begin
            destination_mac  <= bus_source.mac;
            destination_ip   <= bus_source.ip;
            destination_port <= bus_source.port;
          end
        end
        8'h40: {own_port, own_mac[47:32]} <= bus_wdata;
        8'h41: own_mac[31:0]              <= bus_wdata;
        8'h42: own_ip                     <= bus_wdata;
        default: ;
      endcase

endmodule
