// Raw snapshot of both ADC channels, 48 bits a cycle for 10,240 cycles in 30 EBRs, read on ctl_clk.
// An arm first records the pre-trigger part of P cycles, then records on until a trigger event (the
// capture's trigger, a level crossing on I or Q, or the host) and P + 1 + (10,239 - P) cycles later the
// buffer holds the record. The recording state has no DSP reset, so a reset during a snapshot only marks
// it, and three run counters tell whether any recorded cycle had sample_good low, training or a reset.
module snapshot
  import dsp_units_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // capture
  input  logic [1:0][11:0]  sample_i,
  input  logic [1:0][11:0]  sample_q,
  input  logic              sample_good,
  input  logic              training,
  input  logic              trigger_hit,
  input  logic              trigger_odd,
  // always even, so bit 0 is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       sample_count,
  /* verilator lint_on UNUSEDSIGNAL */

  // control from ctl_clk, four-phase
  input  logic              command_req,
  input  snapshot_command_t command_data,
  output logic              command_ack,

  // state and record, steady while done
  output logic              busy,
  output logic              prefill,
  output logic              filling,
  output logic              done,
  output logic [2:0]        marks,
  output logic [1:0]        fired,
  output logic [14:0]       trigger_sample,
  output logic [31:0]       trigger_time,

  // record read, four read_clk cycles after the cycle number
  input  logic              read_clk,
  input  logic [13:0]       read_cycle,
  output logic [47:0]       read_data
);

  localparam logic [13:0] LAST_CYCLE = 14'(SNAPSHOT_CYCLES - 1);

  // Command receive
  logic              command_valid;
  snapshot_command_t command;
  logic              command_rst;

  // The receiver's valid reads its reset as data. It takes a copy from a flop beside it, released a
  // cycle after rst, because rst_dsp comes from the capture's far side of the die.
  initial command_rst = 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      command_rst <= 1'b1;
    else
      command_rst <= 1'b0;

  cdc_handshake_rx #(.WIDTH($bits(snapshot_command_t))) command_rx (
    .clk      (clk),
    .rst      (command_rst),
    .req      (command_req),
    .data_in  (command_data),
    .valid    (command_valid),
    .data_out (command),
    .ack      (command_ack)
  );

  // Input registers
  logic [1:0]       source;
  logic [1:0][11:0] in_i;
  logic [1:0][11:0] in_q;
  logic             in_good;
  logic             in_training;
  logic             in_hit;
  logic             in_odd;
  logic [31:1]      in_count;
  logic [1:0][11:0] in_chosen;
  logic [11:0]      in_previous;

  always_ff @(posedge clk) begin
    in_i        <= sample_i;
    in_q        <= sample_q;
    in_good     <= sample_good;
    in_training <= training;
    in_hit      <= trigger_hit;
    in_odd      <= trigger_odd;
    in_count    <= sample_count[31:1];
    in_chosen   <= source == SOURCE_LEVEL_Q ? sample_q : sample_i;
    in_previous <= in_chosen[1];
  end

  // Trigger events
  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    PREFILL = 3'd1,
    ARMED   = 3'd2,
    FILLING = 3'd3,
    DONE    = 3'd4
  } state_t;

  state_t      state;
  logic        falling;
  logic [11:0] level;
  logic [13:0] pretrigger;
  logic        host_pending;

  logic [2:0]       below;
  logic [1:0]       crossing;
  logic             event_hit;
  logic             event_odd;
  logic [1:0]       event_source;

  assign below  = {$signed(in_chosen[1]) < $signed(level), $signed(in_chosen[0]) < $signed(level),
                   $signed(in_previous) < $signed(level)};

  assign crossing[0] = falling ? !below[0] && below[1] : below[0] && !below[1];
  assign crossing[1] = falling ? !below[1] && below[2] : below[1] && !below[2];

  // Events and the cycle they belong to, one register later
  logic             found_hit;
  logic             found_odd;
  logic [1:0]       found_source;
  logic [47:0]      late_word;
  logic             late_good;
  logic             late_training;
  logic [31:1]      late_count;

  always_ff @(posedge clk) begin
    found_hit     <= 1'b0;
    found_odd     <= 1'b0;
    found_source  <= 2'd0;
    if (source == SOURCE_SHOT) begin
      found_hit    <= in_hit;
      found_odd    <= in_odd;
      found_source <= 2'd1;
    end else if (source == SOURCE_LEVEL_I || source == SOURCE_LEVEL_Q) begin
      found_hit    <= |crossing;
      found_odd    <= !crossing[0];
      found_source <= 2'd2;
    end
    late_word     <= {in_i[1], in_q[1], in_i[0], in_q[0]};
    late_good     <= in_good;
    late_training <= in_training;
    late_count    <= in_count;
  end

  // A host trigger takes the even sample of its cycle
  assign event_hit    = host_pending || found_hit;
  assign event_odd    = !host_pending && found_odd;
  assign event_source = host_pending ? 2'd0 : found_source;

  // Recording state
  logic        recording;
  logic [13:0] write_cycle;
  logic [13:0] remaining;
  logic [13:0] start;
  logic [13:0] good_run;
  logic [13:0] training_run;
  logic [13:0] reset_run;
  logic        last_cycle;
  logic        fire;

  assign recording  = state == PREFILL || state == ARMED || state == FILLING;
  assign fire       = state == ARMED && event_hit;
  assign last_cycle = (fire && pretrigger == LAST_CYCLE) || (state == FILLING && remaining == 14'd1);

  initial begin
    state        = IDLE;
    host_pending = 1'b0;
    marks          = '0;
    fired          = '0;
    start          = '0;
    trigger_sample = '0;
    trigger_time   = '0;
    source         = SOURCE_HOST;
    falling        = 1'b0;
    level          = '0;
    pretrigger     = '0;
  end

  always_ff @(posedge clk) begin
    if (command_valid && command.arm) begin
      state        <= state_t'(command.pretrigger == '0 ? ARMED : PREFILL);
      remaining    <= command.pretrigger;
      source       <= command.source;
      falling      <= command.falling;
      level        <= command.level;
      pretrigger   <= command.pretrigger;
      host_pending <= command.trigger;
      write_cycle  <= '0;
    end else if (command_valid && command.stop) begin
      state        <= IDLE;
      host_pending <= 1'b0;
    end else begin
      if (command_valid && command.trigger && (state == PREFILL || state == ARMED))
        host_pending <= 1'b1;

      if (recording)
        write_cycle <= write_cycle == LAST_CYCLE ? '0 : write_cycle + 14'd1;

      case (state)
        PREFILL: begin
          remaining <= remaining - 14'd1;
          if (remaining == 14'd1)
            state <= ARMED;
        end
        ARMED:
          if (event_hit) begin
            host_pending   <= 1'b0;
            fired          <= event_source;
            trigger_sample <= {pretrigger, event_odd};
            trigger_time   <= {late_count[31:1], event_odd};
            start          <= write_cycle >= pretrigger ? write_cycle - pretrigger
                                                        : write_cycle + 14'(SNAPSHOT_CYCLES) - pretrigger;
            remaining      <= LAST_CYCLE - pretrigger;
            state          <= state_t'(pretrigger == LAST_CYCLE ? DONE : FILLING);
          end
        FILLING: begin
          remaining <= remaining - 14'd1;
          if (remaining == 14'd1)
            state <= DONE;
        end
        default: ;
      endcase
    end

    // A record is clean when this cycle and the 10,239 written before it were
    if (recording && last_cycle)
      marks <= {reset_run != LAST_CYCLE, !late_training && training_run == LAST_CYCLE ? 1'b0 : 1'b1,
                late_good && good_run == LAST_CYCLE ? 1'b0 : 1'b1};

    if (command_valid && command.arm) begin
      good_run     <= '0;
      training_run <= '0;
    end else if (recording) begin
      good_run     <= !late_good ? '0 : good_run == LAST_CYCLE ? good_run : good_run + 14'd1;
      training_run <= late_training ? '0 : training_run == LAST_CYCLE ? training_run : training_run + 14'd1;
    end
  end

  initial reset_run = '0;

  // Cycles written since the last DSP reset
  always_ff @(posedge clk or posedge rst)
    if (rst)
      reset_run <= '0;
    else if (command_valid && command.arm)
      reset_run <= '0;
    else if (recording && reset_run != LAST_CYCLE)
      reset_run <= reset_run + 14'd1;

  // State levels for ctl_clk, from flops
  initial begin
    busy    = 1'b0;
    prefill = 1'b0;
    filling = 1'b0;
    done    = 1'b0;
  end

  always_ff @(posedge clk) begin
    busy    <= recording;
    prefill <= state == PREFILL;
    filling <= state == FILLING;
    done    <= state == DONE;
  end

  // Buffer: ten groups of 1,024 cycles, each three 1,024 x 18 EBRs
  logic [13:0] read_position;
  logic [3:0]  read_group;
  logic [13:0] start_copy;
  logic [9:0][47:0] group_data;
  logic [9:0][47:0] group_held;
  logic [3:0]       held_group;

  // Write port, a cycle behind the recording state
  // Every group has its own enable flop, because the recording decode into 30 write enables was a
  // late path on the full device. The last word lands a cycle before done rises.
  logic [9:0]  group_write;
  logic [9:0]  write_address;
  logic [47:0] write_word;

  initial group_write = '0;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 10; g++)
      group_write[g] <= recording && write_cycle[13:10] == 4'(g);
    write_address <= write_cycle[9:0];
    write_word    <= late_word;
  end

  for (genvar g = 0; g < 10; g++) begin : g_group
    logic [47:0] words [1024];

    always_ff @(posedge clk)
      if (group_write[g])
        words[write_address] <= write_word;

    always_ff @(posedge read_clk)
      group_data[g] <= words[read_position[9:0]];
  end

  // The start is steady whenever a read is allowed, so this copy only moves it onto read_clk.
  logic [14:0] position_sum;

  assign position_sum = 15'(read_cycle) + 15'(start_copy);

  always_ff @(posedge read_clk) begin
    start_copy    <= start;
    read_position <= position_sum >= 15'(SNAPSHOT_CYCLES) ? 14'(position_sum - 15'(SNAPSHOT_CYCLES))
                                                          : position_sum[13:0];
    read_group    <= read_position[13:10];
    held_group    <= read_group;
    group_held    <= group_data;
    read_data     <= group_held[held_group];
  end

endmodule
