// IFFT W8 twiddle multiply
module ifft_twiddle8 (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        next_first,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_first
);
  import kura_pkg::*;

  // The W8 table holds only (U, 0), (D, D), (0, U) and (-D, D), with U = 32767 and D = 23170,
  // so each product part is one operand times U or D. This gives exactly CMUL15 with those twiddles at a fraction of the
  // general multiplier. With U = 2^15 - 1, RHE(v*U, 15) is v - RHE(v, 15), which needs no
  // multiplier and never saturates for |v| <= 32768.
  localparam logic signed [15:0] DIAGONAL = 16'sd23170;
  localparam int DEPTH = CMUL_LATENCY;

  logic [2:0]         count;
  logic [2:0]         position;
  logic [1:0]         exponent_next;
  logic [1:0]         exponent;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               operand_diagonal;
  logic signed [17:0] held_re;
  logic signed [17:0] held_im;
  logic               held_diagonal;
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic signed [15:0] unity_re;
  logic signed [15:0] unity_im;
  logic               product_diagonal;
  logic [31:0]        pipe_product;
  logic               tag_valid [DEPTH];
  logic               tag_first [DEPTH];

  // position of the sample that arrives next, and its exponent n3*(k1 + 2*k2)
  assign position = next_first ? 3'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      count <= 3'd0;
    else
      count <= position + 3'd1;
  end

  always_comb begin
    case (position)
      3'd3: exponent_next = 2'd2;
      3'd5: exponent_next = 2'd1;
      3'd7: exponent_next = 2'd3;
      default: exponent_next = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    exponent <= exponent_next;
  end

  // pick the operands of both parts, exactly
  assign sample_re = in_data[15:0];
  assign sample_im = in_data[31:16];
  assign sum = 18'(sample_re) + 18'(sample_im);
  assign difference = 18'(sample_re) - 18'(sample_im);

  always_ff @(posedge clk) begin
    case (exponent)
      2'd0: begin
        operand_re <= 18'(sample_re);
        operand_im <= 18'(sample_im);
      end
      2'd1: begin
        operand_re <= difference;
        operand_im <= sum;
      end
      2'd2: begin
        operand_re <= -18'(sample_im);
        operand_im <= 18'(sample_re);
      end
      default: begin
        operand_re <= -sum;
        operand_im <= difference;
      end
    endcase
    operand_diagonal <= exponent[0];
  end

  // v - RHE(v, 15) for |v| <= 32768
  function automatic logic signed [15:0] times_unity(input logic signed [17:0] value);
    if (value > 18'sd16384)
      return 16'(value - 18'sd1);
    else if (value < -18'sd16384)
      return 16'(value + 18'sd1);
    return 16'(value);
  endfunction

  // The constant products meet the clock in one cycle, so the stage that the general
  // multiplier adds is an operand register here, which keeps the two latencies equal.
  always_ff @(posedge clk) begin
    held_re <= operand_re;
    held_im <= operand_im;
    held_diagonal <= operand_diagonal;
  end

  // multiply by the constants
  always_ff @(posedge clk) begin
    product_re <= 34'(held_re) * 34'(DIAGONAL);
    product_im <= 34'(held_im) * 34'(DIAGONAL);
    unity_re <= times_unity(held_re);
    unity_im <= times_unity(held_im);
    product_diagonal <= held_diagonal;
  end

  // round half to even and saturate
  always_ff @(posedge clk) begin
    if (product_diagonal)
      pipe_product <= pack(sat16(rhe(48'(product_re), 15)), sat16(rhe(48'(product_im), 15)));
    else
      pipe_product <= pack(unity_re, unity_im);
  end

  assign out_data = pipe_product;

  // delay the tags by the multiplier latency
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      for (int slot = 0; slot < DEPTH; slot++)
        tag_valid[slot] <= 1'b0;
    end else begin
      tag_valid[0] <= in_valid;
      for (int slot = 1; slot < DEPTH; slot++)
        tag_valid[slot] <= tag_valid[slot - 1];
    end
  end

  always_ff @(posedge clk) begin
    tag_first[0] <= in_first;
    for (int slot = 1; slot < DEPTH; slot++)
      tag_first[slot] <= tag_first[slot - 1];
  end

  assign out_valid = tag_valid[DEPTH - 1];
  assign out_first = tag_first[DEPTH - 1];

endmodule
