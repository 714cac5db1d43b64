// W8 twiddle multiply against the general multiplier
`timescale 1ns / 1ps

module tb_ifft_twiddle8;

  localparam int SWEEPS = 4;
  localparam longint RANDOM_CYCLES = 200000;

  logic        clk;
  logic        rst_n_sync;
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_first;
  logic        next_first;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_first;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic [31:0] reference;

  ifft_twiddle8 u_dut (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .next_first (next_first),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_first  (out_first)
  );

  cmul15 u_reference (
    .clk        (clk),
    .sample     (in_data),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product    (reference)
  );

  // 1 GHz clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // W8 table by position in the block of 8, as {wi, wr}
  function automatic logic [31:0] w8_of(int position);
    case (position)
      3: return 32'h7fff_0000;
      5: return 32'h5a82_5a82;
      7: return 32'h5a82_a57e;
      default: return 32'h0000_7fff;
    endcase
  endfunction

  // Sweeps hold one operand at a limit and step the other through every value, so the sum and
  // difference of the parts take every value too; each sample is held for a whole block of 8.
  function automatic logic [31:0] sample_of(longint step);
    longint sweep;
    logic [15:0] value;
    sweep = step / (65536 * 8);
    value = 16'((step / 8) % 65536);
    case (sweep)
      0: return {16'h8000, value};
      1: return {16'h7fff, value};
      2: return {value, 16'h8000};
      3: return {value, 16'h7fff};
      default: return $urandom;
    endcase
  endfunction

  longint step;
  longint total;
  int     errors;
  int     compared;

  initial begin
    total = longint'(SWEEPS) * 65536 * 8 + RANDOM_CYCLES;
    step = 0;
    errors = 0;
    compared = 0;
    rst_n_sync = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    next_first = 1'b0;
    in_data = '0;
    twiddle_re = '0;
    twiddle_im = '0;
  end

  // drive one sample a cycle from a clocked block
  always @(posedge clk) begin
    if (step == 4)
      rst_n_sync <= 1'b1;
    if (step >= 6 && step - 6 < total) begin
      in_data <= sample_of(step - 6);
      in_valid <= 1'b1;
      in_first <= (step - 6) % 8 == 0;
      {twiddle_im, twiddle_re} <= w8_of(int'((step - 6) % 8));
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end
    next_first <= step >= 5 && (step - 5) % 8 == 0;
    step <= step + 1;
  end

  // compare every product
  always @(posedge clk) begin
    if (out_valid) begin
      compared++;
      if (out_data !== reference) begin
        if (errors < 20)
          $error("tb_ifft_twiddle8: step %0d: got %08x, expected %08x", step, out_data, reference);
        errors++;
      end
    end
    if (step == total + 20) begin
      $display("tb_ifft_twiddle8: %0d products compared, %0d differ", compared, errors);
      $display("%0d passed, %0d failed", compared - errors, errors);
      if (errors != 0 || compared != int'(total))
        $fatal(1, "tb_ifft_twiddle8: FAIL");
      $finish;
    end
  end

endmodule
