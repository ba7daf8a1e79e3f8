// RGMII receive MAC on rx_clk. The pin registers give a rising and a falling sample of each pin per
// cycle, so a byte arrives every cycle. After the start delimiter the frame is written into the
// receive FIFO from byte offset 2, one word per four bytes, and the length word goes to offset 0 at
// the end. A frame is committed only if it is 64 to 1,518 bytes long, has a good FCS, no receive
// error and fitted into the free space; otherwise it is dropped and counted.
module rgmii_rx
  import host_pkg::*;
#(
  parameter int ADDR_W = 10
) (
  input  logic              rx_clk,
  input  logic              rst_rx,
  input  logic              rx_ctl_rise,
  input  logic              rx_ctl_fall,
  input  logic [3:0]        rxd_rise,
  input  logic [3:0]        rxd_fall,

  // receive FIFO write side
  output logic              write_enable,
  output logic [ADDR_W-1:0] write_offset,
  output logic [31:0]       write_data,
  output logic              commit,
  output logic [ADDR_W:0]   commit_words,
  input  logic [ADDR_W:0]   free_words,

  // counters in Gray code
  output logic [31:0]       good_gray,
  output logic [31:0]       fcs_error_gray,
  output logic [31:0]       runt_gray,
  output logic [31:0]       oversize_gray,
  output logic [31:0]       overflow_gray
);

  localparam int MAX_BYTES = 1518;

  // Byte from the two samples of each pin
  logic       valid_q, error_q;
  logic [7:0] byte_q;

  always_ff @(posedge rx_clk) begin
    valid_q <= rx_ctl_rise;
    error_q <= rx_ctl_rise ^ rx_ctl_fall;
    byte_q  <= {rxd_fall, rxd_rise};
  end

  // Frame state
  typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, TAIL, LENGTH, DISCARD} state_t;

  state_t          state;
  logic [31:0]     crc;
  logic [10:0]     count;
  logic [23:0]     shift;
  logic            had_error;
  logic            too_long;
  logic            at_limit;
  logic            no_room;
  logic [ADDR_W:0] room_left;
  logic [ADDR_W:0] word_offset;
  logic [ADDR_W:0] frame_words;
  logic [1:0]      lane;
  logic            runt;
  logic            crc_good;

  // events for the counters
  logic good_event, fcs_event, runt_event, oversize_event, overflow_event;

  // lane of the next byte in its word, counting from byte offset 2
  assign lane = 2'(count + 11'd2);

  // state gets no initial value, since Yosys would then leave it out of FSM recoding
  initial begin
    crc            = '1;
    count          = '0;
    shift          = '0;
    had_error      = 1'b0;
    too_long       = 1'b0;
    at_limit       = 1'b0;
    no_room        = 1'b0;
    room_left      = '0;
    word_offset    = '0;
    frame_words    = '0;
    runt           = 1'b0;
    crc_good       = 1'b0;
    write_enable   = 1'b0;
    write_offset   = '0;
    write_data     = '0;
    commit         = 1'b0;
    commit_words   = '0;
    good_event     = 1'b0;
    fcs_event      = 1'b0;
    runt_event     = 1'b0;
    oversize_event = 1'b0;
    overflow_event = 1'b0;
  end

  always_ff @(posedge rx_clk or posedge rst_rx) begin
    if (rst_rx) begin
      state          <= IDLE;
      crc            <= '1;
      count          <= '0;
      shift          <= '0;
      had_error      <= 1'b0;
      too_long       <= 1'b0;
      at_limit       <= 1'b0;
      no_room        <= 1'b0;
      room_left      <= '0;
      word_offset    <= '0;
      frame_words    <= '0;
      runt           <= 1'b0;
      crc_good       <= 1'b0;
      write_enable   <= 1'b0;
      write_offset   <= '0;
      write_data     <= '0;
      commit         <= 1'b0;
      commit_words   <= '0;
      good_event     <= 1'b0;
      fcs_event      <= 1'b0;
      runt_event     <= 1'b0;
      oversize_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      write_enable   <= 1'b0;
      commit         <= 1'b0;
      good_event     <= 1'b0;
      fcs_event      <= 1'b0;
      runt_event     <= 1'b0;
      oversize_event <= 1'b0;
      overflow_event <= 1'b0;

      // Receive errors since RX_DV rose, kept to the frame's tail. RX_ER without RX_DV (false
      // carrier, carrier extension) belongs to no frame.
      if (valid_q)
        had_error <= (had_error && state != TAIL) || error_q;
      else if (state != FRAME)
        had_error <= 1'b0;

      // A preamble byte with RX_ER is taken whatever its value, so the frame runs on and is counted.
      // A burst that ends without a start delimiter counts only if it had an error.
      case (state)
        IDLE:
          if (valid_q)
            state <= state_t'(byte_q == 8'h55 || error_q ? PREAMBLE : DISCARD);

        // word 0 is kept for the length, so the data may take the rest of the free space
        PREAMBLE:
          if (!valid_q) begin
            state     <= IDLE;
            fcs_event <= had_error;
          end else if (byte_q == 8'hD5) begin
            state       <= FRAME;
            crc         <= '1;
            count       <= '0;
            shift       <= '0;
            too_long    <= 1'b0;
            at_limit    <= 1'b0;
            no_room     <= free_words == '0;
            room_left   <= free_words - 1'b1;
            word_offset <= (ADDR_W + 1)'(1);
          end else if (byte_q != 8'h55 && !error_q)
            state <= DISCARD;

        FRAME:
          if (valid_q) begin
            crc       <= crc32_byte(crc, byte_q);
            shift     <= {shift[15:0], byte_q};
            // at_limit marks a count of MAX_BYTES, so the word write needs no compare
            if (at_limit)
              too_long <= 1'b1;
            else begin
              count    <= count + 11'd1;
              at_limit <= count == 11'(MAX_BYTES - 1);
            end
            if (lane == 2'd3 && !at_limit) begin
              word_offset <= word_offset + 1'b1;
              if (room_left == '0 || no_room)
                no_room <= 1'b1;
              else begin
                room_left    <= room_left - 1'b1;
                write_enable <= 1'b1;
                write_offset <= word_offset[ADDR_W-1:0];
                write_data   <= {shift, byte_q};
              end
            end
          end else
            state <= TAIL;

        // last partial word, shifted to the top lanes
        TAIL: begin
          runt     <= count < 11'd64;
          crc_good <= crc == CRC_RESIDUE && !had_error;
          frame_words <= lane != 2'd0 ? word_offset + 1'b1 : word_offset;
          if (lane != 2'd0 && !too_long) begin
            if (room_left == '0 || no_room)
              no_room <= 1'b1;
            else begin
              write_enable <= 1'b1;
              write_offset <= word_offset[ADDR_W-1:0];
              case (lane)
                2'd1:    write_data <= {shift[7:0], 24'd0};
                2'd2:    write_data <= {shift[15:0], 16'd0};
                default: write_data <= {shift[23:0], 8'd0};
              endcase
            end
          end
          state <= LENGTH;
        end

        LENGTH: begin
          state <= IDLE;
          if (runt)
            runt_event <= 1'b1;
          else if (too_long)
            oversize_event <= 1'b1;
          else if (!crc_good)
            fcs_event <= 1'b1;
          else if (no_room)
            overflow_event <= 1'b1;
          else begin
            good_event   <= 1'b1;
            write_enable <= 1'b1;
            write_offset <= '0;
            write_data   <= {16'(frame_words), 16'(count - 11'd4)};
            commit       <= 1'b1;
            commit_words <= frame_words;
          end
        end

        DISCARD:
          if (!valid_q) begin
            state     <= IDLE;
            fcs_event <= had_error;
          end

        default: state <= IDLE;
      endcase
    end
  end

  // Counters
  cdc_gray_counter good_counter     (.clk(rx_clk), .rst(rst_rx), .events(good_event),     .count_gray(good_gray));
  cdc_gray_counter fcs_counter      (.clk(rx_clk), .rst(rst_rx), .events(fcs_event),      .count_gray(fcs_error_gray));
  cdc_gray_counter runt_counter     (.clk(rx_clk), .rst(rst_rx), .events(runt_event),     .count_gray(runt_gray));
  cdc_gray_counter oversize_counter (.clk(rx_clk), .rst(rst_rx), .events(oversize_event), .count_gray(oversize_gray));
  cdc_gray_counter overflow_counter (.clk(rx_clk), .rst(rst_rx), .events(overflow_event), .count_gray(overflow_gray));

endmodule
