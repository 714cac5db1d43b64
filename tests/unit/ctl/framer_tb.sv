// Framer unit testbench
`timescale 1ns / 1ps

module framer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b1;
  logic [31:0] tdata = '0;
  logic tvalid = 1'b0;
  logic tlast = 1'b0;
  logic tready;
  logic fin_valid;
  logic [31:0] fin_data;
  logic fin_first;
  logic [10:0] fin_tag;
  logic tlast_error;
  logic rst_n_sync;

  always #0.5 clk = ~clk;

  reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .rst_n_async (),
    .rst_n_sync  (rst_n_sync)
  );

  framer dut (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (1'b0),
    .run           (run),
    .s_axis_tdata  (tdata),
    .s_axis_tvalid (tvalid),
    .s_axis_tlast  (tlast),
    .s_axis_tready (tready),
    .fin_valid     (fin_valid),
    .fin_data      (fin_data),
    .fin_first     (fin_first),
    .fin_tag       (fin_tag),
    .tlast_error   (tlast_error)
  );

  // knobs of the running scenario
  int valid_percent = 100;
  int run_percent = 100;
  int run_burst = 1;
  int junk_beats = 3;
  int bad_tlast_beat [2] = '{-1, -1};
  bit check_ready = 1'b0;
  bit checking = 1'b0;

  // progress and counts
  int errors = 0;
  int beat = 0;
  int aligned_sent = 0;
  int blocks_out = 0;
  int block_sample = 0;
  int tlast_pulses = 0;
  int ready_low = 0;
  int stall_accepts = 0;
  int last_first_cycle = -1;
  int max_block_gap = 0;
  int gap_blocks_checked = 0;
  int cycle = 0;
  int run_left = 0;

  // sample value for antenna a, sample n
  function automatic logic [31:0] sample_value(int antenna, int number);
    logic [15:0] hash;
    hash = 16'(number * 40503 + antenna * 9973 + 17);
    return {2'(antenna), 14'(number), hash};
  endfunction

  function automatic logic [31:0] expected_value(int block, int k);
    int antenna;
    int start;
    antenna = block % 4;
    start = 96 * antenna - 128 + 384 * (block / 4);
    if (start + k < 0) begin
      return 32'd0;
    end
    return sample_value(antenna, start + k);
  endfunction

  function automatic logic [10:0] expected_tag(int block);
    int antenna;
    int start;
    antenna = block % 4;
    start = 96 * antenna - 128 + 384 * (block / 4);
    return {2'(antenna), 9'((start % 512 + 512) % 512)};
  endfunction

  // drive the next beat, alignment beats first
  task automatic load_beat();
    int antenna;
    int number;
    if (aligned_sent <= junk_beats) begin
      tdata <= 32'hdead_0000 + 32'(aligned_sent);
      tlast <= (aligned_sent == junk_beats);
    end else begin
      antenna = beat % 4;
      number = beat / 4;
      tdata <= sample_value(antenna, number);
      tlast <= (antenna == 3) ^ (beat == bad_tlast_beat[0] || beat == bad_tlast_beat[1]);
    end
  endtask

  // The source is reset with the framer's logic, so that it still offers beats at A1 and A2.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n_sync) begin
      tvalid <= 1'b0;
    end else begin
      if (tvalid && tready) begin
        if (aligned_sent <= junk_beats) begin
          aligned_sent = aligned_sent + 1;
        end else begin
          beat = beat + 1;
          if (!run) begin
            stall_accepts <= stall_accepts + 1;
          end
        end
      end
      if (!(tvalid && !tready)) begin
        if (($urandom % 100) < valid_percent) begin
          load_beat();
          tvalid <= 1'b1;
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

  // stall in bursts
  always @(posedge clk) begin
    if (run_left > 0) begin
      run_left <= run_left - 1;
    end else begin
      run <= (($urandom % 100) < run_percent);
      run_left <= $urandom % run_burst;
    end
  end

  // check tready once the stream is aligned
  always @(posedge clk) begin
    if (check_ready && rst_n_sync && aligned_sent > junk_beats && !tready) begin
      ready_low <= ready_low + 1;
    end
  end

  // count edges from a reset assertion, the first being A1
  int reset_edges = -1;

  always @(negedge rst_n) begin
    reset_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= -1;
    end else if (reset_edges >= 0) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // tready low from just after A2 until the synchronized reset rises
  always @(negedge clk) begin
    if (!rst_n && reset_edges >= 2 && tready !== 1'b0) begin
      $error("tready %b after edge A%0d of the reset, expected low from just after A2", tready, reset_edges);
      errors++;
    end
    if (!rst_n_sync && tready !== 1'b0) begin
      $error("tready %b with rst_n_sync low", tready);
      errors++;
    end
  end

  // check every block against the reference
  always @(posedge clk) begin
    if (checking && rst_n_sync && tlast_error) begin
      tlast_pulses <= tlast_pulses + 1;
    end
    if (checking && rst_n_sync && run) begin
      if (fin_valid) begin
        if (fin_first != (block_sample == 0)) begin
          $error("block %0d sample %0d: fin_first %0b", blocks_out, block_sample, fin_first);
          errors++;
        end
        if (fin_data !== expected_value(blocks_out, block_sample)) begin
          if (errors < 20) begin
            $error("block %0d sample %0d: got %h expected %h", blocks_out, block_sample, fin_data,
                   expected_value(blocks_out, block_sample));
          end
          errors++;
        end
        if (block_sample == 0) begin
          if (fin_tag !== expected_tag(blocks_out)) begin
            $error("block %0d: tag %h expected %h", blocks_out, fin_tag, expected_tag(blocks_out));
            errors++;
          end
          if (last_first_cycle >= 0 && blocks_out >= 8) begin
            gap_blocks_checked++;
            if (cycle - last_first_cycle > max_block_gap) begin
              max_block_gap = cycle - last_first_cycle;
            end
          end
          last_first_cycle = cycle;
        end
        if (block_sample == 511) begin
          block_sample = 0;
          blocks_out++;
        end else begin
          block_sample++;
        end
      end else if (block_sample != 0) begin
        $error("block %0d: gap at sample %0d", blocks_out, block_sample);
        errors++;
      end
    end
  end

  // assert the reset between edges, hold it for 16 edges, then release
  task automatic restart(int junk);
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    beat = 0;
    aligned_sent = 0;
    junk_beats = junk;
    blocks_out = 0;
    block_sample = 0;
    tlast_pulses = 0;
    ready_low = 0;
    stall_accepts = 0;
    last_first_cycle = -1;
    max_block_gap = 0;
    gap_blocks_checked = 0;
    bad_tlast_beat = '{-1, -1};
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
  endtask

  task automatic wait_blocks(int count, int limit);
    int waited;
    waited = 0;
    while (blocks_out < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (blocks_out < count) begin
      $error("timeout: %0d of %0d blocks", blocks_out, count);
      errors++;
    end
  endtask

  task automatic expect_ready(logic value, string point);
    if (tready !== value) begin
      $error("tready %b %s, expected %b", tready, point, value);
      errors++;
    end
  endtask

  // Assert the reset while a beat is about to be taken and keep offering. tready must hold through A1 and
  // A2, so that both beats are taken, and fall just after A2. The framer's logic is reset at A3.
  task automatic reset_with_beat_offered();
    logic [1:0] antenna;
    do begin
      @(negedge clk);
    end while (!(tvalid && tready));
    valid_percent = 100;
    antenna = dut.ingress_antenna;
    #0.2 rst_n = 1'b0;
    #0.01;
    expect_ready(1'b1, "at the reset assertion, before A1");

    @(negedge clk);
    expect_ready(1'b1, "between A1 and A2");
    if (dut.ingress_antenna !== antenna + 2'd1) begin
      $error("beat at A1 not taken: ingress antenna %0d, expected %0d", dut.ingress_antenna, antenna + 2'd1);
      errors++;
    end

    @(posedge clk);
    #0.1;
    expect_ready(1'b0, "just after A2");
    if (dut.ingress_antenna !== antenna + 2'd2) begin
      $error("beat at A2 not taken: ingress antenna %0d, expected %0d", dut.ingress_antenna, antenna + 2'd2);
      errors++;
    end
    if (dut.aligned !== 1'b1 || dut.tready_q !== 1'b1) begin
      $error("framer logic reset before A3: aligned %b tready_q %b", dut.aligned, dut.tready_q);
      errors++;
    end
    if (tvalid !== 1'b1 || dut.accept !== 1'b0) begin
      $error("accept %b with tvalid %b and tready low after A2", dut.accept, tvalid);
      errors++;
    end

    @(posedge clk);
    #0.1;
    expect_ready(1'b0, "just after A3");
    if (dut.aligned !== 1'b0 || dut.tready_q !== 1'b0 || dut.ingress_antenna !== 2'd0) begin
      $error("framer logic not reset at A3: aligned %b tready_q %b ingress antenna %0d", dut.aligned, dut.tready_q,
             dut.ingress_antenna);
      errors++;
    end
    valid_percent = 48;
  endtask

  initial begin
    // product rate: tready never falls after alignment
    $display("framer: product rate, 48%% valid");
    valid_percent = 48;
    run_percent = 100;
    run_burst = 1;
    restart(2);
    check_ready = 1'b1;
    wait_blocks(16, 40000);
    check_ready = 1'b0;
    if (ready_low != 0) begin
      $error("tready low in %0d cycles at the product rate", ready_low);
      errors++;
    end
    $display("framer: %0d blocks, tready low %0d cycles, longest block spacing %0d", blocks_out, ready_low, max_block_gap);

    // saturated ingress: blocks back to back
    $display("framer: saturated ingress");
    valid_percent = 100;
    restart(0);
    wait_blocks(24, 40000);
    if (max_block_gap != 512 || gap_blocks_checked < 12) begin
      $error("block spacing %0d over %0d blocks, expected 512", max_block_gap, gap_blocks_checked);
      errors++;
    end
    $display("framer: %0d blocks, longest spacing %0d cycles", blocks_out, max_block_gap);

    // stalls while ingress writes continue
    $display("framer: random stalls");
    valid_percent = 90;
    run_percent = 50;
    run_burst = 300;
    restart(5);
    wait_blocks(20, 200000);
    if (stall_accepts == 0) begin
      $error("no ingress beat accepted during a stall");
      errors++;
    end
    $display("framer: %0d blocks, %0d beats accepted during stalls", blocks_out, stall_accepts);

    // short stalls every few cycles
    $display("framer: chattering run");
    valid_percent = 70;
    run_percent = 60;
    run_burst = 3;
    restart(1);
    wait_blocks(12, 100000);
    $display("framer: %0d blocks", blocks_out);

    // tlast errors keep the count
    $display("framer: tlast errors");
    valid_percent = 60;
    run_percent = 100;
    run_burst = 1;
    restart(4);
    bad_tlast_beat = '{41, 1203};
    wait_blocks(6, 40000);
    if (tlast_pulses != 2) begin
      $error("tlast_error pulses %0d, expected 2", tlast_pulses);
      errors++;
    end
    $display("framer: %0d blocks, %0d tlast errors", blocks_out, tlast_pulses);

    // reset in mid-block, then realign
    $display("framer: reset in mid-traffic");
    valid_percent = 100;
    restart(0);
    wait_blocks(2, 20000);
    repeat (137) @(posedge clk);
    restart(2);
    wait_blocks(8, 40000);
    $display("framer: %0d blocks after the reset", blocks_out);

    // reset with a beat on the port, then realign
    $display("framer: reset with a beat offered");
    valid_percent = 48;
    restart(3);
    wait_blocks(2, 20000);
    reset_with_beat_offered();
    $display("framer: tready held through A1 and A2, fell after A2, logic reset at A3");
    restart(1);
    wait_blocks(6, 40000);
    $display("framer: %0d blocks after the reset", blocks_out);

    if (errors == 0) begin
      $display("framer: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("framer: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "framer test failed");
    end
    $finish;
  end

endmodule
