// 512-point long FFT
module fft512 (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        run,
  input  logic        fin_valid,
  input  logic [31:0] fin_data,
  input  logic        fin_first,
  input  logic [10:0] fin_tag,
  output logic        fout_valid,
  output logic [31:0] fout_data,
  output logic [8:0]  fout_index,
  output logic [10:0] fout_tag
);

  localparam int MULTIPLY_LATENCY = kura_pkg::CMUL_LATENCY;
  localparam int TWIDDLE_LEAD = 2;

  logic        advance;
  logic        gclk;
  logic [31:0] pipe_corner;
  logic        corner_valid;
  logic        corner_first;
  logic [10:0] corner_tag;
  logic [31:0] pipe_input;
  logic        stage1_start;
  logic [31:0] stage1_result;
  logic [8:0]  stage1_position;
  logic        stage1_active;
  logic        stage2_start;
  logic [31:0] stage2_result;
  logic [8:0]  stage2_position;
  logic        stage2_active;
  logic        stage3_start;
  logic [31:0] stage3_result;
  logic [8:0]  stage3_position;
  logic        stage3_active;
  logic        stage4_start;
  logic [31:0] stage4_result;
  logic [8:0]  stage4_position;
  logic        stage4_active;
  logic        stage5_start;
  logic [31:0] stage5_result;
  logic [8:0]  stage5_position;
  logic        stage5_active;
  logic        stage6_start;
  logic [31:0] stage6_result;
  logic [8:0]  stage6_position;
  logic        stage6_active;
  logic        stage7_start;
  logic [31:0] stage7_result;
  logic [8:0]  stage7_position;
  logic        stage7_active;
  logic        stage8_start;
  logic [31:0] stage8_result;
  logic [8:0]  stage8_position;
  logic        stage8_active;
  logic        stage9_start;
  logic [31:0] stage9_result;
  logic [8:0]  stage9_position;
  logic        stage9_active;
  logic        twiddle1_start;
  logic [31:0] twiddle1_product;
  logic        twiddle2_start;
  logic [31:0] twiddle2_product;
  logic        twiddle3_start;
  logic [31:0] twiddle3_product;
  logic        twiddle4_start;
  logic [31:0] twiddle4_product;
  logic        output_start;
  logic        output_active;
  logic [8:0]  output_position;
  logic [10:0] input_tag;
  logic [10:0] middle_tag;
  logic        input_tag_load;
  logic        middle_tag_load;
  logic        output_tag_load;
  logic        input_tag_clk;
  logic        middle_tag_clk;
  logic        output_tag_clk;

  // gate the clock on the stall
  assign advance = run | ~rst_n_sync;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // The framer sits in the arm above the notch and the FFT in the foot below it, so the
  // samples cross the notch's corner through a register of their own, placed at the corner.
  always_ff @(posedge gclk) begin
    pipe_corner <= fin_data;
    corner_first <= fin_first;
    corner_tag <= fin_tag;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_sync) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= fin_valid;
    end
  end

  // input register
  always_ff @(posedge gclk) begin
    pipe_input <= pipe_corner;
  end

  assign stage1_start = corner_valid & corner_first;

  // A block must arrive as 512 consecutive valid samples, since the stages count positions.
  always_ff @(posedge clk) begin
    if (rst_n_sync && run && stage1_active && stage1_position != 9'd511) begin
      assert (corner_valid && !corner_first);
    end
  end

  // stage 1, span 256, rotation by -j
  fft_stage #(
    .SPAN   (256),
    .ROTATE (1'b1)
  ) u_stage1 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage1_start),
    .sample     (pipe_input),
    .result     (stage1_result),
    .position   (stage1_position),
    .active     (stage1_active)
  );

  assign stage2_start = stage1_active && stage1_position == 9'd256;

  // stage 2, span 128
  fft_stage #(
    .SPAN   (128),
    .ROTATE (1'b0)
  ) u_stage2 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage2_start),
    .sample     (stage1_result),
    .result     (stage2_result),
    .position   (stage2_position),
    .active     (stage2_active)
  );

  // twiddle W512
  assign twiddle1_start = stage2_active && stage2_position == 9'(128 - TWIDDLE_LEAD);
  assign stage3_start = stage2_active && stage2_position == 9'(128 + MULTIPLY_LATENCY);

  fft_twiddle #(
    .POINTS (512)
  ) u_twiddle1 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (twiddle1_start),
    .sample     (stage2_result),
    .product    (twiddle1_product)
  );

  // stage 3, span 64, rotation by -j
  fft_stage #(
    .SPAN   (64),
    .ROTATE (1'b1)
  ) u_stage3 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage3_start),
    .sample     (twiddle1_product),
    .result     (stage3_result),
    .position   (stage3_position),
    .active     (stage3_active)
  );

  assign stage4_start = stage3_active && stage3_position == 9'd64;

  // stage 4, span 32
  fft_stage #(
    .SPAN   (32),
    .ROTATE (1'b0)
  ) u_stage4 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage4_start),
    .sample     (stage3_result),
    .result     (stage4_result),
    .position   (stage4_position),
    .active     (stage4_active)
  );

  // twiddle W128
  assign twiddle2_start = stage4_active && stage4_position == 9'(32 - TWIDDLE_LEAD);
  assign stage5_start = stage4_active && stage4_position == 9'(32 + MULTIPLY_LATENCY);

  fft_twiddle #(
    .POINTS (128)
  ) u_twiddle2 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (twiddle2_start),
    .sample     (stage4_result),
    .product    (twiddle2_product)
  );

  // stage 5, span 16, rotation by -j
  fft_stage #(
    .SPAN   (16),
    .ROTATE (1'b1)
  ) u_stage5 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage5_start),
    .sample     (twiddle2_product),
    .result     (stage5_result),
    .position   (stage5_position),
    .active     (stage5_active)
  );

  assign stage6_start = stage5_active && stage5_position == 9'd16;

  // stage 6, span 8
  fft_stage #(
    .SPAN   (8),
    .ROTATE (1'b0)
  ) u_stage6 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage6_start),
    .sample     (stage5_result),
    .result     (stage6_result),
    .position   (stage6_position),
    .active     (stage6_active)
  );

  // twiddle W32
  assign twiddle3_start = stage6_active && stage6_position == 9'(8 - TWIDDLE_LEAD);
  assign stage7_start = stage6_active && stage6_position == 9'(8 + MULTIPLY_LATENCY);

  fft_twiddle #(
    .POINTS (32)
  ) u_twiddle3 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (twiddle3_start),
    .sample     (stage6_result),
    .product    (twiddle3_product)
  );

  // stage 7, span 4, rotation by -j
  fft_stage #(
    .SPAN   (4),
    .ROTATE (1'b1)
  ) u_stage7 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage7_start),
    .sample     (twiddle3_product),
    .result     (stage7_result),
    .position   (stage7_position),
    .active     (stage7_active)
  );

  assign stage8_start = stage7_active && stage7_position == 9'd4;

  // stage 8, span 2
  fft_stage #(
    .SPAN   (2),
    .ROTATE (1'b0)
  ) u_stage8 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage8_start),
    .sample     (stage7_result),
    .result     (stage8_result),
    .position   (stage8_position),
    .active     (stage8_active)
  );

  // twiddle W8
  assign twiddle4_start = stage8_active && stage8_position == 9'(2 - TWIDDLE_LEAD);
  assign stage9_start = stage8_active && stage8_position == 9'(2 + MULTIPLY_LATENCY);

  fft_twiddle #(
    .POINTS (8)
  ) u_twiddle4 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (twiddle4_start),
    .sample     (stage8_result),
    .product    (twiddle4_product)
  );

  // stage 9, span 1
  fft_stage #(
    .SPAN   (1),
    .ROTATE (1'b0)
  ) u_stage9 (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .start      (stage9_start),
    .sample     (twiddle4_product),
    .result     (stage9_result),
    .position   (stage9_position),
    .active     (stage9_active)
  );

  // output position, bin bitrev9 of the index
  assign output_start = stage9_active && stage9_position == 9'd1;

  fft_position #(
    .WIDTH (9)
  ) u_output_position (
    .clk        (gclk),
    .rst_n_sync (rst_n_sync),
    .start      (output_start),
    .position   (output_position),
    .active     (output_active)
  );

  assign fout_valid = output_active;
  assign fout_index = output_position;
  assign fout_data = stage9_result;

  // Carry the block tag in three steps, since up to two blocks are in flight and each
  // register must hold its tag until the next block's copy arrives.
  assign input_tag_load = (run & stage1_start) | ~rst_n_sync;
  assign middle_tag_load = (run & stage3_start) | ~rst_n_sync;
  assign output_tag_load = (run & output_start) | ~rst_n_sync;

  clock_gate u_input_tag_gate (
    .clk     (clk),
    .en      (input_tag_load),
    .test_en (scan_en),
    .gclk    (input_tag_clk)
  );

  clock_gate u_middle_tag_gate (
    .clk     (clk),
    .en      (middle_tag_load),
    .test_en (scan_en),
    .gclk    (middle_tag_clk)
  );

  clock_gate u_output_tag_gate (
    .clk     (clk),
    .en      (output_tag_load),
    .test_en (scan_en),
    .gclk    (output_tag_clk)
  );

  always_ff @(posedge input_tag_clk) begin
    if (!rst_n_sync) begin
      input_tag <= '0;
    end else begin
      input_tag <= corner_tag;
    end
  end

  always_ff @(posedge middle_tag_clk) begin
    if (!rst_n_sync) begin
      middle_tag <= '0;
    end else begin
      middle_tag <= input_tag;
    end
  end

  always_ff @(posedge output_tag_clk) begin
    if (!rst_n_sync) begin
      fout_tag <= '0;
    end else begin
      fout_tag <= middle_tag;
    end
  end

endmodule
