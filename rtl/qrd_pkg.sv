// Shared sizes and the datapath tag
package qrd_pkg;

  localparam int NUM_TONES   = 8;
  localparam int NUM_QUBITS  = 8;
  localparam int MAX_WINDOW  = 64;
  localparam int FILTER_SPAN = 24;
  localparam int MIN_DELAY   = 64;
  localparam int TAG_W       = 10;

  // Tone pair p is decimated STAGGER - p cycles ahead of the last pair
  localparam int STAGGER     = NUM_TONES / 2 - 1;

  typedef struct packed {
    logic       slot;
    logic       bank;
    logic       first;
    logic       last;
    logic [5:0] index;
  } tag_t;

  localparam logic [1:0] STATE_GROUND  = 2'd0;
  localparam logic [1:0] STATE_FIRST   = 2'd1;
  localparam logic [1:0] STATE_SECOND  = 2'd2;
  localparam logic [1:0] STATE_INVALID = 2'd3;

  // Binary value of a Gray code read from another clock. A narrower code is passed zero-extended,
  // which leaves its low bits' value unchanged. Each bit is the parity of the code's bits at and
  // above it, written as a reduction of its own so that synthesis builds a tree for it: written as
  // the chain binary[b] = binary[b+1] ^ gray[b], a 16-bit decode in shot control came out 15 LUTs
  // deep and missed sys_clk (full-size run 18).
  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    for (int b = 0; b < 32; b++)
      binary[b] = ^(gray >> b);
    return binary;
  endfunction

endpackage
