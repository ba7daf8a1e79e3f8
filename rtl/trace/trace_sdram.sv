// SDRAM controller and trace drain on sdram_core_clk. After every reset it runs the power-up
// sequence, then serves whole transactions in a fixed order of priority: an owed refresh, a staged
// trace (one row, 64 bursts of 8), a host read (half a row, 32 bursts). Every transaction opens
// and closes its own row. The done pointer advances in slot order over slots that are written,
// given up by their first slot event or dropped by the staging, and it has no reset.
module trace_sdram #(
  parameter int INIT_CYCLES      = 10240,
  parameter int INIT_REFRESHES   = 16,
  parameter int REFRESH_INTERVAL = 700,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 11,
  parameter int T_MRD            = 2,
  parameter int READ_CAPTURE     = 4,
  parameter bit IO_REGISTERS     = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  // staging ring
  input  logic [3:0]        staged_gray,
  output logic [3:0]        drained_gray,
  input  logic [7:0][14:0]  buffer_slot,
  input  logic [7:0][6:0]   buffer_length,
  output logic              stage_read_enable,
  output logic [2:0]        stage_read_buffer,
  output logic [8:0]        stage_read_word,
  input  logic [31:0]       stage_read_data,

  // slot events and staging drops, already in this domain
  input  logic              event_valid,
  input  logic [14:0]       event_slot,
  input  logic              event_complete,
  input  logic              drop_valid,
  input  logic [14:0]       drop_slot,
  output logic [15:0]       done_pointer_gray,

  // host reads: one pending request, words into the read buffer, completion with its number
  input  logic              read_request,
  input  logic [1:0]        read_id,
  input  logic              read_block,
  input  logic [14:0]       read_slot,
  input  logic              read_half,
  output logic              buffer_write_enable,
  output logic [8:0]        buffer_write_address,
  output logic [31:0]       buffer_write_data,
  output logic              read_complete,
  output logic [1:0]        read_complete_id,
  output logic              ready,

  // statistics, Gray coded
  output logic [5:0][31:0]  counters_gray,

  // SDRAM pins, through I/O registers
  output logic              sdram_cke,
  output logic              sdram_csn,
  output logic              sdram_rasn,
  output logic              sdram_casn,
  output logic              sdram_wen,
  output logic [1:0]        sdram_ba,
  output logic [12:0]       sdram_addr,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_out,
  output logic              sdram_dq_enable,
  input  logic [31:0]       sdram_dq_in
);

  // {csn, rasn, casn, wen}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst length 8, sequential, CAS latency 2, programmed write bursts
  localparam logic [12:0] MODE_WORD = 13'h023;

  // transaction steps, counted from ACTIVE or REFRESH
  localparam int WRITE_FIRST = T_RCD;
  localparam int WRITE_LAST  = WRITE_FIRST + 511;
  localparam int WRITE_CLOSE = WRITE_LAST + T_WR;
  localparam int WRITE_END   = WRITE_CLOSE + T_RP - 1;
  localparam int READ_FIRST  = T_RCD;
  localparam int READ_LAST   = READ_FIRST + 255;
  localparam int READ_CLOSE  = READ_LAST - 7 + 8;
  localparam int READ_END    = READ_CLOSE + T_RP - 1;

  typedef enum logic [2:0] {
    STATE_WAIT, STATE_INIT, STATE_IDLE, STATE_WRITE, STATE_READ, STATE_REFRESH
  } state_t;

  state_t      state;
  logic [13:0] step;
  logic        step_end;

  //--------------------------------------------------------------------------
  // staging ring

  logic [3:0] staged_sync, staged, drained;
  logic       trace_waiting;

  initial begin
    drained      = '0;
    drained_gray = '0;
  end

  cdc_sync #(.WIDTH(4)) staged_sync_stage (
    .clk      (clk),
    .data_in  (staged_gray),
    .data_out (staged_sync)
  );

  assign staged = staged_sync ^ (staged_sync >> 1) ^ (staged_sync >> 2) ^ (staged_sync >> 3);

  assign trace_waiting = staged != drained;

  //--------------------------------------------------------------------------
  // refresh owed

  logic [9:0] refresh_timer;
  logic [2:0] refresh_owed;
  logic       refresh_tick, refresh_issue;

  assign refresh_tick = refresh_timer == 10'(REFRESH_INTERVAL - 1);

  initial begin
    refresh_timer = '0;
    refresh_owed  = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_timer <= '0;
      refresh_owed  <= '0;
    end else if (!ready) begin
      refresh_timer <= '0;
      refresh_owed  <= '0;
    end else begin
      refresh_timer <= refresh_tick ? '0 : refresh_timer + 10'd1;
      if (refresh_tick && !refresh_issue && refresh_owed != 3'd7)
        refresh_owed <= refresh_owed + 3'd1;
      else if (refresh_issue && !refresh_tick)
        refresh_owed <= refresh_owed - 3'd1;
    end

  //--------------------------------------------------------------------------
  // scheduler

  logic        start_write, start_read, start_refresh;
  logic        request_pending;
  logic [1:0]  request_id;
  logic        request_block;
  logic [14:0] request_slot;
  logic        request_half;
  logic [14:0] row_slot, next_slot;
  logic [6:0]  row_length, next_length;
  logic        row_half;
  logic        row_block;
  logic [1:0]  row_id;

  // The bank pins show row_slot between commands, so it starts known, as the device's flops do.
  initial row_slot = '0;

  // The next transaction is chosen in the last cycle of the previous one, so its first command
  // follows without a gap.
  logic decide;
  logic init_end;

  assign decide        = state == STATE_IDLE || (step_end && (state == STATE_WRITE || state == STATE_READ
                                                              || state == STATE_REFRESH));
  assign start_refresh = decide && refresh_owed != 3'd0;
  assign start_write   = decide && refresh_owed == 3'd0 && trace_waiting;
  assign start_read    = decide && refresh_owed == 3'd0 && !trace_waiting && request_pending;
  assign refresh_issue = start_refresh;

  // The last step of a wait or transaction is found a cycle ahead and registered, because it
  // steers the whole scheduler.
  logic last_step;

  // After configuration the part needs its power-up wait. A later rst_sdram finds it powered with
  // a row possibly open, so it goes straight to PRECHARGE ALL, which keeps the row within tRAS
  // and the refreshes within their interval. The flag has no reset for that reason.
  logic powered;

  initial powered = 1'b0;

  always_ff @(posedge clk)
    if (state == STATE_INIT && step_end)
      powered <= 1'b1;

  initial last_step = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      last_step <= 1'b0;
    else
      last_step <= !(step_end || decide)
                   && ((state == STATE_WAIT && step == (powered ? 14'd0 : 14'(INIT_CYCLES - 2)))
                       || (state == STATE_WRITE && step == 14'(WRITE_END - 1))
                       || (state == STATE_READ && step == 14'(READ_END - 1))
                       || (state == STATE_REFRESH && step == 14'(T_RFC - 2)));

  assign step_end = state == STATE_INIT ? init_end : last_step;

  initial begin
    state = STATE_WAIT;
    step  = '0;
    ready = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= STATE_WAIT;
      step  <= '0;
      ready <= 1'b0;
    end else begin
      step <= step_end || decide ? '0 : step + 14'd1;
      if (start_refresh)
        state <= STATE_REFRESH;
      else if (start_write)
        state <= STATE_WRITE;
      else if (start_read)
        state <= STATE_READ;
      else if (decide)
        state <= STATE_IDLE;
      else if (step_end && state == STATE_WAIT)
        state <= STATE_INIT;
      else if (step_end && state == STATE_INIT) begin
        state <= STATE_IDLE;
        ready <= 1'b1;
      end
    end

  // Power-up sequence: PRECHARGE ALL, the refreshes tRFC apart, LOAD MODE REGISTER
  logic [3:0] init_gap;
  logic [4:0] init_refreshes;
  logic       init_mode_done;
  logic [1:0] init_command;

  localparam logic [1:0] INIT_NONE = 2'd0, INIT_PRECHARGE = 2'd1, INIT_REFRESH = 2'd2, INIT_LOAD = 2'd3;

  // first cycle of the initialization, registered to keep the step count out of this decode
  logic init_first;

  initial init_first = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      init_first <= 1'b0;
    else
      init_first <= state == STATE_WAIT && step_end;

  always_comb begin
    init_command = INIT_NONE;
    init_end     = 1'b0;
    if (init_first)
      init_command = INIT_PRECHARGE;
    else if (init_gap != 4'd0)
      init_command = INIT_NONE;
    else if (init_refreshes != 5'(INIT_REFRESHES))
      init_command = INIT_REFRESH;
    else if (!init_mode_done)
      init_command = INIT_LOAD;
    else
      init_end = 1'b1;
  end

  initial begin
    init_gap       = '0;
    init_refreshes = '0;
    init_mode_done = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      init_gap       <= '0;
      init_refreshes <= '0;
      init_mode_done <= 1'b0;
    end else if (state == STATE_INIT) begin
      case (init_command)
        INIT_PRECHARGE: init_gap <= 4'(T_RP - 1);
        INIT_REFRESH: begin
          init_gap       <= 4'(T_RFC - 1);
          init_refreshes <= init_refreshes + 5'd1;
        end
        INIT_LOAD: begin
          init_gap       <= 4'(T_MRD - 1);
          init_mode_done <= 1'b1;
        end
        default:
          if (init_gap != 4'd0) init_gap <= init_gap - 4'd1;
      endcase
    end

  initial request_pending = 1'b0;

  // the request stays pending until its read starts; a later request replaces a waiting one
  always_ff @(posedge clk or posedge rst)
    if (rst)
      request_pending <= 1'b0;
    else if (read_request)
      request_pending <= 1'b1;
    else if (start_read)
      request_pending <= 1'b0;

  always_ff @(posedge clk) begin
    if (read_request) begin
      request_id    <= read_id;
      request_block <= read_block;
      request_slot  <= read_slot;
      request_half  <= read_half;
    end
    next_slot   <= buffer_slot[drained[2:0]];
    next_length <= buffer_length[drained[2:0]];
    if (start_write) begin
      row_slot   <= next_slot;
      row_length <= next_length;
    end else if (start_read) begin
      row_slot  <= request_slot;
      row_half  <= request_half;
      row_block <= request_block;
      row_id    <= request_id;
    end
  end

  //--------------------------------------------------------------------------
  // commands

  logic [3:0]  command;
  logic [1:0]  bank;
  logic [12:0] address;
  logic        write_burst, read_burst;
  logic [8:0]  write_column;
  logic [7:0]  read_column;

  assign write_column = 9'(step - 14'(WRITE_FIRST));
  assign read_column  = 8'(step - 14'(READ_FIRST));
  assign write_burst  = step >= 14'(WRITE_FIRST) && step <= 14'(WRITE_LAST) && write_column[2:0] == 3'd0;
  assign read_burst   = step >= 14'(READ_FIRST) && step <= 14'(READ_LAST) && read_column[2:0] == 3'd0;

  always_comb begin
    command = CMD_NOP;
    bank    = row_slot[1:0];
    address = '0;
    case (state)
      STATE_INIT:
        case (init_command)
          INIT_PRECHARGE: begin
            command     = CMD_PRECHARGE;
            address[10] = 1'b1;
          end
          INIT_REFRESH: command = CMD_REFRESH;
          INIT_LOAD: begin
            command = CMD_MODE;
            bank    = 2'b00;
            address = MODE_WORD;
          end
          default: ;
        endcase
      STATE_REFRESH:
        if (step == 14'd0) command = CMD_REFRESH;
      STATE_WRITE:
        if (step == 14'd0) begin
          command = CMD_ACTIVE;
          address = row_slot[14:2];
        end else if (write_burst) begin
          command = CMD_WRITE;
          address = {4'b0, write_column};
        end else if (step == 14'(WRITE_CLOSE)) begin
          command = CMD_PRECHARGE;
        end
      STATE_READ:
        if (step == 14'd0) begin
          command = CMD_ACTIVE;
          address = row_slot[14:2];
        end else if (read_burst) begin
          command = CMD_READ;
          address = {4'b0, row_half, read_column};
        end else if (step == 14'(READ_CLOSE)) begin
          command = CMD_PRECHARGE;
        end
      default: ;
    endcase
  end

  //--------------------------------------------------------------------------
  // write data from the staging, read three cycles ahead of the I/O register

  // The staging read takes two cycles, so the first word is fetched in the ACTIVE cycle when
  // tRCD is three cycles. A shorter tRCD would need the fetch before the transaction starts.
  localparam int FETCH_LEAD = 3;

  if (WRITE_FIRST < FETCH_LEAD) begin : g_fetch_lead
    $error("trace_sdram: T_RCD below %0d cycles leaves no time for the staging read", FETCH_LEAD);
  end

  logic [13:0] fetch_step;
  logic [8:0]  fetch_word;
  logic        fetch_active;
  logic [2:0]  fetch_live;
  logic [1:0]  fetch_zero;
  logic [31:0] write_word;
  logic        write_drive;

  // a step ahead of the first fetch wraps to a large count
  assign fetch_step        = step - 14'(WRITE_FIRST - FETCH_LEAD);
  assign fetch_active      = state == STATE_WRITE && fetch_step < 14'd512;
  assign fetch_word        = fetch_step[8:0];
  assign stage_read_enable = fetch_active;
  assign stage_read_buffer = drained[2:0];
  assign stage_read_word   = fetch_word;

  initial begin
    fetch_live = '0;
    fetch_zero = '0;
  end

  // samples from the window length on are written as zero
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_live <= '0;
      fetch_zero <= '0;
    end else begin
      fetch_live <= {fetch_live[1:0], fetch_active};
      fetch_zero <= {fetch_zero[0], {1'b0, fetch_word[8:3]} >= row_length};
    end

  // The staging word passes one fabric register here, where the zero fill is applied, on its way
  // to the pins.
  always_ff @(posedge clk)
    write_word <= fetch_zero[1] ? '0 : stage_read_data;

  assign write_drive = fetch_live[2];

  //--------------------------------------------------------------------------
  // I/O registers
  // No reset and no enable on these, so each packs into its pin's I/O cell; the values behind
  // them are idle while rst is asserted. Timed alone the unit has no pins, so they stay in the
  // fabric there.

  logic        io_cke;
  logic [3:0]  io_command;
  logic [1:0]  io_bank;
  logic [12:0] io_address;
  logic [3:0]  io_dqm;
  logic [31:0] io_dq_out;
  logic [31:0] io_dq_in;
  logic        dq_enable;

  logic        cke_next;
  logic [3:0]  command_next;
  logic [3:0]  dqm_next;

  assign cke_next     = !rst;
  assign command_next = rst ? 4'b1111 : command;
  assign dqm_next     = {4{rst || state == STATE_WAIT || state == STATE_INIT}};

  if (IO_REGISTERS) begin : g_io
    (* syn_useioff *) logic        cke_q;
    (* syn_useioff *) logic [3:0]  command_q;
    (* syn_useioff *) logic [1:0]  bank_q;
    (* syn_useioff *) logic [12:0] address_q;
    // The four masks are one flop, which cannot sit in four I/O cells. They change only at the
    // end of the initialization, between NOPs, so a fabric flop is fast enough.
    logic [3:0]                    dqm_q;
    (* syn_useioff *) logic [31:0] dq_out_q;
    (* syn_useioff *) logic [31:0] dq_in_q;

    initial begin
      cke_q     = 1'b0;
      command_q = 4'b1111;
    end

    always_ff @(posedge clk) begin
      cke_q     <= cke_next;
      command_q <= command_next;
      bank_q    <= bank;
      address_q <= address;
      dqm_q     <= dqm_next;
      dq_out_q  <= write_word;
      dq_in_q   <= sdram_dq_in;
    end

    assign {io_cke, io_command, io_bank, io_address, io_dqm, io_dq_out, io_dq_in} =
           {cke_q, command_q, bank_q, address_q, dqm_q, dq_out_q, dq_in_q};
  end else begin : g_fabric
    logic        cke_q;
    logic [3:0]  command_q;
    logic [1:0]  bank_q;
    logic [12:0] address_q;
    logic [3:0]  dqm_q;
    logic [31:0] dq_out_q;
    logic [31:0] dq_in_q;

    initial begin
      cke_q     = 1'b0;
      command_q = 4'b1111;
    end

    always_ff @(posedge clk) begin
      cke_q     <= cke_next;
      command_q <= command_next;
      bank_q    <= bank;
      address_q <= address;
      dqm_q     <= dqm_next;
      dq_out_q  <= write_word;
      dq_in_q   <= sdram_dq_in;
    end

    assign {io_cke, io_command, io_bank, io_address, io_dqm, io_dq_out, io_dq_in} =
           {cke_q, command_q, bank_q, address_q, dqm_q, dq_out_q, dq_in_q};
  end

  always_ff @(posedge clk)
    dq_enable <= write_drive && !rst;

  assign sdram_cke       = io_cke;
  assign {sdram_csn, sdram_rasn, sdram_casn, sdram_wen} = io_command;
  assign sdram_ba        = io_bank;
  assign sdram_addr      = io_address;
  assign sdram_dqm       = io_dqm;
  assign sdram_dq_out    = io_dq_out;
  assign sdram_dq_enable = dq_enable;

  //--------------------------------------------------------------------------
  // read capture into the host buffer

  // A READ issued in cycle i has its first word in io_dq_in in cycle i + READ_CAPTURE. The block
  // and request number travel with the beats, because the next transaction starts before the
  // last words of a read arrive.
  logic [READ_CAPTURE-1:0]      capture_pipe;
  logic [READ_CAPTURE-1:0]      block_pipe;
  logic [READ_CAPTURE-1:0][1:0] id_pipe;
  logic [7:0]                   capture_word;
  logic                         beat_expected;
  logic                         read_finished;

  assign beat_expected = state == STATE_READ && step >= 14'(READ_FIRST) && step <= 14'(READ_LAST);

  initial begin
    capture_pipe = '0;
    capture_word = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture_pipe <= '0;
      capture_word <= '0;
    end else begin
      capture_pipe <= {capture_pipe[READ_CAPTURE-2:0], beat_expected};
      if (capture_pipe[READ_CAPTURE-1])
        capture_word <= capture_word + 8'd1;
    end

  always_ff @(posedge clk) begin
    block_pipe <= {block_pipe[READ_CAPTURE-2:0], row_block};
    id_pipe    <= {id_pipe[READ_CAPTURE-2:0], row_id};
  end

  assign buffer_write_enable  = capture_pipe[READ_CAPTURE-1];
  assign buffer_write_address = {block_pipe[READ_CAPTURE-1], capture_word};
  assign buffer_write_data    = io_dq_in;
  assign read_finished        = capture_pipe[READ_CAPTURE-1] && capture_word == 8'd255;

  initial read_complete = 1'b0;

  // completion, pulsed once the last word is in the buffer
  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_complete <= 1'b0;
    else
      read_complete <= read_finished;

  always_ff @(posedge clk)
    if (read_finished)
      read_complete_id <= id_pipe[READ_CAPTURE-1];

  //--------------------------------------------------------------------------
  // drain completion and the done pointer

  logic drain_done;
  assign drain_done = state == STATE_WRITE && step == 14'(WRITE_CLOSE);

  always_ff @(posedge clk) begin
    if (drain_done)
      drained <= drained + 4'd1;
    drained_gray <= drained ^ (drained >> 1);
  end

  logic [15:0] done_pointer;
  logic [31:0] marks, marks_set, marks_clear;
  logic [31:0] taken, taken_set;
  logic        advance;

  initial begin
    done_pointer      = '0;
    done_pointer_gray = '0;
    marks             = '0;
    taken             = '0;
  end

  // Marks take two stages. The first takes each slot's distance from the done pointer and
  // registers whether it is in range both for the pointer as it was and for the pointer one step
  // on. The second picks the one that matches the step the pointer made meanwhile, and keeps only
  // slots from the pointer up to 31 ahead, so a late mark never lands on the entry of slot + 32.
  // Every slot event goes through, so that only a slot's first event counts: a second rst_sys
  // while shot control still releases the slots of the first extends the release over slots whose
  // frames have sent their own events, and their second event (complete = 0) must not mark them.
  logic [2:0]       mark_hit;
  logic [2:0]       mark_near, mark_near_moved;
  logic [2:0][4:0]  mark_index;
  logic             mark_moved, mark_complete;
  logic [2:0][14:0] source_slot, source_ahead;
  logic [2:0]       source_hit, mark_accept;

  assign source_hit  = {drain_done, event_valid, drop_valid};
  assign source_slot = {row_slot, event_slot, drop_slot};

  always_comb
    for (int i = 0; i < 3; i++)
      source_ahead[i] = source_slot[i] - done_pointer[14:0];

  initial mark_hit = '0;

  always_ff @(posedge clk) begin
    mark_hit      <= source_hit;
    mark_moved    <= advance;
    mark_complete <= event_complete;
    for (int i = 0; i < 3; i++) begin
      mark_near[i]       <= source_ahead[i] < 15'd32;
      mark_near_moved[i] <= source_ahead[i] != 15'd0 && source_ahead[i] <= 15'd32;
      mark_index[i]      <= 5'(source_slot[i]);
    end
  end

`ifndef SYNTHESIS
  // Shot control keeps assigned slots within 31 of the done pointer, so a mark further ahead
  // would be lost and stop the pointer for good. Late marks are far behind, not ahead.
  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      if (source_hit[i] && source_ahead[i] >= 15'd32 && source_ahead[i] < 15'd16384)
        $error("trace_sdram: mark for slot %0d, %0d ahead of the done pointer, beyond the scoreboard",
               source_slot[i], source_ahead[i]);
`endif

  always_comb begin
    marks_set = '0;
    taken_set = '0;
    for (int i = 0; i < 3; i++)
      mark_accept[i] = mark_hit[i] && (mark_moved ? mark_near_moved[i] : mark_near[i]);
    // taken is written at the end of this stage and events come at least 3 cycles apart, so the
    // next event always sees it
    if (mark_accept[1] && !taken[mark_index[1]]) begin
      taken_set[mark_index[1]] = 1'b1;
      if (!mark_complete)
        marks_set[mark_index[1]] = 1'b1;
    end
    if (mark_accept[0])
      marks_set[mark_index[0]] = 1'b1;
    if (mark_accept[2])
      marks_set[mark_index[2]] = 1'b1;
  end

  assign advance     = marks[done_pointer[4:0]];
  assign marks_clear = advance ? 32'(1) << done_pointer[4:0] : '0;

  always_ff @(posedge clk) begin
    marks <= (marks | marks_set) & ~marks_clear;
    taken <= (taken | taken_set) & ~marks_clear;
    if (advance)
      done_pointer <= done_pointer + 16'd1;
    done_pointer_gray <= done_pointer ^ (done_pointer >> 1);
  end

  //--------------------------------------------------------------------------
  // statistics: cycles, busy cycles, refreshes, words written, words read, traces written

  // The events are registered first, so the decode does not feed the counters' carry chains.
  logic [5:0]        counter_event, counter_event_q;
  logic [5:0][31:0]  counters;

  assign counter_event[0] = 1'b1;
  assign counter_event[1] = state == STATE_WRITE || state == STATE_READ || state == STATE_REFRESH;
  assign counter_event[2] = command == CMD_REFRESH;
  assign counter_event[3] = write_drive;
  assign counter_event[4] = buffer_write_enable;
  assign counter_event[5] = drain_done;

  initial begin
    counter_event_q = '0;
    counters        = '0;
    counters_gray   = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      counter_event_q <= '0;
      counters        <= '0;
      counters_gray   <= '0;
    end else begin
      counter_event_q <= counter_event;
      for (int c = 0; c < 6; c++) begin
        counters[c]      <= counters[c] + 32'(counter_event_q[c]);
        counters_gray[c] <= counters[c] ^ (counters[c] >> 1);
      end
    end

endmodule
