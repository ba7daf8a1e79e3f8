// Host reader of the full-length run for tb_top (case.txt long_reader = 1), included in its module

  bit long_run = 1'b0;
  bit long_done = 1'b0;

  // Expected traces, slot s at words s*512 .. s*512+511, and the model's final histograms
  logic [31:0] long_trace_word [$];
  int          long_trace_shot [$];
  int unsigned long_histogram [8][4096];
  int          long_blocks [$];          // q * 16 + block of every block that the shots reach

  // Planted faults, each to be caught by its own check
  int  long_plant_trace_slot = -1;
  bit  long_plant_histogram = 1'b0;
  bit  long_plant_live_histogram = 1'b0;
  real long_minimum_efficiency = 0.70;
  int  long_plant_fifo_depth = 0;
  int  long_plant_statistics = 0;

  initial begin
    void'($value$plusargs("long_plant_trace_slot=%d", long_plant_trace_slot));
    long_plant_histogram = $test$plusargs("long_plant_histogram");
    long_plant_live_histogram = $test$plusargs("long_plant_live_histogram");
    if ($value$plusargs("long_plant_efficiency=%f", long_minimum_efficiency)) long_minimum_efficiency /= 100.0;
    void'($value$plusargs("long_plant_fifo_depth=%d", long_plant_fifo_depth));
    void'($value$plusargs("long_plant_statistics=%d", long_plant_statistics));
  end

  task automatic long_load();
    int          fd;
    string       line;
    string       text;
    int          slot, shot, qubit, bin, count;
    logic [31:0] w [8];

    fd = $fopen({case_dir, "/traces.txt"}, "r");
    if (fd == 0) begin
      fail({"long run: cannot open ", case_dir, "/traces.txt"});
      return;
    end
    while ($fgets(line, fd)) begin
      text = strip_line(line);
      if (text.len() == 0) continue;
      if ($sscanf(text, "%d %d", slot, shot) != 2 || slot != long_trace_shot.size()) begin
        fail($sformatf("long run: bad traces.txt header '%s'", text));
        break;
      end
      long_trace_shot.push_back(shot);
      // a slot released without data has no words
      if (shot < 0) begin
        for (int k = 0; k < 512; k++) long_trace_word.push_back('0);
        long_released++;
        continue;
      end
      for (int m = 0; m < 64; m++) begin
        if (!$fgets(line, fd) ||
            $sscanf(line, "%h %h %h %h %h %h %h %h", w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7]) != 8) begin
          fail($sformatf("long run: traces.txt slot %0d sample %0d unreadable", slot, m));
          break;
        end
        for (int t = 0; t < 8; t++) long_trace_word.push_back(w[t]);
      end
    end
    $fclose(fd);
    if (long_plant_trace_slot >= 0 && long_plant_trace_slot < long_trace_shot.size())
      long_trace_word[512 * long_plant_trace_slot + 5] ^= 32'h1;

    fd = $fopen({case_dir, "/histogram.txt"}, "r");
    if (fd == 0) begin
      fail({"long run: cannot open ", case_dir, "/histogram.txt"});
      return;
    end
    while ($fgets(line, fd)) begin
      text = strip_line(line);
      if (text.len() == 0) continue;
      if ($sscanf(text, "%d %d %d", qubit, bin, count) != 3 || qubit < 0 || qubit > 7 || bin < 0 || bin > 4095) begin
        fail($sformatf("long run: bad histogram.txt line '%s'", text));
        break;
      end
      long_histogram[qubit][bin] = count;
    end
    $fclose(fd);
    for (int q = 0; q < 8; q++)
      for (int b = 0; b < 16; b++)
        for (int a = 0; a < 256; a++)
          if (long_histogram[q][256 * b + a] != 0) begin
            long_blocks.push_back(16 * q + b);
            break;
          end
    if (long_plant_histogram) long_histogram[long_blocks[0] / 16][256 * (long_blocks[0] % 16) + 0] += 1;
    $display("TB: long run: %0d expected traces, %0d histogram blocks in use", long_trace_shot.size(),
             long_blocks.size());
  endtask

  // Histogram bin of qubit q of trigger i, from the expected features
  function automatic int long_bin(input int i, input int q);
    logic [15:0] fi = expect_features[16 * i + 2 * q];
    logic [15:0] fq = expect_features[16 * i + 2 * q + 1];
    return int'({~fq[15], fq[14:10], ~fi[15], fi[14:10]});
  endfunction

  // Statistics snapshot of 0x60 to 0x69, taken when its response arrives
  typedef struct {
    real         time_ps;
    logic [31:0] value [10];
  } long_stats_t;

  long_stats_t long_stats [3];           // reader start, one period after the last trigger, end
  bit          long_stats_seen [3];

  // Requests in flight, answered in the order sent. The engine serves one request at a time, so
  // the reader keeps a few queued to use the line while a response is composed and sent.
  localparam int LONG_IN_FLIGHT = 4;
  localparam int KIND_TRACE = 0, KIND_HISTOGRAM = 1, KIND_POINTERS = 2, KIND_READ_SHOT = 3, KIND_STATISTICS = 4;

  int          long_flight_kind [$];
  int          long_flight_item [$];
  logic [15:0] long_flight_number [$];

  // Slots not read back: released by rst_sys (from traces.txt), or dropped for want of a staging
  // buffer (from the record's word 2 bit 31, as shot control sent it)
  int          long_released = 0;
  bit          long_slot_dropped [int];
  int          long_skipped_slots = 0;
  int          long_dropped_seen = 0;

