// Bin buffer reads through the gated SRAM clocks
`timescale 1ns / 1ps

module bin_buffer_hold_tb;

  localparam int BLOCKS = 6;

  logic        clk = 1'b0;
  logic        rst_n_sync = 1'b0;
  logic        run = 1'b0;
  logic        fout_valid = 1'b0;
  logic [31:0] fout_data = '0;
  logic [8:0]  fout_index = '0;
  logic [10:0] fout_tag = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_bin = '0;
  logic [31:0] rd_data;
  logic        block_ready;
  logic [10:0] block_tag;
  logic        block_release = 1'b0;

  logic [31:0] reference [2][512];
  logic [31:0] expected;
  logic        expecting = 1'b0;
  int          write_block = 0;
  int          write_position = 0;
  int          read_block = 0;
  int          read_queue [$];
  int          release_gap = 0;
  bit          released = 1'b0;
  int          reads = 0;
  int          hold_checks = 0;
  int          stall_cycles = 0;
  int          errors = 0;

  always #0.5 clk = ~clk;

  bin_buffer dut (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (1'b0),
    .run           (run),
    .fout_valid    (fout_valid),
    .fout_data     (fout_data),
    .fout_index    (fout_index),
    .fout_tag      (fout_tag),
    .rd_en         (rd_en),
    .rd_bin        (rd_bin),
    .rd_data       (rd_data),
    .block_ready   (block_ready),
    .block_tag     (block_tag),
    .block_release (block_release)
  );

  // the FFT's output position p carries bin {p[0], p[1..8]} with p[1] as the high address bit
  function automatic int bin_of(int position);
    logic [8:0] index;
    logic [8:0] bin;
    index = 9'(position);
    bin[8] = index[0];
    for (int i = 0; i < 8; i++) begin
      bin[7-i] = index[i+1];
    end
    return int'(bin);
  endfunction

  // subbands of 16 or 32 bins from random starts, wrapping at bin 511
  task automatic plan_reads();
    read_queue.delete();
    for (int start = 0; read_queue.size() < 640; start += 16) begin
      int first;
      int length;
      first = (start < 512) ? start : $urandom % 512;
      length = ($urandom % 2) ? 16 : 32;
      for (int i = 0; i < length; i++) begin
        read_queue.push_back((first + i) % 512);
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n_sync = 1'b1;
    @(negedge clk);

    $display("bin_buffer_hold: %0d blocks written while the previous one is read, with stalls", BLOCKS);
    while (read_block < BLOCKS) begin
      bit write_now;
      bit read_now;

      // stall now and then, sometimes for long
      if (($urandom % 200) == 0) begin
        run = 1'b0;
        repeat (20 + $urandom % 40) begin
          @(negedge clk);
          stall_cycles++;
          hold_checks += expecting;
          if (expecting && rd_data !== expected) begin
            errors++;
            $error("stall: rd_data %h, expected %h", rd_data, expected);
          end
        end
      end
      run = ($urandom % 8) != 0;

      // writer: a block may go into a half once the block before it there has been read
      fout_valid = write_block < BLOCKS && write_block < read_block + 2 && ($urandom % 10) < 7;
      fout_index = 9'(write_position);
      fout_data = $urandom;
      fout_tag = 11'(write_block);
      write_now = run && fout_valid;

      // reader: release a written block, then read its subbands
      block_release = 1'b0;
      rd_en = 1'b0;
      read_now = 1'b0;
      if (!released) begin
        if (write_block > read_block && block_ready) begin
          if (block_tag !== 11'(read_block)) begin
            errors++;
            $error("block %0d: block_tag %0d before its release", read_block, block_tag);
          end
          block_release = 1'b1;
          if (run) begin
            released = 1'b1;
            release_gap = $urandom % 4;
            plan_reads();
          end
        end
      end else if (release_gap > 0) begin
        release_gap -= run;
      end else begin
        rd_en = ($urandom % 5) != 0;
        rd_bin = 9'(read_queue[0]);
        read_now = run && rd_en;
      end

      @(negedge clk);
      stall_cycles += !run;

      if (write_now) begin
        reference[write_block % 2][bin_of(write_position)] = fout_data;
        write_position++;
        if (write_position == 512) begin
          write_position = 0;
          write_block++;
        end
      end

      // a read gives its bin one cycle later, held until the next read
      if (read_now) begin
        expected = reference[read_block % 2][rd_bin];
        expecting = 1'b1;
        reads++;
        void'(read_queue.pop_front());
        if (read_queue.size() == 0) begin
          released = 1'b0;
          read_block++;
        end
      end else begin
        hold_checks += expecting;
      end
      if (expecting && rd_data !== expected) begin
        errors++;
        $error("block %0d: rd_data %h, expected %h (read of bin %0d this cycle: %b)", read_block, rd_data,
               expected, rd_bin, read_now);
      end
    end

    $display("bin_buffer_hold: %0d bin reads, %0d held cycles checked, %0d stall cycles", reads, hold_checks,
             stall_cycles);
    $display("bin_buffer_hold: clock pins %0d access cycles, %0d closed, %0d edges, %0d edge faults",
             sram_pin_check_pkg::access_cycles, sram_pin_check_pkg::closed_cycles, sram_pin_check_pkg::pin_edges,
             sram_pin_check_pkg::errors);
    errors += sram_pin_check_pkg::errors;
    if (reads < BLOCKS * 640) begin
      errors++;
      $error("only %0d reads", reads);
    end
    if (errors == 0) begin
      $display("bin_buffer_hold: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("bin_buffer_hold: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "bin_buffer_hold failed");
    end
    $finish;
  end

endmodule
