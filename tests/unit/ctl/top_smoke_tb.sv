// Top-level smoke testbench
`timescale 1ns / 1ps

module top_smoke_tb;

  parameter int NUM_CONTEXTS = 16;
  parameter int BLOCKS = 12;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      axil_clk = 1'b1;
      #1.0;
      axil_clk = 1'b0;
      #1.0;
    end
  end

  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [6:0] m_axis_tuser;
  logic m_axis_tready = 1'b1;
  logic [23:0] err_data = '0;
  logic err_valid = 1'b0;
  logic err_ready;
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = 4'hf;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;
  logic [15:0] scan_out;

  kura_fcrx #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .err_data       (err_data),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  // write one register, driven on falling edges
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit done;
    int waited;
    @(negedge axil_clk);
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    bready = 1'b1;
    done = 1'b0;
    waited = 0;
    while (!done && waited < 200) begin
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      b_fire = bvalid && bready;
      if (b_fire && bresp != 2'b00) begin
        $error("write %03h answered %b", addr, bresp);
        errors++;
      end
      @(negedge axil_clk);
      waited++;
      if (aw_fire) begin
        awvalid = 1'b0;
      end
      if (w_fire) begin
        wvalid = 1'b0;
      end
      if (b_fire) begin
        bready = 1'b0;
        done = 1'b1;
      end
    end
    if (!done) begin
      $error("write %03h: no response", addr);
      errors++;
    end
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_fire;
    bit r_fire;
    bit done;
    int waited;
    @(negedge axil_clk);
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    done = 1'b0;
    waited = 0;
    while (!done && waited < 200) begin
      ar_fire = arvalid && arready;
      r_fire = rvalid && rready;
      if (r_fire) begin
        data = rdata;
      end
      @(negedge axil_clk);
      waited++;
      if (ar_fire) begin
        arvalid = 1'b0;
      end
      if (r_fire) begin
        rready = 1'b0;
        done = 1'b1;
      end
    end
  endtask

  // ingress: one alignment beat, then a tone per antenna with some noise
  int beat = -1;
  bit streaming = 1'b0;
  int valid_percent = 100;

  function automatic logic [31:0] sample(int number);
    int antenna;
    int index;
    real phase;
    logic signed [15:0] re;
    logic signed [15:0] im;
    antenna = number % 4;
    index = number / 4;
    phase = 2.0 * 3.14159265358979 * (12.25 + antenna) * index / 512.0;
    re = 16'($rtoi(6000.0 * $cos(phase)) + $signed(16'($urandom % 64)) - 32);
    im = 16'($rtoi(6000.0 * $sin(phase)) + $signed(16'($urandom % 64)) - 32);
    return {im, re};
  endfunction

  // Both streams are driven and checked on falling edges, for the rising edge that follows.
  bit ingress_fire = 1'b0;

  always @(negedge core_clk) begin
    if (streaming) begin
      if (ingress_fire) begin
        beat++;
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid && ($urandom % 100) < valid_percent) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = (beat < 0) ? 32'hdead_beef : sample(beat);
        s_axis_tlast = (beat < 0) || (beat % 4 == 3);
      end
    end
    ingress_fire = s_axis_tvalid && s_axis_tready;
  end

  int egress_beats = 0;
  int egress_lasts = 0;
  int beats_in_chunk = 0;
  int per_context [32];
  int stall_cycles = 0;

  always @(negedge core_clk) begin
    if (egress_beats > 300) begin
      m_axis_tready = ($urandom % 100) < 70;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      egress_beats++;
      beats_in_chunk++;
      if (m_axis_tlast) begin
        egress_lasts++;
        per_context[m_axis_tuser[4:0]]++;
        if (beats_in_chunk != 24 && beats_in_chunk != 12) begin
          $error("chunk of %0d beats", beats_in_chunk);
          errors++;
        end
        beats_in_chunk = 0;
      end
    end
    if (!dut.run) begin
      stall_cycles++;
    end
  end

  initial begin
    logic [31:0] value;
    int expected_chunks;

    $display("top smoke: reset");
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    axil_read(12'h000, value);
    if (value !== 32'h4643_5258) begin
      $error("ID %h", value);
      errors++;
    end

    // flat window on shape 0, a taper on shape 1
    $display("top smoke: configure");
    for (int l = 0; l < 32; l++) begin
      axil_write(12'h400 + 12'(4 * l), 32'd2048);
      axil_write(12'h480 + 12'(4 * l), 32'(1024 + 64 * (l < 16 ? l : 31 - l)));
    end

    // three subbands: 32 bins at bin 8, 16 bins at bin 100, 32 bins across bin 511
    axil_write(12'h100, {7'd0, 9'd8, 7'd0, 5'd0, 2'd0, 1'b1, 1'b1});
    axil_write(12'h104, {7'd0, 9'd100, 7'd0, 5'd1, 2'd1, 1'b0, 1'b1});
    axil_write(12'h10c, {7'd0, 9'd496, 7'd0, 5'd2, 2'd0, 1'b1, 1'b1});
    axil_write(12'h004, 32'h1);
    axil_read(12'h008, value);
    $display("top smoke: STATUS %h after commit", value);

    $display("top smoke: streaming %0d blocks", BLOCKS);
    streaming = 1'b1;
    fork
      begin
        while (egress_lasts < 3 * BLOCKS) begin
          @(negedge core_clk);
        end
      end
      begin
        repeat (BLOCKS * 900 + 20000) @(negedge core_clk);
        $error("timeout with %0d chunks", egress_lasts);
        errors++;
      end
    join_any
    streaming = 1'b0;

    axil_read(12'h01c, value);
    $display("top smoke: %0d egress beats in %0d chunks, %0d blocks extracted, %0d stall cycles", egress_beats,
             egress_lasts, value, stall_cycles);
    $display("top smoke: chunks per context %0d %0d %0d %0d", per_context[0], per_context[1], per_context[2],
             per_context[3]);
    expected_chunks = egress_lasts / 3;
    if (per_context[0] < expected_chunks - 1 || per_context[1] < expected_chunks - 1 || per_context[3] < expected_chunks - 1
        || per_context[2] != 0) begin
      $error("chunks not spread over the enabled contexts");
      errors++;
    end

    if (errors == 0) begin
      $display("top smoke: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("top smoke: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "top smoke test failed");
    end
    $finish;
  end

endmodule
