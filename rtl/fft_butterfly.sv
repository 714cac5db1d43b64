// Halving radix-2 butterfly
module fft_butterfly (
  input  logic [31:0] upper,
  input  logic [31:0] lower,
  output logic [31:0] sum,
  output logic [31:0] difference
);
  import kura_pkg::*;

  assign sum = pack(half16(17'(re_of(upper)) + 17'(re_of(lower))), half16(17'(im_of(upper)) + 17'(im_of(lower))));
  assign difference = pack(half16(17'(re_of(upper)) - 17'(re_of(lower))), half16(17'(im_of(upper)) - 17'(im_of(lower))));

endmodule
