// Egress unit testbench
`timescale 1ns / 1ps

module tb_egress;

  localparam longint PHASE_CYCLES = 4000;
  localparam int RESET_PHASE = 6;
  localparam int PHASES = 12;
  localparam int DRAIN_CYCLES = 2000;

  logic        clk;
  logic        rst_n;
  logic        rst_n_sync;
  logic        scan_en;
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
  logic        run;

  reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .rst_n_async (),
    .rst_n_sync  (rst_n_sync)
  );

  egress u_dut (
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

  // Phases, each PHASE_CYCLES long:
  //   0 ready high, IFFT-like bursts     1 ready high, every cycle      2 ready at random, 50 %
  //   3 long ready-low stretches        4 ready at random, 90 %         5 ready toggling every cycle
  //   6 reset in mid-traffic            7 one-cycle ready drops         8 ready at random, 10 %
  //   9 ready low for 1000 cycles      10 ready high, every cycle      11 ready at random, bursts
  int     phase;
  longint cycles;
  int     errors;
  int     beats;
  int     accepted;
  int     stalled_cycles;
  int     dropped;

  initial begin
    scan_en = 1'b0;
    phase = 0;
    cycles = 0;
    errors = 0;
    beats = 0;
    accepted = 0;
    stalled_cycles = 0;
    dropped = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles % PHASE_CYCLES == PHASE_CYCLES - 1 && phase < PHASES) begin
      phase <= phase + 1;
      $display("tb_egress: phase %0d done at cycle %0d, %0d beats, %0d stalled cycles", phase, cycles, beats,
               stalled_cycles);
    end
    if (!run)
      stalled_cycles <= stalled_cycles + 1;
  end

  // Items carry a sequence number in their data; last and user follow from it.
  function automatic logic [7:0] side_of(logic [31:0] sequence_number);
    return {sequence_number % 24 == 23, 7'(sequence_number * 37 + 5)};
  endfunction

  // Core reset port, asserted away from the clock edge in the reset phase. The edges after the assertion are
  // A1, A2 and A3. m_axis_tvalid must hold through A1 and A2 and fall just after A2, and the egress is reset
  // at A3. The upstream offers and the downstream takes at A1 and A2, so that the port still carries a beat
  // after A2 and the beats taken at A1 and A2 go to the scoreboard.
  int reset_at;
  bit reset_window;
  longint asserted_cycle;
  int beats_before;

  initial begin
    rst_n = 1'b0;
    reset_window = 1'b0;
    reset_at = RESET_PHASE * int'(PHASE_CYCLES) + int'($urandom_range(100, 2000));
    repeat (20) @(posedge clk);
    #0.2 rst_n = 1'b1;
    wait (cycles == longint'(reset_at));

    // pick a cycle in which a beat is about to be taken and a sample accepted
    do
      @(negedge clk);
    while (!(m_axis_tvalid && m_axis_tready && y_valid && run));
    reset_window = 1'b1;
    asserted_cycle = cycles;
    beats_before = beats;
    #0.1 rst_n = 1'b0;
    #0.05;
    if (m_axis_tvalid !== 1'b1) begin
      $error("tb_egress: m_axis_tvalid fell at the reset assertion, before A1");
      errors++;
    end
    @(negedge clk);
    if (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1) begin
      $error("tb_egress: m_axis_tvalid %b m_axis_tready %b between A1 and A2, expected a beat taken at A2",
             m_axis_tvalid, m_axis_tready);
      errors++;
    end
    @(posedge clk);
    #0.1;
    reset_window = 1'b0;
    if (m_axis_tvalid !== 1'b0) begin
      $error("tb_egress: m_axis_tvalid high just after A2");
      errors++;
    end
    if (u_dut.out_valid !== 1'b1) begin
      $error("tb_egress: egress reset before A3, its output register empty just after A2");
      errors++;
    end
    if (beats != beats_before + 2) begin
      $error("tb_egress: %0d beats scored at A1 and A2, expected 2", beats - beats_before);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (m_axis_tvalid !== 1'b0 || u_dut.out_valid !== 1'b0 || u_dut.fill !== 3'd0 || u_dut.run !== 1'b1) begin
      $error("tb_egress: egress not reset at A3: m_axis_tvalid %b out_valid %b fill %0d run %b", m_axis_tvalid,
             u_dut.out_valid, u_dut.fill, u_dut.run);
      errors++;
    end
    $display("tb_egress: reset asserted in cycle %0d with a beat on the port, beats taken at A1 and A2",
             asserted_cycle);
    repeat (14) @(posedge clk);
    #0.4 rst_n = 1'b1;
  end

  // m_axis_tvalid low from just after A2 until the synchronized reset rises
  int reset_edges;

  initial
    reset_edges = -1;

  always @(negedge rst_n)
    reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n)
      reset_edges <= -1;
    else if (reset_edges >= 0)
      reset_edges <= reset_edges + 1;
  end

  always @(negedge clk) begin
    if ((reset_edges >= 2 || !rst_n_sync) && m_axis_tvalid !== 1'b0) begin
      $error("tb_egress: m_axis_tvalid high %0d edges after the reset assertion, rst_n_sync %b", reset_edges,
             rst_n_sync);
      errors++;
    end
  end

  // upstream register: holds while run is low, restarts its count after a reset
  logic [31:0] next_number;
  int          burst_position;

  initial begin
    next_number = 32'd0;
    burst_position = 0;
    y_valid = 1'b0;
    y_data = '0;
    y_last = 1'b0;
    y_antenna = '0;
    y_context = '0;
  end

  always @(posedge clk) begin
    bit offer;
    if (!rst_n_sync) begin
      y_valid <= 1'b0;
      next_number = 32'h1000_0000 * 32'(phase);
      burst_position = 0;
    end else if (run && phase >= PHASES) begin
      y_valid <= 1'b0;
    end else if (run) begin
      case (phase % 4)
        0: offer = burst_position < 24;
        1: offer = 1'b1;
        2: offer = $urandom_range(0, 1) == 1;
        default: offer = burst_position < 12 || (burst_position >= 16 && burst_position < 40);
      endcase
      offer = offer || reset_window;
      burst_position = (burst_position + 1) % ((phase % 4 == 0) ? 32 : 48);
      y_valid <= offer;
      if (offer) begin
        y_data <= next_number;
        {y_last, y_antenna, y_context} <= side_of(next_number);
        next_number = next_number + 1;
      end else begin
        y_data <= $urandom;
        {y_last, y_antenna, y_context} <= 8'($urandom);
      end
    end
  end

  // downstream ready patterns
  int low_left;

  initial begin
    low_left = 0;
    m_axis_tready = 1'b0;
  end

  always @(posedge clk) begin
    if (phase >= PHASES || reset_window) begin
      m_axis_tready <= 1'b1;
    end else begin
      case (phase)
        0, 1, 10: m_axis_tready <= 1'b1;
        2: m_axis_tready <= $urandom_range(0, 1) == 1;
        3, 11: begin
          if (low_left > 0) begin
            low_left = low_left - 1;
            m_axis_tready <= 1'b0;
          end else if ($urandom_range(0, 63) == 0) begin
            low_left = (phase == 3) ? int'($urandom_range(50, 600)) : int'($urandom_range(1, 8));
            m_axis_tready <= 1'b0;
          end else begin
            m_axis_tready <= (phase == 3) || $urandom_range(0, 3) != 0;
          end
        end
        4: m_axis_tready <= $urandom_range(0, 9) != 0;
        5: m_axis_tready <= !m_axis_tready;
        6: m_axis_tready <= $urandom_range(0, 2) != 0;
        7: m_axis_tready <= $urandom_range(0, 19) != 0;
        8: m_axis_tready <= $urandom_range(0, 9) == 0;
        9: m_axis_tready <= (cycles % PHASE_CYCLES) >= 1000;
        default: m_axis_tready <= 1'b1;
      endcase
    end
  end

  // scoreboard: every accepted item leaves exactly once and in order
  logic [31:0] expect_number;
  longint      accept_cycle [logic [31:0]];
  logic [40:0] held_beat;
  bit          held;

  initial begin
    expect_number = 32'd0;
    held = 1'b0;
  end

  // The scoreboard is reset with the egress at A3, so the beats taken at A1 and A2 are checked.
  always @(posedge clk) begin
    if (!rst_n_sync) begin
      expect_number = 32'h1000_0000 * 32'(phase);
      held = 1'b0;
      dropped += accept_cycle.num();
      accept_cycle.delete();
    end else begin
      if (rst_n_sync && $isunknown({m_axis_tvalid, run})) begin
        $error("tb_egress: m_axis_tvalid or run unknown at cycle %0d", cycles);
        errors++;
      end

      // a stalled beat must stay on the port unchanged
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat[39:0])) begin
        $error("tb_egress: beat withdrawn or changed before it was taken, cycle %0d", cycles);
        errors++;
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_beat = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};

      if (y_valid && run) begin
        accept_cycle[y_data] = cycles;
        accepted++;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tdata !== expect_number || {m_axis_tlast, m_axis_tuser} !== side_of(expect_number)) begin
          if (errors < 20)
            $error("tb_egress: cycle %0d: got %08x last %0d user %02x, expected %08x", cycles, m_axis_tdata,
                   m_axis_tlast, m_axis_tuser, expect_number);
          errors++;
        end else if ((phase == 0 || phase == 1 || phase == 10) && cycles % PHASE_CYCLES >= 16
                     && accept_cycle.exists(m_axis_tdata)
                     && cycles - accept_cycle[m_axis_tdata] != 1) begin
          $error("tb_egress: beat %08x left %0d cycles after it was accepted, expected 1", m_axis_tdata,
                 cycles - accept_cycle[m_axis_tdata]);
          errors++;
        end
        if (accept_cycle.exists(m_axis_tdata))
          accept_cycle.delete(m_axis_tdata);
        expect_number = m_axis_tdata + 1;
        beats++;
      end

      // with ready held high the datapath must never stall
      if ((phase == 0 || phase == 1 || phase == 10) && cycles % PHASE_CYCLES >= 16 && !run) begin
        $error("tb_egress: run low with m_axis_tready held high, cycle %0d", cycles);
        errors++;
      end
    end
  end

  // finish after the last phase has drained
  initial begin
    wait (phase == PHASES);
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (accept_cycle.num() != 0) begin
      $error("tb_egress: %0d accepted items never left", accept_cycle.num());
      errors++;
    end
    $display("tb_egress: %0d cycles, %0d items accepted, %0d dropped by the reset, %0d beats, %0d stalled cycles",
             cycles, accepted, dropped, beats, stalled_cycles);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0)
      $fatal(1, "tb_egress: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
