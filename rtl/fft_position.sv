// FFT block position counter
module fft_position #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             start,
  output logic [WIDTH-1:0] position,
  output logic             active
);

  // count freely, restart at a block's first sample
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      position <= '0;
    end else if (start) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // mark one block length from the start
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (&position) begin
      active <= 1'b0;
    end
  end

endmodule
