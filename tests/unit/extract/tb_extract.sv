// Bin buffer, extractor and rotator testbench
`timescale 1ns / 1ps

module tb_extract #(
  parameter int NUM_CONTEXTS = 16
) ();

  localparam int POINTS = 512;
  localparam int MAX_BLOCKS = 32;
  localparam int MAX_SUBBANDS = MAX_BLOCKS * 32;
  localparam int MAX_BEATS = MAX_BLOCKS * POINTS;
  localparam int EXTRACT_TO_ROT = 15;
  localparam int TIMEOUT_CYCLES = 200000;

  logic                         clk;
  logic                         rst_n_sync;
  logic                         scan_en;
  logic                         run;
  logic                         fout_valid;
  logic [31:0]                  fout_data;
  logic [8:0]                   fout_index;
  logic [10:0]                  fout_tag;
  logic                         rd_en;
  logic [8:0]                   rd_bin;
  logic [31:0]                  rd_data;
  logic                         block_ready;
  logic [10:0]                  block_tag;
  logic                         block_release;
  logic [NUM_CONTEXTS*18-1:0]   ctx_active;
  logic [4*32*12-1:0]           window_table;
  logic [NUM_CONTEXTS*13-1:0]   delay_all;
  logic                         blk_sync;
  logic                         extractor_idle;
  logic                         block_done;
  logic                         x_valid;
  logic [31:0]                  x_data;
  logic                         x_first;
  logic                         x_last;
  logic                         x_size32;
  logic [1:0]                   x_antenna;
  logic [4:0]                   x_context;
  logic [8:0]                   x_k0;
  logic [12:0]                  x_delay;
  logic [8:0]                   x_start;
  logic                         r_valid;
  logic [31:0]                  r_data;
  logic                         r_first;
  logic                         r_last;
  logic                         r_size32;
  logic [1:0]                   r_antenna;
  logic [4:0]                   r_context;

  bin_buffer u_bin_buffer (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (scan_en),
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

  extractor #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_extractor (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .run            (run),
    .rd_en          (rd_en),
    .rd_bin         (rd_bin),
    .rd_data        (rd_data),
    .block_ready    (block_ready),
    .block_tag      (block_tag),
    .block_release  (block_release),
    .ctx_active     (ctx_active),
    .window_table   (window_table),
    .delay_all      (delay_all),
    .blk_sync       (blk_sync),
    .extractor_idle (extractor_idle),
    .block_done     (block_done),
    .x_valid        (x_valid),
    .x_data         (x_data),
    .x_first        (x_first),
    .x_last         (x_last),
    .x_size32       (x_size32),
    .x_antenna      (x_antenna),
    .x_context      (x_context),
    .x_k0           (x_k0),
    .x_delay        (x_delay),
    .x_start        (x_start)
  );

  rotator u_rotator (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .x_valid    (x_valid),
    .x_data     (x_data),
    .x_first    (x_first),
    .x_last     (x_last),
    .x_size32   (x_size32),
    .x_antenna  (x_antenna),
    .x_context  (x_context),
    .x_k0       (x_k0),
    .x_delay    (x_delay),
    .x_start    (x_start),
    .r_valid    (r_valid),
    .r_data     (r_data),
    .r_first    (r_first),
    .r_last     (r_last),
    .r_size32   (r_size32),
    .r_antenna  (r_antenna),
    .r_context  (r_context)
  );

  // 1 GHz clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // load the vectors
  logic [31:0] sizes [4];
  logic [31:0] block_words [MAX_BLOCKS];
  logic [31:0] bin_words [MAX_BLOCKS * POINTS];
  logic [17:0] context_words [MAX_BLOCKS * 32];
  logic [11:0] weight_words [MAX_BLOCKS * 128];
  logic [63:0] subband_words [MAX_SUBBANDS];
  logic [41:0] expected_words [MAX_BEATS];
  string       folder;
  int          blocks;
  int          subbands;
  int          beats;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_extract: give +vectors=FOLDER");
    end
    $readmemh({folder, "/sizes.hex"}, sizes);
    blocks = int'(sizes[0]);
    subbands = int'(sizes[2]);
    beats = int'(sizes[3]);
    if (int'(sizes[1]) != NUM_CONTEXTS) begin
      $fatal(1, "tb_extract: vectors are for %0d contexts, the bench has %0d", sizes[1], NUM_CONTEXTS);
    end
    if (blocks < 1 || blocks > MAX_BLOCKS || subbands > MAX_SUBBANDS || beats > MAX_BEATS) begin
      $fatal(1, "tb_extract: vector sizes out of range");
    end
    $readmemh({folder, "/blocks.hex"}, block_words, 0, blocks - 1);
    $readmemh({folder, "/bins.hex"}, bin_words, 0, blocks * POINTS - 1);
    $readmemh({folder, "/contexts.hex"}, context_words, 0, blocks * NUM_CONTEXTS - 1);
    $readmemh({folder, "/window.hex"}, weight_words, 0, blocks * 128 - 1);
    if (subbands > 0) begin
      $readmemh({folder, "/subbands.hex"}, subband_words, 0, subbands - 1);
      $readmemh({folder, "/expected.hex"}, expected_words, 0, beats - 1);
    end
    $display("tb_extract: %0d blocks, %0d subbands, %0d beats, %0d contexts, from %s",
             blocks, subbands, beats, NUM_CONTEXTS, folder);
  end

  function automatic int gap_of(int block);
    return int'(block_words[block][15:0]);
  endfunction

  function automatic logic [10:0] tag_of(int block);
    return block_words[block][26:16];
  endfunction

  function automatic bit stall_of(int block);
    return block_words[block][28];
  endfunction

  function automatic longint read_cycle_of(int subband);
    return longint'(subband_words[subband][63:32]);
  endfunction

  function automatic int block_of(int subband);
    return int'(subband_words[subband][31:16]);
  endfunction

  function automatic logic [8:0] k0_of(int subband);
    return subband_words[subband][14:6];
  endfunction

  function automatic int size_of(int subband);
    return int'(subband_words[subband][5:0]);
  endfunction

  function automatic logic [8:0] bitrev9(logic [8:0] value);
    logic [8:0] result;
    for (int i = 0; i < 9; i++) begin
      result[i] = value[8 - i];
    end
    return result;
  endfunction

  // delay on delay_all[u] in run cycle n, the same hash as the vector generator
  function automatic logic [12:0] delay_value(int user, longint cycle);
    logic [31:0] h;
    h = 32'(user) * 32'h9E3779B1 + 32'(cycle) * 32'h85EBCA77;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    case (h[2:0])
      3'd0: return -13'sd2048;
      3'd1: return 13'sd2048;
      3'd2: return 13'sd0;
      default: return 13'(int'((h >> 3) % 32'd4097) - 2048);
    endcase
  endfunction

  // reset with run low, so the clock gates must open for the reset
  int     reset_count;
  longint cycles;
  longint run_cycles;
  int     errors;

  initial begin
    scan_en = 1'b0;
    rst_n_sync = 1'b0;
    reset_count = 0;
    cycles = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (reset_count < 8) begin
      reset_count <= reset_count + 1;
    end else begin
      rst_n_sync <= 1'b1;
    end
  end

  // count run cycles from the end of reset
  always @(posedge clk) begin
    if (!rst_n_sync)
      run_cycles <= 0;
    else if (run)
      run_cycles <= run_cycles + 1;
  end

  // drive run, with stalls while the block being sent asks for them, and delay_all for the
  // next cycle, with other values in stalled cycles
  int stall_left;
  int stall_total;
  int send_block;
  bit run_next;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      run_next = 1'b0;
      stall_left = 0;
      stall_total = 0;
    end else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      run_next = 1'b0;
    end else if (stall_of((send_block < blocks) ? send_block : blocks - 1) && $urandom_range(0, 6) == 0) begin
      stall_left = ($urandom_range(0, 49) == 0) ? int'($urandom_range(20, 200)) : int'($urandom_range(0, 4));
      run_next = 1'b0;
    end else begin
      run_next = 1'b1;
    end
    if (!run_next && rst_n_sync)
      stall_total = stall_total + 1;
    run <= run_next;
    for (int u = 0; u < NUM_CONTEXTS; u++) begin
      if (run_next)
        delay_all[13 * u +: 13] <= delay_value(u, run_cycles + (run ? 1 : 0));
      else
        delay_all[13 * u +: 13] <= 13'($urandom);
    end
  end

  // feed FFT output in bit-reversed order, holding every word while run is low
  int     send_position;
  int     gap_left;
  longint last_write_cycle [MAX_BLOCKS];
  int     writes_begun;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      fout_valid <= 1'b0;
      fout_data <= '0;
      fout_index <= '0;
      fout_tag <= '0;
      send_block = 0;
      send_position = 0;
      gap_left = gap_of(0);
      writes_begun <= 0;
    end else begin
      if (run && fout_valid) begin
        if (fout_index == 9'd1)
          writes_begun <= writes_begun + 1;
        if (fout_index == 9'd511)
          last_write_cycle[send_block - 1] = run_cycles;
      end
      if (run) begin
        if (gap_left > 0 || send_block >= blocks) begin
          if (gap_left > 0)
            gap_left = gap_left - 1;
          fout_valid <= 1'b0;
          fout_data <= $urandom;
          fout_index <= 9'($urandom);
          fout_tag <= 11'($urandom);
        end else begin
          fout_valid <= 1'b1;
          fout_index <= 9'(send_position);
          fout_data <= bin_words[send_block * POINTS + int'(bitrev9(9'(send_position)))];
          fout_tag <= (send_position == 0) ? tag_of(send_block) : 11'($urandom);
          send_position = send_position + 1;
          if (send_position == POINTS) begin
            send_position = 0;
            send_block = send_block + 1;
            gap_left = (send_block < blocks) ? gap_of(send_block) : 0;
          end
        end
      end
    end
  end

  // Register file model: apply block b's contexts and window on its blk_sync edge, and put
  // other values on both buses while the extractor is idle, which it must not use.
  int sync_count;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      sync_count = 0;
      ctx_active <= '0;
      window_table <= '0;
    end else if (blk_sync) begin
      if (sync_count >= blocks) begin
        $error("tb_extract: blk_sync for block %0d, beyond the last block", sync_count);
        errors = errors + 1;
      end else begin
        for (int c = 0; c < NUM_CONTEXTS; c++)
          ctx_active[18 * c +: 18] <= context_words[sync_count * NUM_CONTEXTS + c];
        for (int w = 0; w < 128; w++)
          window_table[12 * w +: 12] <= weight_words[sync_count * 128 + w];
      end
      sync_count = sync_count + 1;
    end else if (extractor_idle) begin
      for (int c = 0; c < NUM_CONTEXTS; c++)
        ctx_active[18 * c +: 18] <= 18'($urandom);
      for (int w = 0; w < 128; w++)
        window_table[12 * w +: 12] <= 12'($urandom);
    end
  end

  // Check every bin read against the schedule. Block b's first read must come in the run
  // cycle after its last write, and no read of block b may meet block b+2's first write.
  int          read_subband;
  int          read_offset;
  int          first_read_block;
  int          schedule_errors;
  logic [8:0]  expected_bin;
  bit          late_reported [MAX_BLOCKS];
  bit          collision_reported [MAX_BLOCKS];

  initial begin
    read_subband = 0;
    read_offset = 0;
    first_read_block = -1;
    schedule_errors = 0;
  end

  always @(posedge clk) begin
    if (rst_n_sync && run && rd_en) begin
      if (read_subband >= subbands) begin
        $error("tb_extract: bin read %0d beyond the last subband", rd_bin);
        errors = errors + 1;
      end else begin
        expected_bin = k0_of(read_subband) + 9'(read_offset);
        if (run_cycles != read_cycle_of(read_subband) + read_offset || rd_bin != expected_bin) begin
          if (schedule_errors < 10)
            $display("tb_extract: ERROR subband %0d bin %0d read bin %0d in run cycle %0d, expected bin %0d in run cycle %0d",
                     read_subband, read_offset, rd_bin, run_cycles, expected_bin, read_cycle_of(read_subband) + read_offset);
          schedule_errors = schedule_errors + 1;
          errors = errors + 1;
        end
        if (block_of(read_subband) != first_read_block) begin
          first_read_block = block_of(read_subband);
          assert (run_cycles == last_write_cycle[first_read_block] + 1)
          else begin
            $error("tb_extract: block %0d first read in run cycle %0d, last write in %0d",
                   first_read_block, run_cycles, last_write_cycle[first_read_block]);
            errors = errors + 1;
          end
        end
        assert (run_cycles <= last_write_cycle[block_of(read_subband)] + POINTS || late_reported[block_of(read_subband)])
        else begin
          $error("tb_extract: block %0d read in run cycle %0d, over 512 cycles after its last write",
                 block_of(read_subband), run_cycles);
          late_reported[block_of(read_subband)] = 1'b1;
          errors = errors + 1;
        end
        assert (writes_begun + ((fout_valid && fout_index == 9'd1) ? 1 : 0) <= block_of(read_subband) + 2
                || collision_reported[block_of(read_subband)])
        else begin
          $error("tb_extract: block %0d read in run cycle %0d after block %0d began writing its half",
                 block_of(read_subband), run_cycles, block_of(read_subband) + 2);
          collision_reported[block_of(read_subband)] = 1'b1;
          errors = errors + 1;
        end
        read_offset = read_offset + 1;
        if (read_offset == size_of(read_subband)) begin
          read_offset = 0;
          read_subband = read_subband + 1;
        end
      end
    end
  end

  // A block is claimed only when the previous one is fully fetched and its last subband has
  // loaded its last window weights (bin L-8 loads in the cycle after read L-7).
  always @(posedge clk) begin
    if (rst_n_sync && blk_sync) begin
      assert (!u_extractor.fetch_busy && !u_extractor.sel_valid && !u_extractor.next_valid
              && (!u_extractor.read_active
                  || int'(u_extractor.read_l) >= (u_extractor.read_len32 ? 32 : 16) - 7))
      else begin
        $error("tb_extract: block claimed at cycle %0d while the previous block still needs its configuration", cycles);
        errors = errors + 1;
      end
    end
  end

  // count stalls at the points where timing matters
  int stalled_first_reads;
  int stalled_claims;

  initial begin
    stalled_first_reads = 0;
    stalled_claims = 0;
  end

  always @(posedge clk) begin
    if (rst_n_sync && !run) begin
      if (rd_en && read_offset == 0)
        stalled_first_reads = stalled_first_reads + 1;
      if (u_extractor.start_block)
        stalled_claims = stalled_claims + 1;
    end
  end

  // check every rotator output against the model, and its latency from the first read
  int beat;
  int subband_out;
  int failed_subbands;
  int beat_errors;

  initial begin
    beat = 0;
    subband_out = 0;
    failed_subbands = 0;
    beat_errors = 0;
  end

  always @(posedge clk) begin
    if (rst_n_sync && run && r_valid) begin
      if (beat >= beats) begin
        $error("tb_extract: output beyond the last beat");
        errors = errors + 1;
      end else begin
        if ({r_last, r_first, r_size32, r_antenna, r_context, r_data} !== expected_words[beat]) begin
          if (errors < 10)
            $display("tb_extract: ERROR beat %0d (subband %0d): got last %0b first %0b size32 %0b antenna %0d context %0d data %08x, expected %011x",
                   beat, subband_out, r_last, r_first, r_size32, r_antenna, r_context, r_data, expected_words[beat]);
          beat_errors = beat_errors + 1;
          errors = errors + 1;
        end
        if (r_first && run_cycles != read_cycle_of(subband_out) + EXTRACT_TO_ROT) begin
          if (errors < 10)
            $display("tb_extract: ERROR subband %0d first output %0d run cycles after its first read, expected %0d",
                     subband_out, run_cycles - read_cycle_of(subband_out), EXTRACT_TO_ROT);
          errors = errors + 1;
        end
        beat = beat + 1;
        if (r_last) begin
          if (beat_errors > 0)
            failed_subbands = failed_subbands + 1;
          beat_errors = 0;
          subband_out = subband_out + 1;
          if (subband_out % 16 == 0 || subband_out == subbands)
            $display("tb_extract: %0d of %0d subbands out, %0d failed, cycle %0d", subband_out, subbands,
                     failed_subbands, cycles);
        end
      end
    end
  end

  // control outputs are known after reset, and outputs hold across a stalled edge
  logic [51:0] held_outputs;
  bit          stalled_edge;

  always @(posedge clk) begin
    stalled_edge <= rst_n_sync && !run;
  end

  always @(negedge clk) begin
    if (rst_n_sync && $isunknown({rd_en, block_release, blk_sync, extractor_idle, block_done, block_ready, x_valid, r_valid})) begin
      $error("tb_extract: control output unknown at cycle %0d", cycles);
      errors = errors + 1;
    end
    if (stalled_edge && {r_valid, r_first, r_last, r_size32, r_antenna, r_context, x_valid, x_first, x_last, rd_en,
                         r_valid ? r_data : 32'd0} !== held_outputs) begin
      $error("tb_extract: outputs changed across a stalled edge at cycle %0d", cycles);
      errors = errors + 1;
    end
    held_outputs = {r_valid, r_first, r_last, r_size32, r_antenna, r_context, x_valid, x_first, x_last, rd_en,
                    r_valid ? r_data : 32'd0};
  end

  // count block events
  int done_count;
  int release_count;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      done_count = 0;
      release_count = 0;
    end else begin
      if (block_done)
        done_count = done_count + 1;
      if (block_release)
        release_count = release_count + 1;
      if (extractor_idle && rd_en) begin
        $error("tb_extract: extractor idle while reading at cycle %0d", cycles);
        errors = errors + 1;
      end
    end
  end

  // finish once every beat is out and every block is done
  initial begin
    wait (rst_n_sync);
    while (cycles < TIMEOUT_CYCLES && !(beat >= beats && done_count >= blocks && send_block >= blocks)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (beat < beats || done_count != blocks || release_count != blocks || sync_count != blocks) begin
      $error("tb_extract: incomplete, %0d of %0d beats, %0d done, %0d released, %0d synced, of %0d blocks",
             beat, beats, done_count, release_count, sync_count, blocks);
      errors = errors + 1;
    end
    if (!extractor_idle) begin
      $error("tb_extract: extractor not idle at the end");
      errors = errors + 1;
    end
    $display("tb_extract: %0d subbands, %0d beats, %0d blocks, %0d stalled cycles of %0d",
             subband_out, beat, done_count, stall_total, cycles);
    $display("tb_extract: stalls held %0d first reads and %0d block claims", stalled_first_reads, stalled_claims);
    if (errors == 0)
      $display("tb_extract: PASS");
    else
      $fatal(1, "tb_extract: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
