// The eight qubit histograms and the one pipeline slot that they share each cycle, on sys_clk beside
// shot control. Every feature record enters a 64-entry queue, and one whose valid flag is set adds to
// all eight histograms in the same cycle. The slot goes to a running bulk read first, then to the
// queue head, then to a host command from ctl_clk, and any free cycle scrubs one bin of every qubit
// after a clear. A bulk read takes its 256 bins in consecutive cycles into a dual-clock transfer
// buffer, so one bulk read sees exactly the records before it.
module histogram_array
  import qrd_pkg::*;
  import dsp_units_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // feature records of shot control
  input  logic                             record_valid,
  input  logic [15:0]                      record_shot,
  input  logic                             record_good,
  input  logic [NUM_QUBITS-1:0][15:0]      feat_i,
  input  logic [NUM_QUBITS-1:0][15:0]      feat_q,

  // commands from ctl_clk, four-phase
  input  logic                             command_req,
  input  hist_command_t                    command_data,
  output logic                             command_ack,

  // answers to ctl_clk, four-phase
  output logic                             response_req,
  output hist_response_t                   response_data,
  input  logic                             response_ack,

  // transfer buffer, read on ctl_clk one cycle after the address
  input  logic                             buffer_clk,
  input  logic [7:0]                       buffer_addr,
  output logic [31:0]                      buffer_data
);

  // Command receive
  logic          command_valid;
  hist_command_t command_in;

  cdc_handshake_rx #(.WIDTH($bits(hist_command_t))) command_rx (
    .clk      (clk),
    .rst      (rst),
    .req      (command_req),
    .data_in  (command_data),
    .valid    (command_valid),
    .data_out (command_in),
    .ack      (command_ack)
  );

  // One command waits here. After a ctl reset a newer command can replace one not yet started,
  // whose answer the ctl side no longer expects.
  logic          command_pending;
  hist_command_t command;

  // Record queue
  localparam int QUEUE_DEPTH = 64;

  typedef struct packed {
    logic [15:0]                 shot;
    logic                        good;
    logic [NUM_QUBITS-1:0][11:0] qubit_bins;
  } queue_entry_t;

  queue_entry_t queue [QUEUE_DEPTH];
  queue_entry_t queue_in;
  queue_entry_t queue_head;
  logic [5:0]   queue_write;
  logic [5:0]   queue_read;
  logic         queue_push;
  logic         queue_empty;
  logic         queue_full;

  assign queue_in.shot = record_shot;
  assign queue_in.good = record_good;

  for (genvar q = 0; q < NUM_QUBITS; q++) begin : g_bins
    assign queue_in.qubit_bins[q] = {~feat_q[q][15], feat_q[q][14:10], ~feat_i[q][15], feat_i[q][14:10]};
  end

  // A registered flag, so the slot decision starts from flops
  // A full queue still takes a record in a cycle in which its head leaves, because the write lands
  // on the head's entry only at the end of that cycle.
  logic       queue_any;
  logic [6:0] queue_level;
  logic [6:0] queue_level_next;

  // queue_any follows the level without its adder, because the level moves by one at most
  logic queue_many;

  assign queue_many  = queue_level > 7'd1;
  assign queue_empty = !queue_any;
  assign queue_full  = queue_level[6];
  assign queue_head  = queue[queue_read];

  always_ff @(posedge clk)
    if (queue_push)
      queue[queue_write] <= queue_in;

  // Slot decision
  logic        bulk_active;
  logic [2:0]  bulk_qubit;
  logic [11:0] bulk_bin;
  logic        scrub_active;
  logic [11:0] scrub_bin;
  logic        command_uses_slot;
  logic        take_bulk;
  logic        take_result;
  logic        take_command;
  logic        take_scrub;

  assign command_uses_slot = command.kind == HIST_READ || command.kind == HIST_WRITE
                             || command.kind == HIST_BULK;

  assign queue_level_next = queue_level + 7'(queue_push) - 7'(take_result);

  assign take_bulk    = bulk_active;
  assign take_result  = !bulk_active && !queue_empty;
  assign take_command = !bulk_active && queue_empty && command_pending
                        && !(command.kind == HIST_CLEAR && scrub_active);
  assign take_scrub   = !bulk_active && queue_empty && scrub_active
                        && !(take_command && command_uses_slot);
  assign queue_push   = record_valid && (!queue_full || take_result);

  // Operations to the histograms
  logic [NUM_QUBITS-1:0]       op_valid;
  logic                        op_add;
  logic                        op_set;
  logic [NUM_QUBITS-1:0][11:0] op_bin;
  logic [31:0]                 op_data;
  logic [NUM_QUBITS-1:0]       op_clear;

  logic [NUM_QUBITS-1:0]       read_valid;
  logic [NUM_QUBITS-1:0][31:0] read_count;

  // Host reads in flight, aligned with the histograms' six-cycle read
  logic [6:0]       track_read;
  logic [6:0]       track_bulk;
  logic [6:0][2:0]  track_qubit;
  logic [6:0][7:0]  track_index;

  // Shot numbers for the host
  logic        last_known;
  logic [15:0] last_shot;
  logic        first_wanted;
  logic        first_known;
  logic [15:0] first_shot;
  logic [7:0]  clear_mask;
  logic        read_known;
  logic [15:0] read_shot;

  // Answers
  logic        answer_valid;
  logic [31:0] answer_data;
  logic [1:0]  answer_tag;

  initial begin
    command_pending = 1'b0;
    queue_write     = '0;
    queue_read      = '0;
    queue_level     = '0;
    queue_any       = 1'b0;
    bulk_active     = 1'b0;
    scrub_active    = 1'b1;
    scrub_bin       = '0;
    op_valid        = '0;
    op_clear        = '0;
    track_read      = '0;
    track_bulk      = '0;
    last_known      = 1'b0;
    first_wanted    = 1'b0;
    first_known     = 1'b0;
    first_shot      = '0;
    clear_mask      = '0;
    read_known      = 1'b0;
    read_shot       = '0;
    answer_valid    = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_pending <= 1'b0;
      queue_write     <= '0;
      queue_read      <= '0;
      queue_level     <= '0;
      queue_any       <= 1'b0;
      bulk_active     <= 1'b0;
      scrub_active    <= 1'b1;
      scrub_bin       <= '0;
      op_valid        <= '0;
      op_clear        <= '0;
      track_read      <= '0;
      track_bulk      <= '0;
      last_known      <= 1'b0;
      first_wanted    <= 1'b0;
      first_known     <= 1'b0;
      first_shot      <= '0;
      clear_mask      <= '0;
      read_known      <= 1'b0;
      read_shot       <= '0;
      answer_valid    <= 1'b0;
    end else begin
      if (command_valid)
        command_pending <= 1'b1;
      else if (take_command)
        command_pending <= 1'b0;

      if (queue_push)
        queue_write <= queue_write + 6'd1;
      if (take_result)
        queue_read <= queue_read + 6'd1;
      queue_level <= queue_level_next;
      queue_any   <= queue_push || queue_many || (queue_any && !take_result);

      op_valid   <= '0;
      op_clear   <= '0;
      track_read <= {track_read[5:0], 1'b0};
      track_bulk <= {track_bulk[5:0], 1'b0};
      answer_valid <= 1'b0;

      if (take_bulk) begin
        op_valid[bulk_qubit] <= 1'b1;
        track_read[0]        <= 1'b1;
        track_bulk[0]        <= 1'b1;
        bulk_active          <= bulk_bin[7:0] != 8'hFF;
      end

      if (take_result) begin
        op_valid   <= {NUM_QUBITS{queue_head.good}};
        last_known <= 1'b1;
        if (first_wanted) begin
          first_wanted <= 1'b0;
          first_known  <= 1'b1;
          first_shot   <= queue_head.shot;
        end
      end

      if (take_command) begin
        case (command.kind)
          HIST_READ: begin
            op_valid[command.qubit] <= 1'b1;
            track_read[0]           <= 1'b1;
            read_known              <= last_known;
            read_shot               <= last_shot;
          end
          HIST_WRITE: begin
            op_valid[command.qubit] <= 1'b1;
            answer_valid            <= 1'b1;
          end
          HIST_BULK: begin
            op_valid[command.qubit] <= 1'b1;
            track_read[0]           <= 1'b1;
            track_bulk[0]           <= 1'b1;
            bulk_active             <= 1'b1;
            read_known              <= last_known;
            read_shot               <= last_shot;
          end
          HIST_CLEAR: begin
            op_clear     <= command.data[NUM_QUBITS-1:0];
            clear_mask   <= command.data[NUM_QUBITS-1:0];
            first_wanted <= 1'b1;
            first_known  <= 1'b0;
            scrub_active <= 1'b1;
            scrub_bin    <= '0;
            answer_valid <= 1'b1;
          end
          default:
            answer_valid <= 1'b1;
        endcase
      end

      if (take_scrub) begin
        op_valid     <= '1;
        scrub_bin    <= scrub_bin + 12'd1;
        scrub_active <= scrub_bin != 12'hFFF;
      end

      // the last read of a bulk read answers once its count is in the buffer
      if (track_read[6] && (!track_bulk[6] || track_index[6] == 8'hFF))
        answer_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (command_valid)
      command <= command_in;

    if (take_result)
      last_shot <= queue_head.shot;

    op_add  <= 1'b0;
    op_set  <= 1'b0;
    op_data <= command.data;
    track_qubit <= {track_qubit[5:0], command.qubit};
    track_index <= {track_index[5:0], 8'h00};

    if (take_bulk) begin
      for (int q = 0; q < NUM_QUBITS; q++)
        op_bin[q] <= bulk_bin;
      track_qubit[0] <= bulk_qubit;
      track_index[0] <= bulk_bin[7:0];
      bulk_bin       <= bulk_bin + 12'd1;
    end else if (take_result) begin
      op_add <= 1'b1;
      op_bin <= queue_head.qubit_bins;
    end else if (take_command && command_uses_slot) begin
      for (int q = 0; q < NUM_QUBITS; q++)
        op_bin[q] <= command.bin;
      op_set         <= command.kind == HIST_WRITE;
      track_index[0] <= command.bin[7:0];
      bulk_qubit     <= command.qubit;
      bulk_bin       <= command.bin + 12'd1;
    end else begin
      for (int q = 0; q < NUM_QUBITS; q++)
        op_bin[q] <= scrub_bin;
    end

    if (take_command)
      answer_tag <= command.tag;
    case (command.kind)
      HIST_STATUS:    answer_data <= {first_shot, clear_mask, 6'd0, first_known, scrub_active};
      HIST_READ_SHOT: answer_data <= {15'd0, read_known, read_shot};
      default:        answer_data <= '0;
    endcase
    if (track_read[6] && !track_bulk[6])
      answer_data <= read_count[track_qubit[6]];
  end

  // Histograms
  for (genvar q = 0; q < NUM_QUBITS; q++) begin : g_qubit
    histogram qubit_histogram (
      .clk        (clk),
      .rst        (rst),
      .op_valid   (op_valid[q]),
      .op_add     (op_add),
      .op_set     (op_set),
      .op_bin     (op_bin[q]),
      .op_data    (op_data),
      .clear      (op_clear[q]),
      .read_valid (read_valid[q]),
      .read_count (read_count[q])
    );
  end

  // Transfer buffer
  logic [31:0] transfer [256];

  always_ff @(posedge clk)
    if (track_read[6] && track_bulk[6])
      transfer[track_index[6]] <= read_count[track_qubit[6]];

  always_ff @(posedge buffer_clk)
    buffer_data <= transfer[buffer_addr];

  // Answer send
  // An answer that finds the channel busy waits; a newer one replaces it, because the ctl side
  // waits for one answer at a time and only a ctl reset leaves an older one unclaimed.
  logic           response_busy;
  logic           response_waiting;
  hist_response_t response_next;

  initial response_waiting = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      response_waiting <= 1'b0;
    else if (answer_valid)
      response_waiting <= 1'b1;
    else if (!response_busy)
      response_waiting <= 1'b0;

  always_ff @(posedge clk)
    if (answer_valid) begin
      response_next.tag  <= answer_tag;
      response_next.data <= answer_data;
    end

  cdc_handshake_tx #(.WIDTH($bits(hist_response_t))) response_tx (
    .clk      (clk),
    .rst      (rst),
    .start    (response_waiting),
    .data_in  (response_next),
    .busy     (response_busy),
    .req      (response_req),
    .data_out (response_data),
    .ack      (response_ack)
  );

  // Records come at least 4 cycles apart, so the 256 cycles of a bulk read leave at most 64 in the
  // queue, and it drains faster than it fills.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && record_valid && !queue_push)
      $error("histogram_array: record queue overflow");
`endif

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_array;
  assign unused_array = ^{read_valid, command.data[31:NUM_QUBITS]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
