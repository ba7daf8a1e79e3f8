// One threshold test of the margin level: a 9-bit candidate against a threshold code of either bank
// on a chain of six CCU2C cells. The code is -T mod 512, so the carry out of candidate + code is
// candidate >= T with T = 0 never reached. Each bit's LUT also picks its code bit by bank: with both
// code bits 0 the pick is 0, so the LUT's low quarter that the carry logic reads as the generate
// term stays equal to the candidate bit, which is the generate of an add.
// The chain's first half, a LUT of constant 0, gives a carry of 0 whatever arrives on carry_in, and
// the half after bit 8, a LUT of constant 1, gives the inverted carry as missed. A qubit's three
// compares run as one chain through carry_in and carry_out, because nextpnr adds a feed-in cell
// for a chain whose CIN is tied to a constant and a feed-out cell for one whose COUT has a net,
// which read_slang gives to every unconnected port (four LUT4 a chain).
module margin_compare (
  input  logic            [8:0] candidate,
  input  logic                  bank,
  input  logic [1:0]      [8:0] code,
  input  logic                  carry_in,
  output logic                  missed,
  output logic                  carry_out
);

  // sum bit of candidate + (bank ? code[1] : code[0]) on inputs A, B, C, D
  function automatic logic [15:0] pick_init();
    logic [15:0] init;
    for (int index = 0; index < 16; index++) begin
      logic [3:0] in;
      in = 4'(index);
      init[index] = in[0] ^ (in[1] ? in[3] : in[2]);
    end
    return init;
  endfunction

  localparam logic [15:0] PICK = pick_init();

  // halves 1 to 9 are candidate bits 0 to 8
  logic [11:0] a, c, d;
  logic [4:0]  carry;
  logic [11:0] sum;

  for (genvar half = 0; half < 12; half++) begin : g_half
    if (half >= 1 && half <= 9) begin : g_bit
      assign a[half]    = candidate[half - 1];
      assign c[half]    = code[0][half - 1];
      assign d[half]    = code[1][half - 1];
    end else begin : g_fixed
      assign a[half]    = 1'b0;
      assign c[half]    = 1'b0;
      assign d[half]    = 1'b0;
    end
  end

  // INIT of a half: the pick for a bit, 0 for the start and the spare half, 1 for the output
  function automatic logic [15:0] half_init(input int half);
    return half >= 1 && half <= 9 ? PICK : half == 10 ? 16'hFFFF : 16'h0000;
  endfunction

  for (genvar unit = 0; unit < 6; unit++) begin : g_chain
    localparam int LOW  = 2 * unit;
    localparam int HIGH = 2 * unit + 1;

    if (unit == 0) begin : g_first
      CCU2C #(.INIT0(half_init(LOW)), .INIT1(half_init(HIGH)), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN  (carry_in),
        .A0   (a[LOW]),  .B0 (1'b0), .C0 (c[LOW]),  .D0 (d[LOW]),
        .A1   (a[HIGH]), .B1 (bank), .C1 (c[HIGH]), .D1 (d[HIGH]),
        .S0   (sum[LOW]),
        .S1   (sum[HIGH]),
        .COUT (carry[unit])
      );
    end else if (unit < 5) begin : g_pair
      CCU2C #(.INIT0(half_init(LOW)), .INIT1(half_init(HIGH)), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN  (carry[unit - 1]),
        .A0   (a[LOW]),  .B0 (bank), .C0 (c[LOW]),  .D0 (d[LOW]),
        .A1   (a[HIGH]), .B1 (bank), .C1 (c[HIGH]), .D1 (d[HIGH]),
        .S0   (sum[LOW]),
        .S1   (sum[HIGH]),
        .COUT (carry[unit])
      );
    end else begin : g_last
      CCU2C #(.INIT0(half_init(LOW)), .INIT1(half_init(HIGH)), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN  (carry[unit - 1]),
        .A0   (1'b0), .B0 (1'b0), .C0 (1'b0), .D0 (1'b0),
        .A1   (1'b0), .B1 (1'b0), .C1 (1'b0), .D1 (1'b0),
        .S0   (sum[LOW]),
        .S1   (sum[HIGH]),
        .COUT (carry_out)
      );
    end
  end

  assign missed = sum[10];

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_compare;
  assign unused_compare = ^{sum[9:0], sum[11], a[0], c[0], d[0], a[11:10], c[11:10], d[11:10]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
