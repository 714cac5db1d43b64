// Register file and AXI4-Lite engine unit testbench
`timescale 1ns / 1ps

module registers_tb;

  parameter int NUM_CONTEXTS = 16;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam realtime AXIL_PERIOD = 2.0;

  // core clock and a half-rate clock with aligned rising edges
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      axil_clk = 1'b1;
      #(AXIL_PERIOD / 2);
      axil_clk = 1'b0;
      #(AXIL_PERIOD / 2);
    end
  end

  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic core_rst_n_sync;
  logic axil_rst_n_sync;

  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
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

  logic req_toggle;
  logic req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0] req_wstrb;
  logic ack_toggle;
  logic ack_error;
  logic [31:0] ack_rdata;

  logic [NUM_CONTEXTS*18-1:0] ctx_active;
  logic [4*32*12-1:0] window_table;
  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic set_valid;
  logic [4:0] set_user;
  logic [12:0] set_delay;
  logic [4:0] rd_user;
  logic [12:0] rd_delay;
  logic [23:0] rd_freq;
  logic [NUM_CONTEXTS*13-1:0] delay_all;

  logic [23:0] err_data = '0;
  logic err_valid = 1'b0;
  logic err_ready;
  logic err_dropped;
  logic tlast_error = 1'b0;
  logic block_done = 1'b0;
  logic run = 1'b1;
  logic blk_sync = 1'b0;
  logic extractor_idle = 1'b1;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (1'b0),
    .rst_n_async (),
    .rst_n_sync  (core_rst_n_sync)
  );

  reset_sync u_axil_reset (
    .clk         (axil_clk),
    .rst_n       (axil_rst_n),
    .test_mode   (1'b0),
    .rst_n_async (),
    .rst_n_sync  (axil_rst_n_sync)
  );

  axil_slave u_axil (
    .clk              (axil_clk),
    .rst_n_sync       (axil_rst_n_sync),
    .scan_en          (1'b0),
    .core_in_reset    (~core_rst_n_sync),
    .s_axil_awaddr    (awaddr),
    .s_axil_awvalid   (awvalid),
    .s_axil_awready   (awready),
    .s_axil_wdata     (wdata),
    .s_axil_wstrb     (wstrb),
    .s_axil_wvalid    (wvalid),
    .s_axil_wready    (wready),
    .s_axil_bresp     (bresp),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (bready),
    .s_axil_araddr    (araddr),
    .s_axil_arvalid   (arvalid),
    .s_axil_arready   (arready),
    .s_axil_rdata     (rdata),
    .s_axil_rresp     (rresp),
    .s_axil_rvalid    (rvalid),
    .s_axil_rready    (rready),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack_toggle       (ack_toggle),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata)
  );

  reg_file #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_regs (
    .clk            (core_clk),
    .rst_n_sync     (core_rst_n_sync),
    .scan_en        (1'b0),
    .axil_in_reset  (~axil_rst_n_sync),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .ctx_active     (ctx_active),
    .window_table   (window_table),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .set_valid      (set_valid),
    .set_user       (set_user),
    .set_delay      (set_delay),
    .rd_user        (rd_user),
    .rd_delay       (rd_delay),
    .rd_freq        (rd_freq),
    .tlast_error    (tlast_error),
    .err_dropped    (err_dropped),
    .block_done     (block_done),
    .run            (run),
    .blk_sync       (blk_sync),
    .extractor_idle (extractor_idle)
  );

  timing_loops #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_loops (
    .clk         (core_clk),
    .rst_n_sync  (core_rst_n_sync),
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

  // A second register file, driven at its request port, so that each edge from a WINDOW write's take can be
  // set apart: the boundary inputs and its synchronized reset come straight from the testbench.
  logic window_rst_n_sync = 1'b0;
  logic window_req_toggle = 1'b0;
  logic window_req_write = 1'b0;
  logic [11:0] window_req_addr = '0;
  logic [31:0] window_req_wdata = '0;
  logic window_ack_toggle;
  logic window_ack_error;
  logic [4*32*12-1:0] window_entries;
  logic window_blk_sync = 1'b0;
  logic window_idle = 1'b0;

  reg_file #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_window (
    .clk            (core_clk),
    .rst_n_sync     (window_rst_n_sync),
    .scan_en        (1'b0),
    .axil_in_reset  (1'b0),
    .req_toggle     (window_req_toggle),
    .req_write      (window_req_write),
    .req_addr       (window_req_addr),
    .req_wdata      (window_req_wdata),
    .req_wstrb      (4'hf),
    .ack_toggle     (window_ack_toggle),
    .ack_error      (window_ack_error),
    .ack_rdata      (),
    .ctx_active     (),
    .window_table   (window_entries),
    .kp_shift       (),
    .ki_shift       (),
    .set_valid      (),
    .set_user       (),
    .set_delay      (),
    .rd_user        (),
    .rd_delay       (13'd0),
    .rd_freq        (24'd0),
    .tlast_error    (1'b0),
    .err_dropped    (1'b0),
    .block_done     (1'b0),
    .run            (1'b1),
    .blk_sync       (window_blk_sync),
    .extractor_idle (window_idle)
  );

  int errors = 0;
  int checks = 0;
  int finished_answers = 0;
  int boundary_answers = 0;
  int cut_answers = 0;
  int late_answers = 0;
  int window_answers = 0;

  logic [11:0] unmapped_addresses [7] = '{12'h024, 12'h0fc, 12'h600, 12'h7fc, 12'hffc, 12'h800, 12'h0e0};

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Protocol checks: no request acted on twice, no acknowledge invented

  int outstanding = 0;
  bit checking = 1'b0;
  bit core_replied = 1'b0;
  int issued = 0;
  int started = 0;

  always @(posedge axil_clk) begin
    if (checking && axil_rst_n_sync && (u_axil.start_write || u_axil.start_read) && core_rst_n_sync) begin
      outstanding = outstanding + 1;
      issued++;
      core_replied = 1'b0;
      if (outstanding > 1) begin
        fail("second request issued before the first was taken");
      end
    end
    if (checking && u_axil.ack_event && !core_replied) begin
      fail("acknowledge without a core reply");
    end
    if (u_axil.ack_event) begin
      core_replied = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (checking && u_regs.start) begin
      started++;
      if (outstanding != 1 || !axil_rst_n_sync) begin
        fail("core took a request that was not issued");
      end
      outstanding = 0;
    end
    if (!core_rst_n_sync || !axil_rst_n_sync) begin
      outstanding = 0;
    end
    if (core_rst_n_sync && u_regs.reply) begin
      core_replied = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Port outputs in reset

  // Count the edges of each clock from a reset assertion, the first being A1. An assertion at the time of
  // an edge comes after it, as it does for the synchronizer, whose plain flops sample before the clear.
  int core_reset_edges = -1;
  int axil_reset_edges = -1;
  int axil_edges = 0;
  realtime core_asserted_at;
  realtime axil_asserted_at;

  always @(negedge core_rst_n) begin
    core_reset_edges = 0;
    core_asserted_at = $realtime;
  end

  always @(negedge axil_rst_n) begin
    axil_reset_edges = 0;
    axil_asserted_at = $realtime;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_edges <= -1;
    end else if (core_reset_edges >= 0 && $realtime > core_asserted_at) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  // note C2 of a core reset, the edge after which the core domain's synchronized reset is low
  realtime core_c2_at;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges == 1) begin
      core_c2_at = $realtime;
    end
  end

  always @(posedge axil_clk) begin
    axil_edges <= axil_edges + 1;
    if (axil_rst_n) begin
      axil_reset_edges <= -1;
    end else if (axil_reset_edges >= 0 && $realtime > axil_asserted_at) begin
      axil_reset_edges <= axil_reset_edges + 1;
    end
  end

  // Take the core domain's synchronized reset half a core cycle before each axil_clk edge, where it holds
  // the value that the edge samples.
  bit core_reset_ahead = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(negedge core_clk) begin
    if (!axil_clk) begin
      core_reset_ahead = !core_rst_n_sync;
    end
  end

  always @(posedge axil_clk) begin
    core_reset_seen <= core_reset_ahead;
  end

  // Readies low from just after A2 of an AXI4-Lite reset, and from the first axil_clk edge that sees the
  // core domain in reset, until both domains are out of reset. Response valids low from just after A2 of
  // an AXI4-Lite reset, err_ready from just after A2 of a core reset.
  always @(posedge core_clk or negedge core_clk) begin
    #0.1;
    if (checking && (axil_reset_edges >= 2 || !axil_rst_n_sync || core_reset_seen)
        && (awready || wready || arready)) begin
      fail($sformatf("ready high in reset: awready %b wready %b arready %b, edge A%0d of the AXI4-Lite reset, %s %b",
                     awready, wready, arready, axil_reset_edges, "core reset seen", core_reset_seen));
    end
    if ((axil_reset_edges >= 2 || !axil_rst_n_sync) && (bvalid || rvalid)) begin
      fail($sformatf("bvalid %b rvalid %b after edge A%0d of the AXI4-Lite reset, expected low from just after A2",
                     bvalid, rvalid, axil_reset_edges));
    end
    if ((core_reset_edges >= 2 || !core_rst_n_sync) && err_ready) begin
      fail($sformatf("err_ready high after edge A%0d of the core reset, expected low from just after A2",
                     core_reset_edges));
    end
  end

  // Until A2 the outputs work as out of reset. Each changes only at an edge of its own clock, and the
  // response valids and err_ready follow their flops.
  int core_edges = 0;
  int sampled_axil_edges = 0;
  int sampled_core_edges = 0;
  logic [4:0] sampled_axil_outputs;
  logic sampled_err_ready;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge core_clk or negedge core_clk) begin
    #0.1;
    if (checking) begin
      if (axil_edges == sampled_axil_edges && {awready, wready, arready, bvalid, rvalid} !== sampled_axil_outputs) begin
        fail($sformatf("AXI4-Lite outputs changed between axil_clk edges: %s %b, were %b",
                       "awready wready arready bvalid rvalid", {awready, wready, arready, bvalid, rvalid},
                       sampled_axil_outputs));
      end
      if (core_edges == sampled_core_edges && err_ready !== sampled_err_ready) begin
        fail($sformatf("err_ready changed to %b between core_clk edges", err_ready));
      end
      if (axil_reset_edges >= 0 && axil_reset_edges < 2
          && {bvalid, rvalid} !== {u_axil.bvalid_q, u_axil.rvalid_q}) begin
        fail($sformatf("bvalid %b rvalid %b before A2 of the AXI4-Lite reset, but their flops hold %b %b", bvalid,
                       rvalid, u_axil.bvalid_q, u_axil.rvalid_q));
      end
      if (core_reset_edges >= 0 && core_reset_edges < 2 && err_ready !== u_loops.ready_q) begin
        fail($sformatf("err_ready %b before A2 of the core reset, but its flop holds %b", err_ready, u_loops.ready_q));
      end
    end
    sampled_axil_edges = axil_edges;
    sampled_core_edges = core_edges;
    sampled_axil_outputs = {awready, wready, arready, bvalid, rvalid};
    sampled_err_ready = err_ready;
  end

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master, driven on falling edges and sampled at the rising edge that makes the handshake

  int timeout_cycles = 200;
  bit abort = 1'b0;
  realtime taken_time;
  realtime response_time;

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, output bit done);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int waited;
    @(negedge axil_clk);
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    wvalid = 1'b1;
    bready = 1'b1;
    done = 1'b0;
    resp = 2'bxx;
    waited = 0;
    taken_time = 0;
    while (!done && waited < timeout_cycles && !abort) begin
      @(posedge axil_clk);
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      b_fire = bvalid && bready;
      if (b_fire) begin
        resp = bresp;
        response_time = $realtime;
      end
      if (aw_fire || w_fire) begin
        taken_time = $realtime;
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
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output bit done);
    bit ar_fire;
    bit r_fire;
    int waited;
    @(negedge axil_clk);
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    waited = 0;
    taken_time = 0;
    while (!done && waited < timeout_cycles && !abort) begin
      @(posedge axil_clk);
      ar_fire = arvalid && arready;
      r_fire = rvalid && rready;
      if (r_fire) begin
        resp = rresp;
        data = rdata;
        response_time = $realtime;
      end
      if (ar_fire) begin
        taken_time = $realtime;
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

  task automatic master_idle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // write and expect a response
  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    bit done;
    axil_write(addr, data, strb, resp, done);
    checks++;
    if (!done) begin
      fail($sformatf("write %03h: no response", addr));
    end else if (resp !== expected) begin
      fail($sformatf("write %03h: response %b expected %b", addr, resp, expected));
    end
  endtask

  // read and expect a value and a response
  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axil_read(addr, data, resp, done);
    checks++;
    if (!done) begin
      fail($sformatf("read %03h: no response", addr));
    end else if (resp !== expected_resp || data !== expected) begin
      fail($sformatf("read %03h: %h/%b expected %h/%b", addr, data, resp, expected, expected_resp));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axil_read(addr, data, resp, done);
    if (!done || resp !== OKAY) begin
      fail($sformatf("read %03h failed", addr));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Core-side stimulus, driven on falling edges of core_clk

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse_blk_sync();
    @(negedge core_clk);
    blk_sync = 1'b1;
    @(negedge core_clk);
    blk_sync = 1'b0;
  endtask

  task automatic pulse_tlast(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      tlast_error = 1'b1;
    end
    @(negedge core_clk);
    tlast_error = 1'b0;
  endtask

  task automatic pulse_blocks(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      block_done = 1'b1;
    end
    @(negedge core_clk);
    block_done = 1'b0;
  endtask

  task automatic send_errors(int user, int count, logic [15:0] value);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      err_valid = 1'b1;
      err_data = {5'(user), 3'd0, value};
    end
    @(negedge core_clk);
    err_valid = 1'b0;
  endtask

  function automatic logic [31:0] context_word(int first_bin, int user, int shape, bit size32, bit enable);
    return {7'd0, 9'(first_bin), 7'd0, 5'(user), 2'(shape), size32, enable};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic reset_core(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(core_rst_n_sync && axil_rst_n_sync && err_ready) && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // start a request, reset one or both domains after a delay, and check the outcome
  logic [1:0] transfer_resp;
  logic [31:0] transfer_data;
  bit transfer_done;
  bit transfer_finished;
  bit transfer_late;

  task automatic start_transfer(bit is_write);
    transfer_done = 1'b0;
    transfer_finished = 1'b0;
    fork
      begin
        if (is_write) begin
          axil_write(12'h010, 32'h0000_0a03, 4'hf, transfer_resp, transfer_done);
        end else begin
          axil_read(12'h000, transfer_data, transfer_resp, transfer_done);
        end
        transfer_finished = 1'b1;
      end
    join_none
  endtask

  // A negative delay starts the request that many core cycles after the assertion, for a core reset alone.
  task automatic reset_during_transfer(int kind, int delay, bit is_write);
    int length;
    int waited;
    realtime reset_time;
    realtime release_time;
    bit transfer_in_window;
    realtime answer_time;
    logic [1:0] expected_resp;
    string kind_name;
    kind_name = is_write ? "write" : "read";
    length = 16 + ($urandom % 4);
    if (delay >= 0) begin
      start_transfer(is_write);
      core_cycles(delay);
    end
    reset_time = $realtime;
    if (kind != 0) begin
      axil_rst_n = 1'b0;
      abort = 1'b1;
    end
    if (kind != 1) begin
      core_rst_n = 1'b0;
    end
    if (delay < 0) begin
      core_cycles(-delay);
      start_transfer(is_write);
    end
    core_cycles(length + ((delay < 0) ? delay : 0));
    if (kind != 0) begin
      // the master stays idle while its own reset is asserted
      while (!transfer_finished) begin
        @(negedge core_clk);
      end
      master_idle();
      abort = 1'b0;
    end
    axil_rst_n = 1'b1;
    core_rst_n = 1'b1;
    release_time = $realtime;
    transfer_late = 1'b0;
    if (kind == 0) begin
      // Core reset alone. The engine takes the core's answer at edge E, the third axil_clk edge after the edge
      // that took the request, and the response is OKAY only if E is C2 or earlier, so that the engine has not
      // yet seen the reset. Any later E gives SLVERR, and a request taken after the release is served normally.
      while (!transfer_finished) begin
        @(negedge core_clk);
      end
      transfer_late = taken_time > release_time;
      transfer_in_window = taken_time > reset_time && !transfer_late;
      answer_time = taken_time + 3 * AXIL_PERIOD;
      expected_resp = (transfer_late || answer_time <= core_c2_at) ? OKAY : SLVERR;
      checks++;
      if (!transfer_done) begin
        fail($sformatf("no response after a core reset at delay %0d", delay));
      end else if (transfer_resp !== expected_resp) begin
        fail($sformatf("%s response %b after a core reset at delay %0d, expected %b: %s %0.1f, E %0.1f, C2 %0.1f ns",
                       kind_name, transfer_resp, delay, expected_resp, "taken at", taken_time, answer_time,
                       core_c2_at));
      end else if (transfer_resp === OKAY && response_time != answer_time + AXIL_PERIOD) begin
        fail($sformatf("OKAY response taken at %0.1f ns, expected just after E at %0.1f ns", response_time,
                       answer_time));
      end else if (!is_write && transfer_resp === OKAY && transfer_data !== 32'h4643_5258) begin
        fail("read data wrong after a core reset");
      end else if (!is_write && transfer_resp === SLVERR && transfer_data !== 32'd0) begin
        fail("SLVERR read returned data");
      end
      if (transfer_late) begin
        late_answers++;
      end else if (transfer_in_window) begin
        window_answers++;
      end else if (expected_resp === OKAY) begin
        finished_answers++;
        if (answer_time == core_c2_at) begin
          boundary_answers++;
        end
      end else begin
        cut_answers++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Window buffer at the request port of u_window

  // Offsets count core_clk edges from the take T. Bit k of a mask drives its input before edge T + k, and
  // the synchronized reset is low from edge T + reset_first for reset_length edges (no reset for 0).
  logic [11:0] window_expected [128];
  int window_cases = 0;

  task automatic window_take(int entry, logic [11:0] weight);
    window_req_toggle = ~window_req_toggle;
    window_req_write = 1'b1;
    window_req_addr = 12'h400 + 12'(4 * entry);
    window_req_wdata = {20'hfffff, weight};
  endtask

  task automatic window_check_table(string point);
    checks++;
    for (int i = 0; i < 128; i++) begin
      if (window_entries[12 * i +: 12] !== window_expected[i]) begin
        fail($sformatf("window entry %0d reads %h %s, expected %h", i, window_entries[12 * i +: 12], point,
                       window_expected[i]));
        break;
      end
    end
  endtask

  // write every entry with the extractor idle, so that each write is applied at its E
  task automatic window_fill();
    @(negedge core_clk);
    window_rst_n_sync = 1'b0;
    window_blk_sync = 1'b0;
    window_idle = 1'b1;
    core_cycles(2);
    window_rst_n_sync = 1'b1;
    for (int i = 0; i < 128; i++) begin
      window_expected[i] = 12'((i * 1103 + 421) % 4096);
      window_take(i, window_expected[i]);
      core_cycles(4);
    end
    window_idle = 1'b0;
    core_cycles(1);
    window_check_table("after the first writes");
  endtask

  // The apply edge that the Interface chapter gives: the later of E = T + 3 and the first boundary after T,
  // or the first edge with the reset low (C3) if that comes first and E has passed. A reset at T + 1 to T + 3
  // means a take at C2 to C0, whose write is dropped (-1).
  function automatic int window_apply_edge(logic [15:0] sync_mask, logic [15:0] idle_mask, int reset_first);
    int boundary;
    int apply;
    boundary = -1;
    for (int k = 15; k >= 1; k--) begin
      if ((sync_mask[k] || idle_mask[k]) && (reset_first == 0 || k < reset_first)) begin
        boundary = k;
      end
    end
    if (reset_first != 0 && reset_first <= 3) begin
      return -1;
    end
    apply = (boundary < 0) ? -1 : ((boundary > 3) ? boundary : 3);
    if (reset_first != 0 && (apply < 0 || apply > reset_first)) begin
      apply = reset_first;
    end
    return apply;
  endfunction

  task automatic window_case(string name, int entry, logic [15:0] sync_mask, logic [15:0] idle_mask,
                             int reset_first = 0, int reset_length = 3);
    logic [11:0] old_weight;
    logic [11:0] new_weight;
    int apply;
    bit pending;
    bit reset_low;
    string applied;
    window_cases++;
    old_weight = window_expected[entry];
    new_weight = old_weight ^ 12'(12'h9c3 + entry);
    apply = window_apply_edge(sync_mask, idle_mask, reset_first);
    applied = (apply < 0) ? "dropped" : $sformatf("applied at T+%0d", apply);

    // take at T with the buffer free
    @(negedge core_clk);
    checks++;
    if (u_window.window_pending !== 1'b0) begin
      fail($sformatf("window %s: WINDOW_PENDING %b before the take", name, u_window.window_pending));
    end
    window_take(entry, new_weight);
    window_blk_sync = sync_mask[0];
    window_idle = idle_mask[0];

    // after each edge T + k: WINDOW_PENDING, the table and the answer
    for (int k = 0; k < 16; k++) begin
      @(negedge core_clk);
      pending = !(apply >= 0 && k >= apply) && !(reset_first != 0 && k >= reset_first);
      if (apply >= 0 && k == apply) begin
        window_expected[entry] = new_weight;
      end
      checks++;
      if (u_window.window_pending !== pending) begin
        fail($sformatf("window %s: WINDOW_PENDING %b after T+%0d, expected %b (%s)", name, u_window.window_pending,
                       k, pending, applied));
      end
      window_check_table($sformatf("after T+%0d in case %s (%s)", k, name, applied));
      if (k == 2 && (reset_first == 0 || reset_first > 2) && window_ack_error !== 1'b0) begin
        fail($sformatf("window %s: write refused", name));
      end
      reset_low = reset_first != 0 && k + 1 >= reset_first && k + 1 < reset_first + reset_length;
      window_blk_sync = (k < 15) ? sync_mask[k + 1] : 1'b0;
      window_idle = (k < 15) ? idle_mask[k + 1] : 1'b0;
      window_rst_n_sync = !reset_low;
    end

    // a later boundary applies nothing
    window_idle = 1'b1;
    core_cycles(2);
    window_idle = 1'b0;
    window_blk_sync = 1'b1;
    core_cycles(1);
    window_blk_sync = 1'b0;
    window_rst_n_sync = 1'b1;
    core_cycles(1);
    window_check_table($sformatf("after a later boundary in case %s", name));
    $display("registers: window buffer, %s: %s", name, applied);
  endtask

  task automatic window_cases_at_port();
    window_fill();

    // boundaries and no reset
    window_case("blk_sync at T+1", 1, 16'h0002, 16'h0000);
    window_case("blk_sync at T+2", 2, 16'h0004, 16'h0000);
    window_case("blk_sync at E", 3, 16'h0008, 16'h0000);
    window_case("blk_sync at T+4", 4, 16'h0010, 16'h0000);
    window_case("blk_sync at T+7", 5, 16'h0080, 16'h0000);
    window_case("blk_sync at T+1 and T+5", 6, 16'h0022, 16'h0000);
    window_case("blk_sync at T alone, then T+9", 7, 16'h0201, 16'h0000);
    window_case("idle at T+1 alone", 8, 16'h0000, 16'h0002);
    window_case("idle at T+2 alone", 9, 16'h0000, 16'h0004);
    window_case("idle at E alone", 10, 16'h0000, 16'h0008);
    window_case("idle from T+5", 11, 16'h0000, 16'hffe0);
    window_case("idle throughout", 12, 16'h0000, 16'hffff);
    window_case("idle at T alone, then blk_sync at T+8", 13, 16'h0100, 16'h0001);
    window_case("idle at T+1, blk_sync at T+2", 14, 16'h0004, 16'h0002);

    // first edge with rst_n_sync low at T + 1 to T + 6, that is a take at C2, C1, C0, C-1 and C-3
    window_case("busy, take at C2", 20, 16'h0000, 16'h0000, 1);
    window_case("busy, take at C1", 21, 16'h0000, 16'h0000, 2);
    window_case("busy, take at C0", 22, 16'h0000, 16'h0000, 3);
    window_case("busy, take at C-1", 23, 16'h0000, 16'h0000, 4);
    window_case("busy, take at C-3", 24, 16'h0000, 16'h0000, 6, 5);
    window_case("blk_sync at T+1, take at C0", 25, 16'h0002, 16'h0000, 3);
    window_case("blk_sync at T+2, take at C0", 26, 16'h0004, 16'h0000, 3);
    window_case("blk_sync at T+1, take at C1", 27, 16'h0002, 16'h0000, 2);
    window_case("idle throughout, take at C2", 28, 16'h0000, 16'hffff, 1);
    window_case("idle throughout, take at C1", 29, 16'h0000, 16'hffff, 2);
    window_case("idle throughout, take at C0", 30, 16'h0000, 16'hffff, 3);
    window_case("idle throughout, take at C-1", 31, 16'h0000, 16'hffff, 4);
    window_case("blk_sync at T+1, take at C-1", 32, 16'h0002, 16'h0000, 4);
    window_case("blk_sync at T+2, take at C-1", 33, 16'h0004, 16'h0000, 4);
    window_case("blk_sync at C3, take at C-1", 34, 16'h0010, 16'h0000, 4);
    window_case("blk_sync at C4, take at C-1", 35, 16'h0020, 16'h0000, 4);
    window_case("take at C-3, blk_sync after the reset", 36, 16'h2000, 16'h0000, 6, 2);
  endtask

  // ---------------------------------------------------------------------------------------------
  // WINDOW writes through the engine, cut by a reset

  // The core takes a WINDOW write at edge T. Taken at C-1 or earlier it is answered OKAY and must be in the
  // table after the reset, taken at C0 to C2 it is answered SLVERR and must not be. Through an AXI4-Lite reset
  // alone the core completes what it took. Each point counts T from C0 of the core reset.
  int window_take_edge = 0;
  int window_reset_c0 = 0;
  int window_release_edge = 0;
  int window_points [3][2][32];

  always @(posedge core_clk) begin
    if (u_regs.window_write) begin
      window_take_edge = core_edges + 1;
    end
  end

  task automatic window_reset_point(int kind, bit idle, int delay, int entry);
    logic [31:0] value;
    logic [11:0] old_weight;
    logic [11:0] new_weight;
    logic [1:0] resp;
    bit done;
    bit finished;
    bit taken;
    bit late;
    int offset;
    bit in_table;
    string kind_name;
    string point;
    kind_name = (kind == 0) ? "core" : (kind == 1) ? "axil" : "both";

    // a known weight, applied
    wait_ready();
    extractor_idle = 1'b1;
    read_value(12'h400 + 12'(4 * entry), value);
    old_weight = value[11:0];
    new_weight = old_weight ^ 12'h6b5;
    extractor_idle = idle;
    core_cycles(2);

    // the write, and the reset after delay core cycles
    window_take_edge = 0;
    finished = 1'b0;
    fork
      begin
        axil_write(12'h400 + 12'(4 * entry), {20'd0, new_weight}, 4'hf, resp, done);
        finished = 1'b1;
      end
    join_none
    core_cycles(delay);
    window_reset_c0 = core_edges;
    if (kind != 0) begin
      axil_rst_n = 1'b0;
      abort = 1'b1;
    end
    if (kind != 1) begin
      core_rst_n = 1'b0;
    end
    core_cycles(16);
    if (kind != 0) begin
      while (!finished) begin
        @(negedge core_clk);
      end
      master_idle();
      abort = 1'b0;
    end
    axil_rst_n = 1'b1;
    core_rst_n = 1'b1;
    window_release_edge = core_edges;
    while (!finished) begin
      @(negedge core_clk);
    end
    wait_ready();
    core_cycles(4);
    taken = window_take_edge != 0;
    late = taken && window_take_edge > window_release_edge;
    offset = window_take_edge - window_reset_c0;
    point = !taken ? "not taken" : late ? "taken after the release" : $sformatf("taken at C%0d", offset);

    // the answer that the Interface chapter gives for the take; a write that the engine holds when it sees
    // the core reset is answered SLVERR and never taken
    in_table = taken && (late || kind == 1 || offset <= -1);
    checks++;
    if (kind == 0 && (!done || resp !== (in_table ? OKAY : SLVERR))) begin
      fail($sformatf("WINDOW write %s, %s reset, delay %0d: response %b, done %b", point, kind_name, delay, resp,
                     done));
    end

    // an answered write is in the table at C3 at the latest, without waiting for a boundary
    checks++;
    if (kind != 1 && taken && !late && offset <= -1 && window_table[12 * entry +: 12] !== new_weight) begin
      fail($sformatf("WINDOW write %s, %s reset, extractor %s: entry %0d reads %h after the reset, expected %h",
                     point, kind_name, idle ? "idle" : "busy", entry, window_table[12 * entry +: 12], new_weight));
    end

    // after a boundary the table holds exactly the writes that are in it
    pulse_blk_sync();
    read_value(12'h400 + 12'(4 * entry), value);
    checks++;
    if (value[11:0] !== (in_table ? new_weight : old_weight)) begin
      fail($sformatf("WINDOW write %s, %s reset, extractor %s, response %b: entry %0d reads %h, expected %h",
                     point, kind_name, idle ? "idle" : "busy", resp, entry, value[11:0],
                     in_table ? new_weight : old_weight));
    end
    if (taken && !late && offset >= -16 && offset < 16) begin
      window_points[kind][idle][offset + 16]++;
    end
    extractor_idle = 1'b0;
  endtask

  task automatic window_reset_sweep();
    int entry;
    string line;
    string kind_name;
    entry = 96;
    for (int kind = 0; kind < 3; kind++) begin
      for (int idle = 0; idle < 2; idle++) begin
        for (int delay = 0; delay < 14; delay++) begin
          window_reset_point(kind, idle != 0, delay, entry);
          entry = (entry == 127) ? 96 : entry + 1;
        end
        line = "";
        for (int offset = -16; offset < 16; offset++) begin
          if (window_points[kind][idle][offset + 16] != 0) begin
            line = {line, $sformatf(" C%0d:%0d", offset, window_points[kind][idle][offset + 16])};
          end
        end
        if (kind == 0) begin
          kind_name = "core";
        end else if (kind == 1) begin
          kind_name = "AXI4-Lite";
        end else begin
          kind_name = "core and AXI4-Lite";
        end
        $display("registers: WINDOW writes in a %s reset, extractor %s, takes by core_clk edge:%s", kind_name,
                 (idle != 0) ? "idle" : "busy", line);

        // every take from C-1 to C2 must have been met
        checks++;
        if (kind != 1) begin
          for (int offset = -1; offset <= 2; offset++) begin
            if (window_points[kind][idle][offset + 16] == 0) begin
              fail($sformatf("the sweep never took a WINDOW write at C%0d", offset));
            end
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Outputs at a reset assertion

  function automatic logic [4:0] axil_outputs();
    return {awready, wready, arready, bvalid, rvalid};
  endfunction

  task automatic expect_axil_outputs(logic [4:0] expected, string point);
    checks++;
    if (axil_outputs() !== expected) begin
      fail($sformatf("awready wready arready bvalid rvalid %b %s, expected %b", axil_outputs(), point, expected));
    end
  endtask

  // Leave a response waiting with its ready low, then assert the AXI4-Lite reset between axil_clk edges. The
  // outputs hold through A1 and A2 and fall just after A2, and the engine is reset at A3.
  task automatic axil_reset_with_response(bit is_write);
    logic [4:0] held;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    int waited;
    wait_ready();
    core_cycles(4);
    @(negedge axil_clk);
    if (is_write) begin
      awaddr = 12'h010;
      awvalid = 1'b1;
      wdata = 32'h0000_0304;
      wstrb = 4'hf;
      wvalid = 1'b1;
    end else begin
      araddr = 12'h000;
      arvalid = 1'b1;
    end
    waited = 0;
    while (!(is_write ? bvalid : rvalid) && waited < timeout_cycles) begin
      @(posedge axil_clk);
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      ar_fire = arvalid && arready;
      @(negedge axil_clk);
      waited++;
      if (aw_fire) begin
        awvalid = 1'b0;
      end
      if (w_fire) begin
        wvalid = 1'b0;
      end
      if (ar_fire) begin
        arvalid = 1'b0;
      end
    end
    held = axil_outputs();
    checks++;
    if (held !== (is_write ? 5'b00110 : 5'b11001)) begin
      fail($sformatf("awready wready arready bvalid rvalid %b with a response waiting", held));
    end

    #0.2 axil_rst_n = 1'b0;
    #0.01;
    expect_axil_outputs(held, "at the AXI4-Lite reset assertion, before A1");
    @(negedge axil_clk);
    expect_axil_outputs(held, "between A1 and A2 of the AXI4-Lite reset");
    @(posedge axil_clk);
    #0.1;
    expect_axil_outputs(5'b00000, "just after A2 of the AXI4-Lite reset");
    if ({u_axil.aw_held, u_axil.w_held, u_axil.ar_held, u_axil.bvalid_q, u_axil.rvalid_q} !==
        (is_write ? 5'b11010 : 5'b00101)) begin
      fail($sformatf("engine reset before A3: aw_held w_held ar_held bvalid_q rvalid_q %b",
                     {u_axil.aw_held, u_axil.w_held, u_axil.ar_held, u_axil.bvalid_q, u_axil.rvalid_q}));
    end
    @(posedge axil_clk);
    #0.1;
    expect_axil_outputs(5'b00000, "just after A3 of the AXI4-Lite reset");
    if ({u_axil.aw_held, u_axil.w_held, u_axil.ar_held, u_axil.bvalid_q, u_axil.rvalid_q} !== 5'b00000) begin
      fail($sformatf("engine not reset at A3: aw_held w_held ar_held bvalid_q rvalid_q %b",
                     {u_axil.aw_held, u_axil.w_held, u_axil.ar_held, u_axil.bvalid_q, u_axil.rvalid_q}));
    end
    repeat (6) @(negedge axil_clk);
    axil_rst_n = 1'b1;
  endtask

  // Assert a core reset between core_clk edges with the engine idle. err_ready holds through C1 and C2 and
  // falls just after C2, and the loops and registers are reset at C3. The readies fall at the first axil_clk
  // edge after the core domain's synchronized reset falls, which is C3 or C4 by the phase of axil_clk, and the
  // response valids stay low.
  task automatic core_reset_when_idle(logic axil_phase);
    int mark;
    int fall_edge;
    wait_ready();
    write_expect(12'h010, 32'h0000_0102, OKAY);
    core_cycles(4);
    while (axil_clk !== axil_phase) begin
      @(negedge core_clk);
    end
    expect_axil_outputs(5'b11100, "with the engine idle");

    #0.2 core_rst_n = 1'b0;
    #0.01;
    expect_axil_outputs(5'b11100, "at the core reset assertion, before C1");
    if (err_ready !== 1'b1) begin
      fail("err_ready fell at the core reset assertion, before C1");
    end
    mark = -1;
    fall_edge = 0;
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      @(posedge core_clk);
      #0.1;
      if (edge_number == 2) begin
        mark = axil_edges;
      end
      if (fall_edge == 0 && mark >= 0 && axil_edges > mark) begin
        fall_edge = edge_number;
      end
      expect_axil_outputs(fall_edge != 0 ? 5'b00000 : 5'b11100,
                          $sformatf("just after C%0d of the core reset", edge_number));
      checks++;
      if (err_ready !== (edge_number < 2)) begin
        fail($sformatf("err_ready %b just after C%0d of the core reset, expected low from just after C2", err_ready,
                       edge_number));
      end
      if (u_loops.ready_q !== (edge_number < 3) || kp_shift !== ((edge_number < 3) ? 4'd2 : 4'd4)) begin
        fail($sformatf("core logic reset at the wrong edge: ready_q %b kp_shift %0d just after C%0d, %s",
                       u_loops.ready_q, kp_shift, edge_number, "expected reset at C3"));
      end
    end
    $display("registers: core reset with axil_clk %0b at the assertion: err_ready fell after C2, readies after C%0d",
             axil_phase, fall_edge);
    core_cycles(14);
    core_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0] resp;
    bit done;
    int total;

    $display("registers: %0d contexts", NUM_CONTEXTS);
    master_idle();
    core_cycles(20);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_ready();
    checking = 1'b1;

    // identity, defaults and unmapped addresses
    $display("registers: reset values and address map");
    read_expect(12'h000, 32'h4643_5258);
    read_expect(12'h004, 32'd0);
    read_expect(12'h008, 32'd0);
    read_expect(12'h00c, 32'd0);
    read_expect(12'h010, 32'h0000_0804);
    read_expect(12'h014, 32'(NUM_CONTEXTS));
    read_expect(12'h018, 32'd0);
    read_expect(12'h01c, 32'd0);
    read_expect(12'h020, 32'd0);
    foreach (unmapped_addresses[i]) begin
      read_expect(unmapped_addresses[i], 32'd0, SLVERR);
      write_expect(unmapped_addresses[i], 32'hffff_ffff, SLVERR);
    end
    read_expect(12'h100 + 12'(4 * (NUM_CONTEXTS - 1)), 32'd0);
    read_expect(12'h200 + 12'(4 * (NUM_CONTEXTS - 1)), 32'd0);
    read_expect(12'h300 + 12'(4 * (NUM_CONTEXTS - 1)), 32'd0);
    read_expect(12'h380 + 12'(4 * (NUM_CONTEXTS - 1)), 32'd0);
    if (NUM_CONTEXTS < 32) begin
      read_expect(12'h100 + 12'(4 * NUM_CONTEXTS), 32'd0, SLVERR);
      read_expect(12'h200 + 12'(4 * NUM_CONTEXTS), 32'd0, SLVERR);
      read_expect(12'h300 + 12'(4 * NUM_CONTEXTS), 32'd0, SLVERR);
      read_expect(12'h380 + 12'(4 * NUM_CONTEXTS), 32'd0, SLVERR);
      write_expect(12'h100 + 12'(4 * NUM_CONTEXTS), 32'h1, SLVERR);
      write_expect(12'h300 + 12'(4 * NUM_CONTEXTS), 32'h1, SLVERR);
    end else begin
      // the loop pages are full, so the first unmapped words are past the context pages
      read_expect(12'h180, 32'd0, SLVERR);
      read_expect(12'h280, 32'd0, SLVERR);
      write_expect(12'h180, 32'h1, SLVERR);
      write_expect(12'h280, 32'h1, SLVERR);
      read_expect(12'h100, 32'd0);
    end

    // read-only registers ignore writes
    write_expect(12'h000, 32'h1234_5678, OKAY);
    read_expect(12'h000, 32'h4643_5258);
    write_expect(12'h014, 32'h0, OKAY);
    read_expect(12'h014, 32'(NUM_CONTEXTS));
    write_expect(12'h200, 32'h1, OKAY);
    read_expect(12'h200, 32'h0);

    // loop gains
    $display("registers: loop gains and wstrb");
    write_expect(12'h010, 32'hffff_f3f2, OKAY);
    read_expect(12'h010, 32'h0000_0302);
    if (kp_shift != 4'd2 || ki_shift != 4'd3) begin
      fail("loop gain outputs");
    end
    write_expect(12'h010, 32'h0000_0000, OKAY, 4'h0);
    read_expect(12'h010, 32'h0000_0302);
    write_expect(12'h010, 32'h0000_0804, OKAY, 4'h1);
    read_expect(12'h010, 32'h0000_0804);

    // shadow contexts, field masks and bin total
    $display("registers: contexts, bin total and commit");
    write_expect(12'h100, 32'hffff_ffff, OKAY);
    read_expect(12'h100, 32'h01ff_01ff);
    read_expect(12'h020, 32'd32);
    write_expect(12'h100, 32'h0, OKAY, 4'h0);
    read_expect(12'h100, 32'h01ff_01ff);
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      write_expect(12'h100 + 12'(4 * c), context_word(32 * c % 512, c, c % 4, 1'b1, 1'b1), OKAY);
    end
    total = 32 * NUM_CONTEXTS;
    read_expect(12'h020, 32'(total));

    // commit refused above 512 bins
    if (total > 512) begin
      write_expect(12'h004, 32'h1, OKAY);
      read_expect(12'h008, 32'h2);
      read_expect(12'h200, 32'h0);
      write_expect(12'h008, 32'h2, OKAY);
      read_expect(12'h008, 32'h0);
      // 528 bins are refused too, 512 are not
      for (int c = 16; c < NUM_CONTEXTS; c++) begin
        write_expect(12'h100 + 12'(4 * c), context_word(32 * c % 512, c, c % 4, 1'b0, c == 16), OKAY);
      end
      read_expect(12'h020, 32'd528);
      write_expect(12'h004, 32'h1, OKAY);
      read_expect(12'h008, 32'h2);
      write_expect(12'h008, 32'h2, OKAY);
      write_expect(12'h140, context_word(0, 16, 0, 1'b0, 1'b0), OKAY);
      total = 512;
    end

    // a half-rate mix, and exactly 512 bins at 16 contexts or more
    for (int c = 0; c < NUM_CONTEXTS && c < 16; c++) begin
      if (c % 2 == 1 && NUM_CONTEXTS < 16) begin
        write_expect(12'h100 + 12'(4 * c), context_word(32 * c % 512, c, c % 4, 1'b0, 1'b1), OKAY);
        total -= 16;
      end
    end
    read_expect(12'h020, 32'(total));

    // commit while the extractor is idle takes effect at once
    extractor_idle = 1'b1;
    write_expect(12'h004, 32'h1, OKAY);
    read_expect(12'h008, 32'h0);
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      read_value(12'h100 + 12'(4 * c), value);
      read_expect(12'h200 + 12'(4 * c), value);
      if (ctx_active[18 * c +: 18] !== {value[24:16], value[8:0]}) begin
        fail($sformatf("ctx_active %0d", c));
      end
    end

    // commit while the extractor is busy waits for blk_sync
    extractor_idle = 1'b0;
    write_expect(12'h100, context_word(100, 3, 2, 1'b0, NUM_CONTEXTS <= 16), OKAY);
    read_value(12'h200, previous);
    write_expect(12'h004, 32'h1, OKAY);
    read_expect(12'h008, 32'h1);
    read_value(12'h104, value);
    write_expect(12'h104, context_word(7, 1, 1, 1'b0, 1'b0), SLVERR);
    read_expect(12'h104, value);
    write_expect(12'h004, 32'h1, OKAY);
    write_expect(12'h104, 32'h0, OKAY, 4'h0);
    read_expect(12'h008, 32'h1);
    read_expect(12'h200, previous);
    read_value(12'h104, value);
    pulse_blk_sync();
    read_expect(12'h008, 32'h0);
    read_expect(12'h200, context_word(100, 3, 2, 1'b0, NUM_CONTEXTS <= 16));
    read_expect(12'h204, value);
    write_expect(12'h104, context_word(7, 1, 1, 1'b0, 1'b0), OKAY);
    read_expect(12'h104, context_word(7, 1, 1, 1'b0, 1'b0));

    // a commit that the extractor makes idle
    write_expect(12'h004, 32'h1, OKAY);
    read_expect(12'h008, 32'h1);
    core_cycles(3);
    extractor_idle = 1'b1;
    core_cycles(1);
    extractor_idle = 1'b0;
    read_expect(12'h008, 32'h0);
    read_expect(12'h204, context_word(7, 1, 1, 1'b0, 1'b0));

    // window writes wait in a one-entry buffer
    $display("registers: window table");
    write_expect(12'h400, 32'h0000_0abc, OKAY);
    read_expect(12'h008, 32'h4);
    write_expect(12'h404, 32'h0000_0123, SLVERR);
    write_expect(12'h5fc, 32'h0, OKAY, 4'h0);
    pulse_blk_sync();
    read_expect(12'h008, 32'h0);
    read_expect(12'h400, 32'h0000_0abc);
    extractor_idle = 1'b1;
    for (int i = 0; i < 128; i++) begin
      write_expect(12'h400 + 12'(4 * i), 32'hfff0_0000 | 32'((i * 37 + 5) % 4096), OKAY);
    end
    for (int i = 0; i < 128; i++) begin
      read_expect(12'h400 + 12'(4 * i), 32'((i * 37 + 5) % 4096));
      if (window_table[12 * i +: 12] !== 12'((i * 37 + 5) % 4096)) begin
        fail($sformatf("window_table entry %0d", i));
      end
    end
    extractor_idle = 1'b0;
    write_expect(12'h500, 32'h0000_0777, OKAY);
    read_expect(12'h500, 32'((64 * 37 + 5) % 4096));
    write_expect(12'h004, 32'h1, OKAY);
    read_expect(12'h008, 32'h5);
    pulse_blk_sync();
    read_expect(12'h008, 32'h0);
    read_expect(12'h500, 32'h777);

    // stall flag
    run = 1'b0;
    read_expect(12'h008, 32'h10);
    run = 1'b1;
    read_expect(12'h008, 32'h0);

    // loop delay writes and frequency read back
    $display("registers: loop delays, frequency, dropped words");
    write_expect(12'h304, 32'h0000_0100, OKAY);
    read_expect(12'h304, 32'h0000_0100);
    read_expect(12'h384, 32'h0);
    write_expect(12'h308, 32'h0000_0fff, OKAY);
    read_expect(12'h308, 32'h0000_0800);
    write_expect(12'h30c, 32'h0000_1000, OKAY);
    read_expect(12'h30c, 32'hffff_f800);
    write_expect(12'h310, 32'h0000_1fff, OKAY);
    read_expect(12'h310, 32'hffff_ffff);
    if (delay_all[13 * 1 +: 13] !== 13'h100 || delay_all[13 * 3 +: 13] !== 13'h1800) begin
      fail("delay_all after LOOP_DELAY writes");
    end
    send_errors(1, 1, 16'd1000);
    core_cycles(6);
    read_value(12'h384, value);
    if (value != 32'(1000 * 2048 / 256)) begin
      fail($sformatf("LOOP_FREQ %0d", $signed(value)));
    end
    write_expect(12'h304, 32'h0000_0100, OKAY);
    read_expect(12'h384, 32'h0);
    send_errors(NUM_CONTEXTS % 32, 5, 16'd5);
    core_cycles(4);
    read_expect(12'h00c, (NUM_CONTEXTS < 32) ? 32'd5 : 32'd0);
    write_expect(12'h00c, 32'h0, OKAY);
    read_expect(12'h00c, 32'd0);
    // users 16 to 31 steer loops of their own at 32 contexts
    if (NUM_CONTEXTS == 32) begin
      send_errors(31, 1, 16'd1000);
      send_errors(16, 1, -16'sd1000);
      core_cycles(6);
      read_expect(12'h3fc, 32'd8000);
      read_expect(12'h37c, 32'd66);
      read_expect(12'h3c0, -32'sd8000);
      read_expect(12'h340, -32'sd66);
      read_expect(12'h3bc, 32'd0);
      read_expect(12'h33c, 32'd0);
      read_expect(12'h00c, 32'd0);
      if (delay_all[13 * 31 +: 13] !== 13'd66 || delay_all[13 * 16 +: 13] !== -13'sd66) begin
        fail("delay_all after words for users 16 and 31");
      end
    end
    if (NUM_CONTEXTS < 32) begin
      send_errors(31, 65540, 16'd5);
      core_cycles(4);
      read_expect(12'h00c, 32'h0000_ffff);
      write_expect(12'h00c, 32'h0, OKAY);
    end

    // tlast errors and blocks
    $display("registers: counters");
    pulse_tlast(3);
    read_expect(12'h018, 32'd3);
    read_expect(12'h008, 32'h8);
    write_expect(12'h008, 32'h8, OKAY);
    read_expect(12'h008, 32'h0);
    write_expect(12'h018, 32'h0, OKAY);
    read_expect(12'h018, 32'd0);
    pulse_tlast(65537);
    read_expect(12'h018, 32'h0000_ffff);
    write_expect(12'h018, 32'h0, OKAY);
    write_expect(12'h008, 32'h8, OKAY);
    pulse_blocks(70000);
    read_expect(12'h01c, 32'd70000);

    // a waiting write goes before a waiting read
    $display("registers: write before read");
    fork
      begin
        logic [1:0] write_resp;
        bit write_done;
        axil_write(12'h010, 32'h0000_0506, 4'hf, write_resp, write_done);
      end
      begin
        read_expect(12'h010, 32'h0000_0506);
      end
    join

    // a reset of either domain in every cycle of a transfer
    $display("registers: resets during transfers");
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = (kind == 0) ? -6 : 0; delay < 24; delay++) begin
        for (int is_write = 0; is_write < 2; is_write++) begin
          wait_ready();
          write_expect(12'h010, 32'h0000_0102, OKAY);
          write_expect(12'h104, context_word(9, 2, 3, 1'b1, 1'b1), OKAY);
          reset_during_transfer(kind, delay, is_write != 0);

          // access in the first cycle after the reset
          wait_ready();
          read_expect(12'h000, 32'h4643_5258);
          read_value(12'h104, value);
          if (kind == 1) begin
            // the core domain keeps its registers through an AXI4-Lite reset
            if (value !== context_word(9, 2, 3, 1'b1, 1'b1)) begin
              fail("shadow context lost in an AXI4-Lite reset");
            end
          end else if (value !== 32'd0) begin
            fail("shadow context not cleared by a core reset");
          end
          read_value(12'h010, value);
          if (kind != 1 && !(transfer_late && is_write != 0) && value !== 32'h0000_0804) begin
            fail($sformatf("LOOP_GAIN %h after a core reset", value));
          end
          if (transfer_late && is_write != 0 && value !== 32'h0000_0a03) begin
            fail($sformatf("LOOP_GAIN %h after a write taken after a core reset", value));
          end
          if (kind == 1 && value !== 32'h0000_0102 && value !== 32'h0000_0a03) begin
            fail($sformatf("LOOP_GAIN %h after an AXI4-Lite reset", value));
          end
        end
      end
    end

    // a write whose address is taken before a core reset and whose data come after it
    $display("registers: write split by a core reset");
    wait_ready();
    write_expect(12'h010, 32'h0000_0102, OKAY);
    @(negedge axil_clk);
    awaddr = 12'h010;
    awvalid = 1'b1;
    do begin
      @(posedge axil_clk);
    end while (!awready);
    @(negedge axil_clk);
    awvalid = 1'b0;
    reset_core(16);
    wait_ready();
    read_expect(12'h010, 32'h0000_0804);
    checks++;
    if (bvalid || u_axil.w_held || !u_axil.aw_held) begin
      fail("split write: address lost or answered before its data");
    end
    @(negedge axil_clk);
    wdata = 32'h0000_0c05;
    wstrb = 4'hf;
    wvalid = 1'b1;
    bready = 1'b1;
    done = 1'b0;
    for (int n = 0; n < timeout_cycles && !done; n++) begin
      bit w_fire;
      bit b_fire;
      @(posedge axil_clk);
      w_fire = wvalid && wready;
      b_fire = bvalid && bready;
      resp = bresp;
      @(negedge axil_clk);
      if (w_fire) begin
        wvalid = 1'b0;
      end
      if (b_fire) begin
        bready = 1'b0;
        done = 1'b1;
      end
    end
    checks++;
    if (!done || resp !== OKAY) begin
      fail($sformatf("split write: response %b, done %b", resp, done));
    end
    read_expect(12'h010, 32'h0000_0c05);

    // the counter cleared just before an AXI4-Lite reset is not cleared again afterwards
    $display("registers: no repeated request after an AXI4-Lite reset");
    for (int parity = 0; parity < 2; parity++) begin
      wait_ready();
      if (parity != 0) begin
        read_expect(12'h000, 32'h4643_5258);
      end
      pulse_tlast(2);
      write_expect(12'h018, 32'h0, OKAY);
      @(negedge axil_clk);
      axil_rst_n = 1'b0;
      repeat (8) @(negedge axil_clk);
      axil_rst_n = 1'b1;
      pulse_tlast(3);
      wait_ready();
      core_cycles(20);
      read_expect(12'h018, 32'd3);
    end

    // outputs at the assertion of each reset
    $display("registers: outputs at a reset assertion");
    axil_reset_with_response(1'b1);
    wait_ready();
    read_expect(12'h010, 32'h0000_0304);
    axil_reset_with_response(1'b0);
    core_reset_when_idle(1'b0);
    core_reset_when_idle(1'b1);
    wait_ready();
    read_expect(12'h010, 32'h0000_0804);

    // an access in the very first cycle that the engine is ready
    $display("registers: access right after reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    fork
      read_expect(12'h000, 32'h4643_5258);
      write_expect(12'h010, 32'h0000_0f0f, OKAY);
    join
    read_expect(12'h010, 32'h0000_0f0f);

    // WINDOW writes near a block boundary and a core reset
    $display("registers: window buffer at the register file's request port");
    window_cases_at_port();
    $display("registers: WINDOW writes cut by a reset");
    window_reset_sweep();

    $display("registers: core resets: %0d requests finished OKAY (%0d with E at C2), %0d cut off SLVERR, %s",
             finished_answers, boundary_answers, cut_answers, "taken before the assertion");
    $display("registers: core resets: %0d requests taken before the readies fell, %0d after the release",
             window_answers, late_answers);
    $display("registers: %0d checks, %0d requests issued, %0d taken by the core", checks, issued, started);
    if (errors == 0) begin
      $display("registers: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("registers: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "register test failed");
    end
    $finish;
  end

endmodule
