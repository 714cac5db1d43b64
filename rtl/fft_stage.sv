// Single-path delay feedback butterfly stage
module fft_stage #(
  parameter int SPAN   = 32,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        run,
  input  logic        start,
  input  logic [31:0] sample,
  output logic [31:0] result,
  output logic [8:0]  position,
  output logic        active
);
  import kura_pkg::*;

  localparam int SHIFT = $clog2(SPAN);

  logic        advance;
  logic        gclk;
  logic        combine;
  logic        rotate;
  logic [31:0] delayed;
  logic [31:0] passed;
  logic [31:0] sum;
  logic [31:0] difference;
  logic [31:0] pipe_output;
  logic [31:0] pipe_feed;

  // gate the stage clock on the stall
  assign advance = run | ~rst_n_sync;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // input position
  fft_position #(
    .WIDTH (9)
  ) u_position (
    .clk        (gclk),
    .rst_n_sync (rst_n_sync),
    .start      (start),
    .position   (position),
    .active     (active)
  );

  // combine the second half of each group with its delayed partner
  assign combine = active & position[SHIFT];

  fft_butterfly u_butterfly (
    .upper      (delayed),
    .lower      (sample),
    .sum        (sum),
    .difference (difference)
  );

  // rotate the last quarter of each group by -j on its way out
  generate
    if (ROTATE) begin : gen_rotate
      logic [SHIFT:0] output_position;

      // The tail of a block leaves while the next block may already have restarted the input
      // position, so the rotation follows a counter aligned to the output.
      always_ff @(posedge gclk) begin
        if (!rst_n_sync) begin
          output_position <= '0;
        end else if (active && position == 9'(SPAN - 1)) begin
          output_position <= '0;
        end else begin
          output_position <= output_position + 1'b1;
        end
      end

      assign rotate = output_position[SHIFT] & output_position[SHIFT-1];
    end else begin : gen_no_rotate
      assign rotate = 1'b0;
    end
  endgenerate

  assign passed = rotate ? mul_minus_j(delayed) : delayed;

  // butterfly registers
  always_ff @(posedge gclk) begin
    pipe_output <= combine ? sum : passed;
    pipe_feed <= combine ? difference : sample;
  end

  assign result = pipe_output;

  // feedback delay line, SPAN cycles from the butterfly to its partner
  generate
    if (SPAN >= 64) begin : gen_sram_line
      fft_delay_sram #(
        .WORDS (SPAN / 2 - 1)
      ) u_delay (
        .clk        (clk),
        .gclk       (gclk),
        .scan_en    (scan_en),
        .rst_n_sync (rst_n_sync),
        .run        (run),
        .feed       (pipe_feed),
        .delayed    (delayed)
      );
    end else if (SPAN == 1) begin : gen_direct_line
      assign delayed = pipe_feed;
    end else begin : gen_flop_line
      fft_delay_flop #(
        .LENGTH (SPAN - 1)
      ) u_delay (
        .gclk    (gclk),
        .feed    (pipe_feed),
        .delayed (delayed)
      );
    end
  endgenerate

endmodule
