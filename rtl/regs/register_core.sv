// Register bus slave on ctl_clk. Every access takes four cycles: the request is seen, the
// bank copy and counter are read and registered once more, and the response is registered. Bank writes update the ctl
// copy and go to the DSP or sys side as {addr, data} over a four-phase handshake, one at a
// time per side, and the response waits until that side's channel is free. Kernel weights go
// straight to the weight memories. A swap request waits until both channels are idle and then
// travels on the sys channel, so it always follows every earlier settings write. Bank writes and
// swap requests are refused until a bank status sampled after the last ctl reset has arrived.
module register_core
  import shot_pkg::*;
#(
  parameter logic FALLBACK = 1'b0
) (
  input  logic                clk,
  input  logic                rst,

  // register bus
  input  logic                bus_valid,
  input  logic                bus_write,
  input  logic [23:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  output logic                bus_ready,
  output logic                bus_error,
  output logic [31:0]         bus_rdata,

  // domain resets (asynchronous levels)
  input  logic                dsp_in_reset,
  input  logic                sys_in_reset,
  input  logic [1:0]          counter_reset,

  // status from capture (dsp_clk) and the clock monitor (sys_clk)
  input  logic                adc_aligned,
  input  logic                adc_training,
  input  logic                adc_clock_lost,
  input  logic                sys_phase_trained,

  // bank status from shot control
  input  logic                status_req,
  input  bank_status_t        status_data,
  output logic                status_ack,

  // counters 0x10..0x1D in Gray code, each in its own domain
  input  logic [13:0][31:0]   counter_gray,

  // trace slot ring: write pointer (sys_clk) and done pointer (sdram_core_clk) in Gray code
  input  logic [15:0]         trace_write_pointer_gray,
  input  logic [15:0]         trace_done_pointer_gray,
  output logic [15:0]         trace_read_pointer,

  // settings channels
  output logic                dsp_xfer_req,
  output settings_word_t      dsp_xfer_data,
  input  logic                dsp_xfer_ack,
  output logic                sys_xfer_req,
  output settings_word_t      sys_xfer_data,
  input  logic                sys_xfer_ack,

  // kernel weight write port
  output logic [7:0]          kernel_wr_en,
  output logic [9:0]          kernel_wr_addr,
  output logic [31:0]         kernel_wr_data,

  // global controls
  output logic                retrain_toggle,
  output logic                pattern_check_enable,
  output logic [31:0]         pattern_interval,
  output logic [5:0]          reset_request
);

  localparam logic [31:0] ID_VALUE = {24'h515244, FALLBACK, 7'd1};
  localparam logic [31:0] PATTERN_INTERVAL_RESET = 32'd125000;
  // counters 0x15 and 0x16 belong to dsp_clk, 0x18, 0x19 and 0x1C to ctl_clk, the rest to sys_clk
  localparam logic [13:0] DSP_COUNTERS = 14'h0060;
  localparam logic [13:0] CTL_COUNTERS = 14'h1300;
  localparam logic [15:0] TRACE_STRIDE_MIN = 16'd8;
  localparam logic [31:0] PATTERN_INTERVAL_MAX = 32'd498000;
  localparam logic [6:0]  WINDOW_LENGTH_MAX = 7'd64;

  //--------------------------------------------------------------------------
  // crossings into ctl_clk

  logic dsp_reset_sync, sys_reset_sync;
  logic aligned_sync, training_sync, clock_lost_sync;

  cdc_sync #(.WIDTH(2), .INIT(1'b1)) reset_stage (
    .clk     (clk),
    .data_in ({dsp_in_reset, sys_in_reset}),
    .data_out({dsp_reset_sync, sys_reset_sync})
  );

  cdc_sync #(.WIDTH(3)) status_stage (
    .clk     (clk),
    .data_in ({adc_aligned, adc_training, adc_clock_lost}),
    .data_out({aligned_sync, training_sync, clock_lost_sync})
  );

  logic [13:0][31:0] counter_sync;
  logic [1:0]        counter_reset_sync;

  // The resets that clear the counters, {rst_dsp, rst_sys}, pass as many flops as the counts do.
  // A reset jumps a count to 0 in one step, so the sample taken then may be torn, and the flag
  // raised here refuses it: the flag is up one cycle after a torn sample, where the read looks.
  cdc_sync #(.WIDTH(2), .INIT(1'b1)) counter_reset_stage (
    .clk     (clk),
    .data_in (counter_reset),
    .data_out(counter_reset_sync)
  );

  cdc_sync #(.WIDTH(14 * 32)) counter_stage (
    .clk     (clk),
    .data_in (counter_gray),
    .data_out(counter_sync)
  );

  // The bank status copy has no reset, but after a ctl reset it is trusted only from the second
  // status that arrives. The first one may have been sampled by shot control before the reset,
  // while a swap forwarded just before it was still on its way.
  logic         status_valid;
  bank_status_t status_word;
  bank_status_t bank_status;
  logic [1:0]   status_count;
  logic         status_fresh;

  initial bank_status = '0;

  initial status_count = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      status_count <= '0;
    else if (status_valid && !status_fresh)
      status_count <= status_count + 2'd1;

  assign status_fresh = status_count == 2'd2;

  cdc_handshake_rx #(.WIDTH($bits(bank_status_t))) status_rx (
    .clk     (clk),
    .rst     (rst),
    .req     (status_req),
    .data_in (status_data),
    .valid   (status_valid),
    .data_out(status_word),
    .ack     (status_ack)
  );

  always_ff @(posedge clk)
    if (status_valid)
      bank_status <= status_word;

  // already on ctl_clk
  logic phase_trained_q;
  always_ff @(posedge clk)
    phase_trained_q <= sys_phase_trained;

  //--------------------------------------------------------------------------
  // settings channels

  logic           dsp_start, sys_start, dsp_busy, sys_busy;
  settings_word_t bus_word, sys_word;

  // request as latched when it is first seen; the master holds it until bus_ready anyway
  logic        req_write;
  logic [23:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_counter, req_offset_valid;

  assign bus_word = {req_addr, req_wdata};

  cdc_handshake_tx #(.WIDTH($bits(settings_word_t))) dsp_tx (
    .clk     (clk),
    .rst     (rst),
    .start   (dsp_start),
    .data_in (bus_word),
    .busy    (dsp_busy),
    .req     (dsp_xfer_req),
    .data_out(dsp_xfer_data),
    .ack     (dsp_xfer_ack)
  );

  cdc_handshake_tx #(.WIDTH($bits(settings_word_t))) sys_tx (
    .clk     (clk),
    .rst     (rst),
    .start   (sys_start),
    .data_in (sys_word),
    .busy    (sys_busy),
    .req     (sys_xfer_req),
    .data_out(sys_xfer_data),
    .ack     (sys_xfer_ack)
  );

  //--------------------------------------------------------------------------
  // swap tracking

  logic       swap_busy, swap_waiting, swap_target;
  logic [7:0] swap_mark;
  logic       swap_open, swap_activity, swap_forward;

  assign swap_open     = swap_busy && bank_status.swap_count == swap_mark;
  assign swap_activity = swap_open || bank_status.swap_pending || bank_status.draining;

  //--------------------------------------------------------------------------
  // address decode

  logic        is_global, is_bank, is_weight, is_bank_reg, is_counter;
  logic        bank;
  logic [15:0] offset;
  logic [7:0]  global_index;
  logic [3:0]  counter_index;

  assign global_index  = req_addr[7:0];
  assign is_global     = req_addr[23:8] == '0;
  assign is_counter    = req_counter;
  assign counter_index = global_index[3:0];
  assign is_bank       = req_addr[23:17] == 7'b0001000;
  assign bank          = req_addr[16];
  assign offset        = req_addr[15:0];
  assign is_weight     = is_bank && offset[15:12] == 4'h1;

  // address classes, worked out when the request is latched
  function automatic logic counter_address(input logic [23:0] where);
    return where[23:8] == '0 && where[7:0] >= 8'h10 && where[7:0] <= 8'h1D;
  endfunction

  // Margin thresholds sit at 0x80 + 4q + k - 1, with 0x80 + 4q + 3 left unmapped.
  function automatic logic bank_offset_valid(input logic [15:0] where);