`ifndef QRD_NETLIST
  always @(posedge `TB_SYS_CLK)
    if (`TB_CORE.feature_valid && `TB_CORE.feature_record[1][1] && `TB_CORE.feature_record[2][31])
      long_slot_dropped[int'(`TB_CORE.feature_record[2][30:16])] = 1'b1;
`endif

  function automatic bit long_skipped(input logic [15:0] slot);
    int index = int'(slot);
    int ring_slot = int'(slot[14:0]);
    if (index >= long_trace_shot.size()) return 1'b0;
    if (long_trace_shot[index] < 0) return 1'b1;
    return long_slot_dropped.exists(ring_slot) != 0;
  endfunction

  // Moves the freed mark over skipped slots that follow it
  task automatic long_free_skipped();
    while (int'(long_freed) < long_trace_shot.size() && long_freed != long_done_pointer &&
           long_freed == long_next_slot && long_skipped(long_freed)) begin
      int index = int'(long_freed);
      if (long_trace_shot[index] >= 0) long_dropped_seen++;
      long_freed++;
      long_next_slot++;
      long_traces_checked++;
      long_skipped_slots++;
    end
  endtask

  int          long_bulk_reads = 0;
  int          long_trace_reads = 0;
  int          long_histogram_reads = 0;
  int          long_trace_errors = 0;
  int          long_live_checked = 0;
  int          long_live_without_r = 0;
  int          long_last_r = -1;
  logic [15:0] long_done_pointer = '0;   // as last read
  logic [15:0] long_next_slot = '0;      // next slot to read
  int          long_next_half = 0;
  logic [15:0] long_freed = '0;          // slots checked, written to TRACE_READ_POINTER
  int          long_traces_checked = 0;
  int          long_pointers_in_flight = 0;
  int          long_histograms_in_flight = 0;
  int          long_histogram_block = -1;
  bit          long_histogram_live = 1'b0;
  logic [31:0] long_histogram_words [$];

  // trace: item {slot, half}; histogram: item q*16 + block, followed by its HISTOGRAM_READ_SHOT read
  task automatic long_send_bulk(input int kind, input int item);
    logic [63:0] ops [$];
    logic [23:0] address = kind == KIND_TRACE ? 24'(item) : 24'h200000 + 24'(4096 * (item / 16) + 256 * (item % 16));
    ops.push_back({1'b0, 7'b0, address, 32'h0});
    void'(host.send_request(kind == KIND_TRACE ? 8'h02 : 8'h05, 16'h0000, ops));
    long_flight_kind.push_back(kind);
    long_flight_item.push_back(item);
    long_flight_number.push_back(16'h0);
    long_bulk_reads++;
    if (kind == KIND_TRACE) long_trace_reads++;
    else long_histogram_reads++;
  endtask

  task automatic long_send_registers(input int kind, input int item, ref logic [63:0] ops [$]);
    void'(host.send_request(8'h01, host.sequence_number, ops));
    long_flight_kind.push_back(kind);
    long_flight_item.push_back(item);
    long_flight_number.push_back(host.sequence_number);
    host.sequence_number++;
  endtask

  task automatic long_send_pointers();
    logic [63:0] ops [$];
    ops.push_back({1'b1, 7'b0, 24'h000025, 16'h0, long_freed});
    ops.push_back({1'b0, 7'b0, 24'h000027, 32'h0});
    long_send_registers(KIND_POINTERS, int'(long_freed), ops);
    long_pointers_in_flight++;
  endtask

  task automatic long_send_histogram(input int block, input bit live);
    logic [63:0] ops [$];
    long_send_bulk(KIND_HISTOGRAM, {int'(live), 16'(block)});
    ops.push_back({1'b0, 7'b0, 24'h00003A, 32'h0});
    long_send_registers(KIND_READ_SHOT, block, ops);
    long_histograms_in_flight++;
  endtask

  task automatic long_send_statistics(input int index);
    logic [63:0] ops [$];
    for (int k = 0; k < 10; k++) ops.push_back({1'b0, 7'b0, 24'h000060 + 24'(k), 32'h0});
    long_send_registers(KIND_STATISTICS, index, ops);
  endtask

  // Takes the oldest response and checks it
  task automatic long_retire();
    int           kind = long_flight_kind.pop_front();
    int           item = long_flight_item.pop_front();
    logic [15:0]  number = long_flight_number.pop_front();
    byte unsigned response [$];
    bit           found;
    logic [63:0]  results [$];
    logic [15:0]  kept;
    logic [31:0]  words [$];
    logic [7:0]   status;
    int           count;

    count = kind == KIND_POINTERS ? 2 : kind == KIND_READ_SHOT ? 1 : 10;
    if (kind == KIND_TRACE || kind == KIND_HISTOGRAM) begin
      logic [23:0] address = kind == KIND_TRACE ? 24'(item) :
                             24'h200000 + 24'(4096 * (item[15:0] / 16) + 256 * (item[15:0] % 16));
      host.take_response(kind == KIND_TRACE ? 8'h02 : 8'h05, 16'h0, host.RESPONSE_TIMEOUT_PS, response, found);
      status = found && response.size() > 8 ? response[8] : 8'hff;
      // count and bytes 4 to 7 come back as the request had them
      if (found && response.size() >= 16 && (response[3] != 8'd1 || host.get32(response, 4) != 32'h0))
        fail($sformatf("long run: bulk response header count %0d, bytes 4 to 7 %08h, sent 1 and 00000000",
                       response[3], host.get32(response, 4)));
      if (found && response.size() >= 16 && (host.get32(response, 8) & 32'h00ffffff) != 32'(address))
        fail($sformatf("long run: bulk response for 0x%06h, asked for 0x%06h", host.get32(response, 8) & 32'h00ffffff,
                       address));
      if (found && status == 8'd0 && response.size() == 16 + 1024)
        for (int k = 0; k < 256; k++) words.push_back(host.get32(response, 16 + 4 * k));
      if (words.size() != 256) begin
        fail($sformatf("long run: bulk read of 0x%06h: %s, status %0d, %0d bytes", address,
                       found ? "answered" : "no response", status, response.size()));
        if (kind == KIND_HISTOGRAM) long_histogram_block = -1;
        return;
      end
      if (kind == KIND_TRACE) long_check_trace(item >> 1, item & 1, words);
      else begin
        long_histogram_block = item[15:0];
        long_histogram_live = item[16];
        long_histogram_words = words;
      end
      return;
    end

    host.take_response(8'h01, number, host.RESPONSE_TIMEOUT_PS, response, found);
    if (found) host.parse_results(response, count, results, kept);
    if (!found || results.size() != count) begin
      fail($sformatf("long run: no full response to register request %0d", number));
      return;
    end
    foreach (results[k])
      if (results[k][63:56] != 8'd0)
        fail($sformatf("long run: register 0x%06h got status %0d", results[k][55:32], results[k][63:56]));
    case (kind)
      KIND_POINTERS: begin
        long_pointers_in_flight--;
        long_done_pointer = results[1][15:0];
        if (16'(long_done_pointer - long_freed) > 16'd32768)
          fail($sformatf("long run: done pointer %0d, read pointer %0d", long_done_pointer, long_freed));
      end
      KIND_READ_SHOT: begin
        long_histograms_in_flight--;
        if (long_histogram_block >= 0) long_check_histogram(long_histogram_block, long_histogram_live, results[0][31:0]);
        long_histogram_block = -1;
      end
      default: begin
        long_stats[item].time_ps = real'($time);
        for (int k = 0; k < 10; k++) long_stats[item].value[k] = results[k][31:0];
        long_stats_seen[item] = 1'b1;
      end
    endcase
  endtask

  task automatic long_check_trace(input int slot, input int half, ref logic [31:0] words [$]);
    for (int k = 0; k < 256; k++)
      if (words[k] !== long_trace_word[512 * slot + 256 * half + k]) begin
        long_trace_errors++;
        fail($sformatf("long run: trace slot %0d (shot %0d) word %0d is 0x%08h, expected 0x%08h", slot,
                       long_trace_shot[slot], 256 * half + k, words[k], long_trace_word[512 * slot + 256 * half + k]));
        break;
      end
    if (half == 1) begin
      long_freed = 16'(slot + 1);
      long_traces_checked++;
    end
  endtask

  // A block's counts against the valid shots up to its R, and at the end against the model's bins
  task automatic long_check_histogram(input int block, input bit live, input logic [31:0] r_word);
    int q = block / 16;
    int first = 256 * (block % 16);
    int expected [256];
    int last_index;
    string when = "final";
    if (live) when = "live";
    // a live read before the first result since the clear has nothing to compare
    if (!r_word[16] && live) begin
      long_live_without_r++;
      return;
    end
    if (!r_word[16]) begin
      fail($sformatf("long run: HISTOGRAM_READ_SHOT 0x%05h has no R after a bulk read", r_word[16:0]));
      return;
    end
    if (int'(r_word[15:0]) < long_last_r)
      fail($sformatf("long run: HISTOGRAM_READ_SHOT went back from %0d to %0d", long_last_r, r_word[15:0]));
    long_last_r = int'(r_word[15:0]);

    // Shot numbers restart after rst_sys, so R names the latest trigger with that number that has
    // already come, and every valid shot up to it counts
    last_index = -1;
    foreach (expect_shot[i])
      if (expect_shot[i] == long_last_r && i < trigger_sample.size() && trigger_sample[i] <= stream_index)
        last_index = i;
    foreach (expected[a]) expected[a] = 0;
    foreach (expect_shot[i])
      if (expect_class[i] == "V" && expect_shot[i] >= 0 && i <= last_index) begin
        int bin = long_bin(i, q);
        if (bin >= first && bin < first + 256) expected[bin - first]++;
      end
    if (live && long_plant_live_histogram && long_live_checked == 0) expected[0]++;
    for (int a = 0; a < 256; a++) begin
      if (long_histogram_words[a] != 32'(expected[a])) begin
        fail($sformatf("long run: %s histogram qubit %0d bin %0d is %0d, %0d valid shots up to R = %0d",
                       when, q, first + a, long_histogram_words[a], expected[a], long_last_r));
        break;
      end
      if (!live && long_histogram_words[a] != long_histogram[q][first + a]) begin
        fail($sformatf("long run: final histogram qubit %0d bin %0d is %0d, the model's bin is %0d", q, first + a,
                       long_histogram_words[a], long_histogram[q][first + a]));
        break;
      end
    end
    if (live) long_live_checked++;
  endtask

  // Deepest FIFO fills, probed where no register gives them
  int long_rx_fill = 0;
  int long_tx_fill = 0;
  int long_feature_fill = 0;
  int long_queue_fill = 0;
  int long_pending_fill = 0;

`ifndef QRD_NETLIST
  always @(posedge dut.host.receive_fifo.write_clk)
    if (1024 - int'(dut.host.receive_fifo.free_words) > long_rx_fill)
      long_rx_fill = 1024 - int'(dut.host.receive_fifo.free_words);
  always @(posedge dut.host.transmit_fifo.write_clk)
    if (512 - int'(dut.host.transmit_fifo.free_words) > long_tx_fill)
      long_tx_fill = 512 - int'(dut.host.transmit_fifo.free_words);
  always @(posedge `TB_SYS_CLK)
    if (int'(8'(dut.host.packetizer.write_record - dut.host.packetizer.read_record)) > long_feature_fill)
      long_feature_fill = int'(8'(dut.host.packetizer.write_record - dut.host.packetizer.read_record));
  always @(posedge `TB_SYS_CLK)
    if (int'(`TB_CORE.histograms.queue_level) > long_queue_fill) long_queue_fill = int'(`TB_CORE.histograms.queue_level);
  always @(posedge `TB_SYS_CLK)
    if (int'(`TB_CORE.control.pending_count) > long_pending_fill) long_pending_fill = int'(`TB_CORE.control.pending_count);
`endif

  // Feature stream timing at the host
  real long_first_record_ps = -1.0;
  real long_last_record_ps = -1.0;

  always @(host.records_received)
    if (host.records_received > 0) begin
      if (long_first_record_ps < 0.0) long_first_record_ps = real'($time);
      long_last_record_ps = real'($time);
    end

  // Reader. Slots are read as soon as the done pointer passes them and freed once both halves are
  // checked. The main sequence waits for the final reads in long_run_finish().
  task automatic long_reader();
    longint shots_end;
    int     traces;
    int     backlog_at_end = -1;
    int     block_turn = 0;
    int     halves_sent = 0;
    real    reader_start_ps = real'($time);
    bit     error;
    logic [31:0] rdata;
    logic [31:0] staging;

    long_load();
    traces = long_trace_shot.size();
    // a case with a timed register access in traffic keeps the reader off the line until after it
    if (config_value.exists("long_reader_start")) begin
      longint start = config_value["long_reader_start"].atoi();
      while (stream_index < start && !finished) #(100_000);
      reader_start_ps = real'($time);
    end
    shots_end = trigger_sample[trigger_sample.size() - 1] + 625;
    long_send_statistics(0);

    // Traces as they are done, a histogram block after every four, and the statistics at the end
    // of the shots
    while (!finished && (long_traces_checked < traces || long_flight_kind.size() > 0)) begin
      // a skipped slot is passed over once every read before it is checked
      if (long_next_half == 0) long_free_skipped();
      while (long_flight_kind.size() < LONG_IN_FLIGHT) begin
        if (!long_stats_seen[1] && backlog_at_end < 0 && stream_index >= shots_end) begin
          long_send_statistics(1);
          backlog_at_end = traces - int'(long_next_slot);
        end else if (long_pointers_in_flight == 0 && int'(long_next_slot) < traces &&
                     16'(long_done_pointer - long_next_slot) < 16'd2) begin
          long_send_pointers();
        end else if (long_next_slot != long_done_pointer && int'(long_next_slot) < traces && !long_skipped(long_next_slot) &&
                     !(halves_sent % 8 == 0 && halves_sent > 0 && long_histograms_in_flight == 0 &&
                       block_turn < halves_sent / 8)) begin
          long_send_bulk(KIND_TRACE, {int'(long_next_slot[14:0]), 1'(long_next_half)});
          halves_sent++;
          if (long_next_half == 1) long_next_slot++;
          long_next_half ^= 1;
        end else if (long_histograms_in_flight == 0 && long_blocks.size() > 0 && long_flight_kind.size() <= LONG_IN_FLIGHT - 2 &&
                     long_traces_checked < traces) begin
          long_send_histogram(long_blocks[block_turn % long_blocks.size()], 1'b1);
          block_turn++;
        end else break;
      end
      if (long_flight_kind.size() == 0) #(1_000_000);
      else long_retire();
      if (long_trace_errors > 3) break;
    end

    // free the last slots
    ethernet_access(1'b1, 24'h000025, {16'h0, long_freed}, error, rdata);
    if (error) fail($sformatf("long run: TRACE_READ_POINTER write of %0d refused", long_freed));
    ethernet_access(1'b0, 24'h000025, 32'h0, error, rdata);
    if (error || rdata[15:0] != long_freed + 16'(long_plant_statistics))
      fail($sformatf("long run: TRACE_READ_POINTER reads %0d, %0d written", rdata[15:0], long_freed));
    if (!long_stats_seen[1]) begin
      wait (stream_index >= shots_end || finished);
      backlog_at_end = 0;
      long_send_statistics(1);
      long_retire();
    end

    // every frame is out, so every result has reached the histograms
    wait (matched_frames >= framed_trigger.size() || finished);
    #(20_000_000);
    for (int block = 0; block < 128 && !finished; block++) begin
      if (long_flight_kind.size() > LONG_IN_FLIGHT - 2) long_retire();
      if (long_flight_kind.size() > LONG_IN_FLIGHT - 2) long_retire();
      long_send_histogram(block, 1'b0);
    end
    while (long_flight_kind.size() > 0) long_retire();
    if (long_last_r != expect_shot[expect_shot.size() - 1])
      fail($sformatf("long run: HISTOGRAM_READ_SHOT %0d after the shots, the last shot is %0d", long_last_r,
                     expect_shot[expect_shot.size() - 1]));
    ethernet_access(1'b0, 24'h000067, 32'h0, error, staging);
    if (error) fail("long run: STAGING_FILL read refused");
    long_send_statistics(2);
    long_retire();
    long_report(staging, backlog_at_end, reader_start_ps);
    long_done = 1'b1;
  endtask

  function automatic real long_delta(input long_stats_t a, input long_stats_t b, input int k);
    return real'(32'(b.value[k] - a.value[k]));
  endfunction

  task automatic long_report(input logic [31:0] staging, input int backlog, input real reader_start_ps);
    long_stats_t start_stats = long_stats[0];
    long_stats_t shots_stats = long_stats[1];
    long_stats_t end_stats = long_stats[2];
    string       lines [$];
    int          fd;
    int          staging_deepest = int'(staging[11:8]);
    real         shots_us = (shots_stats.time_ps - start_stats.time_ps) / 1.0e6;
    real         all_us = (end_stats.time_ps - start_stats.time_ps) / 1.0e6;
    real         efficiency_shots, load_shots, efficiency_all, load_all;
    real         stream_mbps;
    int          depth [6];
    int          fill [6];
    string       fifo_name [6];
    string       fifo_source [6];
    int          stored;
    bit          drops_expected = config_value.exists("trace_drops_expected") && config_value["trace_drops_expected"] == "1";

    efficiency_shots = (long_delta(start_stats, shots_stats, 3) + long_delta(start_stats, shots_stats, 4)) /
                       long_delta(start_stats, shots_stats, 1);
    load_shots = long_delta(start_stats, shots_stats, 1) / long_delta(start_stats, shots_stats, 0);
    efficiency_all = (long_delta(start_stats, end_stats, 3) + long_delta(start_stats, end_stats, 4)) /
                     long_delta(start_stats, end_stats, 1);
    load_all = long_delta(start_stats, end_stats, 1) / long_delta(start_stats, end_stats, 0);
    stream_mbps = long_last_record_ps > long_first_record_ps ?
                  real'(host.records_received) * 352.0 / ((long_last_record_ps - long_first_record_ps) / 1.0e6) : 0.0;

    lines.push_back($sformatf("shots = %0d frames, %0d feature records in %0d packets (largest %0d records)",
                              frames_received, host.records_received, host.packets_received, host.largest_packet));
    lines.push_back($sformatf("feature_stream_mbit_s = %0.1f (records at the host, first to last)", stream_mbps));
    if (got_record_ps.size() > 1)
      lines.push_back($sformatf("record_rate_mbit_s = %0.1f (%0d records at shot control's port, first to last)",
                                real'(got_record_ps.size() - 1) * 352.0 /
                                ((got_record_ps[got_record_ps.size() - 1] - got_record_ps[0]) / 1.0e6),
                                got_record_ps.size()));
    lines.push_back($sformatf("traces_read = %0d slots in %0d trace bulk reads, histogram bulk reads = %0d (%0d live, %0d before any result)",
                              long_traces_checked, long_trace_reads, long_histogram_reads, long_live_checked,
                              long_live_without_r));
    lines.push_back($sformatf("shots_interval_us = %0.1f (statistics at the reader's start and one period after the last trigger)",
                              shots_us));
    lines.push_back($sformatf("trace_writes_mb_s = %0.1f, host_reads_mb_s = %0.1f over the shots",
                              4.0 * long_delta(start_stats, shots_stats, 3) / shots_us,
                              4.0 * long_delta(start_stats, shots_stats, 4) / shots_us));
    lines.push_back($sformatf("bulk_payload_mb_s = %0.1f over the whole reading (%0d bulk reads of 1,024 bytes in %0.1f us)",
                              1024.0 * real'(long_bulk_reads) / ((end_stats.time_ps - reader_start_ps) / 1.0e6),
                              long_bulk_reads, (end_stats.time_ps - reader_start_ps) / 1.0e6));
    lines.push_back($sformatf("traces_unread_at_last_shot = %0d", backlog));
    lines.push_back($sformatf("slots_not_read = %0d (%0d released by rst_sys, %0d dropped for want of a staging buffer)",
                              long_skipped_slots, long_released, long_dropped_seen));
    lines.push_back($sformatf("sdram_efficiency_shots = %0.1f%%, sdram_load_shots = %0.1f%% (cycles %0d, busy %0d, written %0d, read %0d words)",
                              100.0 * efficiency_shots, 100.0 * load_shots, 32'(shots_stats.value[0] - start_stats.value[0]),
                              32'(shots_stats.value[1] - start_stats.value[1]), 32'(shots_stats.value[3] - start_stats.value[3]),
                              32'(shots_stats.value[4] - start_stats.value[4])));
    lines.push_back($sformatf("sdram_efficiency_all = %0.1f%%, sdram_load_all = %0.1f%% (cycles %0d, busy %0d, refreshes %0d)",
                              100.0 * efficiency_all, 100.0 * load_all, 32'(end_stats.value[0] - start_stats.value[0]),
                              32'(end_stats.value[1] - start_stats.value[1]), 32'(end_stats.value[2] - start_stats.value[2])));
    lines.push_back($sformatf("statistics_end = cycles %0d busy %0d refreshes %0d written %0d read %0d traces %0d dropped %0d staging 0x%08h status 0x%08h refused %0d",
                              end_stats.value[0], end_stats.value[1], end_stats.value[2], end_stats.value[3],
                              end_stats.value[4], end_stats.value[5], end_stats.value[6], end_stats.value[7],
                              end_stats.value[8], end_stats.value[9]));

    fifo_name = '{"feature FIFO (records)", "receive FIFO (words)", "transmit FIFO (words)",
                  "staging buffers", "histogram record queue", "pending-shot table"};
    fifo_source = '{"probe write_record - read_record", "probe 1024 - free_words, write side",
                    "probe 512 - free_words, write side", "register STAGING_FILL[11:8]",
                    "probe queue_level", "probe pending_count"};
    depth = '{128, 1024, 512, 8, 64, 32};
    fill = '{long_feature_fill, long_rx_fill, long_tx_fill, staging_deepest, long_queue_fill, long_pending_fill};
    // A full transmit FIFO only holds the host engine back, so it may fill. Every other one loses
    // or refuses something when full.
    foreach (depth[k]) begin
      int limit = long_plant_fifo_depth > 0 ? long_plant_fifo_depth : depth[k];
      bit over = (k == 2) ? fill[k] > limit : fill[k] >= limit;
      // a case built to drop traces fills every staging buffer on purpose
      if (k == 3 && drops_expected && long_plant_fifo_depth == 0) over = 1'b0;
      lines.push_back($sformatf("fifo %s: deepest %0d of %0d (%s)", fifo_name[k], fill[k], depth[k], fifo_source[k]));
      if (over) fail($sformatf("long run: %s reached %0d of its %0d", fifo_name[k], fill[k], limit));
    end

    // statistics against the reads and the trace request, each moved by the planted offset. A
    // released slot may still be written, because its window was staged before the reset.
    stored = long_trace_shot.size() - long_skipped_slots;
    if (end_stats.value[5] < 32'(stored + long_plant_statistics) ||
        end_stats.value[5] > 32'(stored + long_released + long_plant_statistics))
      fail($sformatf("long run: TRACES_WRITTEN %0d, %0d traces stored and %0d slots released", end_stats.value[5],
                     stored + long_plant_statistics, long_released));
    if (end_stats.value[3] != 32'd512 * end_stats.value[5] + 32'(long_plant_statistics))
      fail($sformatf("long run: WORDS_WRITTEN %0d for %0d traces", end_stats.value[3], end_stats.value[5]));
    // a read-ahead into a slot that the reader skips (dropped or released) is counted and never sent
    if (end_stats.value[4] < 32'(256 * long_trace_reads + long_plant_statistics) ||
        end_stats.value[4] > 32'(256 * (long_trace_reads + long_skipped_slots + long_released) + long_plant_statistics))
      fail($sformatf("long run: WORDS_READ %0d for %0d trace reads and %0d skipped slots", end_stats.value[4],
                     long_trace_reads, long_skipped_slots + long_released));
    if (end_stats.value[6] != 32'(long_dropped_seen + long_plant_statistics) ||
        end_stats.value[9] != 32'(long_plant_statistics))
      fail($sformatf("long run: %0d traces dropped, %0d flagged in their records, %0d reads refused",
                     end_stats.value[6], long_dropped_seen, end_stats.value[9]));
    if (drops_expected && long_dropped_seen == 0)
      fail("long run: the case is built to drop traces, and no record flags a drop");
    if (!drops_expected && long_dropped_seen != 0)
      fail($sformatf("long run: %0d traces dropped", long_dropped_seen));
    // with no trace words there is no efficiency to measure
    if (end_stats.value[3] == 32'h0 && end_stats.value[4] == 32'h0)
      lines.push_back("sdram efficiency not measured, no trace words written or read");
    // Over a mostly idle run the refreshes fill the busy cycles, so the whole run is judged only
    // when the SDRAM was busy at least a quarter of the time.
    else if (efficiency_shots < long_minimum_efficiency || (load_all >= 0.25 && efficiency_all < long_minimum_efficiency))
      fail($sformatf("long run: SDRAM efficiency %0.1f%% over the shots, %0.1f%% over the run, below %0.1f%%",
                     100.0 * efficiency_shots, 100.0 * efficiency_all, 100.0 * long_minimum_efficiency));

    foreach (lines[k]) $display("TB: long run: %s", lines[k]);
    if (out_dir.len() > 0) begin
      fd = $fopen({out_dir, "/long_run.txt"}, "w");
      if (fd == 0) fail({"cannot write ", out_dir, "/long_run.txt"});
      else begin
        $fdisplay(fd, "# Written by sim/tb/tb_top_long.svh");
        foreach (lines[k]) $fdisplay(fd, "%s", lines[k]);
        $fclose(fd);
      end
    end
  endtask

  initial begin
    wait (stream_running);
    if (config_value.exists("long_reader") && config_value["long_reader"] == "1") begin
      long_run = 1'b1;
      long_reader();
    end
  end

  task automatic long_run_finish();
    if (long_run) wait (long_done || finished);
  endtask

  final
    if (long_run && !long_done) $display("TB FAIL: long run: the host reader did not finish");
