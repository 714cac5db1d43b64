// Short IFFT unit testbench
`timescale 1ns / 1ps

module tb_ifft32;

  localparam int MAX_SUBBANDS = 256;
  localparam int MAX_SAMPLES = MAX_SUBBANDS * 32;
  localparam longint LATENCY = 70;
  localparam longint TIMEOUT_CYCLES = 100000;

  logic        clk;
  logic        rst_n_sync;
  logic        scan_en;
  logic        run;
  logic        r_valid;
  logic [31:0] r_data;
  logic        r_first;
  logic        r_last;
  logic        r_size32;
  logic [1:0]  r_antenna;
  logic [4:0]  r_context;
  logic        y_valid;
  logic [31:0] y_data;
  logic        y_last;
  logic [1:0]  y_antenna;
  logic [4:0]  y_context;

  logic [31:0] input_words [MAX_SAMPLES];
  logic [39:0] expected_beats [MAX_SAMPLES];
  logic [24:0] schedule [MAX_SUBBANDS];
  logic [31:0] counts [3];
  string       folder;
  int          subbands;
  int          corrupt;

  ifft32 u_dut (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .r_valid    (r_valid),
    .r_data     (r_data),
    .r_first    (r_first),
    .r_last     (r_last),
    .r_size32   (r_size32),
    .r_antenna  (r_antenna),
    .r_context  (r_context),
    .y_valid    (y_valid),
    .y_data     (y_data),
    .y_last     (y_last),
    .y_antenna  (y_antenna),
    .y_context  (y_context)
  );

  // 1 GHz clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // load the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_ifft32: give +vectors=FOLDER");
    end
    $readmemh({folder, "/count.hex"}, counts);
    subbands = int'(counts[0]);
    if (subbands < 1 || subbands > MAX_SUBBANDS || counts[1] > MAX_SAMPLES) begin
      $fatal(1, "tb_ifft32: bad counts in %s", folder);
    end
    $readmemh({folder, "/input.hex"}, input_words, 0, int'(counts[1]) - 1);
    $readmemh({folder, "/expected.hex"}, expected_beats, 0, int'(counts[2]) - 1);
    $readmemh({folder, "/schedule.hex"}, schedule, 0, subbands - 1);
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      expected_beats[corrupt][0] = !expected_beats[corrupt][0];
      $display("tb_ifft32: expected beat %0d corrupted on purpose", corrupt);
    end
    $display("tb_ifft32: %0d subbands, %0d samples, %0d beats from %s", subbands, counts[1], counts[2], folder);
  end

  function automatic bit stall_of(int subband);
    return schedule[subband][24];
  endfunction

  function automatic int size_of(int subband);
    return schedule[subband][23] ? 32 : 16;
  endfunction

  // Phases: first reset with run low, random traffic, a reset in the middle of it, then the vectors.
  // Every input is driven from a clocked block, so that it changes after the gated clocks sample it.
  // The random traffic goes on through the second reset, and a new subband starts at its last edge.
  // The IFFT must drop all of it, since its inputs count for nothing in reset.
  typedef enum int {RESET, JUNK, RESET_AGAIN, VECTORS} phase_t;

  phase_t phase;
  longint cycles;
  longint run_cycles;
  longint junk_cycles;
  int     reset_left;
  int     stall_cycles;
  int     stall_left;
  int     send_subband;

  initial begin
    scan_en = 1'b0;
    rst_n_sync = 1'b0;
    phase = RESET;
    cycles = 0;
    stall_cycles = 0;
    stall_left = 0;
    junk_cycles = longint'($urandom_range(60, 400));
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst_n_sync)
      run_cycles <= 0;
    else if (run)
      run_cycles <= run_cycles + 1;
  end

  always @(posedge clk) begin
    case (phase)
      RESET: begin
        if (cycles == 6) begin
          rst_n_sync <= 1'b1;
          phase <= JUNK;
        end
      end
      JUNK: begin
        if (cycles == 10 + junk_cycles) begin
          rst_n_sync <= 1'b0;
          reset_left <= 8;
          phase <= RESET_AGAIN;
          $display("tb_ifft32: reset after %0d cycles of random traffic", junk_cycles);
        end
      end
      RESET_AGAIN: begin
        // count with nonblocking writes, since the input driver reads reset_left at the same edge
        reset_left <= reset_left - 1;
        if (reset_left == 1) begin
          rst_n_sync <= 1'b1;
          phase <= VECTORS;
        end
      end
      default: begin
      end
    endcase
  end

  // drive run like the egress register, in stall bursts where the schedule asks for them
  always @(posedge clk) begin
    bit stalling;
    stalling = phase == JUNK || phase == RESET_AGAIN
               || (phase == VECTORS && stall_of((send_subband < subbands) ? send_subband : subbands - 1));
    if (phase == RESET) begin
      run <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      run <= 1'b0;
      stall_cycles = stall_cycles + 1;
    end else if (stalling && $urandom_range(0, 7) == 0) begin
      stall_left = ($urandom_range(0, 31) == 0) ? int'($urandom_range(20, 200)) : int'($urandom_range(0, 4));
      run <= 1'b0;
      stall_cycles = stall_cycles + 1;
    end else begin
      run <= 1'b1;
    end
  end

  // feed subbands as the rotator does, contiguous inside a subband and held while run is low
  longint start_cycle [MAX_SUBBANDS];
  int     send_index;
  int     send_sample;
  int     gap_left;
  int     wire_subband;
  int     junk_size;
  int     junk_index;

  initial begin
    send_subband = 0;
    send_index = 0;
    send_sample = 0;
    gap_left = 0;
    junk_index = 0;
    junk_size = 16;
    r_valid = 1'b0;
    r_first = 1'b0;
    r_last = 1'b0;
    r_data = '0;
    r_size32 = 1'b0;
    r_antenna = '0;
    r_context = '0;
  end

  always @(posedge clk) begin
    if ((phase == JUNK && run) || (phase == RESET_AGAIN && reset_left > 1)) begin
      if (phase == RESET_AGAIN && reset_left == 2)
        junk_index = 0;
      if (junk_index == 0)
        junk_size = ($urandom_range(0, 1) == 1) ? 32 : 16;
      r_valid <= 1'b1;
      r_first <= junk_index == 0;
      r_last <= junk_index == junk_size - 1;
      r_data <= $urandom;
      r_size32 <= junk_size == 32;
      r_antenna <= 2'($urandom);
      r_context <= 5'($urandom);
      junk_index = (junk_index + 1) % junk_size;
    end else if (phase == RESET || phase == RESET_AGAIN) begin
      r_valid <= 1'b0;
      r_first <= 1'b0;
      r_last <= 1'b0;
      if (phase == RESET_AGAIN)
        gap_left = int'(schedule[0][15:0]);
    end else if (phase == VECTORS && run) begin
      if (r_valid && r_first)
        start_cycle[wire_subband] = run_cycles;
      if (gap_left > 0 || send_subband >= subbands) begin
        if (gap_left > 0)
          gap_left = gap_left - 1;
        r_valid <= 1'b0;
        r_first <= 1'b0;
        r_last <= 1'b0;
        r_data <= $urandom;
        r_size32 <= 1'($urandom);
        r_antenna <= 2'($urandom);
        r_context <= 5'($urandom);
      end else begin
        r_valid <= 1'b1;
        r_first <= send_index == 0;
        r_last <= send_index == size_of(send_subband) - 1;
        r_data <= input_words[send_sample];
        r_size32 <= schedule[send_subband][23];
        r_antenna <= schedule[send_subband][22:21];
        r_context <= schedule[send_subband][20:16];
        wire_subband = send_subband;
        send_sample = send_sample + 1;
        send_index = send_index + 1;
        if (send_index == size_of(send_subband)) begin
          send_index = 0;
          send_subband = send_subband + 1;
          gap_left = (send_subband < subbands) ? int'(schedule[send_subband][15:0]) : 0;
        end
      end
    end
  end

  // check every output transfer against the model
  int receive_subband;
  int receive_beat;
  int beat;
  int subband_errors;
  int mismatches;
  int passed;
  int failed;

  initial begin
    receive_subband = 0;
    receive_beat = 0;
    beat = 0;
    subband_errors = 0;
    mismatches = 0;
    passed = 0;
    failed = 0;
  end

  always @(posedge clk) begin
    if (rst_n_sync && $isunknown({y_valid, run})) begin
      $error("tb_ifft32: y_valid or run unknown at cycle %0d", cycles);
      mismatches++;
    end
    if (phase == VECTORS && run && y_valid) begin
      if (receive_subband >= subbands) begin
        $error("tb_ifft32: output beyond the last subband at cycle %0d", cycles);
        mismatches++;
      end else begin
        if ({y_last, y_antenna, y_context, y_data} !== expected_beats[beat]) begin
          subband_errors++;
          if (mismatches < 20)
            $error("tb_ifft32: subband %0d beat %0d: got last %0d user %02x data %08x, expected %010x",
                   receive_subband, receive_beat, y_last, {y_antenna, y_context}, y_data, expected_beats[beat]);
          mismatches++;
        end
        if (receive_beat == 0 && run_cycles - start_cycle[receive_subband] != LATENCY) begin
          $error("tb_ifft32: subband %0d latency %0d run cycles, expected %0d", receive_subband,
                 run_cycles - start_cycle[receive_subband], LATENCY);
          subband_errors++;
          mismatches++;
        end
        beat++;
        receive_beat++;
        if (receive_beat == 3 * size_of(receive_subband) / 4) begin
          if (subband_errors == 0) begin
            passed++;
            $display("tb_ifft32: subband %0d (%0d points) passed at cycle %0d", receive_subband,
                     size_of(receive_subband), cycles);
          end else begin
            failed++;
            $display("tb_ifft32: subband %0d FAILED with %0d errors", receive_subband, subband_errors);
          end
          subband_errors = 0;
          receive_beat = 0;
          receive_subband++;
        end
      end
    end
  end

  // outputs must hold across a stalled edge
  logic [40:0] held_outputs;
  bit          stalled_edge;

  always @(posedge clk) begin
    stalled_edge <= rst_n_sync && !run;
  end

  always @(negedge clk) begin
    if (stalled_edge && {y_valid, y_last, y_antenna, y_context, y_data} !== held_outputs) begin
      $error("tb_ifft32: outputs changed across a stalled edge at cycle %0d", cycles);
      mismatches++;
    end
    held_outputs = {y_valid, y_last, y_antenna, y_context, y_data};
  end

  // finish when every subband is out and the pipeline has stayed quiet
  initial begin
    wait (phase == VECTORS);
    while (receive_subband < subbands && cycles < TIMEOUT_CYCLES)
      @(posedge clk);
    repeat (500) @(posedge clk);
    $display("tb_ifft32: %0d cycles, %0d stalled", cycles, stall_cycles);
    if (receive_subband < subbands) begin
      $display("tb_ifft32: timed out with %0d of %0d subbands", receive_subband, subbands);
      failed += subbands - receive_subband;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || mismatches != 0)
      $fatal(1, "tb_ifft32: FAIL");
    $finish;
  end

endmodule
