// Link frame serializer: a request in cycle T puts the frame's first two bit-times on
// link_d0/link_d1 in cycle T+1, then one cycle for each further pair, for the ODDRX1F inputs.
// The margin levels are read in the frame's third cycle and the parity is formed last from them.
// Only the PLL lock resets the link, so a frame that has started goes out whole through a sys
// reset. While rst_sys is asserted no new frame starts.
module sequencer_link (
  input  logic        clk,
  input  logic        rst,
  // rst_sys, taken as data
  input  logic        sys_reset,

  input  logic        frame_valid,
  input  logic        frame_overrun,
  input  logic [15:0] frame_shot,
  input  logic [15:0] frame_states,
  // parity of frame_states, formed a cycle earlier in shot control
  input  logic        frame_parity,
  // levels of the frame, read two cycles after its request
  input  logic [15:0] frame_levels,

  output logic        frame_ready,
  output logic [4:0]  link_d0,
  output logic [4:0]  link_d1
);

  // bit-times 0 to 5 of lane 0 and 0 to 3 of lanes 1-4, indexed [b][lane]
  logic [7:0][4:0] frame_bits;
  logic            parity_early;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] shot_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign shot_unused = frame_shot[15:4];

  assign parity_early = ^{1'b1, frame_overrun, frame_shot[3:0], frame_parity};

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (frame_valid && frame_parity != ^frame_states)
      $error("sequencer_link: frame parity %0b for states %h", frame_parity, frame_states);
`endif

  always_comb begin
    // lane 0: start, overrun, shot number msb first, reserved, parity
    frame_bits[0][0] = 1'b1;
    frame_bits[1][0] = frame_overrun;
    frame_bits[2][0] = frame_shot[3];
    frame_bits[3][0] = frame_shot[2];
    frame_bits[4][0] = frame_shot[1];
    frame_bits[5][0] = frame_shot[0];
    frame_bits[6][0] = 1'b0;
    frame_bits[7][0] = 1'b0;

    // lanes 1-4: states of qubits 2j and 2j+1, the margin fields are merged later
    for (int j = 0; j < 4; j++) begin
      frame_bits[0][1+j] = frame_states[4*j+1];
      frame_bits[1][1+j] = frame_states[4*j];
      frame_bits[2][1+j] = frame_states[4*j+3];
      frame_bits[3][1+j] = frame_states[4*j+2];
      frame_bits[4][1+j] = 1'b0;
      frame_bits[5][1+j] = 1'b0;
      frame_bits[6][1+j] = 1'b0;
      frame_bits[7][1+j] = 1'b0;
    end
  end

  // margin fields M(2j) in bit-times 4 and 5 and M(2j+1) in 6 and 7 of lane 1+j
  logic [3:0][4:0] level_bits;

  always_comb begin
    level_bits = '0;
    for (int j = 0; j < 4; j++) begin
      level_bits[0][1+j] = frame_levels[4*j+1];
      level_bits[1][1+j] = frame_levels[4*j];
      level_bits[2][1+j] = frame_levels[4*j+3];
      level_bits[3][1+j] = frame_levels[4*j+2];
    end
    level_bits[3][0] = ^frame_levels;
  end

  // remaining three cycles of the frame in flight, the early bits' parity in bit-time 7 of lane 0
  logic [5:0][4:0] rest;
  logic [1:0]      cycles_left;

  // frames may follow back to back, a request while one is in flight is dropped
  assign frame_ready = cycles_left == 2'd0 && !sys_reset;

  // start values equal to the reset, because the ODDRX1F has no reset and takes the lanes at its first edge
  initial begin
    link_d0     = '0;
    link_d1     = '0;
    rest        = '0;
    cycles_left = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_d0     <= '0;
      link_d1     <= '0;
      rest        <= '0;
      cycles_left <= '0;
    end else if (frame_valid && frame_ready) begin
      link_d0     <= frame_bits[0];
      link_d1     <= frame_bits[1];
      rest        <= {frame_bits[7] | {4'b0, parity_early}, frame_bits[6:2]};
      cycles_left <= 2'd3;
    end else if (cycles_left != 2'd0) begin
      // the levels are merged as bit-times 4 to 7 move to the front, and the parity is formed last
      link_d0     <= rest[0] | (cycles_left == 2'd2 ? level_bits[0] : '0);
      link_d1     <= rest[1] | (cycles_left == 2'd2 ? level_bits[1] : '0);
      rest        <= {10'b0, rest[5:4], rest[3:2] ^ (cycles_left == 2'd2 ? level_bits[3:2] : '0)};
      cycles_left <= cycles_left - 2'd1;
    end else begin
      link_d0 <= '0;
      link_d1 <= '0;
    end
  end

endmodule
