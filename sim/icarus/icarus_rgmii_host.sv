`timescale 1ns / 1ps
// Host and PHY on the RGMII pins for the Icarus run: register requests, bulk reads, stream count

module icarus_rgmii_host (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

  // Addresses
  localparam logic [47:0] HOST_MAC   = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP    = {8'd192, 8'd168, 8'd1, 8'd10};
  localparam logic [15:0] HOST_PORT  = 16'h4000;
  localparam logic [47:0] BOARD_MAC  = 48'h02_51_52_44_00_01;
  localparam logic [31:0] BOARD_IP   = {8'd192, 8'd168, 8'd1, 8'd100};
  localparam logic [15:0] BOARD_PORT = 16'h5152;
  localparam logic [15:0] STREAM_PORT = 16'h5153;
  localparam logic [15:0] MAGIC      = 16'h5152;

  // RXC runs 100 ppm slow and starts off the grid of the board clocks
  localparam real RX_PERIOD_NS = 8.0 / (1.0 - 100.0e-6);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("[%0.3f ns] ERROR: host: %s", $realtime, message);
  endtask

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++) value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
    return value;
  endfunction

  // Transmit to the image
  // Bytes wait in a ring with their RX_DV bit, and the clock loop takes one per cycle.
  logic [8:0] line_ring [0:4095];
  int         line_head = 0;
  int         line_tail = 0;

  task automatic put_line(input logic [7:0] data, input logic valid);
    line_ring[line_tail] = {valid, data};
    line_tail = (line_tail + 1) % 4096;
  endtask

  initial begin
    real        edge_ns;
    logic [8:0] line;
    rgmii_rxc    = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
    edge_ns      = 1.3;
    forever begin
      line = 9'h000;
      if (line_head != line_tail) begin
        line      = line_ring[line_head];
        line_head = (line_head + 1) % 4096;
      end
      #(edge_ns - $realtime);
      rgmii_rxd    = line[3:0];
      rgmii_rx_ctl = line[8];
      edge_ns += RX_PERIOD_NS / 4.0;
      #(edge_ns - $realtime);
      rgmii_rxc = 1'b1;
      edge_ns += RX_PERIOD_NS / 4.0;
      #(edge_ns - $realtime);
      rgmii_rxd = line[7:4];
      edge_ns += RX_PERIOD_NS / 4.0;
      #(edge_ns - $realtime);
      rgmii_rxc = 1'b0;
      edge_ns += RX_PERIOD_NS / 4.0;
    end
  end

  // Frame under construction from the destination address on, and the request it carries
  logic [7:0] frame [0:1599];
  logic [7:0] request [0:1031];
  int         frame_length;

  task automatic put8(input logic [7:0] value);
    frame[frame_length] = value;
    frame_length++;
  endtask

  task automatic put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  // Padding, FCS, preamble and gap, then wait until the last byte has left
  task automatic send_frame();
    logic [31:0] crc;
    while (frame_length < 60) put8(8'h00);
    crc = 32'hffffffff;
    for (int i = 0; i < frame_length; i++) crc = crc_step(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 7; i++) put_line(8'h55, 1'b1);
    put_line(8'hd5, 1'b1);
    for (int i = 0; i < frame_length; i++) put_line(frame[i], 1'b1);
    for (int i = 0; i < 4; i++) put_line(crc[8*i +: 8], 1'b1);
    for (int i = 0; i < 12; i++) put_line(8'h00, 1'b0);
    wait (line_head == line_tail);
  endtask

  // UDP datagram to the board with `payload_length` bytes of request after the headers
  task automatic send_datagram(input int payload_length);
    logic [31:0] sum;
    frame_length = 0;
    put32(BOARD_MAC[47:16]);
    put16(BOARD_MAC[15:0]);
    put32(HOST_MAC[47:16]);
    put16(HOST_MAC[15:0]);
    put16(16'h0800);
    put8(8'h45);
    put8(8'h00);
    put16(16'(28 + payload_length));
    put16(16'h0000);
    put16(16'h4000);
    put8(8'd64);
    put8(8'd17);
    put16(16'h0000);
    put32(HOST_IP);
    put32(BOARD_IP);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    put16(HOST_PORT);
    put16(BOARD_PORT);
    put16(16'(8 + payload_length));
    put16(16'h0000);
    for (int i = 0; i < payload_length; i++) put8(request[i]);
    send_frame();
  endtask

  // Receive from the image
  // The PHY samples 2 ns after each TXC edge. Frames to the register port are kept for the
  // waiting request, and feature packets are only counted.
  logic [7:0] received [0:2047];
  int         received_length = 0;
  int         frames_received = 0;
  int         stream_packets = 0;
  real        first_packet_ns = -1.0;

  logic [7:0] response [0:1599];
  int         response_length = 0;
  int         responses = 0;

  task automatic end_of_frame();
    logic [31:0] crc;
    int          at;
    frames_received++;
    if (received_length < 8 + 64 || received[7] !== 8'hd5) begin
      fail($sformatf("frame of %0d bytes with start byte %02h", received_length, received[7]));
      return;
    end
    crc = 32'hffffffff;
    for (int i = 8; i < received_length - 4; i++) crc = crc_step(crc, received[i]);
    crc = ~crc;
    if (crc !== {received[received_length - 1], received[received_length - 2], received[received_length - 3],
                 received[received_length - 4]}) begin
      fail("frame with a bad FCS");
      return;
    end
    // Ethernet header at 8, IPv4 at 22, UDP at 42, payload at 50
    if ({received[20], received[21]} != 16'h0800 || received[31] != 8'd17) return;
    at = 42;
    if ({received[at], received[at + 1]} == STREAM_PORT) begin
      if (stream_packets == 0) first_packet_ns = $realtime;
      stream_packets++;
    end else if ({received[at], received[at + 1]} == BOARD_PORT) begin
      response_length = {received[at + 4], received[at + 5]} - 8;
      for (int i = 0; i < response_length; i++) response[i] = received[at + 8 + i];
      responses++;
    end
  endtask

  initial begin
    logic [3:0] low, high;
    logic       enable;
    bit         in_frame;
    in_frame = 1'b0;
    forever begin
      @(posedge rgmii_txc);
      #2.0;
      low    = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #2.0;
      high = rgmii_txd;
      if (enable === 1'b1) begin
        if (!in_frame) received_length = 0;
        in_frame = 1'b1;
        if (received_length < 2048) received[received_length] = {high, low};
        received_length++;
      end else if (in_frame) begin
        in_frame = 1'b0;
        end_of_frame();
      end
    end
  end

  // Register protocol
  logic [15:0] sequence_number = 16'h0001;
  bit          op_write [128];
  logic [23:0] op_addr  [128];
  logic [31:0] op_data  [128];
  logic [7:0]  op_status [128];
  logic [31:0] op_result [128];

  task automatic put_request_header(input logic [7:0] opcode, input int count, input logic [15:0] number);
    request[0] = MAGIC[15:8];
    request[1] = MAGIC[7:0];
    request[2] = opcode;
    request[3] = 8'(count);
    request[4] = number[15:8];
    request[5] = number[7:0];
    request[6] = 8'h00;
    request[7] = 8'h00;
  endtask

  task automatic put_op(input int index, input bit write, input logic [23:0] addr, input logic [31:0] data);
    int at;
    at = 8 + 8 * index;
    request[at]     = {write, 7'b0};
    request[at + 1] = addr[23:16];
    request[at + 2] = addr[15:8];
    request[at + 3] = addr[7:0];
    {request[at + 4], request[at + 5], request[at + 6], request[at + 7]} = data;
  endtask

  // Sends a request and waits up to timeout_ns for its response, found = 0 on a time-out
  task automatic exchange(input logic [7:0] opcode, input int count, input logic [15:0] number,
                          input real timeout_ns, output bit found);
    int  seen;
    real limit;
    found = 1'b0;
    seen  = responses;
    send_datagram(8 + 8 * count);
    limit = $realtime + timeout_ns;
    while (!found && $realtime < limit) begin
      #100.0;
      if (responses != seen) begin
        seen = responses;
        if (response_length >= 8 && {response[0], response[1]} == MAGIC && response[2] == (opcode | 8'h80) &&
            (opcode != 8'h01 || {response[4], response[5]} == number))
          found = 1'b1;
      end
    end
  endtask

  // The ops in op_write, op_addr and op_data as one request. With retry the request repeats under
  // its number until it is answered, which also waits out the PHY reset and the host's own start.
  task automatic register_ops(input int count, input bit retry, output bit done);
    bit found;
    int tries;
    put_request_header(8'h01, count, sequence_number);
    for (int i = 0; i < count; i++) put_op(i, op_write[i], op_addr[i], op_data[i]);
    tries = 0;
    found = 1'b0;
    while (!found && tries < (retry ? 400 : 1)) begin
      // A request of 128 writes takes about 30 us on the bus
      exchange(8'h01, count, sequence_number, retry ? 20000.0 : 200000.0, found);
      tries++;
    end
    done = found;
    if (!found) begin
      fail($sformatf("no response to request %0d", sequence_number));
      return;
    end
    for (int i = 0; i < count; i++) begin
      op_status[i] = response[8 + 8 * i];
      op_result[i] = {response[12 + 8 * i], response[13 + 8 * i], response[14 + 8 * i], response[15 + 8 * i]};
    end
    sequence_number++;
  endtask

  task automatic access(input bit write, input logic [23:0] addr, input logic [31:0] data, output logic [7:0] status,
                        output logic [31:0] result);
    bit done;
    op_write[0] = write;
    op_addr[0]  = addr;
    op_data[0]  = data;
    register_ops(1, 1'b0, done);
    status = done ? op_status[0] : 8'hff;
    result = op_result[0];
  endtask

  // Bulk read of 256 words, kept in bulk_word
  logic [31:0] bulk_word [256];

  task automatic bulk_read(input logic [7:0] opcode, input logic [23:0] addr, output logic [7:0] status);
    bit found;
    put_request_header(opcode, 1, 16'h0000);
    put_op(0, 1'b0, addr, 32'h0);
    exchange(opcode, 1, 16'h0000, 100000.0, found);
    status = 8'hff;
    if (!found) begin
      fail($sformatf("no response to bulk read %02h of %06h", opcode, addr));
      return;
    end
    status = response[8];
    if (status == 8'h00 && response_length != 16 + 1024) begin
      fail($sformatf("bulk response of %0d bytes", response_length));
      status = 8'hfe;
      return;
    end
    if (status == 8'h00)
      for (int w = 0; w < 256; w++)
        bulk_word[w] = {response[16 + 4 * w], response[17 + 4 * w], response[18 + 4 * w], response[19 + 4 * w]};
  endtask

endmodule
