`timescale 1ps/1ps
// PHY side of the RGMII link: sends frames to the image and checks every frame it sends

// The PHY runs its receive clock (rgmii_rxc) from its own oscillator, 125 MHz offset by ppm, and
// adds the RGMII clock delay itself, so the image sees each nibble centred on an rxc edge. On the
// transmit side the image forwards rgmii_txc edge-aligned with its data and the PHY samples 2 ns
// after each edge.
module eth_phy_model (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  localparam real NOMINAL_PERIOD_PS = 8000.0;
  localparam int  PREAMBLE_BYTES    = 7;
  localparam int  MIN_FRAME         = 64;      // with FCS, without preamble
  localparam int  MAX_FRAME         = 1518;
  localparam int  MIN_IFG           = 12;      // bytes

  int  errors = 0;
  real ppm = 0.0;
  int  ifg_bytes = MIN_IFG;                   // gap this model leaves after each frame it sends

  // Checker settings for planted faults: a frame whose FCS is flipped before the check, and a
  // required gap longer than the standard one
  int  corrupt_frame = -1;
  int  required_ifg = MIN_IFG;

  // The testbench arms the receive checks once the image's transmit side is out of its first reset
  bit  armed = 1'b1;

  initial begin
    void'($value$plusargs("eth_corrupt_tx_frame=%d", corrupt_frame));
    void'($value$plusargs("eth_required_ifg=%d", required_ifg));
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("[%0t ps] ERROR: eth phy: %s", $time, message);
  endfunction

  // CRC-32 of IEEE 802.3, reflected
  function automatic logic [31:0] crc32(ref byte unsigned data [$], input int first, input int count);
    logic [31:0] crc = 32'hffffffff;
    for (int i = first; i < first + count; i++) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Transmit to the image
  //
  // Each queued symbol is one byte with RX_DV and RX_ER. The clock loop takes one per cycle and
  // sends idle when the queue is empty.
  byte unsigned symbol_data [$];
  bit           symbol_valid [$];
  bit           symbol_error [$];
  int           symbol_frame [$];    // frame number on the frame's last byte, -1 otherwise

  real slot_ps = 3000.0;              // next time a queued byte can start at the pins
  int  frames_queued = 0;
  int  frames_sent = 0;
  real frame_start_ps [int];         // first preamble byte of each frame at the pins
  real frame_end_ps [int];           // last FCS byte at the pins

  function automatic void queue_idle(input int count);
    for (int i = 0; i < count; i++) begin
      symbol_data.push_back(8'h00);
      symbol_valid.push_back(1'b0);
      symbol_error.push_back(1'b0);
      symbol_frame.push_back(-1);
    end
  endfunction

  // Frame without preamble and FCS. fault: "" normal, "bad_fcs", "runt" (no padding),
  // "short_preamble" (two preamble bytes), "rx_error" (RX_ER in the middle of the frame),
  // "preamble_rx_error" (RX_ER on the third preamble byte).
  // Returns the frame number.
  function automatic int send_frame(input byte unsigned frame [$], input string fault = "");
    byte unsigned wire_bytes [$];
    logic [31:0]  fcs;
    int           number = frames_queued;
    int           preamble = (fault == "short_preamble") ? 2 : PREAMBLE_BYTES;
    if (fault != "runt") while (frame.size() < MIN_FRAME - 4) frame.push_back(8'h00);
    fcs = crc32(frame, 0, frame.size());
    if (fault == "bad_fcs") fcs ^= 32'h00000001;
    for (int i = 0; i < preamble; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hd5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    foreach (wire_bytes[i]) begin
      symbol_data.push_back(wire_bytes[i]);
      symbol_valid.push_back(1'b1);
      symbol_error.push_back((fault == "rx_error" && i == wire_bytes.size() / 2) ||
                             (fault == "preamble_rx_error" && i == 2));
      symbol_frame.push_back(i == 0 ? -2 - number : (i == wire_bytes.size() - 1) ? number : -1);
    end
    queue_idle(ifg_bytes);
    frames_queued++;
    return number;
  endfunction

  function automatic bit transmit_idle();
    return symbol_data.size() == 0;
  endfunction

  // Time from now at which a frame queued now would start at the pins
  function automatic real period_ps();
    return NOMINAL_PERIOD_PS / (1.0 + ppm * 1.0e-6);
  endfunction

  initial begin
    real         edge_ps = 3000.0;
    real         quarter;
    longint      delay;
    byte unsigned data;
    bit           valid, error;
    int           frame;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    forever begin
      quarter = NOMINAL_PERIOD_PS / (1.0 + ppm * 1.0e-6) / 4.0;
      data = 8'h00; valid = 1'b0; error = 1'b0; frame = -1;
      if (symbol_data.size() > 0) begin
        data  = symbol_data.pop_front();
        valid = symbol_valid.pop_front();
        error = symbol_error.pop_front();
        frame = symbol_frame.pop_front();
      end

      // Low nibble and RX_DV a quarter period before the rising edge
      delay = longint'(edge_ps) - $time;
      if (delay > 0) #(delay);
      rxd = data[3:0];
      rx_ctl = valid;
      if (frame <= -2) frame_start_ps[-2 - frame] = real'($time);
      edge_ps += quarter;
      delay = longint'(edge_ps) - $time;
      if (delay > 0) #(delay);
      rxc = 1'b1;

      // High nibble and RX_DV xor RX_ER for the falling edge
      edge_ps += quarter;
      delay = longint'(edge_ps) - $time;
      if (delay > 0) #(delay);
      rxd = data[7:4];
      rx_ctl = valid ^ error;
      edge_ps += quarter;
      delay = longint'(edge_ps) - $time;
      if (delay > 0) #(delay);
      rxc = 1'b0;
      if (frame >= 0) begin
        frame_end_ps[frame] = real'($time);
        frames_sent++;
      end
      edge_ps += quarter;
      slot_ps = edge_ps;
    end
  end

  // Receive from the image
  byte unsigned received_data [$];    // frames without preamble and FCS, one after the other
  int           received_length [$];
  real          received_end_ps [$];
  int           frames_received = 0;
  int           frames_rejected = 0;
  int           shortest_gap = 1 << 30;

  byte unsigned current [$];
  int           idle_cycles = 0;
  bit           seen_frame = 1'b0;
  bit           in_frame = 1'b0;
  bit           error_seen = 1'b0;

  task automatic end_of_frame();
    int          index = frames_received + frames_rejected;
    int          length;
    logic [31:0] fcs;
    logic [31:0] sent;
    bit          good = 1'b1;
    int          sfd = -1;

    for (int i = 0; i < current.size(); i++)
      if (current[i] != 8'h55) begin sfd = i; break; end
    if (sfd != PREAMBLE_BYTES || current[sfd] != 8'hd5) begin
      fail($sformatf("frame %0d: preamble of %0d bytes then 0x%02h, expected 7 bytes of 0x55 and the SFD", index,
                     sfd, sfd >= 0 ? current[sfd] : 8'h00));
      good = 1'b0;
    end
    length = current.size() - PREAMBLE_BYTES - 1;
    if (good && length < MIN_FRAME) begin
      fail($sformatf("frame %0d: %0d bytes, below the minimum of %0d", index, length, MIN_FRAME));
      good = 1'b0;
    end
    if (good && length > MAX_FRAME) begin
      fail($sformatf("frame %0d: %0d bytes, above the maximum of %0d", index, length, MAX_FRAME));
      good = 1'b0;
    end
    if (good) begin
      fcs = crc32(current, PREAMBLE_BYTES + 1, length - 4);
      for (int i = 0; i < 4; i++) sent[8*i +: 8] = current[current.size() - 4 + i];
      if (index == corrupt_frame) sent ^= 32'h00010000;
      if (fcs != sent) begin
        fail($sformatf("frame %0d: FCS error, sent 0x%08h, computed 0x%08h", index, sent, fcs));
        good = 1'b0;
      end
    end
    if (error_seen) begin
      fail($sformatf("frame %0d: TX_ER asserted", index));
      good = 1'b0;
    end
    if (good) begin
      for (int i = PREAMBLE_BYTES + 1; i < current.size() - 4; i++) received_data.push_back(current[i]);
      received_length.push_back(length - 4);
      received_end_ps.push_back(real'($time));
      frames_received++;
    end else begin
      frames_rejected++;
    end
    current.delete();
  endtask

  initial begin
    logic [3:0] low, high;
    logic       enable, enable_xor_error;
    forever begin
      @(posedge txc);
      #2000;
      low = txd;
      enable = tx_ctl;
      @(negedge txc);
      #2000;
      high = txd;
      enable_xor_error = tx_ctl;
      if (!armed) begin
        in_frame = 1'b0;
        seen_frame = 1'b0;
        current.delete();
        continue;
      end
      if ($isunknown({low, high, enable, enable_xor_error}) && (enable !== 1'b0 || enable_xor_error !== 1'b0)) begin
        fail("unknown level on the transmit pins");
        continue;
      end
      if (enable) begin
        if (!in_frame) begin
          if (seen_frame && idle_cycles < required_ifg)
            fail($sformatf("interframe gap of %0d bytes before frame %0d, minimum %0d", idle_cycles,
                           frames_received + frames_rejected, required_ifg));
          if (seen_frame && idle_cycles < shortest_gap) shortest_gap = idle_cycles;
          in_frame = 1'b1;
          error_seen = 1'b0;
        end
        if (!enable_xor_error) error_seen = 1'b1;
        current.push_back({high, low});
      end else begin
        if (enable_xor_error === 1'b1) fail("TX_ER outside a frame");
        if (in_frame) begin
          in_frame = 1'b0;
          seen_frame = 1'b1;
          idle_cycles = 0;
          end_of_frame();
        end
        idle_cycles++;
      end
    end
  end

endmodule