`ifndef QRD_NO_MARGIN
    if (where[15:5] == 11'h004)
      return where[1:0] != 2'd3;
`endif
    if (where[15:7] != '0)
      return 1'b0;
    else if (where <= 16'h0012)
      return 1'b1;
    else if (where >= 16'h0018 && where <= 16'h001F)
      return 1'b1;
    else
      return where >= 16'h0020 && where <= 16'h005F && where[2:0] <= 3'd5;
  endfunction

  logic offset_sys;
  assign is_bank_reg = is_bank && req_offset_valid;
  assign offset_sys  = offset == OFFSET_ANSWER_LATENCY;

  // stored width of each bank register
  function automatic logic [31:0] bank_mask(input logic [15:0] where);
    if (where[7])
      return 32'h0000_00FF;
    else if (where <= 16'h000F)
      return 32'hFFFF_FFFF;
    else if (where == OFFSET_WINDOW_DELAY || where == OFFSET_ANSWER_LATENCY)
      return 32'h0000_FFFF;
    else if (where == OFFSET_WINDOW_LENGTH)
      return 32'h0000_007F;
    else if (where <= 16'h001F)
      return 32'h0000_001F;
    else if (where[2:0] == 3'd2 || where[2:0] == 3'd5)
      return 32'hFFFF_FFFF;
    else
      return 32'h0000_FFFF;
  endfunction

  //--------------------------------------------------------------------------
  // ctl copy of both banks, no reset (one block RAM, read one cycle after the request)

  logic [31:0] bank_copy [512];
  logic [31:0] copy_read, copy_read_q;
  logic [8:0]  copy_index;
  logic        copy_write;

  initial
    for (int i = 0; i < 512; i++)
      bank_copy[i] = '0;

  // the block RAM is addressed from the bus directly so its read is ready two cycles later
  assign copy_index = {bus_addr[16], bus_addr[7:0]};

  always_ff @(posedge clk) begin
    copy_read   <= bank_copy[copy_index];
    copy_read_q <= copy_read;
    if (copy_write)
      bank_copy[copy_index] <= req_wdata & bank_mask(offset);
  end

  // counter value, selected in the first cycle and decoded in the second
  logic [31:0] counter_selected;
  logic        counter_in_reset;
  logic [31:0] counter_binary;

  logic [31:0] counter_sample;
  always_ff @(posedge clk) begin
    counter_sample   <= counter_sync[bus_addr[3:0]];
    counter_selected <= qrd_pkg::gray_to_binary(counter_sample);
  end

  assign counter_binary = counter_selected;

  assign counter_in_reset = CTL_COUNTERS[counter_index] ? 1'b0 :
                            DSP_COUNTERS[counter_index] ? dsp_reset_sync || counter_reset_sync[1] :
                                                          sys_reset_sync || counter_reset_sync[0];

  //--------------------------------------------------------------------------
  // trace request registers and the slot ring pointers

  // The request registers and the read pointer are configuration state like the banks, kept
  // through every reset on both sides. Each write goes to shot control on the sys channel.
  logic [15:0] trace_first_q, trace_stride_q, trace_count_q, read_pointer_q;
  logic [15:0] write_pointer_sync, done_pointer_sync;
  logic [15:0] write_pointer_binary, done_pointer_binary;
  logic [15:0] pointer_step, pointer_room;
  logic        pointer_beyond;

  initial begin
    trace_first_q  = '0;
    trace_stride_q = TRACE_STRIDE_MIN;
    trace_count_q  = '0;
    read_pointer_q = '0;
  end

  cdc_sync #(.WIDTH(32)) pointer_stage (
    .clk     (clk),
    .data_in ({trace_write_pointer_gray, trace_done_pointer_gray}),
    .data_out({write_pointer_sync, done_pointer_sync})
  );

  always_ff @(posedge clk) begin
    write_pointer_binary <= 16'(qrd_pkg::gray_to_binary(32'(write_pointer_sync)));
    done_pointer_binary  <= 16'(qrd_pkg::gray_to_binary(32'(done_pointer_sync)));
  end

  // a new read pointer must lie between the current one and the done pointer
  assign pointer_step   = req_wdata[15:0] - read_pointer_q;
  assign pointer_room   = done_pointer_binary - read_pointer_q;
  assign pointer_beyond = pointer_step > pointer_room;

  assign trace_read_pointer = read_pointer_q;

  //--------------------------------------------------------------------------
  // access decision, made in the second cycle and registered for the third

  logic        bank_locked, bank_refused, swap_refused;
  logic        decide_error, decide_dsp, decide_sys, decide_reset_wait;
  logic [31:0] global_value;
  logic [31:0] read_value;
  logic        write_ok;

  assign bank_locked  = bank == bank_status.active_bank || swap_activity;
  assign bank_refused = bank_locked || dsp_reset_sync || sys_reset_sync || !status_fresh;
  assign swap_refused = swap_activity || sys_reset_sync || !status_fresh
                        || req_wdata[0] == bank_status.active_bank;

  // WINDOW_LENGTH outside 1 to 64
  logic length_refused;
  assign length_refused = offset == OFFSET_WINDOW_LENGTH
                          && (req_wdata[6:0] == '0 || req_wdata[6:0] > WINDOW_LENGTH_MAX);

  logic [31:0] status_value, swap_value, control_value;
  logic        swap_pending_view;
  assign swap_pending_view = bank_status.swap_pending || (swap_open && !bank_status.draining);
  assign status_value  = {24'd0, phase_trained_q, training_sync, bank_status.draining, swap_pending_view,
                          bank_status.active_bank, dsp_reset_sync, clock_lost_sync, aligned_sync};
  assign swap_value    = {16'd0, bank_status.swap_count, 4'd0, bank_status.swap_held && bank_status.swap_pending,
                          bank_status.draining, swap_pending_view, bank_status.active_bank};
  assign control_value = {30'd0, pattern_check_enable, 1'b0};

  always_comb begin
    decide_error      = 1'b0;
    decide_dsp        = 1'b0;
    decide_sys        = 1'b0;
    decide_reset_wait = 1'b0;
    global_value      = '0;

    if (is_global && !is_counter) begin
      case (global_index)
        8'h00: begin global_value = ID_VALUE;     decide_error = req_write; end
        8'h01: begin global_value = status_value; decide_error = req_write; end
        8'h02: global_value = control_value;
        8'h03: begin
          global_value = swap_value;
          if (req_write)
            decide_error = swap_refused;
        end
        8'h04: begin
          global_value      = '0;
          decide_reset_wait = req_write && req_wdata[2];
        end
        8'h05: begin
          global_value = pattern_interval;
          decide_error = req_write && req_wdata > PATTERN_INTERVAL_MAX;
        end
        8'h21, 8'h22, 8'h23, 8'h24, 8'h25: begin
          case (global_index)
            8'h21:   global_value = {16'd0, trace_first_q};
            8'h22:   global_value = {16'd0, trace_stride_q};
            8'h23:   global_value = {16'd0, trace_count_q};
            8'h25:   global_value = {16'd0, read_pointer_q};
            default: global_value = '0;
          endcase
          if (req_write) begin
            decide_error = sys_reset_sync
                           || (global_index == 8'h22 && req_wdata[15:0] < TRACE_STRIDE_MIN)
                           || (global_index == 8'h25 && pointer_beyond);
            decide_sys   = !decide_error;
          end
        end
        8'h26: begin global_value = {16'd0, write_pointer_binary}; decide_error = req_write; end
        8'h27: begin global_value = {16'd0, done_pointer_binary};  decide_error = req_write; end
        8'h28: begin
          global_value = {bank_status.trace_left, 15'd0, bank_status.trace_active};
          decide_error = req_write || sys_reset_sync || !status_fresh;
        end
        default: decide_error = 1'b1;
      endcase
    end else if (is_counter) begin
      decide_error = req_write || counter_in_reset;
    end else if (is_weight) begin
      decide_error = !req_write || bank_refused;
    end else if (is_bank_reg) begin
      if (req_write) begin
        decide_error = bank_refused || length_refused;
        decide_dsp   = !decide_error && !offset_sys;
        decide_sys   = !decide_error && offset_sys;
      end
    end else begin
      decide_error = 1'b1;
    end
  end

  logic        access_error, access_dsp, access_sys, access_reset_wait, access_wait;
  logic [31:0] global_value_q;

  always_ff @(posedge clk) begin
    access_error      <= decide_error;
    access_dsp        <= decide_dsp;
    access_sys        <= decide_sys;
    access_reset_wait <= decide_reset_wait;
    global_value_q    <= global_value;
  end

  // A ctl reset would cut a transfer or swap forward in flight, so it waits until every one has
  // completed, acknowledge low again included.
  assign access_wait = (access_dsp && dsp_busy) || (access_sys && (sys_busy || swap_waiting))
                       || (access_reset_wait && (dsp_busy || sys_busy || swap_waiting));
  assign read_value  = is_counter ? counter_binary : is_bank_reg ? copy_read_q : global_value_q;

  //--------------------------------------------------------------------------
  // bus sequencing

  logic [1:0] phase;
  logic       respond;
  assign respond    = phase == 2'd2 && !access_wait;
  assign write_ok   = respond && req_write && !access_error;
  assign copy_write = write_ok && is_bank_reg;
  assign dsp_start  = respond && access_dsp;

  assign swap_forward = swap_waiting && !dsp_busy && !sys_busy && !(respond && access_sys);
  assign sys_start    = (respond && access_sys) || swap_forward;
  assign sys_word     = swap_forward ? {ADDR_SWAP, 31'd0, swap_target} : bus_word;

  initial begin
    phase                = '0;
    req_write            = 1'b0;
    req_addr             = '0;
    req_wdata            = '0;
    req_counter          = 1'b0;
    req_offset_valid     = 1'b0;
    bus_ready            = 1'b0;
    bus_error            = 1'b0;
    bus_rdata            = '0;
    kernel_wr_en         = '0;
    kernel_wr_addr       = '0;
    kernel_wr_data       = '0;
    reset_request        = '0;
    pattern_check_enable = 1'b1;
    pattern_interval     = PATTERN_INTERVAL_RESET;
    swap_busy            = 1'b0;
    swap_waiting         = 1'b0;
    swap_target          = 1'b0;
    swap_mark            = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase                <= '0;
      req_write            <= 1'b0;
      req_addr             <= '0;
      req_wdata            <= '0;
      req_counter          <= 1'b0;
      req_offset_valid     <= 1'b0;
      bus_ready            <= 1'b0;
      bus_error            <= 1'b0;
      bus_rdata            <= '0;
      kernel_wr_en         <= '0;
      kernel_wr_addr       <= '0;
      kernel_wr_data       <= '0;
      reset_request        <= '0;
      pattern_check_enable <= 1'b1;
      pattern_interval     <= PATTERN_INTERVAL_RESET;
      swap_busy            <= 1'b0;
      swap_waiting         <= 1'b0;
      swap_target          <= 1'b0;
      swap_mark            <= '0;
    end else begin
      bus_ready     <= 1'b0;
      kernel_wr_en  <= '0;
      reset_request <= '0;

      if (phase == 2'd0 && bus_valid && !bus_ready) begin
        phase     <= 2'd1;
        req_write        <= bus_write;
        req_addr         <= bus_addr;
        req_wdata        <= bus_wdata;
        req_counter      <= counter_address(bus_addr);
        req_offset_valid <= bank_offset_valid(bus_addr[15:0]);
      end
      else if (phase == 2'd1)
        phase <= 2'd2;
      else if (respond)
        phase <= 2'd0;

      // a counter read is refused again if its reset is seen one cycle after the decision
      if (respond) begin
        bus_ready <= 1'b1;
        bus_error <= access_error || (is_counter && counter_in_reset);
        bus_rdata <= (req_write || access_error || (is_counter && counter_in_reset)) ? '0 : read_value;
      end

      if (write_ok && is_global) begin
        case (global_index)
          8'h02: pattern_check_enable <= req_wdata[1];
          8'h03: begin
            swap_busy    <= 1'b1;
            swap_waiting <= 1'b1;
            swap_target  <= req_wdata[0];
            swap_mark    <= bank_status.swap_count;
          end
          8'h04: reset_request <= req_wdata[5:0];
          8'h05: pattern_interval <= req_wdata;
          default: ;
        endcase
      end

      if (swap_busy && !swap_open)
        swap_busy <= 1'b0;
      if (swap_forward)
        swap_waiting <= 1'b0;

      if (write_ok && is_weight) begin
        kernel_wr_en[offset[11:9]] <= 1'b1;
        kernel_wr_addr             <= {bank, offset[8:3], offset[2:0]};
        kernel_wr_data             <= req_wdata;
      end
    end
  end

  always_ff @(posedge clk)
    if (write_ok && is_global)
      case (global_index)
        8'h21: trace_first_q  <= req_wdata[15:0];
        8'h22: trace_stride_q <= req_wdata[15:0];
        8'h23: trace_count_q  <= req_wdata[15:0];
        8'h25: read_pointer_q <= req_wdata[15:0];
        default: ;
      endcase

  // The retrain toggle is not reset, so a ctl reset never starts a retraining.
  logic retrain_q;
  initial retrain_q = 1'b0;
  always_ff @(posedge clk)
    if (write_ok && is_global && global_index == 8'h02 && req_wdata[0])
      retrain_q <= ~retrain_q;
  assign retrain_toggle = retrain_q;

endmodule
