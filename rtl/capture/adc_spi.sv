// ADC SPI master on ctl_clk. After each reset of the ADC it loads the ADC's user pattern words of
// both channels, then writes the test mode register for the capture's four-phase requests. A
// request that comes during the loading waits for it. The loading counts only finished frames and
// is not reset by rst_ctl, so a frame cut by a ctl reset is sent again in full.
module adc_spi
  import capture_pkg::*;
#(
  parameter logic [14:0] INDEX_ADDRESS   = 15'h0005,
  parameter logic [14:0] USER_ADDRESS    = 15'h0019,
  parameter logic [14:0] PATTERN_ADDRESS = 15'h000D,
  parameter logic [7:0]  PATTERN_ON      = 8'h08,
  parameter logic [7:0]  PATTERN_OFF     = 8'h00
) (
  input  logic ctl_clk,
  input  logic rst_ctl,
  input  logic rst_adc,

  // four-phase request from the capture (dsp_clk)
  input  logic pattern_request,
  input  logic pattern_select,
  output logic pattern_ack,

  output logic spi_sclk,
  output logic spi_csn,
  output logic spi_mosi
);

  localparam int SETUP_FRAMES = 19;

  // Set-up frames: channel I selected, its eight user pattern registers, the same for Q, both
  // channels selected again
  function automatic logic [22:0] setup_frame(input logic [4:0] index);
    int          channel;
    int          register;
    logic [11:0] word;
    if (index == 5'd0 || index == 5'd9 || index == 5'd18)
      return {INDEX_ADDRESS, index == 5'd0 ? 8'h01 : index == 5'd9 ? 8'h02 : 8'h03};
    channel  = index < 5'd9 ? 0 : 1;
    register = int'(index) - (channel == 0 ? 1 : 10);
    word     = user_word(channel, register / 2);
    return {USER_ADDRESS + 15'(register), register % 2 == 0 ? word[7:0] : {4'h0, word[11:8]}};
  endfunction

  // Request synchronizer
  // pattern_select is held stable by the capture while the request is high, so it is taken as bundled
  // data. It is registered here every cycle and read only once request_sync[1] is set: the select has
  // then been steady since before request_sync[0] first caught the request, so the flop has held it
  // for at least one cycle. The capture's select and request flops each drive one flop here, which
  // lets them sit with the capture's logic: in full-size run 18 the select drove the frame choice
  // directly, its flop sat beside the SPI pins 70 rows from the capture, and seed 1 missed dsp_clk.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] request_sync = 2'b00;
  logic       select_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ctl_clk) begin
    request_sync <= {request_sync[0], pattern_request};
    select_q     <= pattern_select;
  end

  // Frame shifter
  // Each bit takes four ctl_clk cycles: two with sclk low, two with sclk high (mode 0, ctl_clk/4).
  typedef enum logic [1:0] {IDLE, SHIFT, FINISH, HANDSHAKE} state_t;

  state_t      state;
  logic [22:0] shift;
  logic [4:0]  bit_count;
  logic [1:0]  phase;
  logic [4:0]  setup_count;
  logic        setup_done;
  logic        answer;

  assign setup_done = setup_count == 5'(SETUP_FRAMES);

  always_ff @(posedge ctl_clk or posedge rst_adc)
    if (rst_adc)
      setup_count <= '0;
    else if (state == HANDSHAKE && !answer)
      setup_count <= setup_count + 5'd1;

  // state gets no initial value, since Yosys would then leave it out of FSM recoding
  initial begin
    shift       = '0;
    bit_count   = '0;
    phase       = '0;
    answer      = 1'b0;
    pattern_ack = 1'b0;
    spi_sclk    = 1'b0;
    spi_csn     = 1'b1;
    spi_mosi    = 1'b0;
  end

  always_ff @(posedge ctl_clk or posedge rst_ctl) begin
    if (rst_ctl) begin
      state       <= IDLE;
      shift       <= '0;
      bit_count   <= '0;
      phase       <= '0;
      answer      <= 1'b0;
      pattern_ack <= 1'b0;
      spi_sclk    <= 1'b0;
      spi_csn     <= 1'b1;
      spi_mosi    <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (!setup_done || (request_sync[1] && !pattern_ack)) begin
            // the first bit is the write flag
            spi_mosi  <= 1'b0;
            shift     <= !setup_done ? setup_frame(setup_count)
                                     : {PATTERN_ADDRESS, select_q ? PATTERN_ON : PATTERN_OFF};
            answer    <= setup_done;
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
          if (answer) pattern_ack <= 1'b1;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
