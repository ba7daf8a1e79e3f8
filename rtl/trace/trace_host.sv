// Host side of the trace unit on ctl_clk: the bulk read port of the slots and the statistics
// registers. A request is checked at once against the address range, the slot range [read
// pointer, done pointer) and the controller's state, and is refused with one error beat or fetched
// into one half of the read buffer. A half streams only after its fetch has completed, and
// responses leave in request order. After each fetched request the next half in slot order is read
// ahead into the free half, so a host that reads slots in order finds its data already fetched.
module trace_host (
  input  logic              clk,
  input  logic              rst,

  // bulk read port
  input  logic              bulk_req_valid,
  input  logic [23:0]       bulk_req_addr,
  output logic              bulk_req_ready,
  output logic              bulk_data_valid,
  output logic [31:0]       bulk_data,
  output logic              bulk_data_last,
  output logic              bulk_data_error,
  input  logic              bulk_data_ready,

  // statistics registers (0x60 to 0x6F)
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [3:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ready,
  output logic              reg_error,
  output logic [31:0]       reg_rdata,

  // ring state
  input  logic [15:0]       read_pointer,
  input  logic [15:0]       done_pointer_gray,

  // controller state, counters and fill from the other domains
  input  logic              sdram_ready,
  input  logic              sdram_reset,
  input  logic              dsp_in_reset,
  input  logic [5:0][31:0]  sdram_counters_gray,
  input  logic [31:0]       drops_gray,
  input  logic [3:0]        fill_gray,

  // fetch requests to the controller and their completions
  output logic              fetch_start,
  output logic [1:0]        fetch_id,
  output logic              fetch_block,
  output logic [14:0]       fetch_slot,
  output logic              fetch_half,
  input  logic              fetch_busy,
  input  logic              complete_valid,
  input  logic [1:0]        complete_id,

  // read buffer
  output logic              buffer_read_enable,
  output logic [8:0]        buffer_read_address,
  input  logic [31:0]       buffer_read_data
);

  // Synchronizers
  logic [15:0]      done_sync, done_pointer;
  logic [5:0][31:0] counters_sync;
  logic [31:0]      drops_sync;
  logic [3:0]       fill_sync;
  logic             up, in_reset;

  cdc_sync #(.WIDTH(16)) done_stage (.clk(clk), .data_in(done_pointer_gray), .data_out(done_sync));
  cdc_sync #(.WIDTH(192)) counter_stage (.clk(clk), .data_in(sdram_counters_gray), .data_out(counters_sync));
  cdc_sync #(.WIDTH(32)) drops_stage (.clk(clk), .data_in(drops_gray), .data_out(drops_sync));
  cdc_sync #(.WIDTH(4)) fill_stage (.clk(clk), .data_in(fill_gray), .data_out(fill_sync));

  level_sync ready_sync (.clk(clk), .reset(rst), .level(sdram_ready), .synced(up));
  level_sync #(.RESET_VALUE(1'b1)) reset_sync_stage (.clk(clk), .reset(rst), .level(sdram_reset), .synced(in_reset));

  assign done_pointer = 16'(qrd_pkg::gray_to_binary(32'(done_sync)));

  logic controller_usable;
  assign controller_usable = up && !in_reset;

  //--------------------------------------------------------------------------
  // response queue: two entries in request order

  logic [1:0] entry_valid, entry_error, entry_complete;
  logic [1:0][1:0] entry_id;
  logic       head, tail;
  logic [1:0] next_id;
  logic       fetch_open;

  // request check
  logic [14:0] slot, offset;
  logic [15:0] stored;
  logic        in_range, refuse, pending, can_take, take_request;

  assign slot     = bulk_req_addr[15:1];
  assign offset   = slot - read_pointer[14:0];
  assign stored   = done_pointer - read_pointer;
  assign in_range = {1'b0, offset} < stored;
  assign refuse   = bulk_req_addr[23:16] != 8'd0 || !in_range || !controller_usable;
  assign pending  = bulk_req_valid && !bulk_req_ready;

  // Read-ahead: the youngest entry (~tail) may hold the half after the last fetched request,
  // fetched before anyone asked. A request for it claims the entry. Any other request waits until
  // the read-ahead's fetch has ended, so its buffer half is written no more, and then drops it. A
  // read-ahead whose slot leaves [read pointer, done pointer) is dropped too, so a slot that is
  // assigned again is never served from an old fetch.
  logic        ahead_valid, ahead_wanted;
  logic [15:0] ahead_address;
  logic [14:0] ahead_offset;
  logic        ahead_in_range, ahead_ended, ahead_cut, head_is_ahead;
  logic        claim, ahead_drop, ahead_start;

  assign ahead_offset   = ahead_address[15:1] - read_pointer[14:0];
  assign ahead_in_range = {1'b0, ahead_offset} < stored;
  assign ahead_ended    = entry_complete[~tail];
  assign ahead_cut      = ahead_ended && entry_error[~tail];
  assign head_is_ahead  = ahead_valid && head == ~tail;

  assign claim       = pending && ahead_valid && !ahead_cut && !refuse && bulk_req_addr[15:0] == ahead_address;
  assign ahead_drop  = ahead_valid && ahead_ended && (ahead_cut || !ahead_in_range || (pending && !claim));
  assign ahead_start = ahead_wanted && !ahead_valid && !pending && !entry_valid[tail] && !fetch_open && !fetch_busy
                       && controller_usable && ahead_in_range;

  // A request waits while the queue is full or holds a read-ahead, or, if it is to be fetched,
  // while a fetch is open.
  assign can_take     = !ahead_valid && !entry_valid[tail] && (refuse || (!fetch_open && !fetch_busy));
  assign take_request = pending && can_take;

  assign fetch_start = (take_request && !refuse) || ahead_start;
  assign fetch_id    = next_id;
  assign fetch_block = tail;
  assign fetch_slot  = ahead_start ? ahead_address[15:1] : slot;
  assign fetch_half  = ahead_start ? ahead_address[0] : bulk_req_addr[0];

  // streaming of the head entry
  logic       streaming;
  logic [8:0] words_issued;
  logic       out_valid, out_last, out_error;
  logic       take, fetch_word, head_done;

  assign take       = bulk_data_valid && bulk_data_ready;
  assign streaming  = entry_valid[head] && entry_complete[head] && !entry_error[head] && !head_is_ahead;
  assign fetch_word = streaming && !words_issued[8] && (!out_valid || take);
  assign head_done  = take && bulk_data_last;

  assign buffer_read_enable  = fetch_word;
  assign buffer_read_address = {head, words_issued[7:0]};

  initial begin
    entry_valid    = '0;
    entry_error    = '0;
    entry_complete = '0;
    head           = 1'b0;
    tail           = 1'b0;
    next_id        = '0;
    fetch_open     = 1'b0;
    ahead_valid    = 1'b0;
    ahead_wanted   = 1'b0;
    ahead_address  = '0;
    bulk_req_ready = 1'b0;
    words_issued   = '0;
    out_valid      = 1'b0;
    out_last       = 1'b0;
    out_error      = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_valid    <= '0;
      entry_error    <= '0;
      entry_complete <= '0;
      head           <= 1'b0;
      tail           <= 1'b0;
      next_id        <= '0;
      fetch_open     <= 1'b0;
      ahead_valid    <= 1'b0;
      ahead_wanted   <= 1'b0;
      ahead_address  <= '0;
      bulk_req_ready <= 1'b0;
      words_issued   <= '0;
      out_valid      <= 1'b0;
      out_last       <= 1'b0;
      out_error      <= 1'b0;
    end else begin
      bulk_req_ready <= take_request || claim;

      if (take_request) begin
        entry_valid[tail]    <= 1'b1;
        entry_error[tail]    <= refuse;
        entry_complete[tail] <= refuse;
        entry_id[tail]       <= next_id;
        tail                 <= ~tail;
        if (!refuse) begin
          next_id       <= next_id + 2'd1;
          fetch_open    <= 1'b1;
          ahead_address <= bulk_req_addr[15:0] + 16'd1;
          ahead_wanted  <= 1'b1;
        end
      end

      // read-ahead into the free entry
      if (ahead_start) begin
        entry_valid[tail]    <= 1'b1;
        entry_error[tail]    <= 1'b0;
        entry_complete[tail] <= 1'b0;
        entry_id[tail]       <= next_id;
        tail                 <= ~tail;
        next_id              <= next_id + 2'd1;
        fetch_open           <= 1'b1;
        ahead_valid          <= 1'b1;
        ahead_wanted         <= 1'b0;
      end

      if (claim) begin
        ahead_valid   <= 1'b0;
        ahead_address <= ahead_address + 16'd1;
        ahead_wanted  <= 1'b1;
      end

      if (ahead_drop) begin
        ahead_valid        <= 1'b0;
        entry_valid[~tail] <= 1'b0;
        tail               <= ~tail;
      end

      // a completion counts only for the open fetch; a reset of the controller refuses it
      for (int e = 0; e < 2; e++)
        if (entry_valid[e] && !entry_complete[e]) begin
          if (complete_valid && complete_id == entry_id[e]) begin
            entry_complete[e] <= 1'b1;
          end else if (!controller_usable) begin
            entry_complete[e] <= 1'b1;
            entry_error[e]    <= 1'b1;
          end
        end
      if ((complete_valid && fetch_open) || !controller_usable)
        fetch_open <= 1'b0;

      // output beat: an error beat, or the next word of the head's half
      if (fetch_word) begin
        out_valid    <= 1'b1;
        out_error    <= 1'b0;
        out_last     <= words_issued == 9'd255;
        words_issued <= words_issued + 9'd1;
      end else if (take) begin
        out_valid <= 1'b0;
      end else if (!out_valid && entry_valid[head] && entry_complete[head] && entry_error[head] && !head_is_ahead) begin
        out_valid <= 1'b1;
        out_error <= 1'b1;
        out_last  <= 1'b1;
      end

      if (head_done) begin
        entry_valid[head] <= 1'b0;
        head              <= ~head;
        words_issued      <= '0;
      end
    end

  assign bulk_data_valid = out_valid;
  assign bulk_data_last  = out_last;
  assign bulk_data_error = out_error;
  assign bulk_data       = out_error ? '0 : buffer_read_data;

  //--------------------------------------------------------------------------
  // statistics registers

  logic [3:0]  fill_now, deepest;
  logic [31:0] refused;
  logic        refused_event;

  assign fill_now      = 4'(qrd_pkg::gray_to_binary(32'(fill_sync)));
  assign refused_event = take_request && refuse;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      deepest <= '0;
      refused <= '0;
    end else begin
      if (reg_valid && !reg_ready && reg_write && reg_addr == 4'h7 && !dsp_in_reset)
        deepest <= '0;
      else if (fill_now > deepest)
        deepest <= fill_now;
      refused <= refused + 32'(refused_event);
    end

  // a write to STAGING_FILL clears the deepest value whatever its data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data_unused;
  assign write_data_unused = reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        sdram_counter, dsp_counter, read_only, mapped;
  logic [31:0] read_value;

  assign sdram_counter = reg_addr <= 4'h5;
  assign dsp_counter   = reg_addr == 4'h6 || reg_addr == 4'h7;
  assign mapped        = reg_addr <= 4'h9;
  assign read_only     = reg_addr != 4'h7;

  always_comb
    case (reg_addr)
      4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5:
        read_value = qrd_pkg::gray_to_binary(counters_sync[reg_addr[2:0]]);
      4'h6:    read_value = qrd_pkg::gray_to_binary(drops_sync);
      4'h7:    read_value = {20'd0, deepest, 4'd0, fill_now};
      4'h8:    read_value = {done_pointer, 14'd0, in_reset, up};
      4'h9:    read_value = refused;
      default: read_value = '0;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ready <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= reg_valid && !reg_ready;
      reg_error <= !mapped || (reg_write && read_only) || (sdram_counter && in_reset)
                   || (dsp_counter && dsp_in_reset);
      reg_rdata <= reg_write || !mapped || (sdram_counter && in_reset) || (dsp_counter && dsp_in_reset)
                   ? '0 : read_value;
    end

endmodule
