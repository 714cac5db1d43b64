// Short IFFT, 32 or 16 points
module ifft32 (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        run,
  input  logic        r_valid,
  input  logic [31:0] r_data,
  input  logic        r_first,
  input  logic        r_last,
  input  logic        r_size32,
  input  logic [1:0]  r_antenna,
  input  logic [4:0]  r_context,
  output logic        y_valid,
  output logic [31:0] y_data,
  output logic        y_last,
  output logic [1:0]  y_antenna,
  output logic [4:0]  y_context
);

  logic        stage_clk;
  logic [31:0] pipe_input;
  logic        input_valid;
  logic        input_first;
  logic [31:0] span16_data;
  logic        span16_valid;
  logic        span16_first;
  logic [31:0] span8_data;
  logic        span8_valid;
  logic        span8_first;
  logic        span8_next_first;
  logic [31:0] twiddle32_data;
  logic        twiddle32_valid;
  logic        twiddle32_first;
  logic [31:0] span4_data;
  logic        span4_valid;
  logic        span4_first;
  logic [31:0] span2_data;
  logic        span2_valid;
  logic        span2_first;
  logic        span2_next_first;
  logic [31:0] twiddle8_data;
  logic        twiddle8_valid;
  logic        twiddle8_first;
  logic [31:0] span1_data;
  logic        span1_next_valid;
  logic        span1_next_first;
  logic [7:0]  unused_tags;
  logic        unused_last;

  // Every stage register advances only in run cycles. The gate also opens in reset so that the
  // synchronous resets take effect whatever run does.
  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (run || !rst_n_sync),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // register the rotator output
  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync)
      input_valid <= 1'b0;
    else
      input_valid <= r_valid;
  end

  always_ff @(posedge stage_clk) begin
    pipe_input <= r_data;
    input_first <= r_valid && r_first;
  end

  // span 16, a plain delay line in 16-point mode
  ifft_butterfly #(.SPAN(16), .ROTATE(1'b0)) u_span16 (
    .clk        (stage_clk),
    .rst_n_sync (rst_n_sync),
    .in_data    (pipe_input),
    .in_valid   (input_valid),
    .in_first   (input_first),
    .out_data   (span16_data),
    .out_valid  (span16_valid),
    .out_first  (span16_first),
    .next_valid (unused_tags[0]),
    .next_first (unused_tags[1])
  );

  // span 8, +j on positions 24 to 31 (never reached in 16-point mode)
  ifft_butterfly #(.SPAN(8), .ROTATE(1'b1)) u_span8 (
    .clk        (stage_clk),
    .rst_n_sync (rst_n_sync),
    .in_data    (span16_data),
    .in_valid   (span16_valid),
    .in_first   (span16_first),
    .out_data   (span8_data),
    .out_valid  (span8_valid),
    .out_first  (span8_first),
    .next_valid (unused_tags[2]),
    .next_first (span8_next_first)
  );

  // W32, or W16 in 16-point mode
  ifft_twiddle32 u_twiddle32 (
    .clk        (stage_clk),
    .rst_n_sync (rst_n_sync),
    .in_data    (span8_data),
    .in_valid   (span8_valid),
    .in_first   (span8_first),
    .next_first (span8_next_first),
    .out_data   (twiddle32_data),
    .out_valid  (twiddle32_valid),
    .out_first  (twiddle32_first)
  );

  // span 4
  ifft_butterfly #(.SPAN(4), .ROTATE(1'b0)) u_span4 (
    .clk        (stage_clk),
    .rst_n_sync (rst_n_sync),
    .in_data    (twiddle32_data),
    .in_valid   (twiddle32_valid),
    .in_first   (twiddle32_first),
    .out_data   (span4_data),
    .out_valid  (span4_valid),
    .out_first  (span4_first),
    .next_valid (unused_tags[3]),
    .next_first (unused_tags[4])
  );

  // span 2, +j on positions 6 and 7 of each block of 8
  ifft_butterfly #(.SPAN(2), .ROTATE(1'b1)) u_span2 (
    .clk        (stage_clk),
    .rst_n_sync (rst_n_sync),
    .in_data    (span4_data),
    .in_valid   (span4_valid),
    .in_first   (span4_first),
    .out_data   (span2_data),
    .out_valid  (span2_valid),
    .out_first  (span2_first),
    .next_valid (unused_tags[5]),
    .next_first (span2_next_first)
  );

  // W8
  ifft_twiddle8 u_twiddle8 (
    .clk        (stage_clk),
    .rst_n_sync (rst_n_sync),
    .in_data    (span2_data),
    .in_valid   (span2_valid),
    .in_first   (span2_first),
    .next_first (span2_next_first),
    .out_data   (twiddle8_data),
    .out_valid  (twiddle8_valid),
    .out_first  (twiddle8_first)
  );

  // span 1
  ifft_butterfly #(.SPAN(1), .ROTATE(1'b0)) u_span1 (
    .clk        (stage_clk),
    .rst_n_sync (rst_n_sync),
    .in_data    (twiddle8_data),
    .in_valid   (twiddle8_valid),
    .in_first   (twiddle8_first),
    .out_data   (span1_data),
    .out_valid  (unused_tags[6]),
    .out_first  (unused_tags[7]),
    .next_valid (span1_next_valid),
    .next_first (span1_next_first)
  );

  // The stages count positions from r_first, so a subband must arrive on consecutive run cycles
  // and r_last is not needed.
  assign unused_last = r_last;

  // natural order, kept quarters only
  ifft_reorder u_reorder (
    .clk          (clk),
    .stage_clk    (stage_clk),
    .rst_n_sync   (rst_n_sync),
    .scan_en      (scan_en),
    .run          (run),
    .in_data      (span1_data),
    .next_valid   (span1_next_valid),
    .next_first   (span1_next_first),
    .push         (r_valid && r_first),
    .push_size32  (r_size32),
    .push_antenna (r_antenna),
    .push_context (r_context),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .y_last       (y_last),
    .y_antenna    (y_antenna),
    .y_context    (y_context)
  );

endmodule
