// Levels that a valid answer or record may carry: the model's, or every level 0 for a shot in doubt
// (class X), whose levels a clock stop can take after its result was stored (specification,
// Confidence margin). Included in each module that checks levels.
function automatic bit levels_accepted(input byte shot_class, input logic [15:0] levels,
                                       input logic [15:0] expected);
  return levels == expected || (shot_class == "X" && levels == 16'h0000);
endfunction
