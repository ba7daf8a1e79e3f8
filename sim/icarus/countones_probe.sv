`timescale 1ns / 1ps
// Does this Icarus evaluate the capture's offset test as written? Prints the answer, never fails.

module countones_probe;

  logic             clk = 1'b0;
  logic [12:0][7:0] candidate_ok;
  logic [11:0]      offset_unique;

  // Same form as the offset pick in adc_capture
  always_ff @(posedge clk)
    for (int lane = 0; lane < 12; lane++)
      offset_unique[lane] <= ($countones(candidate_ok[lane]) == 1);

  initial begin
    for (int lane = 0; lane < 13; lane++) candidate_ok[lane] = 8'h20;
    #1.0 clk = 1'b1;
    #1.0;
    if (offset_unique === '1)
      $display("countones probe: offset_unique %b, as the standard gives", offset_unique);
    else
      $display("countones probe: offset_unique %b where every lane has one candidate, so the testbench's workaround is needed",
               offset_unique);
  end

endmodule
