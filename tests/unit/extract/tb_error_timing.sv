// Error word to extraction timing testbench
`timescale 1ns / 1ps

module tb_error_timing #(
  parameter int NUM_CONTEXTS = 16
) ();

  // A word taken in cycle t must steer every extraction of its user that starts (first bin read)
  // in cycle t + BOUND or later. The design steers from t + STEER_FROM: the delay is sampled four
  // cycles after the first read, and the loops need four cycles to update it. The system
  // testbench's error cases depend on this edge exactly (the specification, section Interface,
  // Timing constants), so the sweep checks it as well as the bound.
  localparam int BOUND = 8;
  localparam int STEER_FROM = 0;

  localparam int USER = 3;
  localparam int FIRST_BIN = 100;
  localparam int POINTS = 512;
  localparam int PERIOD = 700;
  localparam int FIRST_WRITE = 200;
  localparam int SET_LEAD = 300;
  localparam int OFFSET_MIN = -3;
  localparam int OFFSET_MAX = 10;
  localparam int TRIALS = OFFSET_MAX - OFFSET_MIN + 1;

  logic                         clk;
  logic                         rst_n_sync;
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
  logic [23:0]                  err_data;
  logic                         err_valid;
  logic                         err_ready;
  logic                         set_valid;
  logic [12:0]                  set_delay;
  logic [12:0]                  rd_delay;
  logic [23:0]                  rd_freq;
  logic                         err_dropped;

  timing_loops #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_loops (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (1'b0),
    .err_data    (err_data),
    .err_valid   (err_valid),
    .err_ready   (err_ready),
    .kp_shift    (4'd0),
    .ki_shift    (4'd15),
    .set_valid   (set_valid),
    .set_user    (5'(USER)),
    .set_delay   (set_delay),
    .rd_user     (5'(USER)),
    .rd_delay    (rd_delay),
    .rd_freq     (rd_freq),
    .delay_all   (delay_all),
    .err_dropped (err_dropped)
  );

  bin_buffer u_bin_buffer (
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

  extractor #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_extractor (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (1'b0),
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
    .scan_en    (1'b0),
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

  // one 16-bin context of USER, full-scale weights
  initial begin
    run = 1'b1;
    ctx_active = '0;
    ctx_active[17:0] = {9'(FIRST_BIN), 5'(USER), 2'd0, 1'b0, 1'b1};
    for (int w = 0; w < 128; w++)
      window_table[12 * w +: 12] = 12'd4095;
  end

  // Trial k sweeps one offset. Its block's last write lands in cycle last_write(k), so its
  // extraction should start one cycle later. The user's delay is written well ahead, and the
  // error word is taken `offset` cycles before that start.
  function automatic int offset_of(int trial);
    return OFFSET_MIN + trial;
  endfunction

  function automatic longint start_of(int trial);
    return longint'(FIRST_WRITE + PERIOD * trial + POINTS);
  endfunction

  function automatic logic signed [12:0] written_delay(int trial);
    return 13'(37 * trial - 300);
  endfunction

  function automatic logic signed [15:0] error_of(int trial);
    return (trial % 2 == 0) ? 16'sd40 : -16'sd56;
  endfunction

  // With kp_shift 0 a word of e moves the delay by e units; ki_shift 15 adds under half a unit.
  function automatic logic signed [12:0] steered_delay(int trial);
    return 13'(written_delay(trial) + error_of(trial));
  endfunction

  // what the rotator's step register holds for a delay
  function automatic logic [15:0] step_of(logic signed [12:0] delay);
    return 16'hE000 - 16'({{2{delay[12]}}, delay, 1'b0});
  endfunction

  // cycle counter: `cycle` names the cycle that ends at the next rising edge
  longint cycle;
  int     reset_count;

  initial begin
    cycle = 0;
    reset_count = 0;
    rst_n_sync = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_count < 8)
      reset_count <= reset_count + 1;
    else
      rst_n_sync <= 1'b1;
  end

  // drive the next cycle's FFT output, delay writes and error words
  longint next;
  int     trial_now;
  longint position;

  always @(posedge clk) begin
    next = cycle + 1;
    fout_valid <= 1'b0;
    fout_index <= '0;
    fout_data <= 32'h0123_4567;
    fout_tag <= '0;
    set_valid <= 1'b0;
    set_delay <= '0;
    err_valid <= 1'b0;
    err_data <= '0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      position = next - (start_of(trial) - POINTS);
      if (position >= 0 && position < POINTS) begin
        fout_valid <= 1'b1;
        fout_index <= 9'(position);
        fout_data <= {16'(trial), 16'(position)};
      end
      if (next == start_of(trial) - SET_LEAD) begin
        set_valid <= 1'b1;
        set_delay <= written_delay(trial);
      end
      if (next == start_of(trial) - offset_of(trial)) begin
        err_valid <= 1'b1;
        err_data <= {5'(USER), 3'd0, error_of(trial)};
      end
    end
  end

  // record when each word is taken and each extraction starts
  longint taken_cycle [TRIALS];
  longint read_cycle [TRIALS];
  int     words_taken;
  int     reads_seen;
  int     records_seen;
  int     outputs_seen;
  int     errors;
  bit     read_before;
  bit     used_new [TRIALS];

  initial begin
    words_taken = 0;
    reads_seen = 0;
    records_seen = 0;
    outputs_seen = 0;
    errors = 0;
    read_before = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n_sync) begin
      if (err_valid && err_ready && words_taken < TRIALS) begin
        taken_cycle[words_taken] = cycle;
        words_taken++;
      end
      if (rd_en && !read_before && reads_seen < TRIALS) begin
        read_cycle[reads_seen] = cycle;
        if (cycle != start_of(reads_seen)) begin
          $error("tb_error_timing: extraction %0d started in cycle %0d, expected %0d", reads_seen, cycle,
                 start_of(reads_seen));
          errors++;
        end
        reads_seen++;
      end
      read_before = rd_en;
    end
  end

  // check the delay that each extraction hands to the rotator
  always @(posedge clk) begin
    if (rst_n_sync && x_valid && x_first) begin
      if (records_seen >= TRIALS) begin
        $error("tb_error_timing: extraction record beyond the last trial");
        errors++;
      end else begin
        if ($signed(x_delay) == steered_delay(records_seen)) begin
          used_new[records_seen] = 1'b1;
        end else if ($signed(x_delay) == written_delay(records_seen)) begin
          used_new[records_seen] = 1'b0;
        end else begin
          $error("tb_error_timing: extraction %0d took delay %0d, neither %0d nor %0d", records_seen,
                 $signed(x_delay), written_delay(records_seen), steered_delay(records_seen));
          errors++;
        end
        records_seen++;
      end
    end
  end

  // check the step that the rotator's phase accumulator adds for each bin
  always @(posedge clk) begin
    if (rst_n_sync && r_valid && r_first && outputs_seen < TRIALS) begin
      if (u_rotator.step !== step_of(used_new[outputs_seen] ? steered_delay(outputs_seen) : written_delay(outputs_seen))) begin
        $error("tb_error_timing: extraction %0d rotates with step %04x, expected %04x", outputs_seen, u_rotator.step,
               step_of(used_new[outputs_seen] ? steered_delay(outputs_seen) : written_delay(outputs_seen)));
        errors++;
      end
      outputs_seen++;
    end
  end

  // the loop itself must hold the steered delay once the trial is over
  always @(posedge clk) begin
    for (int trial = 0; trial < TRIALS; trial++) begin
      if (rst_n_sync && cycle == start_of(trial) + 40 && $signed(rd_delay) != steered_delay(trial)) begin
        $error("tb_error_timing: trial %0d: loop delay %0d after the word, expected %0d", trial, $signed(rd_delay),
               steered_delay(trial));
        errors++;
      end
    end
  end

  // sweep the offsets, then judge the edge and the bound
  int    offset;
  bit    bound_checked;
  string verdict;
  string note;

  initial begin
    bound_checked = 1'b0;
    wait (rst_n_sync);
    while (outputs_seen < TRIALS && cycle < start_of(TRIALS - 1) + 200)
      @(posedge clk);
    repeat (10) @(posedge clk);
    if (words_taken != TRIALS || reads_seen != TRIALS || records_seen != TRIALS || outputs_seen != TRIALS) begin
      $error("tb_error_timing: incomplete, %0d words, %0d reads, %0d records, %0d outputs of %0d trials",
             words_taken, reads_seen, records_seen, outputs_seen, TRIALS);
      errors++;
    end else begin
      for (int trial = 0; trial < TRIALS; trial++) begin
        offset = int'(read_cycle[trial] - taken_cycle[trial]);
        if (offset != offset_of(trial)) begin
          $error("tb_error_timing: trial %0d: word taken %0d cycles before the start, planned %0d", trial, offset,
                 offset_of(trial));
          errors++;
        end
        verdict = used_new[trial] ? "steered" : "not steered";
        note = (offset == BOUND) ? ", the bound" : "";
        $display("tb_error_timing: word taken in cycle t = %0d, extraction starts in t%0s%0d, delay %0d (%0s)%0s",
                 taken_cycle[trial], offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                 used_new[trial] ? steered_delay(trial) : written_delay(trial), verdict, note);
        if (used_new[trial] != (offset >= STEER_FROM)) begin
          $error("tb_error_timing: a word taken %0d cycles before the start %s the extraction, expected %s", offset,
                 used_new[trial] ? "steers" : "does not steer", offset >= STEER_FROM ? "to steer" : "not to");
          errors++;
        end
        if (offset == BOUND) begin
          bound_checked = 1'b1;
          if (!used_new[trial]) begin
            $error("tb_error_timing: a word taken in cycle t does not steer an extraction that starts in t+%0d", BOUND);
            errors++;
          end
        end
      end
    end
    if (!bound_checked) begin
      $error("tb_error_timing: the sweep missed the bound t+%0d", BOUND);
      errors++;
    end
    if (errors == 0) begin
      $display("tb_error_timing: steered from t+%0d, bound t+%0d met", STEER_FROM, BOUND);
      $display("tb_error_timing: PASS");
    end else begin
      $fatal(1, "tb_error_timing: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
