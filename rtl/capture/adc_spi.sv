// ADC SPI master on ctl_clk: writes the test pattern register for the capture's four-phase requests.
module adc_spi #(
  parameter logic [14:0] PATTERN_ADDRESS = 15'h000D,
  parameter logic [7:0]  PATTERN_ON      = 8'h0A,
  parameter logic [7:0]  PATTERN_OFF     = 8'h00
) (
  input  logic ctl_clk,
  input  logic rst_ctl,

  // four-phase request from the capture (dsp_clk)
  input  logic pattern_request,
  input  logic pattern_select,
  output logic pattern_ack,

  output logic spi_sclk,
  output logic spi_csn,
  output logic spi_mosi
);

  // Request synchronizer
  // pattern_select is held stable by the capture while the request is high, so it is taken as bundled data.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] request_sync = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ctl_clk)
    request_sync <= {request_sync[0], pattern_request};

  // Frame shifter
  // Each bit takes four ctl_clk cycles: two with sclk low, two with sclk high (mode 0, ctl_clk/4).
  typedef enum logic [1:0] {IDLE, SHIFT, FINISH, HANDSHAKE} state_t;

  state_t      state;
  logic [22:0] shift;
  logic [4:0]  bit_count;
  logic [1:0]  phase;

  always_ff @(posedge ctl_clk or posedge rst_ctl) begin
    if (rst_ctl) begin
      state       <= IDLE;
      shift       <= '0;
      bit_count   <= '0;
      phase       <= '0;
      pattern_ack <= 1'b0;
      spi_sclk    <= 1'b0;
      spi_csn     <= 1'b1;
      spi_mosi    <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (request_sync[1] && !pattern_ack) begin
            // the first bit is the write flag
            spi_mosi  <= 1'b0;
            shift     <= {PATTERN_ADDRESS, pattern_select ? PATTERN_ON : PATTERN_OFF};
            bit_count <= '0;
            phase     <= '0;
            spi_csn   <= 1'b0;
            state     <= SHIFT;
          end else if (!request_sync[1]) begin
            pattern_ack <= 1'b0;
          end
        SHIFT: begin
          phase <= phase + 2'd1;
          if (phase == 2'd1) spi_sclk <= 1'b1;
          if (phase == 2'd3) begin
            spi_sclk  <= 1'b0;
            spi_mosi  <= shift[22];
            shift     <= {shift[21:0], 1'b0};
            bit_count <= bit_count + 5'd1;
            if (bit_count == 5'd23) state <= FINISH;
          end
        end
        FINISH: begin
          phase <= phase + 2'd1;
          if (phase == 2'd1) begin
            spi_csn  <= 1'b1;
            spi_mosi <= 1'b0;
            state    <= HANDSHAKE;
          end
        end
        HANDSHAKE: begin
          pattern_ack <= 1'b1;
          state       <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
