// Short IFFT and egress together, with the stall closed
`timescale 1ns / 1ps

module tb_ifft_egress;

  localparam int MAX_SUBBANDS = 256;
  localparam int MAX_SAMPLES = MAX_SUBBANDS * 32;
  localparam longint IFFT_TO_EGRESS = 71;
  localparam longint TIMEOUT_CYCLES = 200000;

  logic        clk;
  logic        rst_n;
  logic        rst_n_async;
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
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [6:0]  m_axis_tuser;
  logic        m_axis_tready;

  logic [31:0] input_words [MAX_SAMPLES];
  logic [39:0] expected_beats [MAX_SAMPLES];
  logic [24:0] schedule [MAX_SUBBANDS];
  logic [31:0] counts [3];
  string       folder;
  int          subbands;

  reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .rst_n_async (rst_n_async),
    .rst_n_sync  (rst_n_sync)
  );

  ifft32 u_ifft (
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

  egress u_egress (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (scan_en),
    .y_valid       (y_valid),
    .y_data        (y_data),
    .y_last        (y_last),
    .y_antenna     (y_antenna),
    .y_context     (y_context),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .run           (run)
  );

  // 1 GHz clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // load the vectors; the whole set is sent twice, first with ready high, then with ready patterns
  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_ifft_egress: give +vectors=FOLDER");
    $readmemh({folder, "/count.hex"}, counts);
    subbands = int'(counts[0]);
    if (subbands < 1 || subbands > MAX_SUBBANDS || counts[1] > MAX_SAMPLES)
      $fatal(1, "tb_ifft_egress: bad counts in %s", folder);
    $readmemh({folder, "/input.hex"}, input_words, 0, int'(counts[1]) - 1);
    $readmemh({folder, "/expected.hex"}, expected_beats, 0, int'(counts[2]) - 1);
    $readmemh({folder, "/schedule.hex"}, schedule, 0, subbands - 1);
    $display("tb_ifft_egress: %0d subbands from %s, sent twice", subbands, folder);
  end

  function automatic int size_of(int subband);
    return schedule[subband][23] ? 32 : 16;
  endfunction

  longint cycles;
  int     errors;

  initial begin
    scan_en = 1'b0;
    cycles = 0;
    errors = 0;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b1;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // feed both passes back to back, holding every sample while run is low
  longint start_cycle [2 * MAX_SUBBANDS];
  int     send_pass;
  int     send_subband;
  int     send_index;
  int     send_sample;
  int     wire_subband;

  initial begin
    send_pass = 0;
    send_subband = 0;
    send_index = 0;
    send_sample = 0;
    r_valid = 1'b0;
    r_first = 1'b0;
    r_last = 1'b0;
    r_data = '0;
    r_size32 = 1'b0;
    r_antenna = '0;
    r_context = '0;
  end

  always @(posedge clk) begin
    if (rst_n_sync && run) begin
      if (r_valid && r_first)
        start_cycle[wire_subband] = cycles;
      if (send_pass < 2) begin
        r_valid <= 1'b1;
        r_first <= send_index == 0;
        r_last <= send_index == size_of(send_subband) - 1;
        r_data <= input_words[send_sample];
        r_size32 <= schedule[send_subband][23];
        r_antenna <= schedule[send_subband][22:21];
        r_context <= schedule[send_subband][20:16];
        wire_subband = send_pass * subbands + send_subband;
        send_sample++;
        send_index++;
        if (send_index == size_of(send_subband)) begin
          send_index = 0;
          send_subband++;
          if (send_subband == subbands) begin
            send_subband = 0;
            send_sample = 0;
            send_pass++;
          end
        end
      end else begin
        r_valid <= 1'b0;
        r_first <= 1'b0;
        r_last <= 1'b0;
      end
    end
  end

  // ready: high for the first pass, then random with long low stretches
  int receive_pass;
  int low_left;

  initial begin
    m_axis_tready = 1'b1;
    low_left = 0;
  end

  always @(posedge clk) begin
    if (receive_pass == 0) begin
      m_axis_tready <= 1'b1;
    end else if (low_left > 0) begin
      low_left = low_left - 1;
      m_axis_tready <= 1'b0;
    end else if ($urandom_range(0, 99) == 0) begin
      low_left = int'($urandom_range(20, 300));
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= $urandom_range(0, 3) != 0;
    end
  end

  // check every beat against the model
  int receive_subband;
  int receive_beat;
  int beat;
  int stalls;
  int passed;
  int failed;
  int subband_errors;

  initial begin
    receive_pass = 0;
    receive_subband = 0;
    receive_beat = 0;
    beat = 0;
    stalls = 0;
    passed = 0;
    failed = 0;
    subband_errors = 0;
  end

  always @(posedge clk) begin
    if (rst_n_sync && !run) begin
      stalls++;
      if (receive_pass == 0) begin
        $error("tb_ifft_egress: run low with m_axis_tready held high, cycle %0d", cycles);
        errors++;
      end
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (receive_pass >= 2) begin
        $error("tb_ifft_egress: beat beyond the last subband at cycle %0d", cycles);
        errors++;
      end else begin
        if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected_beats[beat]) begin
          if (errors < 20)
            $error("tb_ifft_egress: pass %0d subband %0d beat %0d: got %0d %02x %08x, expected %010x", receive_pass,
                   receive_subband, receive_beat, m_axis_tlast, m_axis_tuser, m_axis_tdata, expected_beats[beat]);
          subband_errors++;
          errors++;
        end
        if (receive_pass == 0 && receive_beat == 0
            && cycles - start_cycle[receive_subband] != IFFT_TO_EGRESS) begin
          $error("tb_ifft_egress: subband %0d first beat %0d cycles after its first sample, expected %0d",
                 receive_subband, cycles - start_cycle[receive_subband], IFFT_TO_EGRESS);
          subband_errors++;
          errors++;
        end
        beat++;
        receive_beat++;
        if (receive_beat == 3 * size_of(receive_subband) / 4) begin
          if (subband_errors == 0)
            passed++;
          else
            failed++;
          subband_errors = 0;
          receive_beat = 0;
          receive_subband++;
          if (receive_subband == subbands) begin
            $display("tb_ifft_egress: pass %0d done at cycle %0d, %0d stalled cycles", receive_pass, cycles, stalls);
            receive_subband = 0;
            beat = 0;
            receive_pass++;
          end
        end
      end
    end
  end

  // finish after both passes and a quiet tail
  initial begin
    wait (rst_n_sync);
    while (receive_pass < 2 && cycles < TIMEOUT_CYCLES)
      @(posedge clk);
    repeat (500) @(posedge clk);
    if (receive_pass < 2) begin
      $display("tb_ifft_egress: timed out in pass %0d at subband %0d", receive_pass, receive_subband);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0)
      $fatal(1, "tb_ifft_egress: FAIL");
    $finish;
  end

endmodule
