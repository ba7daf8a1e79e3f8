// JTAGG: the user JTAG port with its TAP controller (8-bit instruction, ER1 0x32, ER2 0x38,
// IDCODE and BYPASS). The JTAG pins are not ports of the design, so a testbench drives tck, tms
// and tdi below by hierarchy and reads tdo; left alone, the TAP stays in Test-Logic-Reset.
`timescale 1ps/1ps
module JTAGG #(
  parameter ER1 = "ENABLED",
  parameter ER2 = "ENABLED"
) (
  input  TCK, TMS, TDI, JTDO2, JTDO1,
  output TDO, JTDI, JTCK, JRTI2, JRTI1, JSHIFT, JUPDATE, JRSTN, JCE2, JCE1
);
  localparam logic [7:0]  IR_ER1    = 8'h32;
  localparam logic [7:0]  IR_ER2    = 8'h38;
  localparam logic [7:0]  IR_IDCODE = 8'hE0;
  localparam logic [31:0] IDCODE    = 32'h41113043;   // LFE5U-85F

  // TAP states (plain codes, which Icarus takes in the four-state run)
  localparam logic [3:0] RESET = 4'd0, IDLE = 4'd1, SELECT_DR = 4'd2, CAPTURE_DR = 4'd3, SHIFT_DR = 4'd4,
                         EXIT1_DR = 4'd5, PAUSE_DR = 4'd6, EXIT2_DR = 4'd7, UPDATE_DR = 4'd8, SELECT_IR = 4'd9,
                         CAPTURE_IR = 4'd10, SHIFT_IR = 4'd11, EXIT1_IR = 4'd12, PAUSE_IR = 4'd13,
                         EXIT2_IR = 4'd14, UPDATE_IR = 4'd15;

  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo = 1'b0;

  logic [3:0]  state = RESET;
  logic [7:0]  instruction = IR_IDCODE;
  logic [7:0]  ir_shift = '0;
  logic [31:0] dr_shift = '0;

  function automatic logic [3:0] next_state(input logic [3:0] current, input logic mode);
    case (current)
      RESET:      return mode ? RESET : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  wire er1 = instruction == IR_ER1 && ER1 == "ENABLED";
  wire er2 = instruction == IR_ER2 && ER2 == "ENABLED";

  // Registers and state change on the rising edge
  always @(posedge tck) begin
    case (state)
      CAPTURE_IR: ir_shift <= 8'b0000_0001;
      SHIFT_IR:   ir_shift <= {tdi, ir_shift[7:1]};
      UPDATE_IR:  instruction <= ir_shift;
      CAPTURE_DR: dr_shift <= instruction == IR_IDCODE ? IDCODE : '0;
      SHIFT_DR:   dr_shift <= instruction == IR_IDCODE ? {tdi, dr_shift[31:1]} : {31'd0, tdi};
      default: ;
    endcase
    if (state == RESET) instruction <= IR_IDCODE;
    state <= next_state(state, tms);
  end

  // TDO changes on the falling edge
  always @(negedge tck)
    case (state)
      SHIFT_IR: tdo <= ir_shift[0];
      SHIFT_DR: tdo <= er1 ? JTDO1 : er2 ? JTDO2 : dr_shift[0];
      default:  tdo <= 1'b0;
    endcase

  assign TDO     = tdo;
  assign JTCK    = tck;
  assign JTDI    = tdi;
  assign JSHIFT  = state == SHIFT_DR;
  assign JUPDATE = state == UPDATE_DR;
  assign JRSTN   = state != RESET;
  assign JCE1    = er1 && (state == CAPTURE_DR || state == SHIFT_DR);
  assign JCE2    = er2 && (state == CAPTURE_DR || state == SHIFT_DR);
  assign JRTI1   = er1 && state == IDLE;
  assign JRTI2   = er2 && state == IDLE;

endmodule
