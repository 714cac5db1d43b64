// IFFT W32 and W16 twiddle multiply
module ifft_twiddle32 (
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

  localparam int DEPTH = CMUL_LATENCY;

  logic [4:0]  count;
  logic [4:0]  position;
  logic [15:0] rom_re;
  logic [15:0] rom_im;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic        tag_valid [DEPTH];
  logic        tag_first [DEPTH];

  // position of the sample that arrives next
  assign position = next_first ? 5'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      count <= 5'd0;
    else
      count <= position + 5'd1;
  end

  // look up the twiddle one cycle ahead of its sample
  ifft_twiddle_rom32 u_rom (
    .position   (position),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= rom_re;
    twiddle_im <= rom_im;
  end

  cmul15 u_multiply (
    .clk        (clk),
    .sample     (in_data),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product    (out_data)
  );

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
