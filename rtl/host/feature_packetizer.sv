// Feature packetizer on sys_clk. Records go into a FIFO of three 32-bit lanes, four rows per
// record, because one can arrive every 4 cycles; a holding register takes the record in the cycle
// of feature_valid and writes its four rows in the next four. A packet closes at 33 records or
// 12,500 cycles (100 us) after its first record, and the MAC then reads its 52-byte header and its
// records one word at a time. The packet sequence counts from 0 after rst_tx.
module feature_packetizer
  import host_pkg::*;
(
  input  logic                 sys_clk,
  input  logic                 rst_tx,

  input  logic                 feature_valid,
  input  logic [10:0][31:0]    feature_record,

  input  stream_settings_t     settings,

  output logic                 feature_ready,
  output logic [10:0]          feature_bytes,
  output logic [31:0]          feature_word,
  input  logic                 feature_next,
  input  logic                 feature_done,

  output logic                 record_lost
);

  localparam int MAX_RECORDS   = 33;
  localparam int CLOSE_CYCLES  = 12500;
  localparam int HEADER_WORDS  = 13;

  // Record memory, three lanes of 512 x 32. A read never meets the write of its own slot, since the
  // writer only fills slots outside the closed packet, so the read-during-write bypass is left out.
  (* no_rw_check *) logic [31:0] lane0 [512];
  (* no_rw_check *) logic [31:0] lane1 [512];
  (* no_rw_check *) logic [31:0] lane2 [512];

  logic [7:0]        write_record;
  logic [7:0]        read_record;
  logic              was_full;
  logic              read_moved;
  logic              full;
  logic [6:0]        write_slot;
  logic              writing;
  logic [1:0]        write_row;
  logic              held_free;
  logic              accept;
  logic [10:0][31:0] held;
  logic [2:0][31:0]  row_data;
  logic              record_done;

  // The FIFO counts every accepted record, the one being written too. The count is taken a cycle
  // early: no record was accepted in that cycle while the holding register is free, and a packet
  // sent in it always leaves room.
  always_ff @(posedge sys_clk) begin
    was_full   <= write_record - read_record == 8'd128;
    read_moved <= feature_done;
  end

  assign full      = was_full && !read_moved;
  assign held_free = !writing || write_row == 2'd3;
  assign accept    = feature_valid && settings.enable && held_free && !full;

  always_ff @(posedge sys_clk)
    if (feature_valid && held_free)
      held <= feature_record;

  always_comb
    case (write_row)
      2'd0:    row_data = {held[2], held[1], held[0]};
      2'd1:    row_data = {held[5], held[4], held[3]};
      2'd2:    row_data = {held[8], held[7], held[6]};
      default: row_data = {32'd0, held[10], held[9]};
    endcase

  always_ff @(posedge sys_clk)
    if (writing) begin
      lane0[{write_slot, write_row}] <= row_data[0];
      lane1[{write_slot, write_row}] <= row_data[1];
      lane2[{write_slot, write_row}] <= row_data[2];
    end

  initial begin
    write_record = '0;
    write_slot   = '0;
    writing      = 1'b0;
    write_row    = '0;
    record_lost  = 1'b0;
    record_done  = 1'b0;
  end

  always_ff @(posedge sys_clk or posedge rst_tx) begin
    if (rst_tx) begin
      write_record <= '0;
      write_slot   <= '0;
      writing      <= 1'b0;
      write_row    <= '0;
      record_lost  <= 1'b0;
      record_done  <= 1'b0;
    end else begin
      record_lost <= feature_valid && settings.enable && !accept;
      record_done <= 1'b0;

      if (writing) begin
        write_row <= write_row + 2'd1;
        if (write_row == 2'd3) begin
          writing     <= 1'b0;
          record_done <= 1'b1;
        end
      end

      if (accept) begin
        writing      <= 1'b1;
        write_row    <= '0;
        write_slot   <= write_record[6:0];
        write_record <= write_record + 8'd1;
      end
    end
  end

  // Packet closing. The open count moves by the records written and the records closed, so
  // open_full and open_any follow from a few compares on the count itself.
  logic             closed;
  logic [5:0]       closed_count;
  logic [7:0]       open_count;
  logic             open_full;
  logic             open_any;
  logic             close_now;
  logic [5:0]       take;
  logic             timer_running;
  logic [13:0]      timer;
  logic             timer_expired;
  logic             packet_ready;
  logic             sending;
  logic [31:0]      sequence_number;
  logic [2:0]       header_step;
  /* verilator lint_off UNUSEDSIGNAL */
  stream_settings_t packet_settings;
  /* verilator lint_on UNUSEDSIGNAL */

  assign close_now = !closed && open_any && (open_full || timer_expired);
  assign take      = open_full ? 6'(MAX_RECORDS) : open_count[5:0];

  initial begin
    closed          = 1'b0;
    closed_count    = '0;
    open_count      = '0;
    open_full       = 1'b0;
    open_any        = 1'b0;
    timer_running   = 1'b0;
    timer           = '0;
    timer_expired   = 1'b0;
    packet_ready    = 1'b0;
    sending         = 1'b0;
    header_step     = '0;
    read_record     = '0;
    sequence_number = '0;
  end

  always_ff @(posedge sys_clk or posedge rst_tx) begin
    if (rst_tx) begin
      closed          <= 1'b0;
      closed_count    <= '0;
      open_count      <= '0;
      open_full       <= 1'b0;
      open_any        <= 1'b0;
      timer_running   <= 1'b0;
      timer           <= '0;
      timer_expired   <= 1'b0;
      packet_ready    <= 1'b0;
      sending         <= 1'b0;
      header_step     <= '0;
      read_record     <= '0;
      sequence_number <= '0;
    end else begin
      // a close takes every open record, or 33 of them when more are open
      if (!close_now) begin
        open_count <= open_count + {7'd0, record_done};
        open_full  <= open_full || (record_done && open_count == 8'(MAX_RECORDS - 1));
        open_any   <= open_any || record_done;
      end else if (open_full) begin
        open_count <= open_count + (record_done ? 8'(-MAX_RECORDS + 1) : 8'(-MAX_RECORDS));
        open_full  <= open_count >= 8'(2 * MAX_RECORDS) || (record_done && open_count == 8'(2 * MAX_RECORDS - 1));
        open_any   <= record_done || open_count != 8'(MAX_RECORDS);
      end else begin
        open_count <= {7'd0, record_done};
        open_full  <= 1'b0;
        open_any   <= record_done;
      end

      timer_expired <= timer_running && timer >= 14'(CLOSE_CYCLES - 2) && !close_now;

      if (timer_running)
        timer <= timer + 14'd1;

      // the first record of an empty packet starts its timer
      if (close_now) begin
        timer_running <= record_done || (open_full && open_count != 8'(MAX_RECORDS));
        timer         <= '0;
      end else if (record_done && !open_any && !timer_running) begin
        timer_running <= 1'b1;
        timer         <= '0;
      end

      if (close_now) begin
        closed       <= 1'b1;
        closed_count <= take;
        header_step  <= 3'd1;
      end

      if (header_step != '0)
        header_step <= header_step + 3'd1;
      if (header_step == 3'd7)
        packet_ready <= 1'b1;

      if (feature_next && !sending)
        sending <= 1'b1;

      if (feature_done) begin
        sending         <= 1'b0;
        packet_ready    <= 1'b0;
        closed          <= 1'b0;
        read_record     <= read_record + {2'd0, closed_count};
        sequence_number <= sequence_number + 32'd1;
      end
    end
  end

  // Header, fixed while the packet is closed. The lengths and the IPv4 checksum are worked out in
  // the seven cycles between the close and packet_ready, one short addition a cycle.
  logic [10:0] forty_bytes;
  logic [10:0] record_bytes;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [16:0] own_ip_sum;
  logic [16:0] destination_ip_sum;
  logic [17:0] address_sum;
  logic [19:0] fixed_sum;
  logic [19:0] header_sum;
  logic [16:0] folded_once;
  logic [15:0] checksum;

  // the settings follow until the close, which is also the cycle they are last taken
  always_ff @(posedge sys_clk)
    if (!closed)
      packet_settings <= settings;

  always_ff @(posedge sys_clk) begin
    // 44 bytes a record, as 40 and 4
    forty_bytes   <= 11'({closed_count, 5'd0}) + 11'({closed_count, 3'd0});
    record_bytes  <= forty_bytes + 11'({closed_count, 2'd0});
    udp_length    <= 16'(record_bytes) + 16'd16;
    ip_total      <= 16'(record_bytes) + 16'd36;
    feature_bytes <= record_bytes + 11'd50;

    own_ip_sum         <= 17'(packet_settings.own_ip[31:16]) + 17'(packet_settings.own_ip[15:0]);
    destination_ip_sum <= 17'(packet_settings.destination_ip[31:16]) + 17'(packet_settings.destination_ip[15:0]);
    address_sum        <= 18'(own_ip_sum) + 18'(destination_ip_sum);
    fixed_sum          <= 20'(address_sum) + 20'h4500 + 20'h4000 + 20'h4011;
    header_sum         <= fixed_sum + 20'(ip_total);
    folded_once        <= {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};
    checksum           <= ~(folded_once[15:0] + {15'd0, folded_once[16]});
  end

  assign feature_ready = packet_ready && !sending;

  // Word stream
  logic [8:0]  word_index;
  logic [6:0]  read_slot;
  logic [1:0]  row;
  logic [1:0]  lane;
  logic [1:0]  lane_read;
  logic [2:0][31:0] lane_data;
  logic [2:0][31:0] lane_copy;
  logic [31:0] header_word;
  logic [31:0] header_copy;
  logic        header_shown;

  initial begin
    word_index    = '0;
    read_slot     = '0;
    row           = '0;
    lane          = '0;
    lane_read     = '0;
  end

  always_ff @(posedge sys_clk or posedge rst_tx) begin
    if (rst_tx) begin
      word_index    <= '0;
      read_slot     <= '0;
      row           <= '0;
      lane          <= '0;
      lane_read     <= '0;
    end else if (feature_done || !packet_ready) begin
      word_index    <= '0;
      read_slot     <= read_record[6:0];
      row           <= '0;
      lane          <= '0;
    end else if (feature_next) begin
      word_index <= word_index + 9'd1;
      if (word_index >= 9'(HEADER_WORDS - 1)) begin
        lane_read <= lane;
        // words 0 to 10 of a record sit in rows 0 to 3, lanes 0 to 2
        if (row == 2'd3 && lane == 2'd1) begin
          row       <= '0;
          lane      <= '0;
          read_slot <= read_slot + 7'd1;
        end else if (lane == 2'd2) begin
          row  <= row + 2'd1;
          lane <= '0;
        end else
          lane <= lane + 2'd1;
      end
    end
  end

  // read only when the MAC moves on, so the shown word holds until it is taken
  always_ff @(posedge sys_clk)
    if (feature_next && word_index >= 9'(HEADER_WORDS - 1)) begin
      lane_data[0] <= lane0[{read_slot, row}];
      lane_data[1] <= lane1[{read_slot, row}];
      lane_data[2] <= lane2[{read_slot, row}];
    end

  always_comb begin
    case (word_index[3:0])
      4'd0:    header_word = {16'd0, packet_settings.destination_mac[47:32]};
      4'd1:    header_word = packet_settings.destination_mac[31:0];
      4'd2:    header_word = packet_settings.own_mac[47:16];
      4'd3:    header_word = {packet_settings.own_mac[15:0], 16'h0800};
      4'd4:    header_word = {16'h4500, ip_total};
      4'd5:    header_word = {16'h0000, 16'h4000};
      4'd6:    header_word = {8'd64, 8'd17, checksum};
      4'd7:    header_word = packet_settings.own_ip;
      4'd8:    header_word = packet_settings.destination_ip;
      4'd9:    header_word = {STREAM_PORT, packet_settings.destination_port};
      4'd10:   header_word = {udp_length, 16'd0};
      4'd11:   header_word = {STREAM_MAGIC, 10'd0, closed_count};
      default: header_word = sequence_number;
    endcase
  end

  // The MAC takes a word three cycles after it moved on, and the RAM output is slow, so both the
  // RAM word and the shown word are registers.
  always_ff @(posedge sys_clk) begin
    lane_copy    <= lane_data;
    header_copy  <= header_word;
    header_shown <= word_index < 9'(HEADER_WORDS);
    feature_word <= header_shown ? header_copy : lane_copy[lane_read];
  end

endmodule
