// Complex multiply by a Q1.15 twiddle
module cmul15 (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,
  output logic [31:0] product
);
  import kura_pkg::*;

  logic signed [31:0] prod_rr;
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_ri;
  logic signed [31:0] prod_ir;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic        [31:0] pipe_product;

  // partial products
  always_ff @(posedge clk) begin
    prod_rr <= $signed(sample[15:0]) * $signed(twiddle_re);
    prod_ii <= $signed(sample[31:16]) * $signed(twiddle_im);
    prod_ri <= $signed(sample[15:0]) * $signed(twiddle_im);
    prod_ir <= $signed(sample[31:16]) * $signed(twiddle_re);
  end

  // exact sums
  always_ff @(posedge clk) begin
    sum_re <= {prod_rr[31], prod_rr} - {prod_ii[31], prod_ii};
    sum_im <= {prod_ri[31], prod_ri} + {prod_ir[31], prod_ir};
  end

  // round half to even and saturate
  always_ff @(posedge clk) begin
    pipe_product <= pack(sat16(rhe({{15{sum_re[32]}}, sum_re}, 15)), sat16(rhe({{15{sum_im[32]}}, sum_im}, 15)));
  end

  assign product = pipe_product;

endmodule
