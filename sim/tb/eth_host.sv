`timescale 1ps/1ps
// Host protocol layer on the PHY model: ARP, ICMP echo, UDP register protocol and feature stream

// The testbench calls the tasks below by hierarchical name. A dispatcher takes every frame the
// PHY model accepts and hands it to the waiting task or the feature receiver, and any frame that
// nothing asked for is an error.
module eth_host (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

`include "margin_levels.svh"

  eth_phy_model phy (
    .rxc    (rgmii_rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

  // Addresses
  logic [47:0] host_mac   = 48'h02_00_00_00_00_10;
  logic [31:0] host_ip    = {8'd192, 8'd168, 8'd1, 8'd10};
  logic [15:0] host_port  = 16'h4000;
  logic [47:0] board_mac  = 48'h02_51_52_44_00_01;
  logic [31:0] board_ip   = {8'd192, 8'd168, 8'd1, 8'd100};
  logic [15:0] board_port = 16'h5152;
  logic [15:0] stream_port = 16'h5153;

  localparam logic [15:0] MAGIC = 16'h5152;
  localparam logic [15:0] STREAM_MAGIC = 16'h5153;
  localparam int RECORD_BYTES = 44;
  localparam longint RESPONSE_TIMEOUT_PS = 200_000_000;   // 200 us

  int errors = 0;
  bit trace = 1'b0;

  initial trace = $test$plusargs("eth_trace");

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("[%0t ps] ERROR: eth host: %s", $time, message);
  endfunction

  function automatic int total_errors();
    return errors + phy.errors;
  endfunction

  // Frame building

  function automatic void put16(ref byte unsigned data [$], input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned data [$], input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref byte unsigned data [$], input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(ref byte unsigned data [$], input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(ref byte unsigned data [$], input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [47:0] get48(ref byte unsigned data [$], input int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  // Ones' complement sum over data[first .. first+count-1]
  function automatic logic [15:0] checksum(ref byte unsigned data [$], input int first, input int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  logic [15:0] ip_identification = 16'h1000;

  function automatic void ip_frame(ref byte unsigned frame [$], input logic [7:0] protocol,
                                   ref byte unsigned payload [$]);
    int          start;
    logic [15:0] sum;
    frame.delete();
    put48(frame, board_mac);
    put48(frame, host_mac);
    put16(frame, 16'h0800);
    start = frame.size();
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(20 + payload.size()));
    put16(frame, ip_identification);
    ip_identification++;
    put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(protocol);
    put16(frame, 16'h0000);
    put32(frame, host_ip);
    put32(frame, board_ip);
    sum = checksum(frame, start, 20);
    frame[start + 10] = sum[15:8];
    frame[start + 11] = sum[7:0];
    foreach (payload[i]) frame.push_back(payload[i]);
  endfunction

  function automatic void udp_frame(ref byte unsigned frame [$], input logic [15:0] source,
                                    input logic [15:0] destination, ref byte unsigned data [$]);
    byte unsigned datagram [$];
    put16(datagram, source);
    put16(datagram, destination);
    put16(datagram, 16'(8 + data.size()));
    put16(datagram, 16'h0000);
    foreach (data[i]) datagram.push_back(data[i]);
    ip_frame(frame, 8'd17, datagram);
  endfunction

  // Receive side
  //
  // Register responses, ARP replies and echo replies wait in their queues until a task takes
  // them. A queue still holding something when the test ends is an error.
  byte unsigned response_data [$];
  int           response_length [$];
  real          response_time [$];
  int           arp_replies = 0;
  byte unsigned echo_data [$];
  int           echo_length [$];
  logic [15:0]  echo_identifier [$];
  logic [15:0]  echo_sequence [$];
  int           frames_dispatched = 0;

  task automatic dispatch(ref byte unsigned frame [$]);
    logic [15:0] kind;
    int          header;
    int          total;
    logic [7:0]  protocol;
    frames_dispatched++;
    if (frame.size() < 42) begin
      fail($sformatf("frame of %0d bytes is too short for its contents", frame.size()));
      return;
    end
    if (get48(frame, 0) != host_mac) begin
      fail($sformatf("frame to MAC %012h, not to the host", get48(frame, 0)));
      return;
    end
    if (get48(frame, 6) != board_mac) fail($sformatf("frame from MAC %012h, not from the board", get48(frame, 6)));
    kind = get16(frame, 12);

    if (kind == 16'h0806) begin
      if (get16(frame, 14) != 16'h0001 || get16(frame, 16) != 16'h0800 || frame[18] != 8'd6 ||
          frame[19] != 8'd4 || get16(frame, 20) != 16'h0002)
        fail("ARP reply with a wrong header or operation");
      if (get48(frame, 22) != board_mac || get32(frame, 28) != board_ip)
        fail($sformatf("ARP reply gives %012h at %08h", get48(frame, 22), get32(frame, 28)));
      if (get48(frame, 32) != host_mac || get32(frame, 38) != host_ip)
        fail("ARP reply not addressed to the host's MAC and IP");
      arp_replies++;
      return;
    end
    if (kind != 16'h0800) begin
      fail($sformatf("frame of EtherType %04h", kind));
      return;
    end

    // IPv4
    header = 4 * frame[14][3:0];
    if (frame[14][7:4] != 4 || header != 20) fail($sformatf("IPv4 version and length byte %02h", frame[14]));
    total = get16(frame, 16);
    if (14 + total > frame.size() || (frame.size() > 60 && 14 + total != frame.size()))
      fail($sformatf("IPv4 total length %0d in a frame of %0d bytes", total, frame.size()));
    if (checksum(frame, 14, header) != 16'h0000) fail("IPv4 header checksum error");
    if (get16(frame, 18) != 16'h0 || get16(frame, 20) != 16'h4000 || frame[22] != 8'd64)
      fail($sformatf("IPv4 identification %04h, flags and offset %04h, time to live %0d", get16(frame, 18),
                     get16(frame, 20), frame[22]));
    if (get32(frame, 26) != board_ip || get32(frame, 30) != host_ip)
      fail($sformatf("IPv4 from %08h to %08h", get32(frame, 26), get32(frame, 30)));
    protocol = frame[23];

    if (protocol == 8'd1) begin
      byte unsigned message [$];
      for (int i = 14 + header; i < 14 + total; i++) message.push_back(frame[i]);
      if (message.size() < 8 || message[0] != 8'd0 || message[1] != 8'd0) begin
        fail("ICMP message that is not an echo reply");
        return;
      end
      if (checksum(message, 0, message.size()) != 16'h0000) fail("ICMP checksum error");
      echo_identifier.push_back(get16(message, 4));
      echo_sequence.push_back(get16(message, 6));
      echo_length.push_back(message.size() - 8);
      for (int i = 8; i < message.size(); i++) echo_data.push_back(message[i]);
      return;
    end
    if (protocol != 8'd17) begin
      fail($sformatf("IPv4 protocol %0d", protocol));
      return;
    end

    // UDP
    begin
      int          at = 14 + header;
      logic [15:0] source = get16(frame, at);
      logic [15:0] destination = get16(frame, at + 2);
      int          length = get16(frame, at + 4);
      if (length != total - header) fail($sformatf("UDP length %0d in an IPv4 payload of %0d", length, total - header));
      if (get16(frame, at + 6) != 16'h0000) fail("UDP checksum not 0");
      if (trace) $display("[%0t ps] TB: UDP %04h -> %04h, %0d bytes, payload %08h %08h %08h %08h", $time, source,
                          destination, length, get32(frame, at + 8), get32(frame, at + 12),
                          length >= 24 ? get32(frame, at + 16) : 32'h0, length >= 24 ? get32(frame, at + 20) : 32'h0);
      if (source == board_port && destination == host_port) begin
        for (int i = at + 8; i < at + length; i++) response_data.push_back(frame[i]);
        response_length.push_back(length - 8);
        response_time.push_back(real'($time));
      end else if (source == stream_port) begin
        byte unsigned packet [$];
        if (destination != stream_destination_port)
          fail($sformatf("feature packet to port %04h, expected %04h", destination, stream_destination_port));
        for (int i = at + 8; i < at + length; i++) packet.push_back(frame[i]);
        feature_packet(packet);
      end else begin
        fail($sformatf("UDP datagram from port %04h to %04h", source, destination));
      end
    end
  endtask

  initial begin
    byte unsigned frame [$];
    int           length;
    forever begin
      wait (phy.received_length.size() > 0);
      length = phy.received_length.pop_front();
      void'(phy.received_end_ps.pop_front());
      frame.delete();
      for (int i = 0; i < length; i++) frame.push_back(phy.received_data.pop_front());
      dispatch(frame);
    end
  end

  // ARP and ICMP echo

  task automatic arp_request(input bit expect_reply = 1'b1);
    byte unsigned frame [$];
    int           replies_before = arp_replies;
    put48(frame, 48'hffff_ffff_ffff);
    put48(frame, host_mac);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, host_mac);
    put32(frame, host_ip);
    put48(frame, 48'h0);
    put32(frame, expect_reply ? board_ip : board_ip + 1);
    void'(phy.send_frame(frame));
    for (int waited = 0; waited < 500 && arp_replies == replies_before; waited++) #(100000);
    if (expect_reply && arp_replies == replies_before) fail("no ARP reply");
    if (!expect_reply && arp_replies != replies_before) fail("ARP reply to a request for another address");
    if (expect_reply) $display("[%0t ps] TB: ARP reply", $time);
  endtask

  logic [15:0] echo_number = 16'h0001;

  function automatic byte unsigned echo_byte(input int index, input logic [15:0] number);
    return 8'((index * 7 + number) & 8'hff);
  endfunction

  // Queues an echo request and returns its sequence number
  function automatic logic [15:0] send_echo(input int length);
    byte unsigned message [$];
    byte unsigned frame [$];
    logic [15:0]  sum;
    logic [15:0]  number = echo_number;
    echo_number++;
    message.push_back(8'd8);
    message.push_back(8'd0);
    put16(message, 16'h0000);
    put16(message, 16'h5154);
    put16(message, number);
    for (int i = 0; i < length; i++) message.push_back(echo_byte(i, number));
    sum = checksum(message, 0, message.size());
    message[2] = sum[15:8];
    message[3] = sum[7:0];
    ip_frame(frame, 8'd1, message);
    void'(phy.send_frame(frame));
    return number;
  endfunction

  // Takes the oldest echo reply and checks it against the request it answers; returns its number
  function automatic logic [15:0] take_echo(input int length);
    logic [15:0] number;
    int          count;
    if (echo_identifier.pop_front() != 16'h5154) fail("echo reply with another identifier");
    number = echo_sequence.pop_front();
    count = echo_length.pop_front();
    if (count != length) fail($sformatf("echo reply %0d has %0d bytes, sent %0d", number, count, length));
    for (int i = 0; i < count; i++) begin
      byte unsigned value = echo_data.pop_front();
      if (value != echo_byte(i, number)) begin
        fail($sformatf("echo reply %0d byte %0d is %02h", number, i, value));
        for (int k = i + 1; k < count; k++) void'(echo_data.pop_front());
        break;
      end
    end
    return number;
  endfunction

  task automatic echo_request(input int length, input bit expect_reply = 1'b1);
    logic [15:0] number = send_echo(length);
    for (int waited = 0; waited < 1000 && echo_length.size() == 0; waited++) #(100000);
    if (echo_length.size() == 0) begin
      if (expect_reply) fail($sformatf("no echo reply to %0d bytes", length));
      return;
    end
    if (!expect_reply) fail($sformatf("echo reply to %0d bytes, which must be dropped", length));
    if (take_echo(length) != number) fail("echo reply with another sequence number");
    if (expect_reply) $display("[%0t ps] TB: echo reply, %0d bytes", $time, length);
  endtask

  // Register protocol
  //
  // The host keeps its own copy of the next sequence number. Each op is {write, 7'b0, address,
  // data}; each result is {status, address, data}.
  logic [15:0] sequence_number = 16'h0000;
  int          requests_sent = 0;
  real         request_sent_ps;          // last request's final byte at the pins
  real         request_queued_ps;

  function automatic void request_payload(ref byte unsigned payload [$], input logic [7:0] opcode,
                                          input logic [15:0] number, ref logic [63:0] ops [$]);
    payload.delete();
    put16(payload, MAGIC);
    payload.push_back(opcode);
    payload.push_back(8'(ops.size()));
    put16(payload, number);
    put16(payload, 16'h0000);
    foreach (ops[i]) begin
      put32(payload, ops[i][63:32] & 32'h80ffffff);
      put32(payload, ops[i][31:0]);
    end
  endfunction

  // Sends a request frame; fault as in the PHY model. Returns the PHY's frame number.
  function automatic int send_request(input logic [7:0] opcode, input logic [15:0] number,
                                      ref logic [63:0] ops [$], input string fault = "");
    byte unsigned payload [$];
    byte unsigned frame [$];
    request_payload(payload, opcode, number, ops);
    if (trace) $display("[%0t ps] TB: request %02h number %0d, %0d ops, first %016h %s", $time, opcode, number,
                        ops.size(), ops[0], fault);
    udp_frame(frame, host_port, board_port, payload);
    requests_sent++;
    request_queued_ps = real'($time);
    return phy.send_frame(frame, fault);
  endfunction

  // Waits for the response with this opcode and number. Returns 0 on a time-out.
  task automatic take_response(input logic [7:0] opcode, input logic [15:0] number, input longint timeout_ps,
                               ref byte unsigned response [$], output bit found);
    longint waited = 0;
    found = 1'b0;
    forever begin
      int at = 0;
      for (int r = 0; r < response_length.size(); r++) begin
        if (response_length[r] >= 8 && get16(response_data, at) == MAGIC && response_data[at + 2] == (opcode | 8'h80) &&
            (opcode != 8'h01 || get16(response_data, at + 4) == number)) begin
          response.delete();
          for (int i = 0; i < response_length[r]; i++) response.push_back(response_data[at + i]);
          for (int i = 0; i < response_length[r]; i++) response_data.delete(at);
          response_length.delete(r);
          response_time.delete(r);
          found = 1'b1;
          return;
        end
        at += response_length[r];
      end
      if (waited >= timeout_ps) return;
      #(20000);
      waited += 20000;
    end
  endtask

  // One register request with its own next number. ok is 0 when no response came.
  task automatic registers(ref logic [63:0] ops [$], ref logic [63:0] results [$], output bit ok,
                           output logic [15:0] kept_number, input int number = -1, input bit advance = 1'b1,
                           input string fault = "");
    byte unsigned response [$];
    logic [15:0]  used = (number < 0) ? sequence_number : 16'(number);
    void'(send_request(8'h01, used, ops, fault));
    if (advance && number < 0) sequence_number++;
    wait (phy.symbol_data.size() == 0);
    request_sent_ps = phy.frame_end_ps.exists(phy.frames_queued - 1) ? phy.frame_end_ps[phy.frames_queued - 1] : 0.0;
    take_response(8'h01, used, RESPONSE_TIMEOUT_PS, response, ok);
    results.delete();
    kept_number = 16'h0;
    if (!ok) begin
      fail($sformatf("no response to register request %0d", used));
      return;
    end
    parse_results(response, ops.size(), results, kept_number);
  endtask

  function automatic void parse_results(ref byte unsigned response [$], input int count,
                                        ref logic [63:0] results [$], output logic [15:0] kept_number);
    kept_number = get16(response, 6);
    if (response[3] != 8'(count)) fail($sformatf("response count %0d for %0d operations", response[3], count));
    if (response.size() < 8 + 8 * count) begin
      fail($sformatf("response of %0d bytes for %0d operations", response.size(), count));
      return;
    end
    for (int i = 0; i < count; i++) results.push_back({get32(response, 8 + 8 * i), get32(response, 12 + 8 * i)});
  endfunction

  // Single access for the testbench's op runner
  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] read_data, input string fault = "");
    logic [63:0] ops [$];
    logic [63:0] results [$];
    bit          ok;
    logic [15:0] kept;
    ops.push_back({write, 7'b0, address, data});
    registers(ops, results, ok, kept, -1, 1'b1, fault);
    error = 1'b1;
    read_data = 32'h0;
    if (!ok || results.size() != 1) return;
    if (results[0][55:32] != address)
      fail($sformatf("response entry for address %06h, sent %06h", results[0][55:32], address));
    error = results[0][63:56] != 8'd0;
    if (results[0][63:56] > 8'd1)
      fail($sformatf("access %06h: status %0d", address, results[0][63:56]));
    read_data = results[0][31:0];
  endtask

  // Bulk read: count 1, one op with the bulk address, then 1,024 bytes when the status is 0. Its
  // number is a tag far from the register numbers, which the response must carry back.
  logic [15:0] bulk_tag = 16'hb000;
  task automatic bulk_read(input logic [7:0] opcode, input logic [23:0] address, output logic [7:0] status,
                           ref logic [31:0] words [$]);
    logic [63:0]  ops [$];
    byte unsigned response [$];
    bit           ok;
    ops.push_back({1'b0, 7'b0, address, 32'h0});
    bulk_tag++;
    void'(send_request(opcode, bulk_tag, ops));
    take_response(opcode, bulk_tag, RESPONSE_TIMEOUT_PS, response, ok);
    words.delete();
    status = 8'hff;
    if (!ok) begin
      fail($sformatf("no response to bulk read %02h of %06h", opcode, address));
      return;
    end
    status = response[8];
    if (response[3] != 8'd1 || get16(response, 4) != bulk_tag || get16(response, 6) != 16'h0000)
      fail($sformatf("bulk response with count %0d and bytes 4 to 7 %04h %04h, sent 1 and %04h 0000", response[3],
                     get16(response, 4), get16(response, 6), bulk_tag));
    if ((get32(response, 8) & 32'h00ffffff) != 32'(address))
      fail($sformatf("bulk response for %06h, asked for %06h", get32(response, 8) & 32'h00ffffff, address));
    if (status == 8'd0 && response.size() != 16 + 1024)
      fail($sformatf("bulk response of %0d bytes with status 0", response.size()));
    else if (status != 8'd0 && response.size() != 16)
      fail($sformatf("bulk response of %0d bytes with status %0d", response.size(), status));
    if (status == 8'd0)
      for (int i = 0; i < 256 && 16 + 4 * i + 3 < response.size(); i++) words.push_back(get32(response, 16 + 4 * i));
  endtask

  // A request frame that the image must drop: no response may come for its number. The request
  // reads ID unless another operation is given.
  task automatic bad_request(input string fault, input int payload_bytes = 0,
                             input logic [63:0] operation = {1'b0, 7'b0, 24'h000000, 32'h0});
    logic [63:0]  ops [$];
    byte unsigned response [$];
    bit           found;
    logic [15:0]  number = sequence_number;
    ops.push_back(operation);
    if (fault == "oversize") begin
      // a valid request padded past 1,518 bytes
      byte unsigned payload [$];
      byte unsigned frame [$];
      request_payload(payload, 8'h01, number, ops);
      while (payload.size() < 1480) payload.push_back(8'h00);
      udp_frame(frame, host_port, board_port, payload);
      void'(phy.send_frame(frame));
    end else if (fault == "runt") begin
      byte unsigned payload [$];
      byte unsigned frame [$];
      request_payload(payload, 8'h01, number, ops);
      udp_frame(frame, host_port, board_port, payload);
      while (frame.size() > 40) void'(frame.pop_back());
      void'(phy.send_frame(frame, "runt"));
    end else if (fault == "udp_length") begin
      // count 2 with one operation, and a UDP length that claims the second one beyond the IPv4 payload
      byte unsigned payload [$];
      byte unsigned frame [$];
      request_payload(payload, 8'h01, number, ops);
      payload[3] = 8'd2;
      udp_frame(frame, host_port, board_port, payload);
      frame[38] = 8'h00;
      frame[39] = 8'd32;
      void'(phy.send_frame(frame));
    end else if (fault == "bad_ip_checksum") begin
      byte unsigned payload [$];
      byte unsigned frame [$];
      request_payload(payload, 8'h01, number, ops);
      udp_frame(frame, host_port, board_port, payload);
      frame[24] ^= 8'h01;
      void'(phy.send_frame(frame));
    end else begin
      void'(send_request(8'h01, number, ops, fault));
    end
    take_response(8'h01, number, 20_000_000, response, found);
    if (found) fail($sformatf("response to a request sent with fault %s", fault));
    else $display("[%0t ps] TB: request with fault %s dropped", $time, fault);
  endtask

  // Feature stream receiver
  //
  // The testbench fills the expected records in frame order. Every record must come once, in
  // that order, with its states and features, and packet numbers must follow each other. Where
  // the testbench also gives the record as it left shot control, a record in the stream must be
  // that record word for word, and a lost one is told by those words rather than by the shot
  // number, which restarts after a sys reset.
  logic [15:0] stream_destination_port = 16'h4000;
  int          expect_record_shot [$];
  byte         expect_record_class [$];
  logic [15:0] expect_record_states [$];
  logic [15:0] expect_record_levels [$];
  int          expect_record_bank [$];
  bit          expect_record_bank_free [$];  // both banks hold the same settings at that shot
  bit          expect_record_known [$];      // the model knows the features exactly
  logic [15:0] expect_record_features [$];   // 16 per record: fI0, fQ0, .. fI7, fQ7
  logic [31:0] expect_record_words [$];      // 11 per record, as sent at shot control's port
  bit          expect_record_sent [$];       // the words above are given
  int          records_received = 0;
  int          records_checked = 0;
  int          packets_received = 0;
  logic [31:0] next_packet_number = 0;
  int          sequence_restarts_allowed = 0;
  int          plant_record = -1;
  int          plant_record_levels = -1;
  int          plant_packet_gap = -1;
  int          plant_drop_record = -1;
  int          largest_packet = 0;

  initial begin
    void'($value$plusargs("eth_plant_record=%d", plant_record));
    void'($value$plusargs("eth_plant_record_levels=%d", plant_record_levels));
    void'($value$plusargs("eth_plant_packet_gap=%d", plant_packet_gap));
    void'($value$plusargs("eth_plant_drop_record=%d", plant_drop_record));
  end

  task automatic feature_packet(ref byte unsigned packet [$]);
    int          count;
    logic [31:0] number;
    if (packet.size() < 8 || get16(packet, 0) != STREAM_MAGIC) begin
      fail("feature packet without its magic number");
      return;
    end
    count = get16(packet, 2);
    number = get32(packet, 4);
    if (packets_received == plant_packet_gap) number++;
    packets_received++;
    if (count < 1 || count > 33 || packet.size() != 8 + RECORD_BYTES * count)
      fail($sformatf("feature packet of %0d bytes says %0d records", packet.size(), count));
    if (number != next_packet_number) begin
      if (number == 0 && sequence_restarts_allowed > 0) sequence_restarts_allowed--;
      else fail($sformatf("feature packet sequence %0d, expected %0d: a packet was lost", number, next_packet_number));
    end
    next_packet_number = number + 1;
    if (count > largest_packet) largest_packet = count;
    for (int r = 0; r < count && 8 + RECORD_BYTES * (r + 1) <= packet.size(); r++)
      feature_record(packet, 8 + RECORD_BYTES * r);
  endtask

  // Records are kept as they come and compared at the end, when the testbench knows which shots
  // fell into a transmit reset
  logic [31:0] record_words [$];

  int records_seen = 0;

  task automatic feature_record(ref byte unsigned packet [$], input int at);
    records_seen++;
    if (records_seen - 1 == plant_drop_record) return;
    for (int k = 0; k < 11; k++) record_words.push_back(get32(packet, at + 4 * k));
    records_received++;
  endtask

  // Expected record e may be missing only if lossy[e] is set
  bit expect_record_lossy [$];
  int records_lost_in_reset = 0;

  function automatic bit sent_as(input int r, input int e);
    if (e >= expect_record_sent.size() || !expect_record_sent[e])
      return record_words[11 * r][31:16] == (expect_record_shot[e] & 16'hffff);
    for (int k = 0; k < 11; k++)
      if (record_words[11 * r + k] != expect_record_words[11 * e + k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_records();
    int e = 0;
    for (int r = 0; r < records_received; r++) begin
      int          shot = record_words[11 * r][31:16];
      logic [15:0] states = record_words[11 * r][15:0];
      logic [15:0] levels = record_words[11 * r + 2][15:0];
      logic [15:0] levels_wanted;
      logic [7:0]  flags = record_words[11 * r + 1][7:0];
      bit          valid = flags[0];
      while (e < expect_record_shot.size() && expect_record_lossy[e] && !sent_as(r, e)) begin
        records_lost_in_reset++;
        e++;
      end
      if (e >= expect_record_shot.size()) begin
        fail($sformatf("record %0d (shot %0d) beyond the %0d expected", r, shot, expect_record_shot.size()));
        return;
      end
      if (e == plant_record) states ^= 16'h0001;
      if (e == plant_record_levels) levels ^= 16'h0001;
      if (shot != (expect_record_shot[e] & 16'hffff)) begin
        fail($sformatf("record %0d is shot %0d, expected shot %0d: a record is missing, repeated or out of order",
                       r, shot, expect_record_shot[e]));
        return;
      end
      if (e < expect_record_sent.size() && expect_record_sent[e] && !sent_as(r, e))
        for (int k = 0; k < 11; k++)
          if (record_words[11 * r + k] != expect_record_words[11 * e + k]) begin
            fail($sformatf("record of shot %0d: word %0d is %08h, shot control sent %08h", shot, k,
                           record_words[11 * r + k], expect_record_words[11 * e + k]));
            break;
          end
      if (valid != (states != 16'hffff))
        fail($sformatf("record of shot %0d: valid flag %0b with states %04h", shot, valid, states));
      if (!(e < expect_record_bank_free.size() && expect_record_bank_free[e]) && flags[3] != expect_record_bank[e][0])
        fail($sformatf("record of shot %0d: bank flag %0b, expected bank %0d", shot, flags[3], expect_record_bank[e]));
      // levels are 0 in an invalid record, and 0 where the testbench gives none
      levels_wanted = (valid && e < expect_record_levels.size()) ? expect_record_levels[e] : 16'h0000;
      if (!valid && levels != 16'h0000)
        fail($sformatf("record of shot %0d: levels %04h in an invalid record", shot, levels));
      else if (!levels_accepted(expect_record_class[e], levels, levels_wanted))
        fail($sformatf("record of shot %0d: levels %04h, expected %04h", shot, levels, levels_wanted));
      case (expect_record_class[e])
        "V": if (!valid || states != expect_record_states[e])
          fail($sformatf("record of shot %0d: states %04h, expected valid %04h", shot, states, expect_record_states[e]));
        "I": if (valid || states != 16'hffff)
          fail($sformatf("record of shot %0d: states %04h, expected invalid", shot, states));
        default: if (valid && states != expect_record_states[e])
          fail($sformatf("record of shot %0d: states %04h, expected invalid or %04h", shot, states,
                         expect_record_states[e]));
      endcase
      if (valid && !(e < expect_record_known.size() && !expect_record_known[e]))
        for (int q = 0; q < 8; q++) begin
          logic [15:0] fi = record_words[11 * r + 3 + q][31:16];
          logic [15:0] fq = record_words[11 * r + 3 + q][15:0];
          if (fi != expect_record_features[16 * e + 2 * q] || fq != expect_record_features[16 * e + 2 * q + 1]) begin
            fail($sformatf("record of shot %0d: qubit %0d feature (%0d, %0d), expected (%0d, %0d)", shot, q,
                           $signed(fi), $signed(fq), $signed(expect_record_features[16 * e + 2 * q]),
                           $signed(expect_record_features[16 * e + 2 * q + 1])));
            break;
          end
        end
      records_checked++;
      e++;
    end
    while (e < expect_record_shot.size() && expect_record_lossy[e]) begin
      records_lost_in_reset++;
      e++;
    end
    if (e != expect_record_shot.size())
      fail($sformatf("feature stream: %0d of %0d records received, the first missing is shot %0d", records_checked,
                     expect_record_shot.size() - records_lost_in_reset, expect_record_shot[e]));
  endfunction

  // Called at the end of a test
  task automatic final_checks(input bit stream_on);
    if (response_length.size() != 0) fail($sformatf("%0d register responses nobody asked for", response_length.size()));
    if (echo_length.size() != 0) fail($sformatf("%0d echo replies nobody asked for", echo_length.size()));
    if (stream_on) begin
      while (expect_record_lossy.size() < expect_record_shot.size()) expect_record_lossy.push_back(1'b0);
      check_records();
    end
    $display("TB: Ethernet: %0d frames sent, %0d received (%0d rejected), shortest gap %0d bytes, %0d requests, %0d feature packets, %0d records (largest packet %0d)",
             phy.frames_sent, phy.frames_received, phy.frames_rejected, phy.shortest_gap, requests_sent,
             packets_received, records_received, largest_packet);
    if (records_lost_in_reset > 0) $display("TB: %0d records lost in a transmit reset", records_lost_in_reset);
  endtask

endmodule
