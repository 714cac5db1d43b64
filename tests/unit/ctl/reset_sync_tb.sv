// Reset synchronizer unit testbench
`timescale 1ns / 1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_async;
  logic rst_n_sync;
  int errors = 0;

  always #0.5 clk = ~clk;

  reset_sync dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_n_async (rst_n_async),
    .rst_n_sync  (rst_n_sync)
  );

  task automatic expect_outputs(logic async_value, logic sync_value, string step);
    if (rst_n_async !== async_value || rst_n_sync !== sync_value) begin
      $error("%s: rst_n_async %b rst_n_sync %b, expected %b %b", step, rst_n_async, rst_n_sync, async_value,
             sync_value);
      errors++;
    end
  endtask

  initial begin
    // clear from any start state, then release edge by edge
    $display("reset_sync: release");
    repeat (6) @(negedge clk);
    expect_outputs(1'b0, 1'b0, "in reset");
    rst_n = 1'b1;
    @(negedge clk);
    expect_outputs(1'b0, 1'b0, "one edge after release");
    @(negedge clk);
    expect_outputs(1'b1, 1'b0, "two edges after release");
    @(negedge clk);
    expect_outputs(1'b1, 1'b0, "three edges after release");
    @(negedge clk);
    expect_outputs(1'b1, 1'b1, "four edges after release");

    // assertion clears the asynchronous output at once, the synchronous one two edges later
    $display("reset_sync: assertion between edges");
    #0.2 rst_n = 1'b0;
    #0.01;
    expect_outputs(1'b0, 1'b1, "right after assertion");
    @(negedge clk);
    expect_outputs(1'b0, 1'b1, "one edge after assertion");
    @(negedge clk);
    expect_outputs(1'b0, 1'b0, "two edges after assertion");

    // a short pulse still clears the synchronizer
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    #0.1 rst_n = 1'b0;
    #0.2 rst_n = 1'b1;
    #0.01;
    expect_outputs(1'b0, 1'b1, "after a pulse between edges");
    repeat (6) @(negedge clk);
    expect_outputs(1'b1, 1'b1, "released after the pulse");

    // test mode passes the port through
    $display("reset_sync: test mode bypass");
    test_mode = 1'b1;
    for (int i = 0; i < 8; i++) begin
      rst_n = i[0];
      #0.05;
      expect_outputs(rst_n, rst_n, "test mode");
      @(negedge clk);
      expect_outputs(rst_n, rst_n, "test mode after an edge");
    end

    if (errors == 0) begin
      $display("reset_sync: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("reset_sync: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "reset_sync test failed");
    end
    $finish;
  end

endmodule
