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

  // The test-mode bypass is built from kit cells so that test_mode = 0 holds the
  // port's branch at a constant 1. Timing and the crossing search then see no path
  // from the reset port past the synchronizer, which a synthesized complex gate hides.
  logic test_mode_n;
  logic port_branch;
  logic async_branch;
  logic sync_branch;

  // port branch, constant 1 in functional mode
  INVx1_ASAP7_75t_L u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OR2x2_ASAP7_75t_L u_port_branch (
    .A (rst_n),
    .B (test_mode_n),
    .Y (port_branch)
  );

  // synchronized branches, constant 1 in test mode
  OR2x2_ASAP7_75t_L u_async_branch (
    .A (sync),
    .B (test_mode),
    .Y (async_branch)
  );

  OR2x2_ASAP7_75t_L u_sync_branch (
    .A (delay_second),
    .B (test_mode),
    .Y (sync_branch)
  );

  // select
  AND2x2_ASAP7_75t_L u_async_select (
    .A (port_branch),
    .B (async_branch),
    .Y (rst_n_async)
  );

  AND2x2_ASAP7_75t_L u_sync_select (
    .A (port_branch),
    .B (sync_branch),
    .Y (rst_n_sync)
  );

endmodule
