// Bus slave and bulk read ports of the histograms and the snapshot, on ctl_clk. Histogram accesses
// become commands to sys_clk over a four-phase channel and wait for a tagged answer, one at a time,
// shared by the bus and the histogram bulk port. Snapshot control goes to dsp_clk over its own
// channel, and its samples are read here from the dual-clock buffer. While the domain behind an
// access is in reset (rst_sys for the histograms, rst_dsp for the snapshot) the access ends with an
// error, and a command in flight is withdrawn so it is not run after the reset.
module dsp_units_regs
  import dsp_units_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              dsp_in_reset,
  input  logic              sys_in_reset,
  input  logic              adc_clock_lost,

  // register bus
  input  logic              bus_valid,
  input  logic              bus_write,
  input  logic [23:0]       bus_addr,
  input  logic [31:0]       bus_wdata,
  output logic              bus_ready,
  output logic              bus_error,
  output logic [31:0]       bus_rdata,

  // histogram bulk read port
  input  logic              hist_bulk_req_valid,
  input  logic [23:0]       hist_bulk_req_addr,
  output logic              hist_bulk_req_ready,
  output logic              hist_bulk_data_valid,
  output logic [31:0]       hist_bulk_data,
  output logic              hist_bulk_data_last,
  output logic              hist_bulk_data_error,
  input  logic              hist_bulk_data_ready,

  // snapshot bulk read port
  input  logic              snap_bulk_req_valid,
  input  logic [23:0]       snap_bulk_req_addr,
  output logic              snap_bulk_req_ready,
  output logic              snap_bulk_data_valid,
  output logic [31:0]       snap_bulk_data,
  output logic              snap_bulk_data_last,
  output logic              snap_bulk_data_error,
  input  logic              snap_bulk_data_ready,

  // histogram channel to sys_clk
  output logic              hist_command_req,
  output hist_command_t     hist_command_data,
  input  logic              hist_command_ack,
  input  logic              hist_response_req,
  input  hist_response_t    hist_response_data,
  output logic              hist_response_ack,
  output logic [7:0]        hist_buffer_addr,
  input  logic [31:0]       hist_buffer_data,

  // snapshot channel to dsp_clk, state and record
  output logic              snap_command_req,
  output snapshot_command_t snap_command_data,
  input  logic              snap_command_ack,
  input  logic              snap_busy,
  input  logic              snap_prefill,
  input  logic              snap_filling,
  input  logic              snap_done,
  input  logic [2:0]        snap_marks,
  input  logic [1:0]        snap_fired,
  input  logic [14:0]       snap_trigger_sample,
  input  logic [31:0]       snap_trigger_time,
  output logic [13:0]       snap_read_cycle,
  input  logic [47:0]       snap_read_data
);

  localparam int SNAP_LATENCY = 4;

  // DSP and sys resets and clock loss as seen here
  logic dsp_down;
  logic hist_down;
  logic clock_lost;

  initial begin
    dsp_down  = 1'b1;
    hist_down = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dsp_down  <= 1'b1;
      hist_down <= 1'b1;
    end else begin
      dsp_down  <= dsp_in_reset;
      hist_down <= sys_in_reset;
    end

  cdc_sync lost_sync (
    .clk      (clk),
    .data_in  (adc_clock_lost),
    .data_out (clock_lost)
  );

  // Snapshot state, taken when two synchronized samples agree
  // After a ctl reset the view starts busy, so record reads are refused until it is known. That busy
  // is only a placeholder, so the clock-loss mark waits for view_known.
  logic [3:0] snap_state_sync;
  logic [3:0] snap_state_last;
  logic       view_busy, view_prefill, view_filling, view_done;
  logic       view_known;

  cdc_sync #(.WIDTH(4)) snap_state_stage (
    .clk      (clk),
    .data_in  ({snap_busy, snap_prefill, snap_filling, snap_done}),
    .data_out (snap_state_sync)
  );

  initial begin
    snap_state_last = '1;
    {view_busy, view_prefill, view_filling, view_done} = 4'b1000;
    view_known      = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snap_state_last <= '1;
      {view_busy, view_prefill, view_filling, view_done} <= 4'b1000;
      view_known      <= 1'b0;
    end else begin
      snap_state_last <= snap_state_sync;
      if (snap_state_sync == snap_state_last) begin
        {view_busy, view_prefill, view_filling, view_done} <= snap_state_sync;
        view_known <= 1'b1;
      end
    end

  //--------------------------------------------------------------------------
  // Histogram channel

  logic          hist_go_bus;
  logic          hist_go_bulk;
  hist_command_t hist_request_bus;
  hist_command_t hist_request_bulk;
  logic          hist_owner_bulk;
  logic          hist_finish;
  logic          hist_failed;
  logic [31:0]   hist_answer;

  typedef enum logic [1:0] {H_IDLE, H_SEND, H_WAIT} hist_state_t;
  hist_state_t   hist_state;
  hist_command_t hist_next;
  logic          hist_tx_busy;
  logic          hist_answer_valid;
  hist_response_t hist_answer_in;

  // The tag has no reset, so an answer that a ctl reset left behind never matches a new command.
  logic [1:0] hist_tag;
  initial hist_tag = 2'd0;

  cdc_handshake_tx #(.WIDTH($bits(hist_command_t))) hist_tx (
    .clk      (clk),
    .rst      (rst || hist_down),
    .start    (hist_state == H_SEND && !hist_tx_busy),
    .data_in  (hist_next),
    .busy     (hist_tx_busy),
    .req      (hist_command_req),
    .data_out (hist_command_data),
    .ack      (hist_command_ack)
  );

  cdc_handshake_rx #(.WIDTH($bits(hist_response_t))) hist_rx (
    .clk      (clk),
    .rst      (rst),
    .req      (hist_response_req),
    .data_in  (hist_response_data),
    .valid    (hist_answer_valid),
    .data_out (hist_answer_in),
    .ack      (hist_response_ack)
  );

  initial begin
    hist_state      = H_IDLE;
    hist_owner_bulk = 1'b0;
    hist_finish     = 1'b0;
    hist_failed     = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hist_state      <= H_IDLE;
      hist_owner_bulk <= 1'b0;
      hist_finish     <= 1'b0;
      hist_failed     <= 1'b0;
    end else begin
      hist_finish <= 1'b0;
      hist_failed <= 1'b0;
      case (hist_state)
        H_IDLE:
          if (hist_go_bus || hist_go_bulk) begin
            hist_owner_bulk <= !hist_go_bus;
            if (hist_down) begin
              hist_finish <= 1'b1;
              hist_failed <= 1'b1;
            end else begin
              hist_state <= H_SEND;
            end
          end
        H_SEND:
          if (hist_down) begin
            hist_state  <= H_IDLE;
            hist_finish <= 1'b1;
            hist_failed <= 1'b1;
          end else if (!hist_tx_busy) begin
            hist_state <= H_WAIT;
          end
        default:
          if (hist_down) begin
            hist_state  <= H_IDLE;
            hist_finish <= 1'b1;
            hist_failed <= 1'b1;
          end else if (hist_answer_valid && hist_answer_in.tag == hist_next.tag) begin
            hist_state  <= H_IDLE;
            hist_finish <= 1'b1;
          end
      endcase
    end

  always_ff @(posedge clk) begin
    if (hist_state == H_IDLE && (hist_go_bus || hist_go_bulk) && !hist_down) begin
      hist_next     <= hist_go_bus ? hist_request_bus : hist_request_bulk;
      hist_next.tag <= hist_tag + 2'd1;
      hist_tag      <= hist_tag + 2'd1;
    end
    if (hist_answer_valid)
      hist_answer <= hist_answer_in.data;
  end

  //--------------------------------------------------------------------------
  // Snapshot channel

  logic              snap_go;
  snapshot_command_t snap_request;
  logic              snap_finish;
  logic              snap_failed;

  typedef enum logic [1:0] {S_IDLE, S_SEND, S_ACK, S_SETTLE} snap_state_t;
  snap_state_t       snap_state;
  snapshot_command_t snap_next;
  logic              snap_tx_busy;
  logic              snap_arming;

  cdc_handshake_tx #(.WIDTH($bits(snapshot_command_t))) snap_tx (
    .clk      (clk),
    .rst      (rst || dsp_down),
    .start    (snap_state == S_SEND && !snap_tx_busy),
    .data_in  (snap_next),
    .busy     (snap_tx_busy),
    .req      (snap_command_req),
    .data_out (snap_command_data),
    .ack      (snap_command_ack)
  );

  // An arm waits until the armed state shows here, and a stop until the idle state does.
  assign snap_arming = snap_state != S_IDLE && snap_next.arm;

  initial begin
    snap_state  = S_IDLE;
    snap_finish = 1'b0;
    snap_failed = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snap_state  <= S_IDLE;
      snap_finish <= 1'b0;
      snap_failed <= 1'b0;
    end else begin
      snap_finish <= 1'b0;
      snap_failed <= 1'b0;
      if (snap_state != S_IDLE && dsp_down) begin
        snap_state  <= S_IDLE;
        snap_finish <= 1'b1;
        snap_failed <= 1'b1;
      end else begin
        case (snap_state)
          S_IDLE:
            if (snap_go) begin
              if (dsp_down) begin
                snap_finish <= 1'b1;
                snap_failed <= 1'b1;
              end else begin
                snap_state <= S_SEND;
              end
            end
          S_SEND:
            if (!snap_tx_busy)
              snap_state <= S_ACK;
          S_ACK:
            if (!snap_tx_busy)
              snap_state <= S_SETTLE;
          default:
            if (snap_next.arm ? view_busy : snap_next.stop ? !view_busy : 1'b1) begin
              snap_state  <= S_IDLE;
              snap_finish <= 1'b1;
            end
        endcase
      end
    end

  always_ff @(posedge clk)
    if (snap_state == S_IDLE && snap_go)
      snap_next <= snap_request;

  // Mark of a clock loss between the arm and the end of the record
  // It has no reset, so a ctl reset during a snapshot keeps it.
  logic mark_lost;
  logic snap_next_arm;

  assign snap_next_arm = snap_request.arm;

  initial mark_lost = 1'b0;

  always_ff @(posedge clk)
    if (snap_state == S_IDLE && snap_go && snap_next_arm)
      mark_lost <= 1'b0;
    else if (clock_lost && (snap_arming || (view_busy && view_known)))
      mark_lost <= 1'b1;

  //--------------------------------------------------------------------------
  // Snapshot record reads, shared by the bus and the bulk port

  logic        snap_bulk_active;
  logic        snap_bulk_idle;
  logic [13:0] bulk_read_cycle;
  logic [13:0] bus_read_cycle;
  logic        record_steady;

  assign snap_read_cycle = snap_bulk_active ? bulk_read_cycle : bus_read_cycle;
  assign record_steady   = !view_busy && !snap_arming && !dsp_down;

  //--------------------------------------------------------------------------
  // Register bus

  logic [1:0]  trigger_source;
  logic        trigger_falling;
  logic [11:0] trigger_level;
  logic [13:0] pretrigger;

  typedef enum logic [2:0] {B_IDLE, B_HIST, B_SNAP, B_SAMPLE, B_ANSWER} bus_state_t;
  bus_state_t  bus_state;
  logic        bus_sent;
  logic [2:0]  sample_wait;
  logic        sample_odd;
  logic        answer_error;
  logic [31:0] answer_data;

  logic        is_register;
  logic        is_bin;
  logic        is_sample;
  logic [3:0]  register_index;

  assign is_register    = bus_addr[23:4] == 20'h00003;
  assign is_bin         = bus_addr[23:15] == 9'h040;
  assign is_sample      = bus_addr[23:20] == 4'h3 && bus_addr[19:0] < 20'd20480;
  assign register_index = bus_addr[3:0];

  always_comb begin
    hist_request_bus       = '0;
    hist_request_bus.qubit = bus_addr[14:12];
    hist_request_bus.bin   = bus_addr[11:0];
    hist_request_bus.data  = bus_wdata;
    if (is_bin)
      hist_request_bus.kind = hist_kind_t'(bus_write ? HIST_WRITE : HIST_READ);
    else if (register_index == 4'h8)
      hist_request_bus.kind = HIST_CLEAR;
    else if (register_index == 4'h9)
      hist_request_bus.kind = HIST_STATUS;
    else
      hist_request_bus.kind = HIST_READ_SHOT;

    snap_request            = '0;
    snap_request.arm        = bus_wdata[0];
    snap_request.trigger    = bus_wdata[1];
    snap_request.stop       = bus_wdata[2];
    snap_request.source     = trigger_source;
    snap_request.falling    = trigger_falling;
    snap_request.level      = trigger_level;
    snap_request.pretrigger = pretrigger;
  end

  // Half of a 48-bit cycle word, each sample sign-extended
  function automatic logic [31:0] sample_word(logic [47:0] word, logic odd);
    logic [23:0] half;
    half = odd ? word[47:24] : word[23:0];
    return {{4{half[23]}}, half[23:12], {4{half[11]}}, half[11:0]};
  endfunction

  initial begin
    bus_state       = B_IDLE;
    bus_ready       = 1'b0;
    bus_error       = 1'b0;
    bus_rdata       = '0;
    hist_go_bus     = 1'b0;
    snap_go         = 1'b0;
    bus_sent        = 1'b0;
    trigger_source  = SOURCE_HOST;
    trigger_falling = 1'b0;
    trigger_level   = '0;
    pretrigger      = 14'd1024;
    answer_error    = 1'b0;
    answer_data     = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_state       <= B_IDLE;
      bus_ready       <= 1'b0;
      bus_error       <= 1'b0;
      bus_rdata       <= '0;
      hist_go_bus     <= 1'b0;
      snap_go         <= 1'b0;
      bus_sent        <= 1'b0;
      trigger_source  <= SOURCE_HOST;
      trigger_falling <= 1'b0;
      trigger_level   <= '0;
      pretrigger      <= 14'd1024;
      answer_error    <= 1'b0;
      answer_data     <= '0;
    end else begin
      bus_ready   <= 1'b0;
      bus_error   <= 1'b0;
      bus_rdata   <= '0;
      snap_go     <= 1'b0;
      if (hist_state == H_IDLE)
        hist_go_bus <= 1'b0;

      case (bus_state)
        B_IDLE:
          if (bus_valid && !bus_ready) begin
            answer_error <= 1'b0;
            answer_data  <= '0;
            bus_sent     <= 1'b0;
            bus_state    <= B_ANSWER;
            if (is_bin) begin
              hist_go_bus <= 1'b1;
              bus_state   <= B_HIST;
            end else if (is_sample) begin
              if (bus_write || !record_steady)
                answer_error <= 1'b1;
              else
                bus_state <= B_SAMPLE;
            end else if (is_register) begin
              case (register_index)
                4'h0:
                  if (dsp_down)
                    answer_error <= 1'b1;
                  else if (bus_write)
                    bus_state <= B_SNAP;
                  else
                    answer_data <= {28'd0, view_prefill, view_done, view_filling, view_busy && !view_filling};
                4'h1, 4'h5, 4'h6:
                  if (bus_write || !record_steady)
                    answer_error <= 1'b1;
                  else if (register_index == 4'h1)
                    answer_data <= {26'd0, snap_fired, mark_lost, snap_marks};
                  else if (register_index == 4'h5)
                    answer_data <= {17'd0, snap_trigger_sample};
                  else
                    answer_data <= snap_trigger_time;
                4'h2:
                  if (bus_write)
                    {trigger_falling, trigger_source} <= bus_wdata[2:0];
                  else
                    answer_data <= {29'd0, trigger_falling, trigger_source};
                4'h3:
                  if (bus_write)
                    trigger_level <= bus_wdata[11:0];
                  else
                    answer_data <= {20'd0, trigger_level};
                4'h4:
                  if (!bus_write)
                    answer_data <= {18'd0, pretrigger};
                  else if (bus_wdata[13:0] >= 14'(SNAPSHOT_CYCLES))
                    answer_error <= 1'b1;
                  else
                    pretrigger <= bus_wdata[13:0];
                4'h8:
                  if (hist_down)
                    answer_error <= 1'b1;
                  else if (bus_write) begin
                    hist_go_bus <= 1'b1;
                    bus_state   <= B_HIST;
                  end
                4'h9, 4'hA:
                  if (bus_write || hist_down)
                    answer_error <= 1'b1;
                  else begin
                    hist_go_bus <= 1'b1;
                    bus_state   <= B_HIST;
                  end
                default:
                  answer_error <= 1'b1;
              endcase
            end else begin
              answer_error <= 1'b1;
            end
          end

        B_HIST:
          if (hist_finish && !hist_owner_bulk) begin
            answer_error <= hist_failed;
            answer_data  <= hist_failed || bus_write ? '0 : hist_answer;
            bus_state    <= B_ANSWER;
          end

        // an arm waits for a snapshot bulk read in progress, which streams from the buffer
        B_SNAP:
          if (snap_finish) begin
            answer_error <= snap_failed;
            bus_state    <= B_ANSWER;
          end else if (!bus_sent && !(bus_wdata[0] && snap_bulk_active)) begin
            snap_go  <= 1'b1;
            bus_sent <= 1'b1;
          end

        B_SAMPLE:
          if (sample_wait == 3'd0) begin
            answer_data <= sample_word(snap_read_data, sample_odd);
            bus_state   <= B_ANSWER;
          end

        default: begin
          bus_ready <= 1'b1;
          bus_error <= answer_error;
          bus_rdata <= answer_error ? '0 : answer_data;
          bus_state <= B_IDLE;
        end
      endcase
    end

  // Single sample read: waits for a snapshot bulk read, then the buffer's latency
  always_ff @(posedge clk) begin
    if (bus_state == B_IDLE) begin
      bus_read_cycle <= bus_addr[14:1];
      sample_odd     <= bus_addr[0];
      sample_wait    <= 3'(SNAP_LATENCY + 1);
    end else if (bus_state == B_SAMPLE && snap_bulk_active) begin
      sample_wait <= 3'(SNAP_LATENCY + 1);
    end else if (bus_state == B_SAMPLE && sample_wait != 3'd0) begin
      sample_wait <= sample_wait - 3'd1;
    end
  end

  //--------------------------------------------------------------------------
  // Histogram bulk port

  typedef enum logic [1:0] {HB_IDLE, HB_FILL, HB_STREAM} hist_bulk_state_t;
  hist_bulk_state_t hist_bulk_state;
  logic             hist_bulk_start;
  logic             hist_bulk_refuse;
  logic             hist_bulk_idle;
  logic             hist_bulk_address_ok;
  logic [14:0]      hist_bulk_addr;

  assign hist_bulk_address_ok = hist_bulk_req_addr[23:15] == 9'h040 && hist_bulk_req_addr[7:0] == 8'h00;

  always_comb begin
    hist_request_bulk       = '0;
    hist_request_bulk.kind  = HIST_BULK;
    hist_request_bulk.qubit = hist_bulk_addr[14:12];
    hist_request_bulk.bin   = hist_bulk_addr[11:0];
  end

  assign hist_bulk_req_ready = hist_bulk_state == HB_IDLE && hist_bulk_idle && hist_bulk_req_valid;

  // hist_bulk_state gets no initial value, since Yosys would then leave it out of FSM recoding
  initial begin
    hist_go_bulk     = 1'b0;
    hist_bulk_start  = 1'b0;
    hist_bulk_refuse = 1'b0;
    hist_bulk_addr   = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hist_bulk_state  <= HB_IDLE;
      hist_go_bulk     <= 1'b0;
      hist_bulk_start  <= 1'b0;
      hist_bulk_refuse <= 1'b0;
      hist_bulk_addr   <= '0;
    end else begin
      hist_bulk_start  <= 1'b0;
      hist_bulk_refuse <= 1'b0;
      case (hist_bulk_state)
        HB_IDLE:
          if (hist_bulk_req_ready) begin
            hist_bulk_addr <= hist_bulk_req_addr[14:0];
            if (!hist_bulk_address_ok || hist_down) begin
              hist_bulk_refuse <= 1'b1;
              hist_bulk_state  <= HB_STREAM;
            end else begin
              hist_go_bulk    <= 1'b1;
              hist_bulk_state <= HB_FILL;
            end
          end
        HB_FILL: begin
          if (hist_state == H_IDLE && !hist_go_bus)
            hist_go_bulk <= 1'b0;
          if (hist_finish && hist_owner_bulk) begin
            hist_bulk_start  <= !hist_failed;
            hist_bulk_refuse <= hist_failed;
            hist_bulk_state  <= HB_STREAM;
          end
        end
        default:
          if (hist_bulk_idle && !hist_bulk_start && !hist_bulk_refuse)
            hist_bulk_state <= HB_IDLE;
      endcase
    end

  bulk_reader #(.LATENCY(1)) hist_reader (
    .clk        (clk),
    .rst        (rst),
    .start      (hist_bulk_start),
    .refuse     (hist_bulk_refuse),
    .idle       (hist_bulk_idle),
    .mem_read   (),
    .mem_index  (hist_buffer_addr),
    .mem_word   (hist_buffer_data),
    .data_valid (hist_bulk_data_valid),
    .data       (hist_bulk_data),
    .data_last  (hist_bulk_data_last),
    .data_error (hist_bulk_data_error),
    .data_ready (hist_bulk_data_ready)
  );

  //--------------------------------------------------------------------------
  // Snapshot bulk port

  logic        snap_bulk_start;
  logic        snap_bulk_refuse;
  logic        snap_bulk_address_ok;
  logic [19:0] snap_bulk_base;
  logic [7:0]  snap_mem_index;
  logic [SNAP_LATENCY-1:0] snap_odd_delay;
  logic        snap_taking;

  assign snap_bulk_address_ok = (snap_bulk_req_addr[23:20] == 4'h0 || snap_bulk_req_addr[23:20] == 4'h3)
                                && snap_bulk_req_addr[7:0] == 8'h00 && snap_bulk_req_addr[19:0] < 20'd20480;
  assign snap_taking          = snap_bulk_idle && !snap_bulk_start && !snap_bulk_refuse && snap_bulk_req_valid;
  assign snap_bulk_req_ready  = snap_taking;
  assign snap_bulk_active     = !snap_bulk_idle || snap_bulk_start;
  assign bulk_read_cycle      = 14'((snap_bulk_base + 20'(snap_mem_index)) >> 1);

  initial begin
    snap_bulk_start  = 1'b0;
    snap_bulk_refuse = 1'b0;
    snap_bulk_base   = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snap_bulk_start  <= 1'b0;
      snap_bulk_refuse <= 1'b0;
      snap_bulk_base   <= '0;
    end else begin
      snap_bulk_start  <= 1'b0;
      snap_bulk_refuse <= 1'b0;
      if (snap_taking) begin
        snap_bulk_base <= {snap_bulk_req_addr[19:8], 8'h00};
        if (snap_bulk_address_ok && record_steady)
          snap_bulk_start <= 1'b1;
        else
          snap_bulk_refuse <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    snap_odd_delay <= {snap_odd_delay[SNAP_LATENCY-2:0], snap_mem_index[0]};

  bulk_reader #(.LATENCY(SNAP_LATENCY)) snap_reader (
    .clk        (clk),
    .rst        (rst),
    .start      (snap_bulk_start),
    .refuse     (snap_bulk_refuse),
    .idle       (snap_bulk_idle),
    .mem_read   (),
    .mem_index  (snap_mem_index),
    .mem_word   (sample_word(snap_read_data, snap_odd_delay[SNAP_LATENCY-1])),
    .data_valid (snap_bulk_data_valid),
    .data       (snap_bulk_data),
    .data_last  (snap_bulk_data_last),
    .data_error (snap_bulk_data_error),
    .data_ready (snap_bulk_data_ready)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_regs;
  assign unused_regs = ^{bus_addr[19:15], hist_answer_in.data};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
