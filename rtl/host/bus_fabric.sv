// Register bus fabric on ctl_clk. It takes one request at a time from three masters, highest
// priority first (Ethernet host engine, JTAG bridge, testbench port), and passes it to the slave
// that owns its address in the same cycle. The slave's response is registered, so the master sees
// it one cycle after the slave, and addresses that no slave owns get an error from the fabric.
// The pulse generator starts a RESET_CONTROL pulse two cycles after the slave's answer, so the
// master of a write that resets ctl still sees it complete in the cycle before the reset.
module bus_fabric
  import host_pkg::*;
#(
  parameter int MASTERS = 3,
  parameter int SLAVES  = 5
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic [MASTERS-1:0]             master_valid,
  input  logic [MASTERS-1:0]             master_write,
  input  logic [MASTERS-1:0][23:0]       master_addr,
  input  logic [MASTERS-1:0][31:0]       master_wdata,
  input  request_source_t                master0_source,
  output logic [MASTERS-1:0]             master_ready,
  output logic                           master_error,
  output logic [31:0]                    master_rdata,

  // slaves: 0 register core, 1 host front end, 2 DSP units, 3 flash, 4 trace statistics
  output logic [SLAVES-1:0]              slave_valid,
  output logic                           slave_write,
  output logic [23:0]                    slave_addr,
  output logic [31:0]                    slave_wdata,
  output request_source_t                slave_source,
  input  logic [SLAVES-1:0]              slave_ready,
  input  logic [SLAVES-1:0]              slave_error,
  input  logic [SLAVES-1:0][31:0]        slave_rdata
);

  localparam int REGISTER_CORE = 0;
  localparam int HOST          = 1;
  localparam int DSP_UNITS     = 2;
  localparam int FLASH         = 3;
  localparam int TRACE         = 4;
  localparam int NONE          = 5;

  function automatic int unsigned decode(input logic [23:0] addr);
    if (addr[23:8] == '0) begin
      if (addr[7:0] <= 8'h1F)                         return REGISTER_CORE;
      else if (addr[7:0] == 8'h20)                    return HOST;
      else if (addr[7:0] <= 8'h2F)                    return REGISTER_CORE;
      else if (addr[7:0] <= 8'h3F)                    return DSP_UNITS;
      else if (addr[7:0] <= 8'h4F)                    return HOST;
      else if (addr[7:0] <= 8'h5F)                    return FLASH;
      else if (addr[7:0] <= 8'h6F)                    return TRACE;
      else                                            return NONE;
    end else if (addr[23:6] == 18'h4)                 return FLASH;
    else if (addr[23:17] == 7'b0001000)               return REGISTER_CORE;
    else if (addr[23:15] == 9'b0010_0000_0)           return DSP_UNITS;
    else if (addr[23:12] == 12'h300 || addr[23:12] == 12'h301 || addr[23:12] == 12'h302
             || addr[23:12] == 12'h303 || addr[23:12] == 12'h304) return DSP_UNITS;
    else                                              return NONE;
  endfunction

  logic                 busy;
  logic [MASTERS-1:0]   owner;
  logic [MASTERS-1:0]   current;
  logic [SLAVES:0]      target;
  logic [SLAVES:0]      selected;
  logic                 none_ready;
  logic [SLAVES:0]      ready_seen;
  logic [MASTERS-1:0]   requesting;
  logic [MASTERS-1:0]   grant;
  logic                 done;

  // A master's valid is still high in its ready cycle, which is not a new request. The fabric is
  // free again in that cycle, so another master can be granted while the first takes its response.
  assign requesting = master_valid & ~master_ready;

  always_comb begin
    grant = '0;
    for (int m = MASTERS - 1; m >= 0; m--)
      if (requesting[m])
        grant = MASTERS'(1) << m;
  end

  // The request passes straight through, and the owner is held from the grant until the slave
  // answers.
  assign current = busy ? owner : grant;

  always_comb begin
    slave_write  = 1'b0;
    slave_addr   = '0;
    slave_wdata  = '0;
    slave_source = '0;
    for (int m = 0; m < MASTERS; m++)
      if (current[m]) begin
        slave_write  = master_write[m];
        slave_addr   = master_addr[m];
        slave_wdata  = master_wdata[m];
        slave_source = m == 0 ? master0_source : '0;
      end
  end

  assign selected    = (SLAVES + 1)'(1) << decode(slave_addr);
  assign slave_valid = current != '0 ? selected[SLAVES-1:0] : '0;
  assign ready_seen  = {none_ready, slave_ready};
  assign done        = busy && |(ready_seen & target);

  initial begin
    busy       = 1'b0;
    owner      = '0;
    target     = '0;
    none_ready = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      owner      <= '0;
      target     <= '0;
      none_ready <= 1'b0;
    end else if (!busy) begin
      none_ready <= 1'b0;
      if (grant != '0) begin
        busy       <= 1'b1;
        owner      <= grant;
        target     <= selected;
        none_ready <= selected[NONE];
      end
    end else begin
      none_ready <= 1'b0;
      if (done)
        busy <= 1'b0;
    end
  end

  // Response register
  logic        answer_error;
  logic [31:0] answer_rdata;

  always_comb begin
    answer_error = target[NONE];
    answer_rdata = '0;
    for (int s = 0; s < SLAVES; s++)
      if (target[s]) begin
        answer_error = slave_error[s];
        answer_rdata = slave_rdata[s];
      end
  end

  initial begin
    master_ready = '0;
    master_error = 1'b0;
    master_rdata = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      master_ready <= '0;
      master_error <= 1'b0;
      master_rdata <= '0;
    end else begin
      master_ready <= done ? owner : '0;
      master_error <= done && answer_error;
      master_rdata <= done ? answer_rdata : '0;
    end

endmodule
