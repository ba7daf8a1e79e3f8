// Register access over the RGMII pins for tb_top, included in its module

  // Before the PLL locks, the primitive models' output flops hold their initial values, which a
  // random-initial run makes arbitrary, so the PHY checks start after the first transmit reset
  initial begin
    host.phy.armed = 1'b0;
    wait (dut.pll_locked === 1'b1);
    wait (`TB_RST_TX === 1'b0);
    host.phy.armed = 1'b1;
  end

  // Accesses as the register core's side of the bus sees them
  real         landing_ps [$];
  logic [23:0] landing_addr [$];

  bit trace_bus = 1'b0;

  initial begin
    logic valid_before = 1'b0;
    logic ready_before = 1'b0;
    trace_bus = $test$plusargs("eth_trace");
    forever begin
      @(posedge ctl_clk);
      #1;
      if (`TB_BUS_VALID && (!valid_before || ready_before)) begin
        landing_ps.push_back(real'($time) - 1.0);
        landing_addr.push_back(`TB_BUS_ADDR);
        if (trace_bus) $display("[%0t ps] TB: bus access %06h lands", $time - 1, `TB_BUS_ADDR);
      end
      if (trace_bus && `TB_BUS_READY) $display("[%0t ps] TB: bus access %06h ready, error %0b", $time - 1,
                                               `TB_BUS_ADDR, `TB_BUS_ERROR);
      valid_before = `TB_BUS_VALID;
      ready_before = `TB_BUS_READY;
    end
  end

  // Receive commits, host engine states and swap steps in the log (+engine_trace)
`ifndef QRD_NETLIST
  bit trace_engine = 1'b0;

  initial trace_engine = $test$plusargs("engine_trace");

  always @(posedge dut.host.receiver.rx_clk)
    if (trace_engine && dut.host.receiver.commit)
      $display("[%0t ps] TB: receive commit of %0d words", $time, dut.host.receiver.commit_words);

  always @(posedge ctl_clk)
    if (trace_engine && dut.host.receive_fifo.committed_seen_valid &&
        dut.host.receive_fifo.committed_seen_next != dut.host.receive_fifo.committed_seen)
      $display("[%0t ps] TB: receive snapshot %0d seen, %0d words available", $time,
               dut.host.receive_fifo.committed_seen_next, dut.host.rx_available);

  always @(dut.host.engine.state)
    if (trace_engine) $display("[%0t ps] TB: engine %s", $time, dut.host.engine.state.name());

  always @(posedge ctl_clk)
    if (trace_engine && `TB_CORE.registers.swap_forward)
      $display("[%0t ps] TB: swap to bank %0d forwarded at stream sample %0d", $time, `TB_CORE.registers.swap_target,
               stream_index);

  always @(posedge `TB_CORE.control.clk) begin
    if (trace_engine && `TB_CORE.control.swap_request && !`TB_CORE.control.pending_q)
      $display("[%0t ps] TB: swap request at shot control, stream sample %0d", $time, stream_index);
    if (trace_engine && `TB_CORE.control.swap_apply)
      $display("[%0t ps] TB: swap applied at stream sample %0d", $time, stream_index);
  end
`endif

  // First access to addr that lands after after_ps, or -1
  function automatic real landing_after(input real after_ps, input logic [23:0] addr);
    for (int i = landing_ps.size() - 1; i >= 0 && landing_ps[i] > after_ps; i--)
      if (landing_addr[i] == addr && (i == 0 || landing_ps[i - 1] <= after_ps || landing_addr[i - 1] != addr))
        return landing_ps[i];
    return -1.0;
  endfunction

  // Request latency from the first preamble byte at rgmii_rxd to the access landing, for
  // single-operation requests. The receive FIFO passes its committed pointer to ctl_clk over a
  // handshake that repeats every 160 ns (8 ctl_clk cycles) at a phase fixed since start-up, so every
  // such request lands on one 160 ns grid and the latency is kept per phase modulo 160 ns. Taken
  // modulo 80 ns, one phase holds two latencies 80 ns apart.
  real latency_by_phase [int];
  real latency_max_ps = 0.0;
  real latency_min_ps = 1.0e12;        // from the request being queued, for the op runner's lead
  int  latency_samples = 0;

  function automatic int frame_phase(input real start_ps);
    longint offset = longint'(start_ps - ctl_edge_ps) % 160000;
    if (offset < 0) offset += 160000;
    return int'(offset / 500);
  endfunction

  // The calibration ends once it has seen ten phases modulo 80 ns, as it did when the cases were
  // timed, so the stream of every case starts where it did. The table may then lack some phases
  // modulo 160 ns, which send_timed passes over.
  bit calibrated_80 [int];

  real ctl_edge_ps = 0.0;
  bit  calibrating = 1'b0;

  initial begin
    @(posedge ctl_clk);
    ctl_edge_ps = real'($time);
  end

  task automatic ethernet_access(input bit write, input logic [23:0] addr, input logic [31:0] wdata,
                                 output bit error, output logic [31:0] rdata);
    int  frame = host.phy.frames_queued;
    real queued = real'($time);
    real start;
    real landed;
    host.access(write, addr, wdata, error, rdata);
    if (!host.phy.frame_start_ps.exists(frame)) return;
    start = host.phy.frame_start_ps[frame];
    landed = landing_after(start, addr);
    if (landed > 0.0 && landed - queued < latency_min_ps) latency_min_ps = landed - queued;
    if (landed > 0.0 && host.phy.ppm == 0.0 && calibrating) begin
      int phase = frame_phase(start);
      if (!latency_by_phase.exists(phase) || landed - start > latency_by_phase[phase])
        latency_by_phase[phase] = landed - start;
      calibrated_80[phase % 160] = 1'b1;
    end
    if (landed > 0.0 && landed - start > latency_max_ps) latency_max_ps = landed - start;
    if (trace_bus && landed > 0.0)
      $display("[%0t ps] TB: latency %0.1f ns at phase %0d (start %0.1f ns)", $time, (landed - start) / 1000.0,
               frame_phase(start), start / 1000.0);
    latency_samples++;
  endtask

  // Single reads at every phase of the PHY clock against ctl_clk
  task automatic ethernet_calibrate();
    bit          error;
    logic [31:0] rdata;
    calibrating = 1'b1;
    for (int k = 0; k < 30 && ((calibrated_80.num() < 10 && host.phy.ppm == 0.0) || k < 5); k++) begin
      #(longint'(host.phy.period_ps()) * (k % 11) + 1000);
      ethernet_access(1'b0, 24'h000000, 32'h0, error, rdata);
    end
    calibrating = 1'b0;
  endtask

  // Lead in stream samples: an op is sent this early, so that it lands at its sample or just after
  function automatic longint lead_samples();
    if (latency_min_ps > 1.0e11) return 0;
    return longint'($floor(latency_min_ps / 4000.0));
  endfunction

  // Sends a single-operation request at the PHY slot whose calibrated latency lands it closest
  // to target_ps (never before it), and returns the slot time
  task automatic send_timed(input logic [63:0] op, input real target_ps, output real start_ps);
    real         period = host.phy.period_ps();
    real         quarter = period / 4.0;
    real         best = -1.0;
    real         best_landing = 0.0;
    logic [63:0] ops [$];
    real         candidate;
    candidate = host.phy.slot_ps + real'(host.phy.symbol_data.size() + 1) * period;
    for (int k = 0; k < 2000; k++, candidate += period) begin
      int  phase = frame_phase(candidate);
      real landing;
      if (!latency_by_phase.exists(phase)) continue;
      landing = candidate + latency_by_phase[phase];
      if (landing < target_ps - 1000.0) continue;
      if (best < 0.0 || landing < best_landing) begin
        best = candidate;
        best_landing = landing;
      end
      if (landing > target_ps + 40000.0) break;
    end
    if (best < 0.0) begin
      fail($sformatf("no calibrated request latency reaches %0.1f ns", target_ps / 1000.0));
      best = host.phy.slot_ps + period;
    end
    wait_ps(best - quarter - 500.0);
    ops.push_back(op);
    start_ps = best;
    void'(host.send_request(8'h01, host.sequence_number, ops));
    host.sequence_number++;
  endtask

  // Sends a single-operation request whose frame starts at the first PHY slot at or after at_ps
  task automatic send_at(input logic [63:0] op, input real at_ps, output real start_ps);
    real         period = host.phy.period_ps();
    real         slot;
    logic [63:0] ops [$];
    wait (host.phy.symbol_data.size() == 0);
    slot = host.phy.slot_ps + period;
    while (slot < at_ps) slot += period;
    wait_ps(slot - period / 4.0 - 500.0);
    ops.push_back(op);
    start_ps = slot;
    void'(host.send_request(8'h01, host.sequence_number, ops));
    host.sequence_number++;
  endtask

  task automatic wait_ps(input real t);
    longint delay = longint'(t) - $time;
    if (delay > 0) #(delay);
  endtask

  // Ops that fall due together go out as one request, which ends after an op that must fail
  // because the rest would not run
  task automatic run_batch(input int first, input int last);
    logic [63:0] ops [$];
    logic [63:0] results [$];
    bit          ok;
    logic [15:0] kept;
    for (int i = first; i <= last; i++)
      ops.push_back({op_is_write(i), 7'b0, op_addr[i], op_is_write(i) ? op_data[i] : 32'h0});
    if (ops.size() == 1) begin
      bit          error;
      logic [31:0] rdata;
      ethernet_access(ops[0][63], op_addr[first], op_data[first], error, rdata);
      check_op(first, error, rdata);
      return;
    end
    host.registers(ops, results, ok, kept);
    bus_accesses += ops.size();
    if (!ok || results.size() != ops.size()) return;
    for (int i = first; i <= last; i++) begin
      logic [7:0] status = results[i - first][63:56];
      if (status > 8'd1) fail($sformatf("op %0d: status %0d", i, status));
      check_op(i, status != 8'd0, results[i - first][31:0]);
    end
  endtask

  // Requests in flight: the op runner does not wait for a response before it sends the next
  // request, because the engine takes requests in arrival order. A process checks the responses.
  // Requests in flight are held to 3 KB so that they fit in the 4 KB receive FIFO.
  int          flight_first [$];
  int          flight_last [$];
  logic [15:0] flight_number [$];
  int          flight_bytes = 0;
  localparam int FLIGHT_LIMIT = 3072;

  function automatic int request_bytes(input int count);
    return 66 + 8 * count;
  endfunction

  task automatic send_batch(input int first, input int last);
    logic [63:0] ops [$];
    int          bytes = request_bytes(last - first + 1);
    wait (flight_bytes + bytes <= FLIGHT_LIMIT);
    flight_bytes += bytes;
    for (int i = first; i <= last; i++)
      ops.push_back({op_is_write(i), 7'b0, op_addr[i], op_is_write(i) ? op_data[i] : 32'h0});
    flight_first.push_back(first);
    flight_last.push_back(last);
    flight_number.push_back(host.sequence_number);
    if (trace_bus) $display("[%0t ps] TB: ops %0d to %0d (samples %0d to %0d) sent at sample %0d", $time, first, last,
                            op_sample[first], op_sample[last], stream_index);
    void'(host.send_request(8'h01, host.sequence_number, ops));
    host.sequence_number++;
    bus_accesses += ops.size();
  endtask

  initial begin
    byte unsigned response [$];
    logic [63:0]  results [$];
    bit           found;
    logic [15:0]  kept;
    forever begin
      wait (flight_first.size() > 0);
      host.take_response(8'h01, flight_number[0], host.RESPONSE_TIMEOUT_PS, response, found);
      if (!found) begin
        fail($sformatf("no response to request %0d (ops %0d to %0d)", flight_number[0], flight_first[0],
                       flight_last[0]));
      end else begin
        results.delete();
        if (trace_bus) $display("[%0t ps] TB: ops %0d to %0d answered at sample %0d", $time, flight_first[0],
                                flight_last[0], stream_index);
        host.parse_results(response, flight_last[0] - flight_first[0] + 1, results, kept);
        for (int i = flight_first[0]; i <= flight_last[0] && i - flight_first[0] < results.size(); i++) begin
          logic [7:0] status;
          status = results[i - flight_first[0]][63:56];
          if (status > 8'd1) fail($sformatf("op %0d: status %0d", i, status));
          check_op(i, status != 8'd0, results[i - flight_first[0]][31:0]);
        end
      end
      flight_bytes -= request_bytes(flight_last[0] - flight_first[0] + 1);
      void'(flight_first.pop_front());
      void'(flight_last.pop_front());
      void'(flight_number.pop_front());
    end
  end

  task automatic drain_flight();
    wait (flight_first.size() == 0 && ctl_checks_open == 0);
  endtask

  // A load (bank writes one after the other, at most LOAD_GAP samples apart) goes out in requests
  // of up to 128 writes as soon as its first write is due, and each following request of the same
  // load right behind it. The engine takes 160 ns per operation and about 3.7 us between
  // requests, so a load lands well ahead of its schedule but never before its first sample. Every
  // other op has a request of its own.
  localparam longint LOAD_GAP = 200;

  function automatic bit bank_write(input int index);
    return op_kind[index] == "W" && op_addr[index] >= 24'h100000;
  endfunction

  function automatic bit continues_load(input int index);
    return index > 0 && bank_write(index) && bank_write(index - 1) &&
           op_sample[index] - op_sample[index - 1] <= LOAD_GAP;
  endfunction

  // Bank reads due at one sample (a read-back of a whole bank) also share a request
  function automatic bit bank_read(input int index);
    return op_kind[index] == "R" && op_addr[index] >= 24'h100000;
  endfunction

  function automatic int traffic_batch_end(input int first);
    int last = first;
    if (bank_read(first)) begin
      while (last + 1 < op_sample.size() && last - first < 127 && bank_read(last + 1) &&
             op_sample[last + 1] == op_sample[first]) last++;
      return last;
    end
    if (!bank_write(first)) return first;
    while (last + 1 < op_sample.size() && last - first < 127 && continues_load(last + 1)) last++;
    return last;
  endfunction

  function automatic bit batchable(input int index);
    return op_kind[index] == "W" || op_kind[index] == "WE" || op_kind[index] == "R" || op_kind[index] == "RE";
  endfunction

  // Last op of the batch that starts at first, given the samples already due
  int batch_limit = 128;

  initial void'($value$plusargs("eth_batch=%d", batch_limit));

  function automatic int batch_end(input int first, input longint due);
    int last = first;
    while (last + 1 < op_sample.size() && last - first < batch_limit - 1 && op_kind[last] != "WE" && op_kind[last] != "RE" && batchable(last + 1) &&
           op_sample[last + 1] <= due)
      last++;
    return last;
  endfunction

  // Link up: the first request repeats with its number until the image answers
  task automatic ethernet_link_up();
    logic [63:0] ops [$];
    byte unsigned response [$];
    bit          found = 1'b0;
    ops.push_back({1'b0, 7'b0, 24'h000000, 32'h0});
    for (int tries = 0; tries < 200 && !found; tries++) begin
      void'(host.send_request(8'h01, host.sequence_number, ops));
      host.take_response(8'h01, host.sequence_number, 20_000_000, response, found);
    end
    if (!found) begin
      fail("no answer over Ethernet");
      finish_run();
    end
    host.sequence_number++;
    $display("[%0t ps] TB: Ethernet up", $time);
  endtask

  // Feature stream on, records expected for every framed trigger
  bit feature_stream = 1'b1;

  initial if ($test$plusargs("no_feature_stream")) feature_stream = 1'b0;

  task automatic ethernet_stream_on();
    bit          error;
    logic [31:0] rdata;
    if (!feature_stream) return;
    // the host's record list is made before the run, so every frame must be known in advance
    foreach (optional_frame[i])
      if (optional_frame[i]) begin
        fail($sformatf("trigger %0d's frame is left to the pins, which only the bus port build follows", i));
        break;
      end
    foreach (framed_trigger[k]) begin
      int i = framed_trigger[k];
      host.expect_record_shot.push_back(expect_shot[i]);
      host.expect_record_class.push_back(expect_class[i]);
      host.expect_record_states.push_back(expect_states[i]);
      host.expect_record_levels.push_back(expect_levels[i]);
      host.expect_record_bank.push_back(i < shot_bank.size() ? shot_bank[i] : 0);
      host.expect_record_bank_free.push_back(i < shot_bank_free.size() ? shot_bank_free[i] : 1'b0);
      host.expect_record_known.push_back(record_known[i] != 0);
      for (int q = 0; q < 16; q++) host.expect_record_features.push_back(expect_features[16 * i + q]);
    end
    ethernet_access(1'b1, 24'h000020, 32'h1, error, rdata);
    if (error) fail("STREAM_CONTROL write got an error");
    ethernet_access(1'b0, 24'h000044, 32'h0, error, rdata);
    if (error || rdata != {host.host_port, host.host_mac[47:32]})
      fail($sformatf("STREAM_DESTINATION_HIGH reads %08h", rdata));
  endtask

  // Records of frames sent while the transmit side was in reset, or up to a packet's time
  // before, may be lost
  real tx_reset_start_ps [$];
  real tx_reset_end_ps [$];

  always @(posedge `TB_RST_TX) if (stream_running) tx_reset_start_ps.push_back(real'($time));
  always @(negedge `TB_RST_TX) if (stream_running) tx_reset_end_ps.push_back(real'($time));

  task automatic ethernet_stream_end();
    real wait_until_ps;
    if (!feature_stream) begin
      host.final_checks(1'b0);
      return;
    end
    wait_until_ps = real'($time) + 250_000_000.0;
    while (host.records_received < host.expect_record_shot.size() && real'($time) < wait_until_ps) #(1_000_000);
    #(20_000_000);
    pair_records();
    foreach (framed_trigger[k]) begin
      bit lossy = 1'b0;
      int frame = -1;
      for (int f = 0; f < frames_received; f++) if (frame_trigger[f] == framed_trigger[k]) frame = f;
      foreach (tx_reset_start_ps[r])
        if (frame >= 0 && frame_start_ps[frame] > tx_reset_start_ps[r] - 110_000_000.0 &&
            (r >= tx_reset_end_ps.size() || frame_start_ps[frame] < tx_reset_end_ps[r] + 100_000.0))
          lossy = 1'b1;
      host.expect_record_lossy.push_back(lossy);
      host.expect_record_sent.push_back(frame >= 0 && frame_record[frame] >= 0);
      for (int k = 0; k < 11; k++)
        host.expect_record_words.push_back((frame >= 0 && frame_record[frame] >= 0) ? got_record[frame_record[frame]][k]
                                                                                    : 32'h0);
    end
    host.sequence_restarts_allowed = tx_reset_start_ps.size();
    host.final_checks(1'b1);
  endtask

  // Resets over Ethernet
  //
  // dsp, sys, rx and tx: the RESET_CONTROL write gets its response, and a read is timed to land in
  // the first ctl_clk cycle after the reset ends (for rx, a request starts at the pins in the first
  // rx_clk cycle after it). ctl: the write ends its request and its response is lost, so the host
  // repeats the request after the reset and gets the kept response.
  task automatic ethernet_reset(input string domain, input int held);
    bit          error;
    logic [31:0] rdata;
    logic [31:0] bit_value;
    logic [23:0] probe_addr;
    real         rise_ps;
    real         end_ps;
    real         start_ps;
    real         landed;
    logic [63:0] ops [$];
    logic [63:0] results [$];
    bit          ok;
    logic [15:0] kept;
    case (domain)
      "dsp": begin bit_value = 32'h01; probe_addr = 24'h000015; end
      "sys": begin bit_value = 32'h02; probe_addr = 24'h000010; end
      "ctl": begin bit_value = 32'h04; probe_addr = 24'h000000; end
      "rx":  begin bit_value = 32'h10; probe_addr = 24'h000047; end
      "tx":  begin bit_value = 32'h20; probe_addr = 24'h00004D; end
      default: begin
        fail({"unknown reset domain ", domain});
        return;
      end
    endcase
    $display("[%0t ps] TB: reset %s at stream sample %0d", $time, domain, stream_index);

    if (domain == "ctl") begin
      logic [15:0] number = host.sequence_number;
      int          pulses = ctl_reset_pulses;
      ops.push_back({1'b1, 7'b0, 24'h000004, bit_value});
      void'(host.send_request(8'h01, number, ops));
      host.sequence_number++;
      wait_with_timeout_ctl();
      rise_ps = real'($time);

      // The held op is sent so that its frame is committed in the first rx_clk cycle after the
      // predicted end of the reset (64 pulse cycles and two synchronizer cycles), because a frame
      // committed during the reset is dropped. Then the engine takes it at once.
      if (held >= 0) begin
        real         predicted_end = rise_ps + 66.0 * 20000.0;
        logic [63:0] op = {op_is_write(held), 7'b0, op_addr[held], op_is_write(held) ? op_data[held] : 32'h0};
        logic [15:0] held_number = host.sequence_number;
        int          held_frame;
        send_at(op, predicted_end - 72.0 * host.phy.period_ps() - 5.0 * host.phy.period_ps(), start_ps);
        held_frame = host.phy.frames_queued - 1;
        @(negedge `TB_RST_CTL);
        end_ps = real'($time);

        // The responses are checked aside, so that the ops after the reset still go out at their
        // own samples. Waiting here held them back by two request round trips (5 us).
        ctl_checks_open++;
        fork
          check_held_op(held, held_number, held_frame, start_ps, end_ps, probe_addr);
        join_none
        resets_done++;
        return;
      end else begin
        // The repeated request gets the kept response and does not reset again
        @(negedge `TB_RST_CTL);
        ops.delete();
        ops.push_back({1'b1, 7'b0, 24'h000004, bit_value});
        host.registers(ops, results, ok, kept, int'(number), 1'b0);
        if (ok && (results.size() != 1 || results[0][63:56] != 8'd0))
          fail("repeated RESET_CONTROL request did not get its kept response");
        #(3_000_000);
        if (ctl_reset_pulses != pulses + 1)
          fail($sformatf("%0d ctl resets from one RESET_CONTROL request", ctl_reset_pulses - pulses));
        else $display("[%0t ps] TB: repeated RESET_CONTROL request got its kept response, one ctl reset", $time);
      end
      ethernet_access(1'b0, probe_addr, '0, error, rdata);
      if (error || rdata != 32'h51524401)
        fail($sformatf("ID read after ctl reset: error %0b data 0x%08h", error, rdata));
      resets_done++;
      return;
    end

    // tx: the write goes alone first and its response, which the reset drops, is taken by
    // repeating the request. A second tx reset then has the read timed behind it.
    if (domain == "tx") begin
      logic [15:0] number = host.sequence_number;
      drain_flight();
      ops.push_back({1'b1, 7'b0, 24'h000004, bit_value});
      void'(host.send_request(8'h01, number, ops));
      host.sequence_number++;
      wait_domain_reset(domain, 1'b1);
      wait_domain_reset(domain, 1'b0);
      repeat_tx_reset_request(number, bit_value, -1);
      ops.delete();
      $display("[%0t ps] TB: second tx reset at stream sample %0d, a read timed behind it", $time, stream_index);
    end

    if (domain == "rx") begin
      ethernet_access(1'b1, 24'h000004, bit_value, error, rdata);
      if (error) fail("RESET_CONTROL write for rx got an error");
      wait_domain_reset(domain, 1'b1);
      // The request starts at the pins in the first rx_clk cycle after the reset
      wait_domain_reset(domain, 1'b0);
      end_ps = real'($time);
      ops.push_back({1'b0, 7'b0, probe_addr, 32'h0});
      host.registers(ops, results, ok, kept);
      start_ps = host.phy.frame_start_ps[host.phy.frames_queued - 1];
      $display("[%0t ps] TB: request started %0.1f ns after the rx reset ended", $time, (start_ps - end_ps) / 1000.0);
      if (start_ps < end_ps || start_ps > end_ps + host.phy.period_ps())
        fail("request after the rx reset did not start in its first cycle");
      if (ok && results[0][63:56] != 8'd0) fail("read after the rx reset got an error");
      resets_done++;
      return;
    end

    // The RESET_CONTROL write goes out first, and the read is timed to land
    // reset_end_cycles[domain] ctl_clk cycles after the write has landed, in the first cycle after
    // the reset ends. The read is sent once the write is seen at the register core, because its
    // own request latency (1.3 to 1.4 us) is shorter than the reset.
    drain_flight();
    begin
      logic [15:0] write_number;
      logic [15:0] read_number;
      real         write_start;
      real         predicted;
      real         write_landed;
      byte unsigned response [$];
      write_number = host.sequence_number;
      send_at({1'b1, 7'b0, 24'h000004, bit_value}, real'($time), write_start);
      predicted = write_start + (latency_by_phase.exists(frame_phase(write_start)) ?
                                 latency_by_phase[frame_phase(write_start)] : latency_max_ps);
      write_landed = -1.0;
      for (int waited = 0; waited < 5000 && write_landed < 0.0; waited++) begin
        #(2000);
        write_landed = landing_after(write_start, 24'h000004);
      end
      if (write_landed < 0.0) begin
        fail({"RESET_CONTROL write for ", domain, " did not land within 10 us"});
        write_landed = predicted;
      end
      read_number = host.sequence_number;
      send_timed({1'b0, 7'b0, probe_addr, 32'h0}, write_landed + reset_end_cycles(domain) * 20000.0, start_ps);
      if (domain != "tx") begin
        host.take_response(8'h01, write_number, 200_000_000, response, ok);
        results.delete();
        if (ok) host.parse_results(response, 1, results, kept);
        if (!ok || results[0][63:56] != 8'd0) fail({"RESET_CONTROL write for ", domain, " got no response or an error"});
      end
      wait_domain_reset(domain, 1'b1);
      if (domain == "sys") sys_reset_start_ps.push_back(sys_rise_ps);
      wait_domain_reset(domain, 1'b0);
      end_ps = real'($time);
      if (domain == "tx") repeat_tx_reset_request(write_number, bit_value, int'(read_number));
      host.take_response(8'h01, read_number, 200_000_000, ops_response, ok);
      landed = landing_after(start_ps, probe_addr);
      if (trace_bus)
        $display("[%0t ps] TB: RESET_CONTROL frame at %0.1f ns (phase %0d), landed %0.1f ns, read frame at %0.1f ns (phase %0d)",
                 $time, write_start / 1000.0, frame_phase(write_start), write_landed / 1000.0, start_ps / 1000.0,
                 frame_phase(start_ps));
      if (latency_by_phase.exists(frame_phase(write_start)))
        $display("[%0t ps] TB: RESET_CONTROL landed %0.1f ns from its calibrated prediction", $time,
                 (write_landed - predicted) / 1000.0);
      $display("[%0t ps] TB: the %s reset ended %0.2f ctl cycles after RESET_CONTROL landed, the read landed %0.1f ns after the end",
               $time, domain, (end_ps - write_landed) / 20000.0, (landed - end_ps) / 1000.0);
      // a case about what the reset does to other units may take the read in any cycle after it
      if (!(landed > end_ps && (landed <= end_ps + 20000.0 || config_int("reset_read_any_cycle", 0) != 0)))
        fail($sformatf("read after the %s reset landed %0.1f ns after it ended, not in the first ctl_clk cycle",
                       domain, (landed - end_ps) / 1000.0));
      if (!ok) fail($sformatf("no response to the read after the %s reset", domain));
      else begin
        results.delete();
        host.parse_results(ops_response, 1, results, kept);
        if (results[0][63:56] > 8'd1) fail($sformatf("read after the %s reset: status %0d", domain, results[0][63:56]));
        if (results[0][63:56] != 8'd0) begin
          // the register core sees the end through synchronizers, so the next read must pass
          ethernet_access(1'b0, probe_addr, '0, error, rdata);
          if (error) fail($sformatf("read 0x%06h refused twice after the %s reset", probe_addr, domain));
        end
      end
    end
    resets_done++;
  endtask

  // Held op after a ctl reset: its response and landing, then an ID read
  int ctl_checks_open = 0;

  task automatic check_held_op(input int held, input logic [15:0] number, input int frame, input real start_ps,
                               input real end_ps, input logic [23:0] probe_addr);
    byte unsigned response [$];
    logic [63:0]  results [$];
    logic [15:0]  kept;
    bit           ok;
    bit           error;
    logic [31:0]  rdata;
    real          landed;
    host.take_response(8'h01, number, 200_000_000, response, ok);
    if (!ok) fail($sformatf("op %0d after the ctl reset: no response", held));
    else begin
      host.parse_results(response, 1, results, kept);
      check_op(held, results[0][63:56] != 8'd0, results[0][31:0]);
    end
    landed = landing_after(start_ps, op_addr[held]);
    $display("[%0t ps] TB: op %0d frame ended %0.1f ns after the ctl reset, landed %0.1f ctl cycles after it",
             $time, held, (host.phy.frame_end_ps[frame] - end_ps) / 1000.0, (landed - end_ps) / 20000.0);
    if (landed < end_ps || landed > end_ps + 40.0 * 20000.0)
      fail($sformatf("op %0d after the ctl reset landed %0.1f ctl cycles after it ended", held,
                     (landed - end_ps) / 20000.0));
    ethernet_access(1'b0, probe_addr, '0, error, rdata);
    if (error || rdata != 32'h51524401)
      fail($sformatf("ID read after ctl reset: error %0b data 0x%08h", error, rdata));
    ctl_checks_open--;
  endtask

  // The transmit reset drops the frames already committed, its own response among them, so the
  // host repeats the request with its number and must get the kept response, without a second
  // reset. A response that left before the reset is taken as it is. When a newer request (newer,
  // or -1) has executed since, only that one's response is kept, so the repeat is a late
  // duplicate: status 3 with the newer number as the kept one, which shows that the write ran.
  int tx_reset_pulses = 0;

  always @(posedge `TB_RST_TX) tx_reset_pulses++;

  task automatic repeat_tx_reset_request(input logic [15:0] number, input logic [31:0] bit_value,
                                         input int newer);
    byte unsigned response [$];
    logic [63:0]  ops [$];
    logic [63:0]  results [$];
    logic [15:0]  kept;
    bit           ok;
    int           pulses = tx_reset_pulses;
    host.take_response(8'h01, number, 2_000_000, response, ok);
    if (ok) begin
      host.parse_results(response, 1, results, kept);
      if (results[0][63:56] != 8'd0) fail("RESET_CONTROL write for tx got an error");
      $display("[%0t ps] TB: RESET_CONTROL tx response left before the reset", $time);
      return;
    end
    ops.push_back({1'b1, 7'b0, 24'h000004, bit_value});
    host.registers(ops, results, ok, kept, int'(number), 1'b0);
    if (!ok) return;
    if (newer < 0 && (results.size() != 1 || results[0][63:56] != 8'd0 || results[0][55:32] != 24'h000004))
      fail($sformatf("repeated RESET_CONTROL tx request did not get its kept response (entry %016h, kept %0d)",
                     results[0], kept));
    else if (newer >= 0 && (results.size() != 1 || results[0][63:56] != 8'd3 || kept != 16'(newer)))
      fail($sformatf("repeated RESET_CONTROL tx request behind request %0d: entry %016h, kept %0d", newer,
                     results[0], kept));
    #(3_000_000);
    if (tx_reset_pulses != pulses)
      fail($sformatf("%0d more tx resets from the repeated RESET_CONTROL request", tx_reset_pulses - pulses));
    else if (newer < 0)
      $display("[%0t ps] TB: repeated RESET_CONTROL tx request got its kept response, one tx reset", $time);
    else
      $display("[%0t ps] TB: repeated RESET_CONTROL tx request is a late duplicate behind request %0d, one tx reset",
               $time, newer);
  endtask

  // ctl_clk cycles from a RESET_CONTROL write landing at the register core to the first ctl_clk
  // edge after the domain's reset has fallen (measured on the built design, checked by the
  // landing assertion above)
  function automatic real reset_end_cycles(input string domain);
    case (domain)
      "dsp": return 69.0;
      "sys": return 69.0;
      "tx":  return 69.0;
      default: return 69.0;
    endcase
  endfunction

  real sys_rise_ps = 0.0;

  always @(posedge `TB_RST_SYS) sys_rise_ps = real'($time);

  byte unsigned ops_response [$];
  int           ctl_reset_pulses = 0;

  always @(posedge `TB_RST_CTL) ctl_reset_pulses++;

  task automatic wait_domain_reset(input string domain, input bit level);
    for (int waited = 0; waited < 100000; waited++) begin
      case (domain)
        "dsp": if (`TB_RST_DSP == level) return;
        "sys": if (`TB_RST_SYS == level) return;
        "rx":  if (`TB_RST_RX == level) return;
        "tx":  if (`TB_RST_TX == level) return;
        default: return;
      endcase
      #(100);
    end
    fail($sformatf("%s reset never %s", domain, level ? "asserted" : "released"));
  endtask

  // Ethernet events of a case
  bit eth_flooding = 1'b0;

  task automatic ethernet_event(input string name, input string argument);
    $display("[%0t ps] TB: %s %s at stream sample %0d", $time, name, argument, stream_index);
    case (name)
      "eth_arp": host.arp_request();
      "eth_echo": host.echo_request(argument.atoi(), argument.atoi() <= 1472);
      "eth_fault": host.bad_request(argument);
      // address:data, a register write whose request has RX_ER on a preamble byte. The next request
      // takes the same number, which the board executes only if it dropped this one.
      "eth_preamble_error": begin
        logic [23:0] address;
        logic [31:0] data;
        if ($sscanf(argument, "%h:%h", address, data) != 2) fail({"bad eth_preamble_error argument ", argument});
        else host.bad_request("preamble_rx_error", 0, {1'b1, 7'b0, address, data});
      end
      "eth_short_preamble": begin
        bit          error;
        logic [31:0] rdata;
        host.access(1'b0, 24'h000000, 32'h0, error, rdata, "short_preamble");
        if (error || rdata != 32'h51524401) fail("request after a two-byte preamble not answered");
      end
      "eth_replay": replay_test(argument);
      "eth_late_duplicate": late_duplicate_test();
      "eth_flood": begin
        flood_kind = argument;
        flood_echo = argument == "echo";
        eth_flooding = 1'b1;
      end
      "eth_flood_stop": flood_stop();
      "eth_ppm": host.phy.ppm = argument.atoreal();
      default: fail({"unknown Ethernet event ", name});
    endcase
  endtask

  // A repeated request gets the kept response and its write is not done again. The request is a
  // SWAP, which a second execution would refuse, and the swap count shows a single swap.
  task automatic replay_test(input string argument);
    logic [63:0] ops [$];
    logic [63:0] results [$];
    bit          ok;
    logic [15:0] kept;
    logic [15:0] number;
    bit          error;
    logic [31:0] swap_before, swap_after;
    ethernet_access(1'b0, 24'h000003, 32'h0, error, swap_before);
    number = host.sequence_number;
    ops.push_back({1'b1, 7'b0, 24'h000003, 32'(!swap_before[0])});
    host.registers(ops, results, ok, kept);
    if (!ok || results[0][63:56] != 8'd0) fail("SWAP for the replay test refused");
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      host.registers(ops, results, ok, kept, int'(number), 1'b0);
      if (!ok || results.size() != 1 || results[0][63:56] != 8'd0 || results[0][55:32] != 24'h000003)
        fail("repeated SWAP request did not get the kept response");
    end
    #(20_000_000);
    ethernet_access(1'b0, 24'h000003, 32'h0, error, swap_after);
    if (swap_after[15:8] != swap_before[15:8] + 8'd1 || swap_after[0] == swap_before[0])
      fail($sformatf("SWAP reads %08h after one swap request sent three times, %08h before", swap_after, swap_before));
    else $display("[%0t ps] TB: repeated request got the kept response, one swap done", $time);
  endtask

  // An old request arriving after a newer one has executed gets status 3 and does nothing
  task automatic late_duplicate_test();
    logic [63:0] first [$];
    logic [63:0] second [$];
    logic [63:0] results [$];
    bit          ok;
    logic [15:0] kept;
    logic [15:0] number = host.sequence_number;
    bit          error;
    logic [31:0] rdata;
    first.push_back({1'b1, 7'b0, 24'h000005, 32'd1000});
    second.push_back({1'b1, 7'b0, 24'h000005, 32'd2000});
    host.registers(first, results, ok, kept);
    host.registers(second, results, ok, kept);
    host.registers(first, results, ok, kept, int'(number), 1'b0);
    if (!ok || results.size() != 1 || results[0][63:56] != 8'd3)
      fail("late duplicate did not get status 3");
    if (kept != number + 16'd1) fail($sformatf("late duplicate response names %0d as kept, expected %0d", kept, number + 1));
    ethernet_access(1'b0, 24'h000005, 32'h0, error, rdata);
    if (rdata != 32'd2000) fail($sformatf("PATTERN_INTERVAL reads %0d after the late duplicate", rdata));
    ethernet_access(1'b1, 24'h000005, 32'd125000, error, rdata);
    $display("[%0t ps] TB: late duplicate refused with status 3", $time);
  endtask

  // Load on the transmit side alongside the feature stream: echo requests of 1,472 bytes back to
  // back, or 128-read register requests one after the other. Echo replies may be dropped when the
  // receive FIFO is full, and the overflow counter must then account for each one.
  string flood_kind = "";
  bit    flood_echo = 1'b0;
  int    flood_sent = 0;
  int    flood_replies = 0;
  int    flood_last = 0;

  initial begin
    forever begin
      wait (eth_flooding);
      if (flood_kind == "echo") begin
        void'(host.send_echo(1472));
        flood_sent++;
        wait (host.phy.symbol_data.size() < 200);
      end else begin
        logic [63:0] ops [$];
        logic [63:0] results [$];
        bit          ok;
        logic [15:0] kept;
        ops.delete();
        for (int k = 0; k < 128; k++) ops.push_back({1'b0, 7'b0, 24'h000000, 32'h0});
        host.registers(ops, results, ok, kept);
        flood_sent++;
        if (ok) flood_replies++;
        foreach (results[k])
          if (results[k] != {8'd0, 24'h000000, 32'h51524401}) begin
            fail($sformatf("flood read %0d: %016h", k, results[k]));
            break;
          end
      end
    end
  end

  initial begin
    forever begin
      wait (host.echo_length.size() > 0 && flood_echo);
      flood_last = host.take_echo(1472);
      flood_replies++;
    end
  end

  task automatic flood_stop();
    bit          error;
    logic [31:0] rdata;
    eth_flooding = 1'b0;
    #(60_000_000);
    ethernet_access(1'b0, 24'h00004B, 32'h0, error, rdata);
    $display("[%0t ps] TB: flood of %0d %s requests: %0d replies, %0d receive overflows", $time, flood_sent,
             flood_kind, flood_replies, rdata);
    if (flood_kind == "echo" && flood_replies + int'(rdata) != flood_sent)
      fail($sformatf("%0d echo requests, %0d replies and %0d overflows", flood_sent, flood_replies, rdata));
    flood_kind = "";
    flood_echo = 1'b0;
  endtask
