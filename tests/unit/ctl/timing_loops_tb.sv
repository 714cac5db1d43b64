// Timing loops unit testbench
`timescale 1ns / 1ps

module timing_loops_tb;

  parameter int NUM_CONTEXTS = 16;
  parameter int MAX_CYCLES = 65536;

  localparam int DELAY_BITS = NUM_CONTEXTS * 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_sync;
  logic [23:0] err_data = '0;
  logic err_valid = 1'b0;
  logic err_ready;
  logic [3:0] kp_shift = 4'd4;
  logic [3:0] ki_shift = 4'd8;
  logic set_valid = 1'b0;
  logic [4:0] set_user = '0;
  logic [12:0] set_delay = '0;
  logic [4:0] rd_user = '0;
  logic [12:0] rd_delay;
  logic [23:0] rd_freq;
  logic [DELAY_BITS-1:0] delay_all;
  logic err_dropped;

  always #0.5 clk = ~clk;

  reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .rst_n_async (),
    .rst_n_sync  (rst_n_sync)
  );

  timing_loops #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) dut (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (1'b0),
    .err_data    (err_data),
    .err_valid   (err_valid),
    .err_ready   (err_ready),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .set_valid   (set_valid),
    .set_user    (set_user),
    .set_delay   (set_delay),
    .rd_user     (rd_user),
    .rd_delay    (rd_delay),
    .rd_freq     (rd_freq),
    .delay_all   (delay_all),
    .err_dropped (err_dropped)
  );

  logic [63:0] stimulus [MAX_CYCLES];
  logic [DELAY_BITS-1:0] expected_delay [MAX_CYCLES];
  logic [23:0] expected_freq [MAX_CYCLES];
  logic [31:0] sizes [2];

  int errors = 0;
  int dropped = 0;
  int cycles;

  // apply the stimulus of one cycle
  task automatic drive(int index);
    logic [63:0] word;
    word = (index < cycles) ? stimulus[index] : 64'd0;
    err_valid = word[63];
    err_data = word[55:32];
    set_valid = word[31];
    set_user = word[28:24];
    set_delay = word[20:8];
    kp_shift = word[7:4];
    ki_shift = word[3:0];
    rd_user = 5'(index % NUM_CONTEXTS);
  endtask

  always @(posedge clk) begin
    if (rst_n_sync && err_dropped) begin
      dropped <= dropped + 1;
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "missing +cases=FOLDER");
    end
    $readmemh({folder, "/sizes.hex"}, sizes);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected_delay.hex"}, expected_delay);
    $readmemh({folder, "/expected_freq.hex"}, expected_freq);
    cycles = int'(sizes[0]);
    $display("timing loops: %0d cycles, %0d users", cycles, NUM_CONTEXTS);

    // error port stays low in reset
    repeat (20) begin
      @(posedge clk);
      if (err_ready) begin
        $error("err_ready high in reset");
        errors++;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    while (!err_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (delay_all != '0) begin
      $error("delays not cleared by reset");
      errors++;
    end

    // drive in the middle of each cycle, then compare
    for (int now = 0; now < cycles; now++) begin
      @(negedge clk);
      drive(now);
      #0.1;
      if (delay_all !== expected_delay[now]) begin
        if (errors < 10) begin
          for (int u = 0; u < NUM_CONTEXTS; u++) begin
            if (delay_all[13*u +: 13] !== expected_delay[now][13*u +: 13]) begin
              $display("cycle %0d user %0d: delay %0d expected %0d", now, u, $signed(delay_all[13*u +: 13]),
                       $signed(expected_delay[now][13*u +: 13]));
            end
          end
        end
        errors++;
      end
      if (rd_freq !== expected_freq[now]) begin
        if (errors < 10) begin
          $display("cycle %0d user %0d: frequency %0d expected %0d", now, now % NUM_CONTEXTS, $signed(rd_freq),
                   $signed(expected_freq[now]));
        end
        errors++;
      end
      if (rd_delay !== expected_delay[now][13*(now % NUM_CONTEXTS) +: 13]) begin
        errors++;
      end
      if (!err_ready) begin
        $error("err_ready low out of reset");
        errors++;
      end
    end
    @(negedge clk);
    drive(cycles);
    repeat (4) @(posedge clk);
    if (dropped != int'(sizes[1])) begin
      $display("dropped words %0d expected %0d", dropped, sizes[1]);
      errors++;
    end
    $display("timing loops: %0d dropped words counted", dropped);

    // Reset in traffic. err_ready holds through A1 and A2, so that both words are taken, and falls just
    // after A2. The loops are reset at A3.
    $display("timing loops: reset with a word offered");
    @(negedge clk);
    if (delay_all == '0) begin
      $error("no loop state left to clear before the reset");
      errors++;
    end
    err_valid = 1'b1;
    err_data = {5'd1, 3'd0, 16'd1000};
    #0.2 rst_n = 1'b0;
    #0.01;
    if (err_ready !== 1'b1) begin
      $error("err_ready %b at the reset assertion, before A1, expected 1", err_ready);
      errors++;
    end
    @(negedge clk);
    if (err_ready !== 1'b1 || dut.in_valid !== 1'b1) begin
      $error("err_ready %b between A1 and A2, word at A1 taken %b, expected 1 1", err_ready, dut.in_valid);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (err_ready !== 1'b0) begin
      $error("err_ready %b just after A2, expected 0", err_ready);
      errors++;
    end
    if (dut.in_valid !== 1'b1 || dut.ready_q !== 1'b1) begin
      $error("loops reset before A3: word at A2 taken %b, ready_q %b", dut.in_valid, dut.ready_q);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (err_ready !== 1'b0 || dut.in_valid !== 1'b0 || dut.ready_q !== 1'b0) begin
      $error("loops not reset at A3: err_ready %b in_valid %b ready_q %b", err_ready, dut.in_valid, dut.ready_q);
      errors++;
    end

    // hold the reset, release it and expect the loops cleared
    repeat (16) begin
      @(negedge clk);
      if (err_ready) begin
        $error("err_ready high in reset");
        errors++;
      end
    end
    err_valid = 1'b0;
    rst_n = 1'b1;
    while (!err_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (delay_all != '0 || rd_freq != '0) begin
      $error("delays or frequency not cleared by the reset in traffic");
      errors++;
    end
    $display("timing loops: err_ready held through A1 and A2, fell after A2, loops reset at A3");

    if (errors == 0) begin
      $display("timing loops: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("timing loops: FAIL with %0d mismatches", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "timing loops test failed");
    end
    $finish;
  end

endmodule
