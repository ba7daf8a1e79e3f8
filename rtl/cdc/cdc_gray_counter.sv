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

  logic [EVENT_W-1:0]   events_q;
  logic [WIDTH-1:0]     count;
  logic [WIDTH:0]       count_next;
  logic [BACKLOG_W-1:0] backlog;
  logic [BACKLOG_W-1:0] owed;
  logic                 step;

  // several events in one cycle are paid out one per cycle to keep the Gray code single-step
  assign owed       = backlog + BACKLOG_W'(events_q);
  assign count_next = {1'b0, count} + 1'b1;
  assign step       = owed != '0 && !count_next[WIDTH];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      events_q   <= '0;
      count      <= '0;
      backlog    <= '0;
      count_gray <= '0;
    end else begin
      events_q   <= events;
      backlog    <= count_next[WIDTH] ? '0 : owed - BACKLOG_W'(step);
      if (step)
        count <= count_next[WIDTH-1:0];
      count_gray <= count ^ (count >> 1);
    end
  end

endmodule
