// IFFT delay-feedback butterfly
module ifft_butterfly #(
  parameter int SPAN = 16,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        next_valid,
  output logic        next_first
);

  localparam int SHIFT = $clog2(SPAN);
  localparam int WIDTH = ROTATE ? SHIFT + 2 : SHIFT + 1;
  localparam logic [15:0] MOST_NEGATIVE = 16'h8000;

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] position;
  logic        second_half;
  logic        rotate;
  logic [31:0] delay_out;
  logic [31:0] delay_in;
  logic [31:0] sum;
  logic [31:0] difference;
  logic [31:0] pipe_delay [SPAN];
  logic [31:0] pipe_stage;
  logic        tag_valid [SPAN];
  logic        tag_first [SPAN];

  // saturating add with carry in
  function automatic logic [15:0] add_sat(input logic [15:0] a, input logic [15:0] b, input logic carry);
    logic [16:0] total;
    total = {a[15], a} + {b[15], b} + {16'd0, carry};
    if (total[16] != total[15])
      return total[16] ? 16'h8000 : 16'h7fff;
    return total[15:0];
  endfunction

  // position in the block; a subband arrives on consecutive cycles, so the count runs freely
  assign position = in_first ? '0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      count <= '0;
    else
      count <= position + 1'b1;
  end

  assign second_half = in_valid && position[SHIFT];

  generate
    if (ROTATE) begin : g_rotate
      assign rotate = position[SHIFT] && position[SHIFT + 1];
    end else begin : g_plain
      assign rotate = 1'b0;
    end
  endgenerate

  assign delay_out = pipe_delay[SPAN - 1];

  // Butterfly on the delayed and the incoming sample. The +j product is folded into the adders:
  // SAT16(-x) becomes ~x with a carry of one, except at -32768, where it is ~x with no carry.
  // A separate negation would chain a second carry path.
  always_comb begin
    if (rotate) begin
      sum[15:0] = add_sat(delay_out[15:0], ~in_data[31:16], in_data[31:16] != MOST_NEGATIVE);
      difference[15:0] = add_sat(delay_out[15:0], in_data[31:16], in_data[31:16] == MOST_NEGATIVE);
      sum[31:16] = add_sat(delay_out[31:16], in_data[15:0], 1'b0);
      difference[31:16] = add_sat(delay_out[31:16], ~in_data[15:0], 1'b1);
    end else begin
      sum[15:0] = add_sat(delay_out[15:0], in_data[15:0], 1'b0);
      difference[15:0] = add_sat(delay_out[15:0], ~in_data[15:0], 1'b1);
      sum[31:16] = add_sat(delay_out[31:16], in_data[31:16], 1'b0);
      difference[31:16] = add_sat(delay_out[31:16], ~in_data[31:16], 1'b1);
    end
  end

  assign delay_in = second_half ? difference : in_data;

  // shift the delay line every cycle
  always_ff @(posedge clk) begin
    pipe_delay[0] <= delay_in;
    for (int slot = 1; slot < SPAN; slot++)
      pipe_delay[slot] <= pipe_delay[slot - 1];
    pipe_stage <= second_half ? sum : delay_out;
  end

  // carry the tags beside the delay line
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      for (int slot = 0; slot < SPAN; slot++)
        tag_valid[slot] <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tag_valid[0] <= in_valid;
      for (int slot = 1; slot < SPAN; slot++)
        tag_valid[slot] <= tag_valid[slot - 1];
      out_valid <= tag_valid[SPAN - 1];
    end
  end

  always_ff @(posedge clk) begin
    tag_first[0] <= in_first;
    for (int slot = 1; slot < SPAN; slot++)
      tag_first[slot] <= tag_first[slot - 1];
    out_first <= tag_first[SPAN - 1];
  end

  assign out_data = pipe_stage;
  assign next_valid = tag_valid[SPAN - 1];
  assign next_first = tag_first[SPAN - 1];

endmodule
