// Bundles that cross between shot control, the DSP sequencer and the register core
package shot_pkg;

  // shot descriptor, sys to dsp
  typedef struct packed {
    logic [15:0] shot;
    logic        bank;
    logic        trace_en;
    logic [14:0] trace_slot;
    logic [15:0] label;
  } descriptor_t;

  // shot result, dsp to sys
  typedef struct packed {
    logic [15:0]      shot;
    logic             valid;
    logic [15:0]      states;
    logic [7:0][15:0] feat_i;
    logic [7:0][15:0] feat_q;
    logic [7:0]       feat_sat;
  } result_t;

  // margin levels of a result, dsp to sys, two cycles behind it
  typedef struct packed {
    logic [15:0] shot;
    logic [15:0] levels;
  } margin_t;

  // one settings write, ctl to dsp or sys
  typedef struct packed {
    logic [23:0] addr;
    logic [31:0] data;
  } settings_word_t;

  // bank ownership and the trace request as seen by the register core
  typedef struct packed {
    logic        active_bank;
    logic        swap_pending;
    logic        draining;
    logic [7:0]  swap_count;
    logic        swap_held;
    logic        trace_active;
    logic [15:0] trace_left;
  } bank_status_t;

  // global register addresses carried on the settings channels
  localparam logic [23:0] ADDR_SWAP                = 24'h000003;
  localparam logic [23:0] ADDR_TRACE_FIRST         = 24'h000021;
  localparam logic [23:0] ADDR_TRACE_STRIDE        = 24'h000022;
  localparam logic [23:0] ADDR_TRACE_COUNT         = 24'h000023;
  localparam logic [23:0] ADDR_TRACE_START         = 24'h000024;
  localparam logic [23:0] ADDR_TRACE_READ_POINTER  = 24'h000025;

  // one feature record, word k in [k]
  typedef logic [10:0][31:0] feature_record_t;

  // frame header handed from the pending table to the feature record
  typedef struct packed {
    logic [15:0] shot;
    logic [15:0] states;
    logic        valid;
    logic        bank;
    logic        forced;
    logic        seen;
    logic        traced;
    logic        no_slot;
    logic        overrun;
    logic [15:0] label;
    logic [14:0] slot;
  } record_header_t;

  // bank register offsets
  localparam logic [15:0] OFFSET_WINDOW_DELAY   = 16'h0010;
  localparam logic [15:0] OFFSET_WINDOW_LENGTH  = 16'h0011;
  localparam logic [15:0] OFFSET_ANSWER_LATENCY = 16'h0012;

endpackage
