`timescale 1ps/1ps
// Management side of the Ethernet PHY: clause 22 frames, register file and interrupt output

// Every MDC rise samples MDIO. A frame needs 32 preamble ones, start 01 and opcode 10 or 01; the
// station must release the line for the turnaround of a read, where the PHY drives 0 and then the
// data, each bit drive_delay_ps after the rise. The PHY answers only its own address and ignores
// every frame while phy_resetn is low, so such reads see the board's pull-up. Register 18 enables
// interrupts and register 19 holds their status, cleared by a read; intn is low while an enabled
// status bit is set.
module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic resetn,
  input  logic station_drives,
  output logic intn
);

  localparam longint MDC_PERIOD_MIN_PS = 400000;
  localparam longint MDC_PULSE_MIN_PS  = 160000;
  localparam longint SETUP_PS          = 10000;
  localparam longint HOLD_PS           = 10000;
  localparam int     INTERRUPT_ENABLE  = 18;
  localparam int     INTERRUPT_STATUS  = 19;

  longint drive_delay_ps = 250000;
  bit     armed = 1'b0;       // set by the testbench once the image is out of its first reset

  logic [15:0] registers [32];
  logic        drive = 1'b0;
  logic        drive_value = 1'b1;
  int          errors = 0;
  int          frames = 0;
  int          ignored = 0;
  bit          last_read;
  logic [4:0]  last_phy;
  logic [4:0]  last_register;
  logic [15:0] last_data;

  assign mdio = drive ? drive_value : 1'bz;
  assign intn = !(resetn && |(registers[INTERRUPT_ENABLE] & registers[INTERRUPT_STATUS]));

  initial begin
    int delay_ns;
    if ($value$plusargs("mdio_delay_ns=%d", delay_ns)) drive_delay_ps = longint'(delay_ns) * 1000;
    defaults();
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("[%0t ps] ERROR: mdio phy: %s", $time, message);
  endfunction

  function automatic void defaults();
    foreach (registers[r]) registers[r] = '0;
    registers[0] = 16'h1140;
    registers[1] = 16'h7949;
    registers[2] = 16'h0051;
    registers[3] = 16'h5250;
    registers[4] = 16'h01E1;
  endfunction

  function automatic bit read_only(input int index);
    return index == 1 || index == 2 || index == 3 || index == INTERRUPT_STATUS;
  endfunction

  // Interrupt sources of a case, one status bit each
  function automatic void raise(input logic [15:0] status);
    registers[INTERRUPT_STATUS] |= status;
  endfunction

  always @(negedge resetn) defaults();

  // MDC widths and the station's setup and hold around each rise
  longint rise_ps = -1;
  longint fall_ps = -1;
  longint change_ps = 0;

  always @(posedge mdc) if (armed) begin
    if (rise_ps >= 0 && $time - rise_ps < MDC_PERIOD_MIN_PS)
      fail($sformatf("MDC period %0d ps, minimum %0d", $time - rise_ps, MDC_PERIOD_MIN_PS));
    if (fall_ps >= 0 && $time - fall_ps < MDC_PULSE_MIN_PS)
      fail($sformatf("MDC low for %0d ps, minimum %0d", $time - fall_ps, MDC_PULSE_MIN_PS));
    if (station_drives && $time - change_ps < SETUP_PS)
      fail($sformatf("MDIO changed %0d ps before the MDC rise, setup %0d", $time - change_ps, SETUP_PS));
    rise_ps = $time;
  end

  always @(negedge mdc) if (armed) begin
    if (rise_ps >= 0 && $time - rise_ps < MDC_PULSE_MIN_PS)
      fail($sformatf("MDC high for %0d ps, minimum %0d", $time - rise_ps, MDC_PULSE_MIN_PS));
    fall_ps = $time;
  end

  always @(mdio) if (armed) begin
    if (station_drives && rise_ps >= 0 && $time - rise_ps < HOLD_PS)
      fail($sformatf("MDIO changed %0d ps after the MDC rise, hold %0d", $time - rise_ps, HOLD_PS));
    change_ps = $time;
  end

  always @(drive or station_drives)
    if (armed && drive && station_drives) fail("the station drives MDIO while the PHY drives it");

  task automatic drive_later(input logic enable, input logic value);
    fork
      begin
        #(drive_delay_ps);
        drive = enable;
        drive_value = value;
      end
    join_none
  endtask

  // Frame reception
  typedef enum {PREAMBLE, START, HEADER, TURNAROUND, DATA} phase_t;

  phase_t      phase = PREAMBLE;
  int          ones = 0;
  int          count = 0;
  logic [11:0] header;
  logic [1:0]  turnaround;
  logic [15:0] data;
  logic [15:0] answer;
  bit          answering;
  longint      previous_rise = -1;

  always @(posedge mdc) if (armed) begin
    logic line;
    line = mdio;
    // MDC stops between frames only, so a long gap inside one means the station cut it short
    if (phase != PREAMBLE && previous_rise >= 0 && $time - previous_rise > 2 * MDC_PERIOD_MIN_PS) begin
      $display("[%0t ps] TB: MDIO frame cut short, a new one starts", $time);
      phase = PREAMBLE;
      ones = 0;
      answering = 1'b0;
      drive = 1'b0;
    end
    previous_rise = $time;
    case (phase)
      PREAMBLE:
        if (line) ones++;
        else begin
          if (ones < 32) fail($sformatf("frame after a preamble of %0d ones", ones));
          phase = START;
        end
      START: begin
        if (!line) fail("start bits 00, expected 01");
        phase = HEADER;
        count = 0;
      end
      HEADER: begin
        header = {header[10:0], line};
        count++;
        if (count == 12) begin
          if (header[11:10] != 2'b10 && header[11:10] != 2'b01)
            fail($sformatf("opcode %02b", header[11:10]));
          answering = header[11:10] == 2'b10 && header[9:5] == ADDRESS && resetn;
          phase = TURNAROUND;
          count = 0;
        end
      end
      TURNAROUND: begin
        turnaround[1 - count] = line;
        if (header[11:10] == 2'b10 && count == 0) begin
          if (station_drives) fail("the station drives MDIO in the first turnaround bit of a read");
          if (answering) begin
            answer = registers[header[4:0]];
            if (header[4:0] == 5'(INTERRUPT_STATUS)) registers[INTERRUPT_STATUS] = '0;
            drive_later(1'b1, 1'b0);
          end
        end
        if (count == 1 && answering) drive_later(1'b1, answer[15]);
        count++;
        if (count == 2) begin
          if (header[11:10] == 2'b01 && turnaround != 2'b10)
            fail($sformatf("write turnaround %02b, expected 10", turnaround));
          phase = DATA;
          count = 0;
        end
      end
      default: begin
        data = {data[14:0], line};
        count++;
        if (answering) drive_later(count < 16, count < 16 ? answer[15 - count] : 1'b1);
        if (count == 16) begin
          frames++;
          last_read     = header[11:10] == 2'b10;
          last_phy      = header[9:5];
          last_register = header[4:0];
          last_data     = data;
          if (header[9:5] != ADDRESS || !resetn) begin
            ignored++;
            $display("[%0t ps] TB: MDIO %0s phy %0d register %0d ignored (%0s)", $time, last_read ? "read" : "write",
                     last_phy, last_register, resetn ? "another address" : "PHY in reset");
          end else if (last_read) begin
            if (data != answer) fail($sformatf("read of register %0d gave 0x%04h on the line, driven 0x%04h",
                                               last_register, data, answer));
            $display("[%0t ps] TB: MDIO read phy %0d register %0d = 0x%04h", $time, last_phy, last_register, data);
          end else begin
            if (!read_only(int'(last_register))) registers[last_register] = data;
            if (last_register == 5'd0 && data[15]) defaults();
            $display("[%0t ps] TB: MDIO write phy %0d register %0d = 0x%04h", $time, last_phy, last_register, data);
          end
          phase = PREAMBLE;
          ones = 0;
          answering = 1'b0;
        end
      end
    endcase
  end

endmodule
