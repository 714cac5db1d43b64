// Twiddle multiply after a radix-2^2 pair
module fft_twiddle #(
  parameter int POINTS = 512
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        run,
  input  logic        start,
  input  logic [31:0] sample,
  output logic [31:0] product
);

  localparam int BITS = $clog2(POINTS);

  logic            advance;
  logic            gclk;
  logic [BITS-1:0] position;
  logic [BITS-3:0] index;
  logic [1:0]      group;
  logic [BITS-1:0] exponent;
  logic [15:0]     rom_re;
  logic [15:0]     rom_im;
  logic [15:0]     twiddle_re;
  logic [15:0]     twiddle_im;

  // gate the clock on the stall
  assign advance = run | ~rst_n_sync;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // position of the sample that reaches the multiplier two cycles later
  always_ff @(posedge gclk) begin
    if (!rst_n_sync) begin
      position <= '0;
    end else if (start) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // exponent n3 * (k1 + 2 * k2)
  assign index = position[BITS-3:0];
  assign group = {position[BITS-2], position[BITS-1]};

  always_ff @(posedge gclk) begin
    exponent <= BITS'(index * group);
  end

  // look up the twiddle
  generate
    if (POINTS == 512) begin : gen_rom512
      fft_twiddle_rom512 u_rom (
        .exponent   (exponent),
        .twiddle_re (rom_re),
        .twiddle_im (rom_im)
      );
    end else if (POINTS == 128) begin : gen_rom128
      fft_twiddle_rom128 u_rom (
        .exponent   (exponent),
        .twiddle_re (rom_re),
        .twiddle_im (rom_im)
      );
    end else if (POINTS == 32) begin : gen_rom32
      fft_twiddle_rom32 u_rom (
        .exponent   (exponent),
        .twiddle_re (rom_re),
        .twiddle_im (rom_im)
      );
    end else begin : gen_rom8
      fft_twiddle_rom8 u_rom (
        .exponent   (exponent),
        .twiddle_re (rom_re),
        .twiddle_im (rom_im)
      );
    end
  endgenerate

  always_ff @(posedge gclk) begin
    twiddle_re <= rom_re;
    twiddle_im <= rom_im;
  end

  // multiply every position, exponent 0 included
  cmul15 u_multiplier (
    .clk        (gclk),
    .sample     (sample),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product    (product)
  );

endmodule
