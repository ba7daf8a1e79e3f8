// Feature record of every frame, split from shot control so that it can be placed toward the
// host front end and the histograms. It keeps the features of every pending entry in two block
// RAMs, written when the pending table stores a result and read when the entry is issued. Every
// input from the table side is a flop there, so the part can sit away from the table. The store and
// the record pipeline have no reset, so a frame that the link took before a sys reset still gets
// its record.
module shot_record
  import shot_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // features straight from the DSP side, on their own toggle receiver
  input  logic            result_toggle,
  input  result_t         result_data,

  // a result stored in the pending table, a cycle after the store
  input  logic            store_valid,
  input  logic [4:0]      store_index,

  // a frame issued a cycle before, its header, then its drop mark a cycle later and its levels
  // a cycle after that
  input  logic            issued,
  input  logic [4:0]      issued_index,
  input  record_header_t  header,
  input  logic            header_dropped,
  input  logic [15:0]     header_levels,

  output logic            feature_valid,
  output feature_record_t feature_record
);

  localparam int DEPTH = 32;
  localparam int FEATURE_WORDS = 4;
  localparam int FEATURE_BITS = 33;

  //--------------------------------------------------------------------------
  // feature capture

  // The features are taken at every arrival, also while the table ignores the channel. Results
  // come a window apart, so these hold a stored result's features until its last word is written.
  logic    features_arrive;
  result_t features_in;

  cdc_toggle_rx #(.WIDTH($bits(result_t)), .BUFFERS(1)) features_rx (
    .clk     (clk),
    .rst     (rst),
    .toggle  (result_toggle),
    .data_in (result_data),
    .valid   (features_arrive),
    .data_out(features_in)
  );

  logic [7:0][15:0] capture_feat_i, capture_feat_q;
  logic [7:0]       capture_sat;

  always_ff @(posedge clk)
    if (features_arrive) begin
      capture_feat_i <= features_in.feat_i;
      capture_feat_q <= features_in.feat_q;
      capture_sat    <= features_in.feat_sat;
    end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] features_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign features_unused = {features_in.shot, features_in.valid, features_in.states};

  //--------------------------------------------------------------------------
  // feature store

  // Qubit 2k goes to the first RAM and 2k+1 to the second, at {entry, k}. A result stored in
  // cycle s is written over s+2 to s+5, and an entry issued in cycle Y is read over Y+2 to Y+5.
  // The entry is issued at s+1 at the earliest, so every word is written a cycle before it is read.
  (* ram_style = "block" *) logic [FEATURE_BITS-1:0] feature_even [DEPTH * FEATURE_WORDS];
  (* ram_style = "block" *) logic [FEATURE_BITS-1:0] feature_odd  [DEPTH * FEATURE_WORDS];

  logic       store_busy;
  logic [1:0] store_word;
  logic [4:0] store_entry;
  logic [6:0] store_address;

  assign store_address = {store_entry, store_word};

  initial begin
    store_busy  = 1'b0;
    store_word  = '0;
    store_entry = '0;
  end

  // no reset, because the entry of a frame in flight may still be written after rst rises
  always_ff @(posedge clk) begin
    if (store_valid) begin
      store_busy  <= 1'b1;
      store_word  <= 2'd0;
      store_entry <= store_index;
    end else if (store_busy) begin
      store_word <= store_word + 2'd1;
      if (store_word == 2'(FEATURE_WORDS - 1))
        store_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (store_busy) begin
      feature_even[store_address] <= {capture_sat[2 * store_word], capture_feat_i[2 * store_word],
                                      capture_feat_q[2 * store_word]};
      feature_odd[store_address]  <= {capture_sat[2 * store_word + 1], capture_feat_i[2 * store_word + 1],
                                      capture_feat_q[2 * store_word + 1]};
    end

  logic [1:0]              read_word;
  logic [4:0]              read_index;
  logic [6:0]              read_address;
  logic [FEATURE_BITS-1:0] read_even, read_odd, read_even_q, read_odd_q;

  assign read_address = {read_index, read_word};

  // the second register keeps the block RAM's output delay to itself
  always_ff @(posedge clk) begin
    read_even   <= feature_even[read_address];
    read_odd    <= feature_odd[read_address];
    read_even_q <= read_even;
    read_odd_q  <= read_odd;
  end

  //--------------------------------------------------------------------------
  // record

  // With the issue in Y, word k is read in Y+k+2 and is in read_even_q in Y+k+4, so the record is
  // put together in Y+7 and leaves in Y+8. The levels are taken in Y+2, when the link reads
  // them, and copied with the header in Y+3, before the next issue in Y+4 can replace them.
  logic [5:0] issue_pipe;

  initial begin
    read_word     = '0;
    read_index    = '0;
    issue_pipe    = '0;
    feature_valid = 1'b0;
  end

  // Shot control's issue is low whenever rst is asserted, and the link takes every request made
  // while rst is low, so every issue reached the link and gets its record, even if rst rose at the
  // end of the issue's cycle.
  always_ff @(posedge clk) begin
    issue_pipe    <= {issue_pipe[4:0], issued};
    feature_valid <= issue_pipe[5];
    read_word     <= issued ? 2'd0 : read_word + 2'd1;
    if (issued)
      read_index <= issued_index;
  end

  record_header_t               copy;
  logic                         copy_dropped;
  logic [15:0]                  copy_levels, levels_last;
  logic [2:0][FEATURE_BITS-1:0] words_even, words_odd;

  always_ff @(posedge clk) begin
    levels_last <= header_levels;
    if (issue_pipe[1]) begin
      copy         <= header;
      copy_dropped <= header_dropped;
      copy_levels  <= levels_last;
    end
    for (int k = 0; k < 3; k++)
      if (issue_pipe[k + 2]) begin
        words_even[k] <= read_even_q;
        words_odd[k]  <= read_odd_q;
      end
  end

  logic [3:0][FEATURE_BITS-1:0] record_even, record_odd;
  logic [7:0]                   record_sat;
  logic [7:0]                   record_flags;

  assign record_even = {read_even_q, words_even};
  assign record_odd  = {read_odd_q, words_odd};

  for (genvar k = 0; k < FEATURE_WORDS; k++) begin : g_saturated
    assign record_sat[2 * k]     = record_even[k][32];
    assign record_sat[2 * k + 1] = record_odd[k][32];
  end

  // The drop is reported only with the result, because without one its arrival is not bounded.
  // Such a trace is flagged incomplete anyway.
  logic record_dropped;

  assign record_dropped = copy_dropped && copy.seen;
  assign record_flags   = {copy.traced && (copy.forced || !copy.seen || record_dropped), copy.overrun, !copy.seen,
                           copy.forced, copy.bank, copy.no_slot, copy.traced, copy.valid};

  always_ff @(posedge clk)
    if (issue_pipe[5]) begin
      feature_record[0] <= {copy.shot, copy.states};
      feature_record[1] <= {copy.label, copy.seen ? record_sat : 8'd0, record_flags};
      feature_record[2] <= {record_dropped, copy.slot, copy_levels};
      for (int k = 0; k < FEATURE_WORDS; k++) begin
        feature_record[3 + 2 * k]     <= copy.seen ? 32'(record_even[k]) : 32'd0;
        feature_record[3 + 2 * k + 1] <= copy.seen ? 32'(record_odd[k]) : 32'd0;
      end
    end

endmodule
