// RGMII transmit MAC on sys_clk. After each frame and its 12-byte gap it takes a closed feature
// packet if there is one, else a response frame from the transmit FIFO. A source shows its next
// word from a register while the MAC sends the current one, and frames start at byte 2 of their
// first word. The sequencer makes the preamble, the data and the padding, and a second stage
// adds the FCS and hands one byte per cycle to the pin registers.
module mac_tx
  import host_pkg::*;
#(
  parameter int ADDR_W = 9
) (
  input  logic              sys_clk,
  input  logic              rst_tx,

  // feature packets
  input  logic              feature_ready,
  input  logic [10:0]       feature_bytes,
  input  logic [31:0]       feature_word,
  output logic              feature_next,
  output logic              feature_done,

  // transmit FIFO read side
  output logic              fifo_read_enable,
  input  logic [31:0]       fifo_read_data,
  input  logic [ADDR_W:0]   fifo_available,

  output logic [7:0]        tx_byte,
  output logic              tx_enable,

  output logic              frame_sent,
  output logic              packet_sent
);

  // Response frames from the FIFO: length word, then data words with one read ahead. The RAM
  // output is copied into fifo_word before any logic uses it.
  typedef enum logic [2:0] {R_EMPTY, R_LENGTH, R_FIRST, R_READY, R_DRAIN} response_state_t;

  response_state_t response_state;
  logic [31:0]     fifo_word;
  logic            fifo_waiting;
  logic [15:0]     response_words_left;
  logic            response_words_remain;
  logic [10:0]     response_bytes;
  logic            response_next;
  logic            response_done;
  logic            response_ready;

  assign response_ready = response_state == R_READY;

  always_ff @(posedge sys_clk)
    fifo_word <= fifo_read_data;

  initial begin
    response_state      = R_EMPTY;
    fifo_waiting        = 1'b0;
    response_words_left   = '0;
    response_words_remain = 1'b0;
    response_bytes        = '0;
  end

  always_ff @(posedge sys_clk or posedge rst_tx) begin
    if (rst_tx) begin
      response_state      <= R_EMPTY;
      fifo_waiting        <= 1'b0;
      response_words_left   <= '0;
      response_words_remain <= 1'b0;
      response_bytes        <= '0;
    end else begin
      fifo_waiting <= fifo_available != '0;
      case (response_state)
        R_EMPTY:
          if (fifo_waiting)
            response_state <= R_LENGTH;
        // length word on the RAM output, first data word read
        R_LENGTH:
          response_state <= R_FIRST;
        R_FIRST: begin
          response_bytes        <= fifo_word[10:0];
          response_words_left   <= fifo_word[31:16] - 16'd2;
          response_words_remain <= fifo_word[31:16] != 16'd2;
          response_state        <= R_READY;
        end
        R_READY: begin
          if (response_next && response_words_remain) begin
            response_words_left   <= response_words_left - 16'd1;
            response_words_remain <= response_words_left != 16'd1;
          end
          if (response_done)
            response_state <= R_DRAIN;
        end
        R_DRAIN:
          if (!response_words_remain)
            response_state <= R_EMPTY;
          else begin
            response_words_left   <= response_words_left - 16'd1;
            response_words_remain <= response_words_left != 16'd1;
          end
        default: response_state <= R_EMPTY;
      endcase
    end
  end

  // fifo_waiting lags the FIFO by a cycle, which is harmless because a frame always ends with a
  // cycle in R_DRAIN that reads nothing
  always_comb begin
    fifo_read_enable = 1'b0;
    case (response_state)
      R_EMPTY:  fifo_read_enable = fifo_waiting;
      R_LENGTH: fifo_read_enable = 1'b1;
      R_READY:  fifo_read_enable = response_next && response_words_remain;
      R_DRAIN:  fifo_read_enable = response_words_remain;
      default:  fifo_read_enable = 1'b0;
    endcase
    if (rst_tx)
      fifo_read_enable = 1'b0;
  end

  // Frame sequencer
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FCS, GAP} state_t;

  state_t      state;
  logic        from_feature;
  logic [10:0] frame_bytes;
  logic [10:0] data_left;
  logic [10:0] bytes_left;
  logic [31:0] word;
  logic [3:0]  step;
  logic [1:0]  lane;
  logic [7:0]  data_byte;
  logic        last_data;
  logic        need_word;

  // bytes for the output stage
  logic        line_enable;
  logic [7:0]  line_byte;
  logic        line_start;
  logic        line_data;
  logic        line_fcs;
  logic [1:0]  line_fcs_byte;

  // down-counters of the frame's bytes and of the bytes with padding, so each test is a short one
  assign data_byte = data_left != '0 ? word[8 * (3 - int'(lane)) +: 8] : 8'd0;
  assign last_data = bytes_left == 11'd1;
  assign need_word = lane == 2'd3 && data_left[10:1] != '0;

  // state gets no initial value, since Yosys would then leave it out of FSM recoding
  initial begin
    from_feature  = 1'b0;
    frame_bytes   = '0;
    data_left     = '0;
    bytes_left    = '0;
    lane          = '0;
    word          = '0;
    step          = '0;
    feature_next  = 1'b0;
    response_next = 1'b0;
    line_enable   = 1'b0;
    line_byte     = '0;
    line_start    = 1'b0;
    line_data     = 1'b0;
    line_fcs      = 1'b0;
    line_fcs_byte = '0;
    feature_done  = 1'b0;
    response_done = 1'b0;
    frame_sent    = 1'b0;
    packet_sent   = 1'b0;
  end

  // A source moves on in the cycle after the MAC took its word, and it has three cycles to show
  // the next one.
  always_ff @(posedge sys_clk or posedge rst_tx) begin
    if (rst_tx) begin
      state         <= IDLE;
      from_feature  <= 1'b0;
      frame_bytes   <= '0;
      data_left     <= '0;
      bytes_left    <= '0;
      lane          <= '0;
      word          <= '0;
      step          <= '0;
      feature_next  <= 1'b0;
      response_next <= 1'b0;
      line_enable   <= 1'b0;
      line_byte     <= '0;
      line_start    <= 1'b0;
      line_data     <= 1'b0;
      line_fcs      <= 1'b0;
      line_fcs_byte <= '0;
      feature_done  <= 1'b0;
      response_done <= 1'b0;
      frame_sent    <= 1'b0;
      packet_sent   <= 1'b0;
    end else begin
      feature_next  <= 1'b0;
      response_next <= 1'b0;
      line_start    <= 1'b0;
      line_data     <= 1'b0;
      line_fcs      <= 1'b0;
      feature_done  <= 1'b0;
      response_done <= 1'b0;
      frame_sent    <= 1'b0;
      packet_sent   <= 1'b0;

      case (state)
        IDLE: begin
          line_enable <= 1'b0;
          line_byte   <= '0;
          if (feature_ready || response_ready) begin
            from_feature  <= feature_ready;
            frame_bytes   <= feature_ready ? feature_bytes : response_bytes;
            word          <= feature_ready ? feature_word : fifo_word;
            feature_next  <= feature_ready;
            response_next <= !feature_ready;
            step          <= '0;
            state         <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          line_enable <= 1'b1;
          line_byte   <= step == 4'd7 ? 8'hD5 : 8'h55;
          line_start  <= step == 4'd7;
          step        <= step + 4'd1;
          if (step == 4'd7) begin
            data_left  <= frame_bytes;
            bytes_left <= frame_bytes < 11'd60 ? 11'd60 : frame_bytes;
            lane       <= 2'd2;
            state      <= DATA;
          end
        end

        DATA: begin
          line_byte  <= data_byte;
          line_data  <= 1'b1;
          lane       <= lane + 2'd1;
          bytes_left <= bytes_left - 11'd1;
          if (data_left != '0)
            data_left <= data_left - 11'd1;
          if (need_word) begin
            word          <= from_feature ? feature_word : fifo_word;
            feature_next  <= from_feature;
            response_next <= !from_feature;
          end
          if (last_data) begin
            step  <= '0;
            state <= FCS;
          end
        end

        FCS: begin
          line_fcs      <= 1'b1;
          line_fcs_byte <= step[1:0];
          step          <= step + 4'd1;
          if (step == 4'd3) begin
            step          <= '0;
            state         <= GAP;
            feature_done  <= from_feature;
            response_done <= !from_feature;
            frame_sent    <= 1'b1;
            packet_sent   <= from_feature;
          end
        end

        GAP: begin
          line_enable <= 1'b0;
          line_byte   <= '0;
          step        <= step + 4'd1;
          if (step == 4'd11)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Output stage: the CRC of the data bytes, and its complement in place of the FCS bytes
  logic [31:0] crc;

  initial begin
    crc       = '1;
    tx_byte   = '0;
    tx_enable = 1'b0;
  end

  always_ff @(posedge sys_clk or posedge rst_tx) begin
    if (rst_tx) begin
      crc       <= '1;
      tx_byte   <= '0;
      tx_enable <= 1'b0;
    end else begin
      tx_enable <= line_enable;
      tx_byte   <= line_fcs ? ~crc[8 * int'(line_fcs_byte) +: 8] : line_byte;
      if (line_start)
        crc <= '1;
      else if (line_data)
        crc <= crc32_byte(crc, line_byte);
    end
  end

endmodule
