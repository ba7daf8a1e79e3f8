`timescale 1ps/1ps
// Behavioural stand-in for the image's Ethernet front end, for the host model's own testbench

// It follows the interface specification's Ethernet register protocol on a small register file,
// answers ARP and ICMP echo, returns a fixed pattern for bulk reads and sends feature packets on
// request. It transmits edge-aligned on its own 125 MHz clock, as the image does.
module eth_image_stub (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  logic [47:0] mac  = 48'h02_51_52_44_00_01;
  logic [31:0] ip   = {8'd192, 8'd168, 8'd1, 8'd100};

  int fcs_errors = 0;
  int runts = 0;
  int oversize = 0;
  int ip_errors = 0;
  int executed_writes = 0;
  int stub_errors = 0;

  function automatic logic [31:0] crc32(ref byte unsigned data [$], input int first, input int count);
    logic [31:0] crc = 32'hffffffff;
    for (int i = first; i < first + count; i++) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] checksum(ref byte unsigned data [$], input int first, input int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic logic [15:0] get16(ref byte unsigned data [$], input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic void put16(ref byte unsigned data [$], input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned data [$], input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  // Transmit: frames without preamble and FCS
  byte unsigned tx_data [$];
  int           tx_length [$];
  int           gap_bytes = 12;

  initial begin
    byte unsigned line [$];
    int           length;
    logic [31:0]  fcs;
    txc = 1'b0;
    tx_ctl = 1'b0;
    txd = 4'h0;
    #5300;
    forever begin
      line.delete();
      if (tx_length.size() > 0) begin
        byte unsigned frame [$];
        frame.delete();
        length = tx_length.pop_front();
        for (int i = 0; i < length; i++) frame.push_back(tx_data.pop_front());
        while (frame.size() < 60) frame.push_back(8'h00);
        fcs = crc32(frame, 0, frame.size());
        for (int i = 0; i < 7; i++) line.push_back(8'h55);
        line.push_back(8'hd5);
        foreach (frame[i]) line.push_back(frame[i]);
        for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
      end
      foreach (line[i]) begin
        txc = 1'b1; tx_ctl = 1'b1; txd = line[i][3:0];
        #4000;
        txc = 1'b0; txd = line[i][7:4];
        #4000;
      end
      for (int i = 0; i < (line.size() > 0 ? gap_bytes : 1); i++) begin
        txc = 1'b1; tx_ctl = 1'b0; txd = 4'h0;
        #4000;
        txc = 1'b0;
        #4000;
      end
    end
  end

  function automatic void send(ref byte unsigned frame [$]);
    foreach (frame[i]) tx_data.push_back(frame[i]);
    tx_length.push_back(frame.size());
  endfunction

  // Replies swap the addresses of the request
  function automatic void reply_header(ref byte unsigned request [$], ref byte unsigned reply [$]);
    reply.delete();
    for (int i = 6; i < 12; i++) reply.push_back(request[i]);
    for (int i = 0; i < 6; i++) reply.push_back(mac[47 - 8*i -: 8]);
    reply.push_back(request[12]);
    reply.push_back(request[13]);
  endfunction

  function automatic void ip_reply(ref byte unsigned request [$], ref byte unsigned reply [$],
                                   ref byte unsigned payload [$]);
    logic [15:0] sum;
    reply_header(request, reply);
    reply.push_back(8'h45);
    reply.push_back(8'h00);
    put16(reply, 16'(20 + payload.size()));
    put16(reply, 16'h0);
    put16(reply, 16'h4000);
    reply.push_back(8'd64);
    reply.push_back(request[23]);
    put16(reply, 16'h0);
    put32(reply, ip);
    for (int i = 26; i < 30; i++) reply.push_back(request[i]);
    sum = checksum(reply, 14, 20);
    reply[24] = sum[15:8];
    reply[25] = sum[7:0];
    foreach (payload[i]) reply.push_back(payload[i]);
  endfunction

  // Register file and replay cache
  logic [31:0]  registers [logic [23:0]];
  bit           kept = 1'b0;
  logic [15:0]  kept_number;
  byte unsigned kept_response [$];

  function automatic void registers_request(ref byte unsigned request [$], input int at, input int length,
                                            ref byte unsigned response [$]);
    int          count = request[at + 3];
    logic [15:0] number = get16(request, at + 4);
    bit          stopped = 1'b0;
    response.delete();
    if (kept && number == kept_number) begin
      foreach (kept_response[i]) response.push_back(kept_response[i]);
      return;
    end
    for (int i = 0; i < 8; i++) response.push_back(request[at + i]);
    response[2] |= 8'h80;
    if (kept && number != kept_number + 16'd1) begin
      response[6] = kept_number[15:8];
      response[7] = kept_number[7:0];
      for (int k = 0; k < count; k++) begin
        response.push_back(8'd3);
        for (int i = 1; i < 4; i++) response.push_back(request[at + 8 + 8*k + i]);
        put32(response, 32'h0);
      end
      return;
    end
    for (int k = 0; k < count; k++) begin
      int          op = at + 8 + 8*k;
      bit          write = request[op][7];
      logic [23:0] address = {request[op + 1], request[op + 2], request[op + 3]};
      logic [31:0] data = {request[op + 4], request[op + 5], request[op + 6], request[op + 7]};
      logic [7:0]  status = 8'd0;
      logic [31:0] read_data = 32'h0;
      if (stopped) status = 8'd2;
      else if (address >= 24'h000100) status = 8'd1;
      else if (write) begin
        registers[address] = data;
        executed_writes++;
      end else begin
        read_data = registers.exists(address) ? registers[address] : 32'h0;
      end
      if (status == 8'd1) stopped = 1'b1;
      response.push_back(status);
      response.push_back(address[23:16]);
      response.push_back(address[15:8]);
      response.push_back(address[7:0]);
      put32(response, read_data);
    end
    kept = 1'b1;
    kept_number = number;
    kept_response.delete();
    foreach (response[i]) kept_response.push_back(response[i]);
  endfunction

  // Bulk read: word k of the block at a is {a[15:0], k}
  function automatic void bulk_request(ref byte unsigned request [$], input int at,
                                       ref byte unsigned response [$]);
    logic [23:0] address = {request[at + 9], request[at + 10], request[at + 11]};
    response.delete();
    for (int i = 0; i < 8; i++) response.push_back(request[at + i]);
    response[2] |= 8'h80;
    response.push_back(address[7:0] == 0 ? 8'd0 : 8'd1);
    for (int i = 9; i < 16; i++) response.push_back(request[at + i]);
    if (address[7:0] == 0)
      for (int k = 0; k < 256; k++) put32(response, {address[15:0], 16'(k)});
  endfunction

  task automatic receive(ref byte unsigned frame [$]);
    byte unsigned reply [$];
    if (frame[0] != 8'hff && {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != mac) return;
    if (get16(frame, 12) == 16'h0806) begin
      if ({frame[38], frame[39], frame[40], frame[41]} != ip) return;
      reply_header(frame, reply);
      for (int i = 14; i < 20; i++) reply.push_back(frame[i]);
      put16(reply, 16'h0002);
      for (int i = 0; i < 6; i++) reply.push_back(mac[47 - 8*i -: 8]);
      put32(reply, ip);
      for (int i = 22; i < 32; i++) reply.push_back(frame[i]);
      send(reply);
      return;
    end
    if (get16(frame, 12) != 16'h0800) return;
    if (checksum(frame, 14, 20) != 16'h0) begin
      ip_errors++;
      return;
    end
    if (frame[23] == 8'd1) begin
      byte unsigned message [$];
      logic [15:0]  sum;
      int           total = get16(frame, 16);
      if (total - 28 > 1472) return;
      for (int i = 34; i < 14 + total; i++) message.push_back(frame[i]);
      message[0] = 8'd0;
      message[2] = 8'h0;
      message[3] = 8'h0;
      sum = checksum(message, 0, message.size());
      message[2] = sum[15:8];
      message[3] = sum[7:0];
      ip_reply(frame, reply, message);
      send(reply);
      return;
    end
    if (frame[23] == 8'd17 && get16(frame, 36) == 16'h5152) begin
      byte unsigned datagram [$];
      byte unsigned response [$];
      int           length = get16(frame, 38) - 8;
      if (get16(frame, 42) != 16'h5152) return;
      if (frame[44] == 8'h01) registers_request(frame, 42, length, response);
      else bulk_request(frame, 42, response);
      put16(datagram, 16'h5152);
      put16(datagram, get16(frame, 34));
      put16(datagram, 16'(8 + response.size()));
      put16(datagram, 16'h0);
      foreach (response[i]) datagram.push_back(response[i]);
      ip_reply(frame, reply, datagram);
      send(reply);
    end
  endtask

  // Receive, data centred on rxc
  initial begin
    byte unsigned line [$];
    logic [3:0]   low;
    logic         valid, valid_xor_error;
    forever begin
      @(posedge rxc);
      low = rxd;
      valid = rx_ctl;
      @(negedge rxc);
      valid_xor_error = rx_ctl;
      if (valid) begin
        line.push_back({rxd, low});
        continue;
      end
      if (line.size() > 0) begin
        byte unsigned frame [$];
        int           sfd;
        frame.delete();
        sfd = -1;
        for (int i = 0; i < line.size(); i++) if (line[i] == 8'hd5) begin sfd = i; break; end
        for (int i = sfd + 1; i < line.size(); i++) frame.push_back(line[i]);
        line.delete();
        if (sfd < 0 || frame.size() < 64) runts++;
        else if (frame.size() > 1518) oversize++;
        else if (crc32(frame, 0, frame.size() - 4) !=
                 {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]})
          fcs_errors++;
        else begin
          repeat (4) void'(frame.pop_back());
          receive(frame);
        end
      end
    end
  end

  // Feature packets of `count` records starting at shot `first`, packets of up to `per_packet`
  function automatic void stream(input logic [47:0] destination_mac, input logic [31:0] destination_ip,
                                 input logic [15:0] destination_port, input int first, input int count,
                                 input int per_packet, inout logic [31:0] packet_number);
    int done = 0;
    while (done < count) begin
      byte unsigned frame [$];
      byte unsigned datagram [$];
      int           records = (count - done < per_packet) ? count - done : per_packet;
      logic [15:0]  sum;
      for (int i = 0; i < 6; i++) frame.push_back(destination_mac[47 - 8*i -: 8]);
      for (int i = 0; i < 6; i++) frame.push_back(mac[47 - 8*i -: 8]);
      put16(frame, 16'h0800);
      frame.push_back(8'h45);
      frame.push_back(8'h00);
      put16(frame, 16'(28 + 8 + 44 * records));
      put16(frame, 16'h0);
      put16(frame, 16'h4000);
      frame.push_back(8'd64);
      frame.push_back(8'd17);
      put16(frame, 16'h0);
      put32(frame, ip);
      put32(frame, destination_ip);
      sum = checksum(frame, 14, 20);
      frame[24] = sum[15:8];
      frame[25] = sum[7:0];
      put16(frame, 16'h5153);
      put16(frame, destination_port);
      put16(frame, 16'(8 + 8 + 44 * records));
      put16(frame, 16'h0);
      put16(frame, 16'h5153);
      put16(frame, 16'(records));
      put32(frame, packet_number);
      packet_number++;
      for (int r = 0; r < records; r++) begin
        int shot = first + done + r;
        put32(frame, {16'(shot), stub_states(shot)});
        put32(frame, {16'h0, 8'h0, 4'h0, 1'(shot % 2), 2'b0, 1'b1});
        put32(frame, {16'h0, stub_levels(shot)});
        for (int q = 0; q < 8; q++) put32(frame, {stub_feature(shot, 2 * q), stub_feature(shot, 2 * q + 1)});
      end
      send(frame);
      done += records;
    end
  endfunction

  function automatic logic [15:0] stub_states(input int shot);
    return 16'((shot * 37) & 16'h5555);
  endfunction

  function automatic logic [15:0] stub_levels(input int shot);
    return 16'((shot * 53 + 7) & 16'hffff);
  endfunction

  function automatic logic [15:0] stub_feature(input int shot, input int index);
    return 16'(shot * 101 - index * 977);
  endfunction

endmodule
