// Flop delay line
module fft_delay_flop #(
  parameter int LENGTH = 31
) (
  input  logic        gclk,
  input  logic [31:0] feed,
  output logic [31:0] delayed
);

  logic [31:0] line [LENGTH];

  // shift every cycle
  always_ff @(posedge gclk) begin
    line[0] <= feed;
    for (int i = 1; i < LENGTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign delayed = line[LENGTH-1];

endmodule
