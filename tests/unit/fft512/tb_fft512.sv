// Long FFT unit testbench
`timescale 1ns / 1ps

module tb_fft512;

  localparam int POINTS = 512;
  localparam int MAX_BLOCKS = 64;
  localparam int LATENCY = 538;
  localparam int TIMEOUT_CYCLES = 200000;

  logic        clk;
  logic        rst_n_sync;
  logic        scan_en;
  logic        run;
  logic        fin_valid;
  logic [31:0] fin_data;
  logic        fin_first;
  logic [10:0] fin_tag;
  logic        fout_valid;
  logic [31:0] fout_data;
  logic [8:0]  fout_index;
  logic [10:0] fout_tag;

  logic [31:0] input_words [MAX_BLOCKS * POINTS];
  logic [31:0] expected_words [MAX_BLOCKS * POINTS];
  logic [27:0] schedule [MAX_BLOCKS];
  logic [31:0] count_word [1];
  string       folder;
  int          blocks;

  fft512 u_dut (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .fin_valid  (fin_valid),
    .fin_data   (fin_data),
    .fin_first  (fin_first),
    .fin_tag    (fin_tag),
    .fout_valid (fout_valid),
    .fout_data  (fout_data),
    .fout_index (fout_index),
    .fout_tag   (fout_tag)
  );

  // 1 GHz clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // load the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_fft512: give +vectors=FOLDER");
    end
    $readmemh({folder, "/count.hex"}, count_word);
    blocks = int'(count_word[0]);
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      $fatal(1, "tb_fft512: bad block count %0d", blocks);
    end
    $readmemh({folder, "/input.hex"}, input_words, 0, blocks * POINTS - 1);
    $readmemh({folder, "/expected.hex"}, expected_words, 0, blocks * POINTS - 1);
    $readmemh({folder, "/schedule.hex"}, schedule, 0, blocks - 1);
    $display("tb_fft512: %0d blocks from %s", blocks, folder);
  end

  function automatic logic [10:0] tag_of(int block);
    return schedule[block][26:16];
  endfunction

  function automatic int gap_of(int block);
    return int'(schedule[block][15:0]);
  endfunction

  // reset with run low, so the clock gates must open for the reset
  int reset_count;

  initial begin
    scan_en = 1'b0;
    rst_n_sync = 1'b0;
    run = 1'b0;
    reset_count = 0;
  end

  always @(posedge clk) begin
    if (reset_count < 6) begin
      reset_count <= reset_count + 1;
    end else begin
      rst_n_sync <= 1'b1;
    end
  end

  // count run cycles
  longint run_cycles;
  longint cycles;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      run_cycles <= 0;
    end else if (run) begin
      run_cycles <= run_cycles + 1;
    end
    cycles <= cycles + 1;
  end

  initial cycles = 0;

  // drive run, with stall bursts once the current block asks for them
  int  send_block;
  bit  stalling;
  int  stall_left;
  int  stall_cycles;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      run <= 1'b0;
      stall_left = 0;
      stall_cycles = 0;
    end else begin
      stalling = (send_block < blocks) ? schedule[send_block][27] : schedule[blocks-1][27];
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        run <= 1'b0;
        stall_cycles = stall_cycles + 1;
      end else if (stalling && $urandom_range(0, 5) == 0) begin
        stall_left = ($urandom_range(0, 99) == 0) ? int'($urandom_range(50, 300)) : int'($urandom_range(0, 11));
        run <= 1'b0;
        stall_cycles = stall_cycles + 1;
      end else begin
        run <= 1'b1;
      end
    end
  end

  // Feed blocks as the framer does, holding every word while run is low. The tag is valid with
  // the first sample alone and random on every other cycle, since the FFT must take it only there.
  int     send_sample;
  int     gap_left;
  longint start_cycle [MAX_BLOCKS];

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      fin_valid <= 1'b0;
      fin_first <= 1'b0;
      fin_data <= '0;
      fin_tag <= '0;
      send_block = 0;
      send_sample = 0;
      gap_left = (blocks > 0) ? gap_of(0) : 0;
    end else if (run) begin
      if (fin_valid && fin_first) begin
        start_cycle[send_block - ((send_sample == 0) ? 1 : 0)] = run_cycles;
      end
      if (gap_left > 0 || send_block >= blocks) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end
        fin_valid <= 1'b0;
        fin_first <= 1'b0;
        fin_data <= $urandom;
        fin_tag <= 11'($urandom);
      end else begin
        fin_valid <= 1'b1;
        fin_first <= (send_sample == 0);
        fin_data <= input_words[send_block * POINTS + send_sample];
        fin_tag <= (send_sample == 0) ? tag_of(send_block) : 11'($urandom);
        send_sample = send_sample + 1;
        if (send_sample == POINTS) begin
          send_sample = 0;
          send_block = send_block + 1;
          gap_left = (send_block < blocks) ? gap_of(send_block) : 0;
        end
      end
    end
  end

  // check every output transfer against the model
  int receive_block;
  int receive_index;
  int block_errors;
  int mismatches;
  int passed_blocks;
  int failed_blocks;

  initial begin
    receive_block = 0;
    receive_index = 0;
    block_errors = 0;
    mismatches = 0;
    passed_blocks = 0;
    failed_blocks = 0;
  end

  always @(posedge clk) begin
    if (rst_n_sync && $isunknown({fout_valid, fout_index, fout_tag})) begin
      $error("tb_fft512: control output unknown at cycle %0d", cycles);
      mismatches = mismatches + 1;
    end
    if (rst_n_sync && run && fout_valid) begin
      if (receive_block >= blocks) begin
        $error("tb_fft512: output beyond the last block, index %0d", fout_index);
        mismatches = mismatches + 1;
      end else begin
        if (fout_index != 9'(receive_index) || fout_data !== expected_words[receive_block * POINTS + receive_index]
            || fout_tag !== tag_of(receive_block)) begin
          block_errors = block_errors + 1;
          if (mismatches < 20) begin
            $error("tb_fft512: block %0d position %0d: got index %0d data %08x tag %03x, expected data %08x tag %03x",
                   receive_block, receive_index, fout_index, fout_data,
                   fout_tag, expected_words[receive_block * POINTS + receive_index], tag_of(receive_block));
          end
          mismatches = mismatches + 1;
        end
        if (receive_index == 0 && run_cycles - start_cycle[receive_block] != LATENCY) begin
          $error("tb_fft512: block %0d latency %0d run cycles, expected %0d", receive_block,
                 run_cycles - start_cycle[receive_block], LATENCY);
          block_errors = block_errors + 1;
          mismatches = mismatches + 1;
        end
        receive_index = receive_index + 1;
        if (receive_index == POINTS) begin
          if (block_errors == 0) begin
            passed_blocks = passed_blocks + 1;
            $display("tb_fft512: block %0d passed (gap %0d, stalls %0s, cycle %0d)", receive_block,
                     gap_of(receive_block), schedule[receive_block][27] ? "on" : "off", cycles);
          end else begin
            failed_blocks = failed_blocks + 1;
            $display("tb_fft512: block %0d FAILED with %0d errors", receive_block, block_errors);
          end
          block_errors = 0;
          receive_index = 0;
          receive_block = receive_block + 1;
        end
      end
    end
  end

  // outputs must hold across a stalled edge
  logic [52:0] held_outputs;
  bit          stalled_edge;

  always @(posedge clk) begin
    stalled_edge <= rst_n_sync && !run;
  end

  always @(negedge clk) begin
    if (stalled_edge && {fout_valid, fout_data, fout_index, fout_tag} !== held_outputs) begin
      $error("tb_fft512: outputs changed across a stalled edge at cycle %0d", cycles);
      mismatches = mismatches + 1;
    end
    held_outputs = {fout_valid, fout_data, fout_index, fout_tag};
  end

  // finish when every block is out and the pipeline has stayed quiet
  initial begin
    wait (rst_n_sync);
    while (receive_block < blocks && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);
    $display("tb_fft512: %0d cycles, %0d stalled", cycles, stall_cycles);
    if (receive_block < blocks) begin
      $display("tb_fft512: timed out with %0d of %0d blocks", receive_block, blocks);
      failed_blocks = failed_blocks + blocks - receive_block;
    end
    $display("%0d passed, %0d failed", passed_blocks, failed_blocks);
    if (failed_blocks != 0 || mismatches != 0) begin
      $fatal(1, "tb_fft512: FAIL");
    end
    $finish;
  end

endmodule
