// One threshold test of the margin level: a 9-bit candidate against a threshold code of either bank
// on a CCU2C carry chain. The code is -T mod 512, so the chain's carry out is candidate >= T with
// T = 0 never reached. Each chain LUT also picks its code bit by bank: with both code bits 0 the
// pick is 0, so the LUT's low quarter that the carry logic reads as the generate term stays equal
// to the candidate bit, which is the generate of an add.
module margin_compare (
  input  logic            [8:0] candidate,
  input  logic                  bank,
  input  logic [1:0]      [8:0] code,
  output logic                  reached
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

  logic [5:0] carry;
  logic [9:0] sum_unused;

  assign carry[0] = 1'b0;

  for (genvar pair = 0; pair < 5; pair++) begin : g_chain
    localparam int LOW  = 2 * pair;
    localparam int HIGH = 2 * pair + 1;

    // the last pair's upper half only brings the carry out to a sum output
    if (pair < 4) begin : g_pair
      CCU2C #(.INIT0(PICK), .INIT1(PICK), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN  (carry[pair]),
        .A0   (candidate[LOW]),  .B0 (bank), .C0 (code[0][LOW]),  .D0 (code[1][LOW]),
        .A1   (candidate[HIGH]), .B1 (bank), .C1 (code[0][HIGH]), .D1 (code[1][HIGH]),
        .S0   (sum_unused[LOW]),
        .S1   (sum_unused[HIGH]),
        .COUT (carry[pair + 1])
      );
    end else begin : g_last
      CCU2C #(.INIT0(PICK), .INIT1(16'h0000), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN  (carry[pair]),
        .A0   (candidate[LOW]), .B0 (bank), .C0 (code[0][LOW]), .D0 (code[1][LOW]),
        .A1   (1'b0),           .B1 (1'b0), .C1 (1'b0),         .D1 (1'b0),
        .S0   (sum_unused[LOW]),
        .S1   (reached),
        .COUT (carry[pair + 1])
      );
      assign sum_unused[HIGH] = 1'b0;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_compare;
  assign unused_compare = ^{sum_unused, carry[5]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
