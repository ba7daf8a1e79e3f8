// Configuration flash controller, a register slave on ctl_clk with a 256-byte page buffer.
// A command written by the host runs as a series of SPI mode 0 frames at ctl_clk / 4: a busy poll,
// Write Enable for erases and programs, the command itself and, after an erase or program, a second
// busy poll, so the busy bit stays set until the flash has finished. Erases and programs at or above
// GOLDEN_OFFSET (golden image, jump sector) are refused before anything reaches the flash. A keyed
// register write pulls the board's PROGRAMN line low a while later, so the device reconfigures.
module flash_controller #(
  parameter logic [31:0] IMAGE_ID          = 32'h51524401,
  parameter logic [23:0] GOLDEN_OFFSET     = 24'h400000,
  parameter int          POLL_LIMIT        = 1 << 23,
  parameter int          RECONFIGURE_DELAY = 1 << 16
) (
  input  logic        clk,
  input  logic        rst,

  // register bus
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [23:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic        bus_error,
  output logic [31:0] bus_rdata,

  // flash pins, the clock through USRMCLK
  output logic        spi_clk,
  output logic        spi_csn,
  output logic        spi_mosi,
  input  logic        spi_miso,

  // low asks the device to reconfigure, an open-drain pull on PROGRAMN
  output logic        reconfigure_n
);

  localparam logic [31:0] RECONFIGURE_KEY = 32'h50524F47;

  // Instruction codes from "W25Q128JV 3V 128M-bit Serial Flash Memory with Dual/Quad SPI",
  // instruction set table
  localparam logic [7:0] OP_READ         = 8'h03;
  localparam logic [7:0] OP_PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] OP_SECTOR_ERASE = 8'h20;
  localparam logic [7:0] OP_BLOCK_ERASE  = 8'hD8;
  localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OP_READ_STATUS  = 8'h05;
  localparam logic [7:0] OP_JEDEC_ID     = 8'h9F;

  localparam logic [3:0] CMD_READ      = 4'd1;
  localparam logic [3:0] CMD_VERIFY    = 4'd2;
  localparam logic [3:0] CMD_ERASE_4K  = 4'd3;
  localparam logic [3:0] CMD_ERASE_64K = 4'd4;
  localparam logic [3:0] CMD_PROGRAM   = 4'd5;
  localparam logic [3:0] CMD_JEDEC_ID  = 4'd6;
  localparam logic [3:0] CMD_WAIT      = 4'd7;

  //--------------------------------------------------------------------------
  // registers

  logic [3:0]  command;
  logic [23:0] address;
  logic [8:0]  count;
  logic [23:0] jedec_id;
  logic        busy;
  logic        error_flag, protected_flag, argument_flag, timeout_flag, mismatch_flag;
  logic [7:0]  flash_status;
  logic [8:0]  mismatches;
  logic        reconfigure_pending;

  logic [31:0] status_value;
  assign status_value = {7'd0, mismatches, flash_status, 2'd0, mismatch_flag, timeout_flag,
                         argument_flag, protected_flag, error_flag, busy};

  //--------------------------------------------------------------------------
  // page buffer, one read and one byte-wide write port shared by the bus and the engine

  logic [31:0] buffer [64];
  logic [5:0]  buffer_read_index, buffer_write_index;
  logic [3:0]  buffer_write_lanes;
  logic [31:0] buffer_write_data;
  logic [31:0] buffer_word;

  always_ff @(posedge clk) begin
    buffer_word <= buffer[buffer_read_index];
    for (int lane = 0; lane < 4; lane++)
      if (buffer_write_lanes[lane])
        buffer[buffer_write_index][lane*8 +: 8] <= buffer_write_data[lane*8 +: 8];
  end

  //--------------------------------------------------------------------------
  // bus side

  logic        request_pending;
  logic        request_write;
  logic [23:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_busy;

  logic        is_register, is_buffer;
  logic [3:0]  register_index;
  assign is_register    = request_addr[23:4] == 20'h00005;
  assign is_buffer      = request_addr[23:6] == 18'd4;
  assign register_index = request_addr[3:0];

  // command checks
  logic [3:0]  new_command;
  logic        command_known, count_bad, page_crossed, touches_golden, command_refused;

  assign new_command       = request_wdata[3:0];
  assign command_known     = new_command >= CMD_READ && new_command <= CMD_WAIT;
  // a FLASH_COUNT write outside 1 to 256 is refused, so every command finds a count in range
  assign count_bad         = request_wdata[8:0] == 9'd0 || request_wdata[8:0] > 9'd256;
  assign page_crossed      = {1'b0, address[7:0]} + count > 9'd256;
  assign touches_golden    = (new_command == CMD_ERASE_4K || new_command == CMD_ERASE_64K
                              || new_command == CMD_PROGRAM) && address >= GOLDEN_OFFSET;
  assign command_refused   = !command_known || (new_command == CMD_PROGRAM && page_crossed) || touches_golden;

  logic access_error;
  logic command_write, command_start;
  logic [31:0] register_value;

  always_comb begin
    access_error   = 1'b0;
    register_value = '0;
    if (is_register) begin
      case (register_index)
        4'h0: begin
          register_value = {28'd0, command};
          access_error   = request_write && (request_busy || command_refused);
        end
        4'h1: begin
          register_value = {8'd0, address};
          access_error   = request_write && request_busy;
        end
        4'h2: begin
          register_value = {23'd0, count};
          access_error   = request_write && (request_busy || count_bad);
        end
        4'h3: begin register_value = status_value;         access_error = request_write; end
        4'h4: begin register_value = {8'd0, jedec_id};     access_error = request_write; end
        4'h5: begin register_value = IMAGE_ID;             access_error = request_write; end
        4'h6: begin register_value = {8'd0, GOLDEN_OFFSET}; access_error = request_write; end
        4'h7: begin
          register_value = {31'd0, reconfigure_pending};
          access_error   = request_write && request_wdata != RECONFIGURE_KEY;
        end
        default: access_error = 1'b1;
      endcase
    end else if (is_buffer) begin
      register_value = buffer_word;
      access_error   = request_busy;
    end else begin
      access_error = 1'b1;
    end
  end

  assign command_write = request_pending && request_write && is_register && register_index == 4'h0
                         && !request_busy;
  assign command_start = command_write && !command_refused;

  //--------------------------------------------------------------------------
  // SPI engine

  typedef enum logic [2:0] {
    IDLE,
    FRAME,      // bytes are shifting
    HOLD,       // one cycle with the clock low before flash_csn rises
    GAP         // flash_csn high between frames
  } engine_state_t;

  typedef enum logic [1:0] {
    STEP_POLL_BEFORE,
    STEP_WRITE_ENABLE,
    STEP_MAIN,
    STEP_POLL_AFTER
  } step_t;

  engine_state_t state;
  step_t         step;
  logic [1:0]    quarter;
  logic [2:0]    bit_index;
  logic [7:0]    shift_out;
  logic [6:0]    shift_in;
  logic [8:0]    byte_number;
  logic [2:0]    gap_count;
  logic [23:0]   poll_count;

  logic        byte_done;
  logic [7:0]  received;
  logic        is_poll, has_address, has_data;
  logic [8:0]  header_bytes, frame_bytes;
  logic [7:0]  data_index, next_data_index;
  logic        last_byte, frame_end, poll_ready, poll_expired;
  logic [7:0]  first_byte, next_byte, buffer_byte, next_buffer_byte;
  logic        erase_or_program;

  assign byte_done = state == FRAME && quarter == 2'd3 && bit_index == 3'd7;
  assign received  = {shift_in[6:0], spi_miso};

  assign erase_or_program = command == CMD_ERASE_4K || command == CMD_ERASE_64K || command == CMD_PROGRAM;
  assign is_poll          = step == STEP_POLL_BEFORE || step == STEP_POLL_AFTER;
  assign has_address      = step == STEP_MAIN && command != CMD_JEDEC_ID;
  assign has_data         = step == STEP_MAIN && (command == CMD_READ || command == CMD_VERIFY
                                                  || command == CMD_PROGRAM || command == CMD_JEDEC_ID);
  assign header_bytes     = has_address ? 9'd4 : 9'd1;
  assign frame_bytes      = header_bytes + (!has_data ? 9'd0 : command == CMD_JEDEC_ID ? 9'd3 : count);
  assign data_index       = 8'(byte_number - header_bytes);
  assign next_data_index  = 8'(byte_number + 9'd1 - header_bytes);

  assign poll_ready   = byte_number != 9'd0 && !received[0];
  assign poll_expired = byte_number != 9'd0 && poll_count == 24'(POLL_LIMIT - 1);
  assign last_byte    = byte_number + 9'd1 == frame_bytes;
  assign frame_end    = is_poll ? (poll_ready || poll_expired) : last_byte;

  always_comb
    case (step)
      STEP_WRITE_ENABLE: first_byte = OP_WRITE_ENABLE;
      STEP_MAIN:
        case (command)
          CMD_ERASE_4K:  first_byte = OP_SECTOR_ERASE;
          CMD_ERASE_64K: first_byte = OP_BLOCK_ERASE;
          CMD_PROGRAM:   first_byte = OP_PAGE_PROGRAM;
          CMD_JEDEC_ID:  first_byte = OP_JEDEC_ID;
          default:       first_byte = OP_READ;
        endcase
      default: first_byte = OP_READ_STATUS;
    endcase

  // byte 4k of the buffer sits in bits [31:24] of word k
  assign buffer_byte      = buffer_word[{~data_index[1:0], 3'b000} +: 8];
  assign next_buffer_byte = buffer_word[{~next_data_index[1:0], 3'b000} +: 8];

  always_comb
    if (has_address && byte_number == 9'd0)      next_byte = address[23:16];
    else if (has_address && byte_number == 9'd1) next_byte = address[15:8];
    else if (has_address && byte_number == 9'd2) next_byte = address[7:0];
    else if (step == STEP_MAIN && command == CMD_PROGRAM) next_byte = next_buffer_byte;
    else                                          next_byte = 8'h00;

  // The program path reads the word of the byte it sends next, the verify path the word of the
  // byte it is receiving. Either address is steady for the whole byte, so the buffer's one-cycle
  // read is ready when the byte ends.
  logic [5:0] engine_read_index;
  assign engine_read_index = command == CMD_PROGRAM ? next_data_index[7:2] : data_index[7:2];
  assign buffer_read_index = busy ? engine_read_index : bus_addr[5:0];

  logic engine_write;
  assign engine_write = byte_done && step == STEP_MAIN && command == CMD_READ
                        && byte_number >= header_bytes;

  always_comb begin
    buffer_write_index = request_addr[5:0];
    buffer_write_lanes = '0;
    buffer_write_data  = request_wdata;
    if (busy) begin
      buffer_write_index = data_index[7:2];
      buffer_write_data  = {4{received}};
      for (int lane = 0; lane < 4; lane++)
        buffer_write_lanes[lane] = engine_write && data_index[1:0] == 2'(3 - lane);
    end else if (request_pending && request_write && is_buffer && !request_busy) begin
      buffer_write_lanes = 4'hF;
    end
  end

  // whether the poll that just ended saw the flash ready
  logic poll_ready_seen;
  always_ff @(posedge clk or posedge rst)
    if (rst)
      poll_ready_seen <= 1'b0;
    else if (byte_done)
      poll_ready_seen <= poll_ready;

  // step after the current frame
  step_t next_step;
  logic  command_done;

  always_comb begin
    next_step    = step;
    command_done = 1'b0;
    case (step)
      STEP_POLL_BEFORE:
        if (command == CMD_WAIT)        command_done = 1'b1;
        else if (erase_or_program)      next_step = STEP_WRITE_ENABLE;
        else                            next_step = STEP_MAIN;
      STEP_WRITE_ENABLE:                next_step = STEP_MAIN;
      STEP_MAIN:
        if (erase_or_program)           next_step = STEP_POLL_AFTER;
        else                            command_done = 1'b1;
      default:                          command_done = 1'b1;
    endcase
  end

  initial begin
    request_pending = 1'b0;
    request_write   = 1'b0;
    request_addr    = '0;
    request_wdata   = '0;
    request_busy    = 1'b0;
    bus_ready       = 1'b0;
    bus_error       = 1'b0;
    bus_rdata       = '0;
    command         = '0;
    address         = '0;
    count           = 9'd256;
    jedec_id        = '0;
    busy            = 1'b0;
    error_flag      = 1'b0;
    protected_flag  = 1'b0;
    argument_flag   = 1'b0;
    timeout_flag    = 1'b0;
    mismatch_flag   = 1'b0;
    flash_status    = '0;
    mismatches      = '0;
    state           = IDLE;
    step            = STEP_POLL_BEFORE;
    quarter         = '0;
    bit_index       = '0;
    shift_out       = '0;
    shift_in        = '0;
    byte_number     = '0;
    gap_count       = '0;
    poll_count      = '0;
    spi_clk         = 1'b0;
    spi_csn         = 1'b1;
    spi_mosi        = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_pending <= 1'b0;
      request_write   <= 1'b0;
      request_addr    <= '0;
      request_wdata   <= '0;
      request_busy    <= 1'b0;
      bus_ready       <= 1'b0;
      bus_error       <= 1'b0;
      bus_rdata       <= '0;
      command         <= '0;
      address         <= '0;
      count           <= 9'd256;
      jedec_id        <= '0;
      busy            <= 1'b0;
      error_flag      <= 1'b0;
      protected_flag  <= 1'b0;
      argument_flag   <= 1'b0;
      timeout_flag    <= 1'b0;
      mismatch_flag   <= 1'b0;
      flash_status    <= '0;
      mismatches      <= '0;
      state           <= IDLE;
      step            <= STEP_POLL_BEFORE;
      quarter         <= '0;
      bit_index       <= '0;
      shift_out       <= '0;
      shift_in        <= '0;
      byte_number     <= '0;
      gap_count       <= '0;
      poll_count      <= '0;
      spi_clk         <= 1'b0;
      spi_csn         <= 1'b1;
      spi_mosi        <= 1'b0;
    end else begin
      // bus access: latched in one cycle, answered in the next
      bus_ready <= 1'b0;
      if (request_pending) begin
        request_pending <= 1'b0;
        bus_ready       <= 1'b1;
        bus_error       <= access_error;
        bus_rdata       <= (request_write || access_error) ? '0 : register_value;
      end else if (bus_valid && !bus_ready) begin
        request_pending <= 1'b1;
        request_write   <= bus_write;
        request_addr    <= bus_addr;
        request_wdata   <= bus_wdata;
        request_busy    <= busy;
      end

      if (request_pending && request_write && is_register && !access_error)
        case (register_index)
          4'h1: address <= request_wdata[23:0];
          4'h2: count   <= request_wdata[8:0];
          default: ;
        endcase

      if (command_write) begin
        command        <= new_command;
        error_flag     <= command_refused;
        protected_flag <= touches_golden;
        argument_flag  <= command_refused && !touches_golden;
        timeout_flag   <= 1'b0;
        mismatch_flag  <= 1'b0;
        mismatches     <= '0;
      end

      if (command_start) begin
        busy  <= 1'b1;
        step  <= STEP_POLL_BEFORE;
        state <= GAP;
        gap_count <= '0;
      end

      // frames
      case (state)
        IDLE: ;

        GAP: begin
          gap_count <= gap_count + 3'd1;
          if (gap_count == 3'd3) begin
            state       <= FRAME;
            spi_csn     <= 1'b0;
            spi_mosi    <= first_byte[7];
            shift_out   <= {first_byte[6:0], 1'b0};
            quarter     <= '0;
            bit_index   <= '0;
            byte_number <= '0;
            poll_count  <= '0;
          end
        end

        FRAME: begin
          quarter <= quarter + 2'd1;
          if (quarter == 2'd1)
            spi_clk <= 1'b1;
          if (quarter == 2'd3) begin
            spi_clk   <= 1'b0;
            shift_in  <= received[6:0];
            bit_index <= bit_index + 3'd1;
            if (bit_index != 3'd7) begin
              spi_mosi  <= shift_out[7];
              shift_out <= {shift_out[6:0], 1'b0};
            end else begin
              byte_number <= byte_number + 9'd1;

              if (is_poll && byte_number != 9'd0) begin
                flash_status <= received;
                poll_count   <= poll_count + 24'd1;
              end
              if (step == STEP_MAIN && command == CMD_JEDEC_ID && byte_number != 9'd0)
                jedec_id <= {jedec_id[15:0], received};
              if (step == STEP_MAIN && command == CMD_VERIFY && byte_number >= header_bytes
                  && received != buffer_byte) begin
                mismatch_flag <= 1'b1;
                mismatches    <= mismatches + 9'd1;
              end

              if (frame_end) begin
                state <= HOLD;
              end else begin
                spi_mosi  <= next_byte[7];
                shift_out <= {next_byte[6:0], 1'b0};
              end
            end
          end
        end

        HOLD: begin
          spi_csn   <= 1'b1;
          spi_mosi  <= 1'b0;
          gap_count <= '0;
          if (is_poll && !poll_ready_seen) begin
            // the flash stayed busy for the whole poll
            busy         <= 1'b0;
            error_flag   <= 1'b1;
            timeout_flag <= 1'b1;
            state        <= IDLE;
          end else if (command_done) begin
            busy  <= 1'b0;
            state <= IDLE;
          end else begin
            step  <= next_step;
            state <= GAP;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // reconfiguration request

  // The pull starts RECONFIGURE_DELAY cycles after the write is answered, so the answer can still
  // leave the board before the device drops its I/O. It is held until the device reconfigures.
  logic [$clog2(RECONFIGURE_DELAY+1)-1:0] reconfigure_count;
  logic                                   reconfigure_pull;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reconfigure_pending <= 1'b0;
      reconfigure_count   <= '0;
      reconfigure_pull    <= 1'b0;
    end else begin
      if (request_pending && request_write && is_register && register_index == 4'h7 && !access_error)
        reconfigure_pending <= 1'b1;
      if (reconfigure_pending && !reconfigure_pull) begin
        reconfigure_count <= reconfigure_count + 1'b1;
        if (reconfigure_count == $bits(reconfigure_count)'(RECONFIGURE_DELAY - 1))
          reconfigure_pull <= 1'b1;
      end
    end

  assign reconfigure_n = !reconfigure_pull;

endmodule
