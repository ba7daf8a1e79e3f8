// Streams 256 words of a memory with a fixed read latency to a bulk read port, or one error beat.
// Reads run ahead of the consumer by at most eight words, which an eight-entry FIFO absorbs.
module bulk_reader #(
  parameter int LATENCY = 1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        refuse,
  output logic        idle,

  output logic        mem_read,
  output logic [7:0]  mem_index,
  input  logic [31:0] mem_word,

  output logic        data_valid,
  output logic [31:0] data,
  output logic        data_last,
  output logic        data_error,
  input  logic        data_ready
);

  logic               streaming;
  logic               error_beat;
  logic [8:0]         issued;
  logic [8:0]         popped;
  logic [LATENCY-1:0] arriving;
  logic [31:0]        fifo [8];
  logic [3:0]         fifo_write;
  logic [3:0]         fifo_read;
  logic               fifo_empty;
  logic               pop;

  assign idle       = !streaming && !error_beat;
  assign mem_read   = streaming && !issued[8] && issued - popped < 9'd8;
  assign mem_index  = issued[7:0];
  assign fifo_empty = fifo_write == fifo_read;
  assign data_valid = error_beat || (streaming && !fifo_empty);
  assign data       = error_beat ? '0 : fifo[fifo_read[2:0]];
  assign data_last  = error_beat || popped == 9'd255;
  assign data_error = error_beat;
  assign pop        = data_valid && data_ready;

  initial arriving = '0;

  if (LATENCY == 1) begin : g_single
    always_ff @(posedge clk or posedge rst)
      if (rst) arriving <= '0;
      else     arriving <= mem_read;
  end else begin : g_shift
    always_ff @(posedge clk or posedge rst)
      if (rst) arriving <= '0;
      else     arriving <= {arriving[LATENCY-2:0], mem_read};
  end

  always_ff @(posedge clk)
    if (arriving[LATENCY-1])
      fifo[fifo_write[2:0]] <= mem_word;

  initial begin
    streaming  = 1'b0;
    error_beat = 1'b0;
    issued     = '0;
    popped     = '0;
    fifo_write = '0;
    fifo_read  = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      streaming  <= 1'b0;
      error_beat <= 1'b0;
      issued     <= '0;
      popped     <= '0;
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      if (start && idle) begin
        streaming <= 1'b1;
        issued    <= '0;
        popped    <= '0;
      end
      if (refuse && idle)
        error_beat <= 1'b1;

      if (mem_read)
        issued <= issued + 9'd1;
      if (arriving[LATENCY-1])
        fifo_write <= fifo_write + 4'd1;

      if (pop && error_beat)
        error_beat <= 1'b0;
      if (pop && !error_beat) begin
        fifo_read <= fifo_read + 4'd1;
        popped    <= popped + 9'd1;
        if (popped == 9'd255)
          streaming <= 1'b0;
      end
    end

endmodule
