// Delay and block-phase rotator
module rotator (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        run,
  input  logic        x_valid,
  input  logic [31:0] x_data,
  input  logic        x_first,
  input  logic        x_last,
  input  logic        x_size32,
  input  logic [1:0]  x_antenna,
  input  logic [4:0]  x_context,
  input  logic [8:0]  x_k0,
  input  logic [12:0] x_delay,
  input  logic [8:0]  x_start,
  output logic        r_valid,
  output logic [31:0] r_data,
  output logic        r_first,
  output logic        r_last,
  output logic        r_size32,
  output logic [1:0]  r_antenna,
  output logic [4:0]  r_context
);
  import kura_pkg::*;

  // six stages to the twiddle, then the complex multiplier's own
  localparam int DEPTH = 6 + CMUL_LATENCY;

  logic               stage_clk;
  logic               setup_clk;
  logic               start_clk;
  logic               record_clk;
  logic               take_first;
  logic [DEPTH-1:0]   valid_line;
  logic [DEPTH-1:0]   first_line;
  logic [DEPTH-1:0]   last_line;

  logic signed [9:0]  signed_k0;
  logic [14:0]        delay_wide;
  logic [14:0]        k0_wide;
  logic [14:0]        delay_low;
  logic [8:0]         block_low;
  logic [8:0]         block_product;
  logic [14:0]        delay_product;
  logic [2:0]         k0_low;
  logic [15:0]        step_setup;
  logic [15:0]        start_phase;
  logic [15:0]        step;
  logic [15:0]        phase;
  logic               size32_copy;
  logic [1:0]         antenna_copy;
  logic [4:0]         context_copy;

  logic [8:0]         fold_u;
  logic               fold_over;
  logic [8:0]         rom_index;
  logic               index_re_sine;
  logic               index_re_negate;
  logic               index_im_negate;
  logic [14:0]        rom_sine;
  logic [14:0]        rom_cosine;
  logic [14:0]        table_sine;
  logic [14:0]        table_cosine;
  logic               table_re_sine;
  logic               table_re_negate;
  logic               table_im_negate;
  logic [15:0]        magnitude_re;
  logic [15:0]        magnitude_im;
  logic [15:0]        twiddle_re;
  logic [15:0]        twiddle_im;

  logic [31:0]        pipe_align1;
  logic [31:0]        pipe_align2;
  logic [31:0]        pipe_align3;
  logic [31:0]        pipe_align4;
  logic [31:0]        pipe_align5;
  logic [31:0]        pipe_align6;

  assign take_first = x_valid && x_first;

  // gate the stages, the subband set-up and the record copies
  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (run || !rst_n_sync),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  clock_gate u_setup_gate (
    .clk     (clk),
    .en      (run && take_first),
    .test_en (scan_en),
    .gclk    (setup_clk)
  );

  clock_gate u_start_gate (
    .clk     (clk),
    .en      (run && valid_line[0] && first_line[0]),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  clock_gate u_record_gate (
    .clk     (clk),
    .en      (run && valid_line[DEPTH-2] && first_line[DEPTH-2]),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  // carry valid, first and last down the pipeline
  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync) begin
      valid_line <= '0;
      first_line <= '0;
      last_line <= '0;
    end else begin
      valid_line <= {valid_line[DEPTH-2:0], x_valid};
      first_line <= {first_line[DEPTH-2:0], x_first};
      last_line <= {last_line[DEPTH-2:0], x_last};
    end
  end

  // Set-up, first cycle: the products of the start phase and the step. Only their low bits
  // matter, because phase words wrap at one turn.
  assign signed_k0 = {x_k0[8], x_k0};
  assign delay_wide = {{2{x_delay[12]}}, x_delay};
  assign k0_wide = {{5{signed_k0[9]}}, signed_k0};
  assign delay_low = delay_wide * k0_wide;
  assign block_low = x_k0 * x_start;

  always_ff @(posedge setup_clk) begin
    block_product <= block_low;
    delay_product <= delay_low;
    k0_low <= x_k0[2:0];
    step_setup <= 16'hE000 - 16'({{2{x_delay[12]}}, x_delay, 1'b0});
    size32_copy <= x_size32;
    antenna_copy <= x_antenna;
    context_copy <= x_context;
  end

  // Set-up, second cycle: th0 = B - (8192 + 2d) * ks0. The accumulator runs 16 ahead of the
  // phase so that the twiddle index needs no rounding adder.
  always_ff @(posedge start_clk) begin
    start_phase <= 16'd16 - {block_product, 7'd0} - {k0_low, 13'd0} - {delay_product, 1'b0};
    step <= step_setup;
  end

  // accumulate the phase, one bin per cycle
  always_ff @(posedge stage_clk) begin
    if (valid_line[1] && first_line[1])
      phase <= start_phase;
    else
      phase <= phase + step;
  end

  // fold the quarter-wave index about 256
  assign fold_u = phase[13:5];
  assign fold_over = fold_u[8] && (fold_u[7:0] != 8'd0);

  always_ff @(posedge stage_clk) begin
    rom_index <= fold_over ? (9'd0 - fold_u) : fold_u;
    index_re_sine <= phase[14] ^ fold_over;
    index_re_negate <= phase[15] ^ phase[14];
    index_im_negate <= phase[15];
  end

  // look up T[v] and T[512 - v]
  rot_sine_rom u_rom (
    .index  (rom_index),
    .sine   (rom_sine),
    .cosine (rom_cosine)
  );

  always_ff @(posedge stage_clk) begin
    table_sine <= rom_sine;
    table_cosine <= rom_cosine;
    table_re_sine <= index_re_sine;
    table_re_negate <= index_re_negate;
    table_im_negate <= index_im_negate;
  end

  // place the quadrant
  assign magnitude_re = {1'b0, table_re_sine ? table_sine : table_cosine};
  assign magnitude_im = {1'b0, table_re_sine ? table_cosine : table_sine};

  always_ff @(posedge stage_clk) begin
    twiddle_re <= table_re_negate ? (16'd0 - magnitude_re) : magnitude_re;
    twiddle_im <= table_im_negate ? (16'd0 - magnitude_im) : magnitude_im;
  end

  // hold the sample until its twiddle is ready
  always_ff @(posedge stage_clk) begin
    pipe_align1 <= x_data;
    pipe_align2 <= pipe_align1;
    pipe_align3 <= pipe_align2;
    pipe_align4 <= pipe_align3;
    pipe_align5 <= pipe_align4;
    pipe_align6 <= pipe_align5;
  end

  cmul15 u_cmul (
    .clk        (stage_clk),
    .sample     (pipe_align6),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product    (r_data)
  );

  // Copy the subband record for the short IFFT. The set-up copies hold it for at least one
  // subband of 16 cycles, which must cover DEPTH.
  always_ff @(posedge record_clk) begin
    r_size32 <= size32_copy;
    r_antenna <= antenna_copy;
    r_context <= context_copy;
  end

  assign r_valid = valid_line[DEPTH-1];
  assign r_first = first_line[DEPTH-1];
  assign r_last = last_line[DEPTH-1];

endmodule
