// Saturating event counter with a Gray copy for reading from another clock
// Constraint: the Gray output changes by at most one bit per source cycle; sample it with
// cdc_sync (skew under one destination cycle) and convert back to binary there.
module cdc_gray_counter #(
  parameter int WIDTH   = 32,
  parameter int EVENT_W = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [EVENT_W-1:0] events,
  output logic [WIDTH-1:0]   count_gray
);

  localparam int BACKLOG_W = EVENT_W + 3;

  logic [EVENT_W-1:0]   events_near;
  logic [EVENT_W-1:0]   events_q;
  logic [WIDTH-1:0]     count;
  logic                 full;
  logic [BACKLOG_W-1:0] backlog;
  logic [BACKLOG_W-1:0] owed;
  logic                 step;
  logic                 step_q;

  // The events are registered twice, so that the counter can sit beside its reader's synchronizer
  // and far from the logic that raises them.
  // Several events in one cycle are paid out one per cycle to keep the Gray code single-step. A
  // step leaves the backlog in its cycle and reaches the count from a flop a cycle later, so the
  // backlog's adder does not also drive the count's enable (full-size run 17, seed 4). A step
  // still in that flop when the count saturates is dropped there.
  assign owed = backlog + BACKLOG_W'(events_q);
  assign step = (backlog != '0 || events_q != '0) && !full;

  initial begin
    events_near = '0;
    events_q   = '0;
    count      = '0;
    full       = 1'b0;
    backlog    = '0;
    step_q     = 1'b0;
    count_gray = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      events_near <= '0;
      events_q   <= '0;
      count      <= '0;
      full       <= 1'b0;
      backlog    <= '0;
      step_q     <= 1'b0;
      count_gray <= '0;
    end else begin
      events_near <= events;
      events_q <= events_near;
      backlog  <= full ? '0 : owed - BACKLOG_W'(step);
      step_q   <= step;
      if (step_q && !full) begin
        count <= count + 1'b1;
        full  <= &count[WIDTH-1:1] && !count[0];
      end
      count_gray <= count ^ (count >> 1);
    end
  end

endmodule
