// Complex multiply by a Q1.15 twiddle
//
// CMUL_LATENCY (kura_pkg) cycles from sample and twiddle to product. Each real product is
// split by the twiddle's bytes, t = 256 * t_hi + t_lo with t_hi signed and t_lo unsigned,
// so that no cycle holds a whole 16 x 16 product:
//   stage 1  the eight half products s * t_lo and s * t_hi (split_* registers)
//   stage 2  each product, 256 * (s * t_hi) + s * t_lo, exact in 32 bits
//   stage 3  the exact sums of the real and imaginary parts
//   stage 4  round half to even and saturate
// Every stage is exact until the rounding of stage 4, which is release 1.1's rounding point.
module cmul15 (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,
  output logic [31:0] product
);
  import kura_pkg::*;

  // s * t_lo spans 24 bits (|s| <= 2^15, t_lo <= 255) and s * t_hi 24 bits (|t_hi| <= 2^7)
  logic signed [23:0] split_rr_lo;
  logic signed [23:0] split_rr_hi;
  logic signed [23:0] split_ii_lo;
  logic signed [23:0] split_ii_hi;
  logic signed [23:0] split_ri_lo;
  logic signed [23:0] split_ri_hi;
  logic signed [23:0] split_ir_lo;
  logic signed [23:0] split_ir_hi;
  logic signed [31:0] prod_rr;
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_ri;
  logic signed [31:0] prod_ir;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic        [31:0] pipe_product;

  // half products: the I part's vectors (rr, ii), then the Q part's (ri, ir)
  always_ff @(posedge clk) begin
    split_rr_lo <= 24'($signed(sample[15:0]) * $signed({1'b0, twiddle_re[7:0]}));
    split_rr_hi <= 24'($signed(sample[15:0]) * $signed(twiddle_re[15:8]));
    split_ii_lo <= 24'($signed(sample[31:16]) * $signed({1'b0, twiddle_im[7:0]}));
    split_ii_hi <= 24'($signed(sample[31:16]) * $signed(twiddle_im[15:8]));
    split_ri_lo <= 24'($signed(sample[15:0]) * $signed({1'b0, twiddle_im[7:0]}));
    split_ri_hi <= 24'($signed(sample[15:0]) * $signed(twiddle_im[15:8]));
    split_ir_lo <= 24'($signed(sample[31:16]) * $signed({1'b0, twiddle_re[7:0]}));
    split_ir_hi <= 24'($signed(sample[31:16]) * $signed(twiddle_re[15:8]));
  end

  // partial products, joined
  always_ff @(posedge clk) begin
    prod_rr <= ({{8{split_rr_hi[23]}}, split_rr_hi} <<< 8) + {{8{split_rr_lo[23]}}, split_rr_lo};
    prod_ii <= ({{8{split_ii_hi[23]}}, split_ii_hi} <<< 8) + {{8{split_ii_lo[23]}}, split_ii_lo};
    prod_ri <= ({{8{split_ri_hi[23]}}, split_ri_hi} <<< 8) + {{8{split_ri_lo[23]}}, split_ri_lo};
    prod_ir <= ({{8{split_ir_hi[23]}}, split_ir_hi} <<< 8) + {{8{split_ir_lo[23]}}, split_ir_lo};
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
