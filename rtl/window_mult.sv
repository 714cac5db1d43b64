// Window weight multiply
module window_mult (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          run,
  input  logic [31:0]   bin,
  input  logic          shape_load,
  input  logic [1:0]    shape,
  input  logic          weight_load,
  input  logic [1:0]    weight_group,
  input  logic [1535:0] window_table,
  output logic [31:0]   window_out
);
  import kura_pkg::*;

  localparam int GROUP = 8;

  logic                      data_clk;
  logic                      shape_clk;
  logic [3:0]                shape_select;
  logic [3:0]                group_select;
  logic [15:0]               table_select;
  logic [GROUP-1:0][11:0]    table_weight;
  logic [GROUP-1:0][11:0]    weight;
  logic [31:0]               pipe_bin;
  logic signed [21:0]        split_re_lo;
  logic signed [21:0]        split_re_hi;
  logic signed [21:0]        split_im_lo;
  logic signed [21:0]        split_im_hi;
  logic signed [28:0]        prod_re;
  logic signed [28:0]        prod_im;
  logic [31:0]               pipe_window;

  // gate the data path and the shape copy
  clock_gate u_data_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  clock_gate u_shape_gate (
    .clk     (clk),
    .en      (run && shape_load),
    .test_en (scan_en),
    .gclk    (shape_clk)
  );

  // keep the subband's shape, one-hot
  always_ff @(posedge shape_clk) begin
    shape_select <= 4'b0001 << shape;
  end

  // select eight weights of the table at a time
  assign group_select = 4'b0001 << weight_group;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < 4; g++) begin
        table_select[4 * s + g] = shape_select[s] && group_select[g];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      table_weight[i] = 12'd0;
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 4; g++) begin
          table_weight[i] = table_weight[i] | ({12{table_select[4 * s + g]}} & window_table[12 * (32 * s + GROUP * g + i) +: 12]);
        end
      end
    end
  end

  // Load eight weights every eighth bin and shift one out per bin. The table is read only at
  // these loads, so a table write between blocks never reaches a subband already under way.
  always_ff @(posedge data_clk) begin
    if (weight_load)
      weight <= table_weight;
    else
      weight <= {12'd0, weight[GROUP-1:1]};
  end

  // register the bin
  always_ff @(posedge data_clk) begin
    pipe_bin <= bin;
  end

  // Multiply I and Q by the weight's halves, w = 64 * w[11:6] + w[5:0], so that no cycle holds a
  // whole 16 x 13 product.
  always_ff @(posedge data_clk) begin
    split_re_lo <= 22'($signed(pipe_bin[15:0]) * $signed({1'b0, weight[0][5:0]}));
    split_re_hi <= 22'($signed(pipe_bin[15:0]) * $signed({1'b0, weight[0][11:6]}));
    split_im_lo <= 22'($signed(pipe_bin[31:16]) * $signed({1'b0, weight[0][5:0]}));
    split_im_hi <= 22'($signed(pipe_bin[31:16]) * $signed({1'b0, weight[0][11:6]}));
  end

  // join the halves
  always_ff @(posedge data_clk) begin
    prod_re <= ({{7{split_re_hi[21]}}, split_re_hi} <<< 6) + {{7{split_re_lo[21]}}, split_re_lo};
    prod_im <= ({{7{split_im_hi[21]}}, split_im_hi} <<< 6) + {{7{split_im_lo[21]}}, split_im_lo};
  end

  // round half to even by 2^11 and saturate
  always_ff @(posedge data_clk) begin
    pipe_window <= pack(sat16(rhe({{19{prod_re[28]}}, prod_re}, 11)), sat16(rhe({{19{prod_im[28]}}, prod_im}, 11)));
  end

  assign window_out = pipe_window;

endmodule
