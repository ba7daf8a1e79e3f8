// Register bus master behind the JTAG port's ER1 instruction, for maintenance.
// The host shifts a 64-bit request into ER1, least significant bit first: [63] go, [62] write,
// [55:32] word address, [31:0] write data. Update-DR hands a request with go set to ctl_clk, which
// runs one bus access; the next Capture-DR of ER1 returns [63] done, [62] error and [31:0] read
// data. A request is taken only when the previous one is done, and an access cut by rst_ctl is
// answered with an error once the reset ends, so every taken request shows done exactly once.
module jtag_bridge (
  input  logic        jtck,
  input  logic        jrstn,
  input  logic        jtdi,
  input  logic        jshift,
  input  logic        jupdate,
  input  logic        jce1,
  output logic        jtdo1,

  input  logic        ctl_clk,
  input  logic        rst_ctl,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  // JTAG side
  logic [63:0] shift_word;
  logic [56:0] request;
  logic        request_toggle;
  logic        er1_selected;
  logic        response_toggle;
  logic        response_toggle_sync;
  logic        response_error;
  logic [31:0] response_rdata;

  initial begin
    request         = '0;
    request_toggle  = 1'b0;
    response_toggle = 1'b0;
    response_error  = 1'b0;
    response_rdata  = '0;
  end

  cdc_sync response_sync (
    .clk      (jtck),
    .data_in  (response_toggle),
    .data_out (response_toggle_sync)
  );

  initial begin
    shift_word   = '0;
    er1_selected = 1'b0;
  end

  // The response registers are only read once the synchronized toggle shows them settled.
  always_ff @(posedge jtck or negedge jrstn)
    if (!jrstn) begin
      shift_word   <= '0;
      er1_selected <= 1'b0;
    end else begin
      if (jce1 && jshift)
        shift_word <= {jtdi, shift_word[63:1]};
      else if (jce1)
        shift_word <= {response_toggle_sync == request_toggle, response_error, 30'd0, response_rdata};

      if (jce1)
        er1_selected <= 1'b1;
      else if (jupdate)
        er1_selected <= 1'b0;
    end

  // Request and toggle have no reset, so a JTAG reset never looks like a new request. A request
  // sent again while ctl_clk is stopped would flip the toggle back and cancel the first one, with
  // the old response then showing done, so it is ignored until the first one is answered.
  always_ff @(posedge jtck)
    if (jupdate && er1_selected && shift_word[63] && response_toggle_sync == request_toggle) begin
      request        <= {shift_word[62], shift_word[55:0]};
      request_toggle <= ~request_toggle;
    end

  assign jtdo1 = shift_word[0];

  // Control side
  logic request_toggle_sync;
  logic request_seen;

  initial request_seen = 1'b0;

  cdc_sync request_sync (
    .clk      (ctl_clk),
    .data_in  (request_toggle),
    .data_out (request_toggle_sync)
  );

  logic take;
  logic cut;

  // A new request can't follow within a few ctl cycles, because an Update-DR takes many TCK
  // periods, so the request word is stable when the synchronized toggle is seen.
  assign take = !bus_valid && request_toggle_sync != request_seen;

  initial begin
    bus_valid    = 1'b0;
    bus_write    = 1'b0;
    bus_addr     = '0;
    bus_wdata    = '0;
  end

  always_ff @(posedge ctl_clk or posedge rst_ctl)
    if (rst_ctl) begin
      bus_valid    <= 1'b0;
      bus_write    <= 1'b0;
      bus_addr     <= '0;
      bus_wdata    <= '0;
    end else if (take) begin
      bus_valid    <= 1'b1;
      bus_write    <= request[56];
      bus_addr     <= request[55:32];
      bus_wdata    <= request[31:0];
    end else if (bus_valid && bus_ready)
      bus_valid    <= 1'b0;

  // The seen and response flops keep their state through rst_ctl. A request taken but not
  // answered before the reset (bus_valid cleared by it) gets an error answer afterwards.
  assign cut = !bus_valid && request_seen != response_toggle;

  always_ff @(posedge ctl_clk)
    if (!rst_ctl) begin
      if (take)
        request_seen <= request_toggle_sync;
      if (bus_valid && bus_ready) begin
        response_error  <= bus_error;
        response_rdata  <= bus_rdata;
        response_toggle <= request_seen;
      end else if (cut) begin
        response_error  <= 1'b1;
        response_rdata  <= '0;
        response_toggle <= request_seen;
      end
    end

endmodule
