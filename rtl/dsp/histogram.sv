// IQ histogram of one qubit: 4,096 bins of a 32-bit count and an epoch bit in eight EBRs. Every
// operation reads its bin and writes back one more, the same count or a set value five cycles later,
// taking the count from the write stages while an older operation on that bin is still on its way to
// the EBR. A count of another epoch reads as 0, so a clear only flips the epoch.
module histogram (
  input  logic        clk,
  input  logic        rst,

  input  logic        op_valid,
  input  logic        op_add,
  input  logic        op_set,
  input  logic [11:0] op_bin,
  input  logic [31:0] op_data,
  input  logic        clear,

  output logic        read_valid,
  output logic [31:0] read_count
);

  // Operation entry
  // The operation is registered twice here. The first copy compares its bin with the operations
  // ahead of it, so the second, beside the EBRs that it addresses, drives their read enables from
  // flops.
  logic        early_valid;
  logic        early_add;
  logic        early_set;
  logic        early_clear;
  logic [11:0] early_bin;
  logic [31:0] early_data;
  logic        enter_valid;
  logic        enter_add;
  logic        enter_set;
  logic        enter_clear;
  logic [11:0] enter_bin;
  logic [31:0] enter_data;

  initial begin
    early_valid = 1'b0;
    early_clear = 1'b0;
    enter_valid = 1'b0;
    enter_clear = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      early_valid <= 1'b0;
      early_clear <= 1'b0;
      enter_valid <= 1'b0;
      enter_clear <= 1'b0;
    end else begin
      early_valid <= op_valid;
      early_clear <= clear;
      enter_valid <= early_valid;
      enter_clear <= early_clear;
    end

  always_ff @(posedge clk) begin
    early_add  <= op_add;
    early_set  <= op_set;
    early_bin  <= op_bin;
    early_data <= op_data;
    enter_add  <= early_add;
    enter_set  <= early_set;
    enter_bin  <= early_bin;
    enter_data <= early_data;
  end

  // Epoch of the counts in use
  // It has no reset, so a reset of the array keeps the counts. A clear during a scrub is held off
  // by the caller.
  logic epoch;

  initial epoch = 1'b0;

  always_ff @(posedge clk)
    if (enter_clear)
      epoch <= ~epoch;

  // Stage registers
  // An operation is at the entry registers in cycle t and is read at the end of t. Its word is in
  // the EBR output registers in t + 2 and in ebr_held in t + 3, where the new count is computed.
  // It sits in the write registers in t + 4 and in the last registers in t + 5, which write the EBR.
  logic        fetch_valid, output_valid, hold_valid, write_valid, last_valid;
  logic        fetch_add, output_add, hold_add;
  logic        fetch_set, output_set, hold_set;
  logic        fetch_epoch, output_epoch, hold_epoch, write_epoch, last_epoch;
  logic [11:0] fetch_bin, output_bin, hold_bin, write_bin, last_bin;
  logic [31:0] fetch_data, output_data, hold_data;
  logic [31:0] write_count, last_count;
  logic [35:0] ebr_word [2];
  logic [31:0] ebr_count, ebr_held, ebr_bumped;
  logic        ebr_full;

  // counts that left the last registers 1, 2 and 3 cycles ago, with their epochs
  logic [2:0][31:0] older_count;
  logic [1:0]       older_epoch;

  assign ebr_count = ebr_word[output_bin[11]][31:0];

  // Forwarding flags, decided a cycle before the operation enters
  // Bit k marks the operation k + 1 places older. When this one computes, they hold the write,
  // last and three older registers. The fifth is written while this one reads, so that read is
  // not enabled. Each bank has its own read enable.
  logic [4:0] enter_match, fetch_match, output_match;
  logic [5:0] hold_select;
  logic [4:0] hold_current;
  logic       hold_ebr_current;
  logic [1:0] read_enable;

  always_ff @(posedge clk) begin
    enter_match[0] <= enter_valid  && enter_bin  == early_bin;
    enter_match[1] <= fetch_valid  && fetch_bin  == early_bin;
    enter_match[2] <= output_valid && output_bin == early_bin;
    enter_match[3] <= hold_valid   && hold_bin   == early_bin;
    enter_match[4] <= write_valid  && write_bin  == early_bin;
  end

  initial read_enable = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_enable <= '0;
    else
      for (int bank = 0; bank < 2; bank++)
        read_enable[bank] <= early_valid && early_bin[11] == 1'(bank) && !(write_valid && write_bin == early_bin);

  // EBRs
  // Two banks of four 2,048 x 9 blocks, bank by bin[11]. The read port is not enabled in a cycle
  // in which the write port writes the same bin, so the two ports never meet on one address.
  // DP16KD is instantiated because Yosys does not infer REGMODE OUTREG.
  logic [35:0] write_word;

  assign write_word = {3'b000, last_epoch, last_count};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_enable;

    assign write_enable = last_valid && last_bin[11] == 1'(bank);

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic [8:0] data_in;
      logic [8:0] data_out;

      assign data_in = write_word[9 * slice +: 9];
      assign ebr_word[bank][9 * slice +: 9] = data_out;

      DP16KD #(
        .DATA_WIDTH_A (9),
        .DATA_WIDTH_B (9),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("OUTREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
      ) bin_block (
        .CLKA (clk), .CEA (write_enable), .OCEA (1'b0), .WEA (write_enable), .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0 (1'b0), .ADA1 (1'b0), .ADA2 (1'b0),
        .ADA3 (last_bin[0]), .ADA4 (last_bin[1]), .ADA5 (last_bin[2]), .ADA6 (last_bin[3]),
        .ADA7 (last_bin[4]), .ADA8 (last_bin[5]), .ADA9 (last_bin[6]), .ADA10 (last_bin[7]),
        .ADA11 (last_bin[8]), .ADA12 (last_bin[9]), .ADA13 (last_bin[10]),
        .DIA0 (data_in[0]), .DIA1 (data_in[1]), .DIA2 (data_in[2]), .DIA3 (data_in[3]),
        .DIA4 (data_in[4]), .DIA5 (data_in[5]), .DIA6 (data_in[6]), .DIA7 (data_in[7]),
        .DIA8 (data_in[8]), .DIA9 (1'b0), .DIA10 (1'b0), .DIA11 (1'b0), .DIA12 (1'b0),
        .DIA13 (1'b0), .DIA14 (1'b0), .DIA15 (1'b0), .DIA16 (1'b0), .DIA17 (1'b0),
        .DOA0 (), .DOA1 (), .DOA2 (), .DOA3 (), .DOA4 (), .DOA5 (), .DOA6 (), .DOA7 (), .DOA8 (),
        .DOA9 (), .DOA10 (), .DOA11 (), .DOA12 (), .DOA13 (), .DOA14 (), .DOA15 (), .DOA16 (),
        .DOA17 (),

        .CLKB (clk), .CEB (read_enable[bank]), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0),
        .ADB3 (enter_bin[0]), .ADB4 (enter_bin[1]), .ADB5 (enter_bin[2]), .ADB6 (enter_bin[3]),
        .ADB7 (enter_bin[4]), .ADB8 (enter_bin[5]), .ADB9 (enter_bin[6]), .ADB10 (enter_bin[7]),
        .ADB11 (enter_bin[8]), .ADB12 (enter_bin[9]), .ADB13 (enter_bin[10]),
        .DIB0 (1'b0), .DIB1 (1'b0), .DIB2 (1'b0), .DIB3 (1'b0), .DIB4 (1'b0), .DIB5 (1'b0),
        .DIB6 (1'b0), .DIB7 (1'b0), .DIB8 (1'b0), .DIB9 (1'b0), .DIB10 (1'b0), .DIB11 (1'b0),
        .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0), .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
        .DOB0 (data_out[0]), .DOB1 (data_out[1]), .DOB2 (data_out[2]), .DOB3 (data_out[3]),
        .DOB4 (data_out[4]), .DOB5 (data_out[5]), .DOB6 (data_out[6]), .DOB7 (data_out[7]),
        .DOB8 (data_out[8]), .DOB9 (), .DOB10 (), .DOB11 (), .DOB12 (), .DOB13 (), .DOB14 (),
        .DOB15 (), .DOB16 (), .DOB17 ()
      );
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (read_enable != 2'b00 && last_valid && last_bin == enter_bin)
      $error("histogram: read and write of bin %0d in one cycle", enter_bin);
`endif

  initial begin
    fetch_valid  = 1'b0;
    output_valid = 1'b0;
    hold_valid   = 1'b0;
    write_valid  = 1'b0;
    last_valid   = 1'b0;
    read_valid   = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_valid  <= 1'b0;
      output_valid <= 1'b0;
      hold_valid   <= 1'b0;
      write_valid  <= 1'b0;
      last_valid   <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      fetch_valid  <= enter_valid;
      output_valid <= fetch_valid;
      hold_valid   <= output_valid;
      write_valid  <= hold_valid;
      last_valid   <= write_valid;
      read_valid   <= hold_valid;
    end

  always_ff @(posedge clk) begin
    fetch_add   <= enter_add;
    fetch_set   <= enter_set;
    fetch_bin   <= enter_bin;
    fetch_data  <= enter_data;
    fetch_epoch <= epoch;
    fetch_match <= enter_match;

    output_add   <= fetch_add;
    output_set   <= fetch_set;
    output_bin   <= fetch_bin;
    output_data  <= fetch_data;
    output_epoch <= fetch_epoch;
    output_match <= fetch_match;

    hold_add    <= output_add;
    hold_set    <= output_set;
    hold_bin    <= output_bin;
    hold_data   <= output_data;
    hold_epoch  <= output_epoch;
    hold_select <= {output_match == 5'b00000, output_match == 5'b10000, output_match[3:0] == 4'b1000,
                    output_match[2:0] == 3'b100, output_match[1:0] == 2'b10, output_match[0]};

    // the older operations' epochs are known a cycle early, one stage back
    hold_current[0] <= hold_epoch     == output_epoch;
    hold_current[1] <= write_epoch    == output_epoch;
    hold_current[2] <= last_epoch     == output_epoch;
    hold_current[3] <= older_epoch[0] == output_epoch;
    hold_current[4] <= older_epoch[1] == output_epoch;
    hold_ebr_current <= ebr_word[output_bin[11]][32] == output_epoch;
    ebr_held        <= ebr_count;
    ebr_full        <= &ebr_count;
  end

  // Count before this operation, and that count plus one
  // Each candidate is incremented before the selection, and a candidate of another epoch is
  // dropped by its select bit, so the write stage's own count goes through one carry chain and
  // an AND-OR on its way back to the write stage. The EBR word takes the same path from
  // ebr_held. Incrementing it straight off the EBR output put the block's long route and the
  // carry chain into one cycle, the worst sys_clk path of the whole image. The word's saturation
  // test is registered beside it, which takes its AND tree off the path from ebr_held.
  logic [5:0][31:0] candidate;
  logic [5:0][31:0] candidate_bumped;
  logic [5:0]       current;
  logic [5:0]       take;
  logic             stale;
  logic [31:0]      count;
  logic [31:0]      count_bumped;

  assign candidate = {ebr_held[31:0], older_count, last_count, write_count};
  assign current   = {hold_ebr_current, hold_current};
  assign take      = hold_select & current;
  assign stale     = (hold_select & ~current) != 6'b000000;

  // The older counts keep their incremented copies from when they were in the write registers.
  logic [31:0]      write_bumped, last_bumped;
  logic [2:0][31:0] older_bumped;

  assign write_bumped     = &write_count ? write_count : write_count + 32'd1;
  assign ebr_bumped       = ebr_full ? ebr_held : ebr_held + 32'd1;
  assign candidate_bumped = {ebr_bumped, older_bumped, last_bumped, write_bumped};

  always_comb begin
    count        = '0;
    count_bumped = {31'd0, stale};
    for (int k = 0; k < 6; k++)
      if (take[k]) begin
        count        = count | candidate[k];
        count_bumped = count_bumped | candidate_bumped[k];
      end
  end

  // Write back, and keep the older counts for forwarding
  always_ff @(posedge clk) begin
    write_bin   <= hold_bin;
    write_epoch <= hold_epoch;
    if (hold_set)
      write_count <= hold_data;
    else if (hold_add)
      write_count <= count_bumped;
    else
      write_count <= count;
    read_count <= count;

    last_bumped  <= write_bumped;
    older_bumped <= {older_bumped[1:0], last_bumped};

    last_bin    <= write_bin;
    last_epoch  <= write_epoch;
    last_count  <= write_count;
    older_epoch <= {older_epoch[0], last_epoch};
    older_count <= {older_count[1:0], last_count};
  end

endmodule
