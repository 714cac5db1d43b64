// kura-fcrx shared arithmetic
package kura_pkg;

  // cycles from a complex multiplier's inputs to its product (cmul15): the 900 ps grade
  // splits each real product in two halves, which adds a stage to the three of release 1.1
  localparam int CMUL_LATENCY = 4;

  // clamp to a signed 16-bit word
  function automatic logic signed [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767)
      return 16'sd32767;
    else if (value < -48'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  // divide by 2^shift, round half to even
  function automatic logic signed [47:0] rhe(input logic signed [47:0] value, input int shift);
    logic signed [47:0] floor_q;
    logic signed [47:0] rest;
    logic signed [47:0] half;
    if (shift == 0)
      return value;
    floor_q = value >>> shift;
    rest = value - (floor_q <<< shift);
    half = 48'sd1 <<< (shift - 1);
    if (rest > half)
      return floor_q + 48'sd1;
    else if (rest < half)
      return floor_q;
    else
      return floor_q + {47'd0, floor_q[0]};
  endfunction

  // halving butterfly output: SAT16(RHE(v, 1))
  function automatic logic signed [15:0] half16(input logic signed [16:0] value);
    return sat16(rhe({{31{value[16]}}, value}, 1));
  endfunction

  // plain saturating add and subtract
  function automatic logic signed [15:0] add16(input logic signed [15:0] a, input logic signed [15:0] b);
    return sat16({{32{a[15]}}, a} + {{32{b[15]}}, b});
  endfunction

  function automatic logic signed [15:0] sub16(input logic signed [15:0] a, input logic signed [15:0] b);
    return sat16({{32{a[15]}}, a} - {{32{b[15]}}, b});
  endfunction

  // complex sample fields
  function automatic logic signed [15:0] re_of(input logic [31:0] sample);
    return sample[15:0];
  endfunction

  function automatic logic signed [15:0] im_of(input logic [31:0] sample);
    return sample[31:16];
  endfunction

  function automatic logic [31:0] pack(input logic signed [15:0] re, input logic signed [15:0] im);
    return {im, re};
  endfunction

  // multiply by -j and by +j, with saturation of -(-32768)
  function automatic logic [31:0] mul_minus_j(input logic [31:0] sample);
    return pack(im_of(sample), sat16(-{{32{sample[15]}}, sample[15:0]}));
  endfunction

  function automatic logic [31:0] mul_plus_j(input logic [31:0] sample);
    return pack(sat16(-{{32{sample[31]}}, sample[31:16]}), re_of(sample));
  endfunction

endpackage
