// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  logic meta;
  logic sync;
  logic delay_first;
  logic delay_second;

  // release through two flops cleared at once by the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // delay both edges by two more cycles for the synchronous resets
  always_ff @(posedge clk) begin
    delay_first <= sync;
    delay_second <= delay_first;
  end

  // bypass in test mode
  assign rst_n_async = test_mode ? rst_n : sync;
  assign rst_n_sync = test_mode ? rst_n : delay_second;

endmodule
