// ADC lane bit order (lanes 0 to 11 data, 12 frame) of one slot of a sample, I in word[23:12] and Q
// in word[11:0]. Included in each module that drives the ADC pins.
function automatic logic [12:0] adc_lane_bits(input logic [23:0] word, input int slot);
  logic [12:0] bits;
  for (int k = 0; k < 6; k++) begin
    bits[k]     = word[12 + 2*k + 1 - slot];
    bits[6 + k] = word[2*k + 1 - slot];
  end
  bits[12] = (slot == 0);
  return bits;
endfunction
