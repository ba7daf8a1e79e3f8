// Trace staging on dsp_clk. At the first decimated sample of a traced shot the next of eight 2 KB
// buffers is claimed (or the trace is dropped when all eight are in use), each sample's eight
// words are written two a cycle, and the last sample commits the buffer with its slot and window
// length. Buffers sit in pairs of 512 x 32 dual-clock EBRs, even tones in one and odd tones in the
// other, and their read ports on sdram_core_clk belong to the drain.
module trace_staging
  import qrd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // decimated samples with their tag, and the trace fields of both shot-table entries
  input  logic                        sample_valid,
  input  tag_t                        sample_tag,
  input  logic [NUM_TONES-1:0][15:0]  sample_i,
  input  logic [NUM_TONES-1:0][15:0]  sample_q,
  input  logic [1:0]                  table_enable,
  input  logic [1:0][14:0]            table_slot,

  // ring pointers
  output logic [3:0]                  staged_gray,
  input  logic [3:0]                  drained_gray,

  // buffer descriptors, read by the drain once the commit is seen
  output logic [7:0][14:0]            buffer_slot,
  output logic [7:0][6:0]             buffer_length,

  // dropped traces: slot toggled to the drain and to shot control, count and fill for the statistics
  output logic                        drop_toggle,
  output logic [1:0][14:0]            drop_slot,
  output logic [31:0]                 drops_gray,
  output logic [3:0]                  fill_gray,

  // read ports, sdram_core_clk
  input  logic                        read_clk,
  input  logic                        read_enable,
  input  logic [2:0]                  read_buffer,
  input  logic [8:0]                  read_word,
  output logic [31:0]                 read_data
);

  // Ring pointers
  // Neither pointer has a reset, so a reset of one side never loses the other side's place.
  logic [3:0] staged, staged_next;
  logic [3:0] drained_sync, drained;
  logic       commit;

  initial begin
    staged      = '0;
    staged_gray = '0;
  end

  cdc_sync #(.WIDTH(4)) drained_sync_stage (
    .clk      (clk),
    .data_in  (drained_gray),
    .data_out (drained_sync)
  );

  assign drained = drained_sync ^ (drained_sync >> 1) ^ (drained_sync >> 2) ^ (drained_sync >> 3);

  // the bank is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic tag_bank_unused;
  assign tag_bank_unused = sample_tag.bank;
  /* verilator lint_on UNUSEDSIGNAL */

  // The descriptor is written in the commit cycle and the Gray pointer a cycle later, so the drain
  // never sees a pointer ahead of its descriptor.
  assign staged_next = staged + 4'd1;

  always_ff @(posedge clk) begin
    if (commit)
      staged <= staged_next;
    staged_gray <= staged ^ (staged >> 1);
  end

  // Claim at the first sample
  logic       filling;
  logic [2:0] buffer;
  logic [14:0] slot;
  logic       ring_full;
  logic       first_traced, claim, drop;

  // Registered: a commit comes at least 12 cycles before the next first sample, and a buffer freed
  // in the cycle before a first sample is simply not used by it.
  initial ring_full = 1'b0;

  always_ff @(posedge clk)
    ring_full <= (staged - drained) == 4'd8;

  assign first_traced = sample_valid && sample_tag.first && table_enable[sample_tag.slot];
  assign claim        = first_traced && !ring_full;
  assign drop         = first_traced && ring_full;

  // Word writes, two a cycle over four cycles
  logic [NUM_TONES-1:0][15:0] hold_i, hold_q;
  logic [2:0]  phase;
  logic [5:0]  index;
  logic        last;
  logic        writing;

  initial begin
    filling = 1'b0;
    phase   = '0;
    writing = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      filling <= 1'b0;
      phase   <= '0;
      writing <= 1'b0;
    end else begin
      if (claim)
        filling <= 1'b1;
      else if (commit)
        filling <= 1'b0;

      if ((claim || filling) && sample_valid) begin
        writing <= 1'b1;
        phase   <= 3'd0;
      end else if (writing) begin
        phase <= phase + 3'd1;
        if (phase == 3'd3)
          writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      buffer <= staged[2:0];
      slot   <= table_slot[sample_tag.slot];
    end
    if (sample_valid) begin
      hold_i <= sample_i;
      hold_q <= sample_q;
      index  <= sample_tag.index;
      last   <= sample_tag.last;
    end
  end

  assign commit = writing && phase == 3'd3 && last && filling;

  always_ff @(posedge clk)
    if (commit) begin
      buffer_slot[buffer]   <= slot;
      buffer_length[buffer] <= 7'(index) + 7'd1;
    end

  // Buffer RAMs
  logic [3:0][1:0]       write_enable;
  logic [8:0]            write_address;
  logic [1:0][31:0]      write_data;
  logic [3:0][1:0][31:0] pair_data;
  logic [1:0]            read_pair;
  logic                  read_odd;

  assign write_address = {buffer[0], index, phase[1:0]};
  assign write_data[0] = {hold_i[{phase[1:0], 1'b0}], hold_q[{phase[1:0], 1'b0}]};
  assign write_data[1] = {hold_i[{phase[1:0], 1'b1}], hold_q[{phase[1:0], 1'b1}]};

  always_comb
    for (int p = 0; p < 4; p++)
      write_enable[p] = {2{writing && filling && phase[2] == 1'b0 && buffer[2:1] == 2'(p)}};

  for (genvar p = 0; p < 4; p++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_ram
      trace_ram ram (
        .write_clk     (clk),
        .write_enable  (write_enable[p][half]),
        .write_address (write_address),
        .write_data    (write_data[half]),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  ({read_buffer[0], read_word[8:1]}),
        .read_data     (pair_data[p][half])
      );
    end
  end

  // Read pipeline
  // Each pair's word is registered before the pair select, because the EBR clock-to-out (4.3 ns
  // without its output register) leaves too little of an sdram_core_clk cycle for the select and
  // the route to the drain. Data follows read_enable by two cycles and holds while it is low.
  logic             read_live;
  logic [1:0]       pair_select;
  logic [3:0][31:0] pair_word;

  initial read_live = 1'b0;

  always_ff @(posedge read_clk) begin
    read_live <= read_enable;
    if (read_enable) begin
      read_pair <= read_buffer[2:1];
      read_odd  <= read_word[0];
    end
    if (read_live) begin
      pair_select <= read_pair;
      pair_word   <= {pair_data[3][read_odd], pair_data[2][read_odd], pair_data[1][read_odd],
                      pair_data[0][read_odd]};
    end
  end

  assign read_data = pair_word[pair_select];

  // Drops
  // Two traced windows can start 6 cycles apart when a new request picks the next shot, which is
  // too close for a single buffer at sdram_core_clk, so the slot goes in ping-pong buffers.
  cdc_toggle_tx #(.WIDTH(15), .BUFFERS(2)) drop_tx (
    .clk      (clk),
    .send     (drop),
    .data_in  (table_slot[sample_tag.slot]),
    .toggle   (drop_toggle),
    .data_out (drop_slot)
  );

  // Statistics
  logic [31:0] drops;
  logic [3:0]  fill;
  logic        drop_q;

  initial begin
    drop_q     = 1'b0;
    drops      = '0;
    drops_gray = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drop_q     <= 1'b0;
      drops      <= '0;
      drops_gray <= '0;
    end else begin
      drop_q     <= drop;
      drops      <= drops + 32'(drop_q);
      drops_gray <= drops ^ (drops >> 1);
    end

  // buffers in use, the one being filled included
  initial fill_gray = '0;
  always_ff @(posedge clk) begin
    fill      <= (staged - drained) + 4'(filling);
    fill_gray <= fill ^ (fill >> 1);
  end

endmodule
