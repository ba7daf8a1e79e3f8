// Host engine on ctl_clk. It takes one frame at a time from the receive FIFO, reads its first 13
// words into flops and answers ARP, ICMP echo, register requests and bulk reads by composing the
// response frame in the transmit FIFO. A register request's operations are first copied into the
// free half of the kept-response memory as entries of status 2; if its sequence number is the next
// one, that half becomes the kept response before the first operation runs, and each operation
// writes its status in the cycle in which the bus completes it. The kept response, its number and
// count have no reset, so a repeated request gets the same answer after any reset.
module host_engine
  import host_pkg::*;
#(
  parameter int RX_ADDR_W = 10,
  parameter int TX_ADDR_W = 9
) (
  input  logic                 clk,
  input  logic                 rst,

  // receive FIFO read side
  output logic                 rx_read_enable,
  input  logic [31:0]          rx_read_data,
  input  logic [RX_ADDR_W:0]   rx_available,

  // transmit FIFO write side
  output logic                 tx_write_enable,
  output logic [TX_ADDR_W-1:0] tx_write_offset,
  output logic [31:0]          tx_write_data,
  output logic                 tx_commit,
  output logic [TX_ADDR_W:0]   tx_commit_words,
  input  logic [TX_ADDR_W:0]   tx_free,

  input  logic [47:0]          own_mac,
  input  logic [31:0]          own_ip,
  input  logic [15:0]          own_port,

  // register bus master
  output logic                 bus_valid,
  output logic                 bus_write,
  output logic [23:0]          bus_addr,
  output logic [31:0]          bus_wdata,
  output request_source_t      bus_source,
  input  logic                 bus_ready,
  input  logic                 bus_error,
  input  logic [31:0]          bus_rdata,

  // bulk read ports: 0 histogram, 1 snapshot, 2 trace
  output logic [2:0]           bulk_req_valid,
  output logic [23:0]          bulk_req_addr,
  input  logic [2:0]           bulk_req_ready,
  input  logic [2:0]           bulk_data_valid,
  input  logic [2:0][31:0]     bulk_data,
  input  logic [2:0]           bulk_data_last,
  input  logic [2:0]           bulk_data_error,
  output logic [2:0]           bulk_data_ready,

  output logic                 ip_checksum_error
);

  localparam int HEADER_WORDS = 13;

  typedef enum logic [4:0] {
    S_IDLE, S_LENGTH, S_HEADER, S_CHECK, S_DISPATCH, S_COPY, S_SKIP, S_SEQUENCE,
    S_FETCH, S_FETCH_DATA, S_FETCH_WAIT, S_BUS, S_BUS_DATA, S_SPACE, S_HEAD, S_ECHO,
    S_ENTRIES, S_BULK_REQUEST, S_BULK_DATA, S_COMMIT
  } state_t;

  typedef enum logic [2:0] {K_DROP, K_ARP, K_ICMP, K_REGISTER, K_BULK} kind_t;

  state_t      state;
  state_t      after_skip;
  kind_t       kind;

  //--------------------------------------------------------------------------
  // Receive FIFO reads: a word asked for in one cycle arrives in the next

  logic [10:0] frame_words;
  logic [15:0] frame_bytes;
  logic [10:0] issued;
  logic [10:0] last_wanted;
  logic        rx_want;
  logic        rx_valid;
  logic [10:0] rx_index;

  assign rx_read_enable = rx_want && (state == S_IDLE || issued < frame_words) && !rst;

  initial begin
    rx_valid = 1'b0;
    rx_index = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_valid <= 1'b0;
      rx_index <= '0;
    end else begin
      rx_valid <= rx_read_enable;
      rx_index <= issued;
    end

  //--------------------------------------------------------------------------
  // Header words and their fields

  logic [HEADER_WORDS-1:0][31:0] header;

  logic [47:0] destination_mac, source_mac;
  logic [15:0] ethertype, ip_total, udp_length, request_sequence;
  logic [7:0]  protocol, opcode;
  logic [8:0]  count;
  logic [19:0] ip_sum;

  assign destination_mac  = {header[0][15:0], header[1]};
  assign source_mac       = {header[2], header[3][31:16]};
  assign ethertype        = header[3][15:0];
  assign ip_total         = header[4][15:0];
  assign protocol         = header[6][23:16];
  assign udp_length       = header[10][31:16];
  assign opcode           = header[11][15:8];
  assign count            = {1'b0, header[11][7:0]};
  assign request_sequence = header[12][31:16];

  always_comb begin
    ip_sum = '0;
    for (int w = 4; w <= 8; w++)
      ip_sum = ip_sum + 20'(header[w] >> 16) + 20'(16'(header[w]));
  end

  // classification, registered in S_CHECK
  logic to_us, arp_ok, ip_frame, ip_checksum_ok, ip_usable, icmp_ok, udp_ok, opcode_ok, count_ok;

  always_ff @(posedge clk) begin
    to_us          <= destination_mac == own_mac;
    arp_ok         <= ethertype == 16'h0806 && (destination_mac == own_mac || &destination_mac)
                      && header[4] == 32'h0001_0800 && header[5] == 32'h0604_0001 && header[10] == own_ip;
    ip_frame       <= ethertype == 16'h0800 && header[4][31:24] == 8'h45;
    ip_checksum_ok <= fold16(ip_sum) == 16'hFFFF;
    ip_usable      <= header[8] == own_ip && header[5][13:0] == '0 && ip_total >= 16'd20
                      && ip_total <= frame_bytes - 16'd14;
    icmp_ok        <= protocol == 8'd1 && header[9][31:16] == 16'h0800 && ip_total >= 16'd28;
    udp_ok         <= protocol == 8'd17 && header[9][15:0] == own_port && header[11][31:16] == PROTOCOL_MAGIC
                      && udp_length <= ip_total - 16'd20 && udp_length >= 16'd16 + {4'd0, count, 3'd0};
    opcode_ok      <= opcode == 8'h01 || opcode == 8'h02 || opcode == 8'h03 || opcode == 8'h05;
    count_ok       <= opcode == 8'h01 ? count != '0 && count <= 9'd128 : count == 9'd1;
  end

  //--------------------------------------------------------------------------
  // Kept-response memory: two halves of 128 entries, a status row and a data row each

  logic [35:0] cache [512];
  logic        cache_write;
  logic [8:0]  cache_write_address;
  logic [35:0] cache_write_data;
  logic [8:0]  cache_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] cache_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (cache_write)
      cache[cache_write_address] <= cache_write_data;
    cache_read_data <= cache[cache_read_address];
  end

  // kept state, no reset
  logic        kept_valid;
  logic [15:0] kept_sequence;
  logic        kept_half;
  logic [7:0]  kept_count;

  initial begin
    kept_valid    = 1'b0;
    kept_sequence = '0;
    kept_half     = 1'b0;
    kept_count    = '0;
  end

  logic work_half;
  assign work_half = !kept_half;

  //--------------------------------------------------------------------------
  // Response description

  logic        response_half;
  logic [7:0]  response_count;
  logic        out_of_sequence;
  logic [15:0] response_sequence;
  logic [15:0] response_extra;
  logic [15:0] reply_bytes;
  logic [15:0] reply_ip_total;
  logic [10:0] reply_words;
  logic [3:0]  reply_last_header;
  logic [7:0]  bulk_status;
  logic [1:0]  bulk_port;
  logic [23:0] bulk_address;

  // operation in flight
  logic [7:0]  op_index;
  logic        op_write;
  logic [23:0] op_addr;
  logic [31:0] op_wdata;
  logic        op_error;
  logic [31:0] op_rdata;
  logic        op_last;
  logic        op_resets_ctl;

  // tx composition
  logic [9:0]  tx_index;
  logic [8:0]  entry_row;
  logic        entry_pending;
  logic [8:0]  entry_written;
  logic [8:0]  bulk_words;

  logic [15:0] reply_ip_checksum;
  logic [19:0] reply_sum;
  logic [7:0]  reply_protocol;
  logic [16:0] icmp_sum;
  logic [15:0] icmp_checksum;

  assign reply_protocol = kind == K_ICMP ? 8'd1 : 8'd17;

  always_ff @(posedge clk)
    reply_sum <= 20'h4500 + 20'(reply_ip_total) + 20'h4000 + {4'd0, 8'd64, reply_protocol}
                 + 20'(own_ip[31:16]) + 20'(own_ip[15:0]) + 20'(header[7][31:16]) + 20'(header[7][15:0]);

  assign reply_ip_checksum = ~fold16(reply_sum);
  assign icmp_sum          = {1'b0, header[9][15:0]} + 17'h0800;
  assign icmp_checksum     = icmp_sum[15:0] + {15'd0, icmp_sum[16]};

  // header word p of the reply, p counting words from byte offset 2
  logic [31:0] reply_word;

  always_comb begin
    reply_word = '0;
    case (tx_index[3:0])
      4'd0: reply_word = {16'd0, source_mac[47:32]};
      4'd1: reply_word = source_mac[31:0];
      4'd2: reply_word = own_mac[47:16];
      4'd3: reply_word = {own_mac[15:0], kind == K_ARP ? 16'h0806 : 16'h0800};
      default:
        if (kind == K_ARP)
          case (tx_index[3:0])
            4'd4:    reply_word = 32'h0001_0800;
            4'd5:    reply_word = 32'h0604_0002;
            4'd6:    reply_word = own_mac[47:16];
            4'd7:    reply_word = {own_mac[15:0], own_ip[31:16]};
            4'd8:    reply_word = {own_ip[15:0], header[6][31:16]};
            4'd9:    reply_word = {header[6][15:0], header[7][31:16]};
            default: reply_word = {header[7][15:0], header[8][31:16]};
          endcase
        else
          case (tx_index[3:0])
            4'd4:  reply_word = {16'h4500, reply_ip_total};
            4'd5:  reply_word = 32'h0000_4000;
            4'd6:  reply_word = {8'd64, reply_protocol, reply_ip_checksum};
            4'd7:  reply_word = own_ip;
            4'd8:  reply_word = header[7];
            4'd9:  reply_word = kind == K_ICMP ? {8'h00, header[9][23:16], icmp_checksum}
                                               : {own_port, header[9][31:16]};
            4'd10: reply_word = kind == K_ICMP ? header[10] : {reply_ip_total - 16'd20, 16'd0};
            4'd11: reply_word = kind == K_ICMP ? header[11]
                                               : {PROTOCOL_MAGIC, opcode | 8'h80, response_count};
            4'd12: reply_word = kind == K_ICMP ? header[12] : {response_sequence, response_extra};
            4'd13: reply_word = {bulk_status, bulk_address};
            default: reply_word = '0;
          endcase
    endcase
  end

  // ARP 42 bytes, ICMP the request's datagram, UDP 16 bytes of header and entries or data
  always_comb begin
    case (kind)
      K_ARP:   reply_bytes = 16'd42;
      K_ICMP:  reply_bytes = 16'd14 + ip_total;
      K_BULK:  reply_bytes = bulk_status == '0 ? 16'd1082 : 16'd58;
      default: reply_bytes = 16'd50 + {5'd0, response_count, 3'd0};
    endcase
    reply_ip_total = reply_bytes - 16'd14;
    reply_words    = 11'((reply_bytes + 16'd5) >> 2) + 11'd1;
  end

  // header words may go past a short frame's end, so room for them is asked for too
  logic [10:0] space_needed;
  assign space_needed = kind == K_BULK ? 11'd272 : reply_words < 11'd16 ? 11'd16 : reply_words;

  assign reply_last_header = kind == K_ARP ? 4'd10 : kind == K_BULK ? 4'd14 : 4'd12;

  //--------------------------------------------------------------------------
  // Sequencer

  logic [2:0] bulk_select;
  assign bulk_select = 3'(1) << bulk_port;

  always_comb begin
    rx_want             = 1'b0;
    cache_write         = 1'b0;
    cache_write_address = '0;
    cache_write_data    = '0;
    cache_read_address  = '0;
    tx_write_enable     = 1'b0;
    tx_write_offset     = '0;
    tx_write_data       = '0;
    tx_commit           = 1'b0;
    tx_commit_words     = '0;
    bulk_req_valid      = '0;
    bulk_data_ready     = '0;

    case (state)
      S_IDLE:   rx_want = rx_available != '0;
      S_HEADER: rx_want = issued <= 11'(HEADER_WORDS);
      S_SKIP:   rx_want = 1'b1;
      S_COPY:   rx_want = issued <= last_wanted;
      S_ECHO:   rx_want = issued <= last_wanted;
      default:  rx_want = 1'b0;
    endcase

    // request entries into the free half: status row {write, status 2, address}, then data
    if (state == S_COPY && rx_valid && rx_index > 11'(HEADER_WORDS) && rx_index <= last_wanted) begin
      cache_write         = 1'b1;
      cache_write_address = {work_half, 8'(rx_index - 11'(HEADER_WORDS + 1))};
      cache_write_data    = !rx_index[0] ? {3'd0, rx_read_data[31], 8'd2, rx_read_data[23:0]}
                                         : {4'd0, rx_read_data};
    end

    case (state)
      S_FETCH:      cache_read_address = {kept_half, op_index[6:0], 1'b0};
      S_FETCH_DATA: cache_read_address = {kept_half, op_index[6:0], 1'b1};
      S_ENTRIES:    cache_read_address = {response_half, entry_row[7:0]};
      default:      cache_read_address = '0;
    endcase

    // a write's data word is cleared while its access runs, so it completes in one cycle
    if (state == S_BUS && !bus_ready && op_write) begin
      cache_write         = 1'b1;
      cache_write_address = {kept_half, op_index[6:0], 1'b1};
      cache_write_data    = '0;
    end
    if (state == S_BUS && bus_ready) begin
      cache_write         = 1'b1;
      cache_write_address = {kept_half, op_index[6:0], 1'b0};
      cache_write_data    = {3'd0, op_write, 7'd0, bus_error, op_addr};
    end
    if (state == S_BUS_DATA) begin
      cache_write         = 1'b1;
      cache_write_address = {kept_half, op_index[6:0], 1'b1};
      cache_write_data    = {4'd0, op_error ? 32'd0 : op_rdata};
    end

    case (state)
      S_HEAD: begin
        tx_write_enable = 1'b1;
        tx_write_offset = TX_ADDR_W'(tx_index) + 1'b1;
        tx_write_data   = reply_word;
      end
      S_ECHO:
        if (rx_valid && rx_index <= last_wanted) begin
          tx_write_enable = 1'b1;
          tx_write_offset = TX_ADDR_W'(rx_index);
          tx_write_data   = rx_read_data;
        end
      S_ENTRIES:
        if (entry_pending) begin
          tx_write_enable = 1'b1;
          tx_write_offset = TX_ADDR_W'(entry_written) + TX_ADDR_W'(HEADER_WORDS + 1);
          tx_write_data   = !entry_written[0] && out_of_sequence
                            ? {8'd3, cache_read_data[23:0]} : cache_read_data[31:0];
        end
      S_BULK_REQUEST:
        bulk_req_valid = bulk_select;
      S_BULK_DATA: begin
        bulk_data_ready = bulk_select;
        if (bulk_data_valid[bulk_port] && !bulk_data_error[bulk_port]) begin
          tx_write_enable = 1'b1;
          tx_write_offset = TX_ADDR_W'(bulk_words) + TX_ADDR_W'(HEADER_WORDS + 3);
          tx_write_data   = bulk_data[bulk_port];
        end
      end
      S_COMMIT: begin
        tx_write_enable = 1'b1;
        tx_write_offset = '0;
        tx_write_data   = {5'd0, reply_words, reply_bytes};
        tx_commit       = 1'b1;
        tx_commit_words = (TX_ADDR_W + 1)'(reply_words);
      end
      default: ;
    endcase
  end

  assign bus_write     = op_write;
  assign bus_addr      = op_addr;
  assign bus_wdata     = op_wdata;
  assign bulk_req_addr = bulk_address;
  assign bus_source.ethernet = 1'b1;
  assign bus_source.mac      = source_mac;
  assign bus_source.ip       = header[7];
  assign bus_source.port     = header[9][31:16];
  assign op_resets_ctl = op_write && op_addr == 24'h000004 && op_wdata[2];

  initial begin
    state             = S_IDLE;
    after_skip        = S_IDLE;
    kind              = K_DROP;
    frame_words       = '0;
    frame_bytes       = '0;
    issued            = '0;
    last_wanted       = '0;
    header            = '0;
    response_half     = 1'b0;
    response_count    = '0;
    out_of_sequence   = 1'b0;
    response_sequence = '0;
    response_extra    = '0;
    bulk_status       = '0;
    bulk_port         = '0;
    bulk_address      = '0;
    op_index          = '0;
    op_write          = 1'b0;
    op_addr           = '0;
    op_wdata          = '0;
    op_error          = 1'b0;
    op_rdata          = '0;
    op_last           = 1'b0;
    bus_valid         = 1'b0;
    tx_index          = '0;
    entry_row         = '0;
    entry_pending     = 1'b0;
    entry_written     = '0;
    bulk_words        = '0;
    ip_checksum_error = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= S_IDLE;
      after_skip        <= S_IDLE;
      kind              <= K_DROP;
      frame_words       <= '0;
      frame_bytes       <= '0;
      issued            <= '0;
      last_wanted       <= '0;
      header            <= '0;
      response_half     <= 1'b0;
      response_count    <= '0;
      out_of_sequence   <= 1'b0;
      response_sequence <= '0;
      response_extra    <= '0;
      bulk_status       <= '0;
      bulk_port         <= '0;
      bulk_address      <= '0;
      op_index          <= '0;
      op_write          <= 1'b0;
      op_addr           <= '0;
      op_wdata          <= '0;
      op_error          <= 1'b0;
      op_rdata          <= '0;
      op_last           <= 1'b0;
      bus_valid         <= 1'b0;
      tx_index          <= '0;
      entry_row         <= '0;
      entry_pending     <= 1'b0;
      entry_written     <= '0;
      bulk_words        <= '0;
      ip_checksum_error <= 1'b0;
    end else begin
      ip_checksum_error <= 1'b0;
      if (rx_read_enable)
        issued <= issued + 11'd1;
      if (rx_valid && rx_index >= 11'd1 && rx_index <= 11'(HEADER_WORDS) && state == S_HEADER)
        header[rx_index - 11'd1] <= rx_read_data;

      case (state)
        S_IDLE:
          if (rx_read_enable)
            state <= S_LENGTH;

        S_LENGTH:
          if (rx_valid) begin
            frame_words <= rx_read_data[26:16];
            frame_bytes <= rx_read_data[15:0];
            state       <= S_HEADER;
          end

        S_HEADER:
          if (rx_valid && rx_index == 11'(HEADER_WORDS))
            state <= S_CHECK;

        S_CHECK:
          state <= S_DISPATCH;

        S_DISPATCH: begin
          state      <= S_SKIP;
          after_skip <= S_IDLE;
          kind       <= K_DROP;
          if (arp_ok) begin
            kind  <= K_ARP;
            state <= S_SPACE;
          end else if (ip_frame && to_us && !ip_checksum_ok)
            ip_checksum_error <= 1'b1;
          else if (ip_frame && to_us && ip_usable && icmp_ok) begin
            kind        <= K_ICMP;
            state       <= S_SPACE;
            last_wanted <= 11'((ip_total + 16'd19) >> 2);
          end else if (ip_frame && to_us && ip_usable && udp_ok && opcode_ok && count_ok) begin
            kind        <= kind_t'(opcode == 8'h01 ? K_REGISTER : K_BULK);
            state       <= S_COPY;
            last_wanted <= 11'(HEADER_WORDS) + {1'b0, count, 1'b0};
          end
        end

        // operations into the free half
        S_COPY:
          if (rx_valid && rx_index == last_wanted) begin
            state      <= S_SKIP;
            after_skip <= state_t'(kind == K_REGISTER ? S_SEQUENCE : S_SPACE);
            if (kind == K_BULK) begin
              bulk_status  <= '0;
              bulk_port    <= opcode == 8'h05 ? 2'd0 : opcode == 8'h03 ? 2'd1 : 2'd2;
              // the count and bytes 4 to 7 go back as the request had them, since a bulk read skips
              // the sequence check that sets them for a register request
              response_count    <= count[7:0];
              response_sequence <= request_sequence;
              response_extra    <= header[12][15:0];
            end
          end else if (rx_valid && rx_index == 11'(HEADER_WORDS + 1))
            bulk_address <= rx_read_data[23:0];

        // the rest of the frame is read and dropped
        S_SKIP:
          if (issued >= frame_words && !rx_valid) begin
            issued <= '0;
            state  <= after_skip;
          end

        S_SEQUENCE: begin
          response_sequence <= request_sequence;
          response_extra    <= '0;
          out_of_sequence   <= 1'b0;
          if (!kept_valid || request_sequence == kept_sequence + 16'd1) begin
            op_index          <= '0;
            response_half     <= work_half;
            response_count    <= count[7:0];
            state             <= S_FETCH;
          end else if (request_sequence == kept_sequence) begin
            response_half  <= kept_half;
            response_count <= kept_count;
            state          <= S_SPACE;
          end else begin
            response_half   <= work_half;
            response_count  <= count[7:0];
            response_extra  <= kept_sequence;
            out_of_sequence <= 1'b1;
            state           <= S_SPACE;
          end
        end

        // one operation: status row, data row, then the bus
        S_FETCH:
          state <= S_FETCH_DATA;

        S_FETCH_DATA: begin
          op_write <= cache_read_data[32];
          op_addr  <= cache_read_data[23:0];
          state    <= S_FETCH_WAIT;
        end

        S_FETCH_WAIT: begin
          op_wdata  <= cache_read_data[31:0];
          op_last   <= op_index == response_count - 8'd1;
          bus_valid <= 1'b1;
          state     <= S_BUS;
        end

        S_BUS:
          if (bus_ready) begin
            bus_valid <= 1'b0;
            op_error  <= bus_error;
            op_rdata  <= bus_rdata;
            if (!op_write)
              state <= S_BUS_DATA;
            else if (bus_error || op_last || op_resets_ctl)
              state <= S_SPACE;
            else begin
              op_index <= op_index + 8'd1;
              state    <= S_FETCH;
            end
          end

        S_BUS_DATA:
          if (op_error || op_last)
            state <= S_SPACE;
          else begin
            op_index <= op_index + 8'd1;
            state    <= S_FETCH;
          end

        // the whole frame must fit before the first word is written
        S_SPACE: begin
          tx_index <= '0;
          if ({1'b0, tx_free} >= space_needed)
            state <= state_t'(kind == K_BULK ? S_BULK_REQUEST : S_HEAD);
        end

        S_HEAD: begin
          tx_index <= tx_index + 10'd1;
          if (tx_index[3:0] == reply_last_header) begin
            entry_row     <= '0;
            entry_pending <= 1'b0;
            entry_written <= '0;
            case (kind)
              K_ICMP:     state <= state_t'(last_wanted > 11'(HEADER_WORDS) ? S_ECHO : S_COMMIT);
              K_REGISTER: state <= S_ENTRIES;
              default:    state <= S_COMMIT;
            endcase
          end
        end

        // the echo data is the request's, at the same offsets
        S_ECHO:
          if (rx_valid && rx_index == last_wanted)
            state <= S_COMMIT;

        S_ENTRIES: begin
          entry_pending <= entry_row < {response_count, 1'b0};
          if (entry_pending)
            entry_written <= entry_written + 9'd1;
          entry_row <= entry_row + 9'd1;
          if (entry_pending && entry_written == {response_count, 1'b0} - 9'd1)
            state <= S_COMMIT;
        end

        S_BULK_REQUEST:
          if (bulk_req_ready[bulk_port]) begin
            bulk_words <= '0;
            state      <= S_BULK_DATA;
          end

        S_BULK_DATA:
          if (bulk_data_valid[bulk_port]) begin
            if (bulk_data_error[bulk_port])
              bulk_status <= 8'd1;
            else
              bulk_words <= bulk_words + 9'd1;
            if (bulk_data_last[bulk_port] || bulk_data_error[bulk_port] || bulk_words == 9'd255)
              state <= S_HEAD;
          end

        S_COMMIT: begin
          state  <= state_t'(kind == K_ICMP || kind == K_ARP ? S_SKIP : S_IDLE);
          if (kind != K_ICMP && kind != K_ARP)
            issued <= '0;
          after_skip <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Kept state changes in the cycle the request starts to execute
  always_ff @(posedge clk)
    if (state == S_SEQUENCE && !rst && (!kept_valid || request_sequence == kept_sequence + 16'd1)) begin
      kept_valid    <= 1'b1;
      kept_sequence <= request_sequence;
      kept_half     <= work_half;
      kept_count    <= count[7:0];
    end

endmodule
