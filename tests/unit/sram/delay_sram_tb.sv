// Long FFT delay lines through the gated register file clocks
`timescale 1ns / 1ps

module delay_sram_line #(
  parameter int WORDS = 127
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n_sync,
  input  logic        run,
  input  logic [31:0] feed,
  input  int          taken,
  input  logic [31:0] history [2048],
  output int          checks,
  output int          errors
);

  // A sample fed at run edge n leaves as delayed at run edge n + 2 * WORDS + 1, as the flop line
  // of the same span does.
  localparam int LAG = 2 * WORDS + 1;

  logic [31:0] delayed;

  fft_delay_sram #(
    .WORDS (WORDS)
  ) u_delay (
    .clk        (clk),
    .gclk       (gclk),
    .scan_en    (1'b0),
    .rst_n_sync (rst_n_sync),
    .run        (run),
    .feed       (feed),
    .delayed    (delayed)
  );

  initial begin
    checks = 0;
    errors = 0;
  end

  // check what the next run edge takes, on both halves of each read word and through stalls
  always @(negedge clk) begin
    if (rst_n_sync && taken >= LAG) begin
      checks++;
      if (delayed !== history[(taken - LAG) % 2048]) begin
        errors++;
        $error("%m: run edge %0d: delayed %h, expected %h", taken, delayed, history[(taken - LAG) % 2048]);
      end
    end
  end

endmodule

module delay_sram_tb;

  logic        clk = 1'b0;
  logic        gclk;
  logic        rst_n_sync = 1'b0;
  logic        run = 1'b0;
  logic [31:0] feed = '0;
  logic [31:0] history [2048];
  int          taken = 0;
  int          stall_cycles = 0;
  int          checks [3];
  int          errors [3];
  int          total_checks;
  int          total_errors;

  always #0.5 clk = ~clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (run | ~rst_n_sync),
    .test_en (1'b0),
    .gclk    (gclk)
  );

  delay_sram_line #(.WORDS (127)) u_stage1 (
    .clk (clk), .gclk (gclk), .rst_n_sync (rst_n_sync), .run (run), .feed (feed), .taken (taken),
    .history (history), .checks (checks[0]), .errors (errors[0])
  );

  delay_sram_line #(.WORDS (63)) u_stage2 (
    .clk (clk), .gclk (gclk), .rst_n_sync (rst_n_sync), .run (run), .feed (feed), .taken (taken),
    .history (history), .checks (checks[1]), .errors (errors[1])
  );

  delay_sram_line #(.WORDS (31)) u_stage3 (
    .clk (clk), .gclk (gclk), .rst_n_sync (rst_n_sync), .run (run), .feed (feed), .taken (taken),
    .history (history), .checks (checks[2]), .errors (errors[2])
  );

  // drive from the falling edge and count the run edges at the rising edge
  task automatic cycle(input logic advance);
    run = advance;
    if (advance) begin
      feed = $urandom;
    end else begin
      stall_cycles++;
    end
    @(posedge clk);
    if (advance) begin
      history[taken % 2048] = feed;
      taken++;
    end
    @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n_sync = 1'b1;

    $display("delay_sram: steady run");
    repeat (1200) cycle(1'b1);

    $display("delay_sram: stalls of 1 to 60 cycles at both phases of a word");
    for (int i = 0; i < 200; i++) begin
      repeat (1 + $urandom % 6) cycle(1'b1);
      repeat (1 + $urandom % 60) cycle(1'b0);
    end

    $display("delay_sram: run on 60%% of cycles");
    repeat (4000) cycle(($urandom % 10) < 6);

    total_checks = checks[0] + checks[1] + checks[2];
    total_errors = errors[0] + errors[1] + errors[2] + sram_pin_check_pkg::errors;
    $display("delay_sram: %0d run edges, %0d stall cycles, %0d samples checked", taken, stall_cycles, total_checks);
    $display("delay_sram: clock pins %0d access cycles, %0d closed, %0d edges, %0d edge faults",
             sram_pin_check_pkg::access_cycles, sram_pin_check_pkg::closed_cycles, sram_pin_check_pkg::pin_edges,
             sram_pin_check_pkg::errors);
    if (total_checks < 3 * 4000) begin
      total_errors++;
      $error("too few samples checked");
    end
    if (total_errors == 0) begin
      $display("delay_sram: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("delay_sram: FAIL with %0d errors", total_errors);
      $display("0 passed, 1 failed");
      $fatal(1, "delay_sram failed");
    end
    $finish;
  end

endmodule
