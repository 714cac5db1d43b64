// WINDOW writes just before a block boundary
`timescale 1ns / 1ps

module window_boundary_tb;

  localparam int MAX_SETUP = 1024;
  localparam int MAX_INGRESS = 32768;
  localparam int TARGET_EVENT = 6;
  localparam int EVENTS_AFTER = 2;
  localparam int DRAIN_CYCLES = 800;
  localparam longint MAX_CYCLES = 40000;
  localparam logic [1:0] OKAY = 2'b00;

  // clocks as in the bench: axil_clk rises at every second rising edge of core_clk
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [6:0] m_axis_tuser;
  logic err_ready;
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic [15:0] scan_out;

  kura_fcrx dut (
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
    .m_axis_tready  (1'b1),
    .err_data       (24'd0),
    .err_valid      (1'b0),
    .err_ready      (err_ready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  task automatic finish_run(bit passed, string message);
    if (passed) begin
      $display("window-boundary: %s", message);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle >= MAX_CYCLES) begin
      finish_run(1'b0, "watchdog");
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Case

  string case_name = "workload";
  string case_root = "tests/cases";
  logic [31:0] sizes [4];
  logic [43:0] setup [MAX_SETUP];
  logic [31:0] ingress [MAX_INGRESS];

  task automatic load_case();
    string folder;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    folder = {case_root, "/", case_name};
    sizes[0] = 'x;
    $readmemh({folder, "/sizes.hex"}, sizes);
    if ($isunknown(sizes[0]) || sizes[0] > MAX_SETUP || sizes[1] > MAX_INGRESS) begin
      finish_run(1'b0, $sformatf("cannot read the case %s", folder));
    end
    $readmemh({folder, "/setup.hex"}, setup);
    $readmemh({folder, "/ingress.hex"}, ingress);
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite writes, presented just before an axil_clk edge

  task automatic wait_axil_edge_ahead();
    do begin
      @(negedge core_clk);
    end while (axil_clk !== 1'b0);
  endtask

  // present a write before the axil_clk edge that follows, and wait for its response
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    int waited;
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    resp = 2'bxx;
    for (waited = 0; waited < 400 && bready; waited++) begin
      @(posedge axil_clk);
      if (bvalid) begin
        resp = bresp;
        bready <= 1'b0;
      end
      if (awready) begin
        awvalid <= 1'b0;
      end
      if (wready) begin
        wvalid <= 1'b0;
      end
    end
    if (bready) begin
      finish_run(1'b0, $sformatf("no response to the write of %03h", address));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ingress at full rate from the case, after the alignment beat

  bit ingress_on = 1'b0;
  int ingress_position = -1;
  bit ingress_taken = 1'b0;

  always @(negedge core_clk) begin
    ingress_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
  end

  always @(posedge core_clk) begin
    if (ingress_taken) begin
      ingress_position++;
    end
    if (ingress_on && ingress_position < int'(sizes[1])) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tlast <= (ingress_position < 0) || (ingress_position % 4 == 3);
      s_axis_tdata <= (ingress_position < 0) ? 32'd0 : ingress[ingress_position];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Boundaries and the take, sampled at the falling edge for the rising edge that follows

  string mode = "busy";
  int offset = 1;
  longint events [$];
  longint boundaries [$];
  longint take_edge = 0;
  logic was_idle = 1'b0;

  always @(negedge core_clk) begin
    longint next_edge;
    bit sync;
    bit idle;
    next_edge = cycle + 1;
    sync = dut.blk_sync === 1'b1;
    idle = dut.extractor_idle === 1'b1;
    if (core_rst_n && (sync || idle)) begin
      boundaries.push_back(next_edge);
    end
    if (core_rst_n && ((mode == "busy" && sync && !was_idle) || (mode == "claim" && sync && was_idle)
                       || (mode == "idle" && idle && !was_idle))) begin
      events.push_back(next_edge);
    end
    if (dut.u_regs.window_write === 1'b1) begin
      take_edge = next_edge;
    end
    was_idle = idle;
  end

  function automatic bit boundary_at(longint edge_number);
    foreach (boundaries[i]) begin
      if (boundaries[i] == edge_number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------------------------

  initial begin
    int lead;
    int entry;
    int lowest;
    longint period;
    longint predicted;
    longint present;
    logic [1:0] resp;
    logic [11:0] old_weight;
    logic [11:0] new_weight;
    logic [17:0] context_word;
    string boundary_name;

    lead = 0;
    void'($value$plusargs("boundary=%s", mode));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("lead=%d", lead));
    if (!(mode == "busy" || mode == "idle" || mode == "claim") || offset < 1 || offset > 2
        || (mode == "claim" && offset != 1)) begin
      finish_run(1'b0, $sformatf("no such directed run: +boundary=%s +offset=%0d", mode, offset));
    end
    load_case();
    $display("window-boundary: case %s, %0d setup writes, boundary %s at T+%0d, ingress %0d cycles late", case_name,
             sizes[0], mode, offset, lead);

    // reset, the case's register writes, then ingress
    repeat (16) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    for (int i = 0; i < int'(sizes[0]); i++) begin
      wait_axil_edge_ahead();
      axil_write(setup[i][43:32], setup[i][31:0], resp);
      if (resp !== OKAY) begin
        finish_run(1'b0, $sformatf("setup write %0d answered %b", i, resp));
      end
    end
    repeat (lead) @(posedge core_clk);
    @(negedge core_clk);
    ingress_on = 1'b1;

    // predict the target boundary from a steady period
    while (events.size() < TARGET_EVENT - 1) begin
      @(negedge core_clk);
    end
    period = events[TARGET_EVENT - 2] - events[TARGET_EVENT - 3];
    if (period != events[TARGET_EVENT - 3] - events[TARGET_EVENT - 4]) begin
      finish_run(1'b0, $sformatf("boundaries %0d, %0d and %0d are not evenly spaced", events[TARGET_EVENT - 4],
                                 events[TARGET_EVENT - 3], events[TARGET_EVENT - 2]));
    end
    predicted = events[TARGET_EVENT - 2] + period;

    // the weight that the claimed block loads first: entry 0 of the lowest enabled context's shape
    lowest = -1;
    for (int c = 15; c >= 0; c--) begin
      context_word = dut.u_regs.ctx_active[18 * c +: 18];
      if (context_word[0]) begin
        lowest = c;
        entry = 32 * context_word[3:2];
      end
    end
    if (lowest < 0) begin
      finish_run(1'b0, "no enabled context");
    end
    old_weight = dut.u_regs.window_table[12 * entry +: 12];
    new_weight = old_weight ^ 12'h5a5;

    // The take T comes three core_clk edges after the axil_clk edge that takes the write, so the write is
    // presented before edge T - 3, which must be an axil_clk edge (odd).
    present = predicted - offset - 3;
    if (present % 2 != 1) begin
      finish_run(1'b0, $sformatf("edge %0d is not an axil_clk edge, so T can't fall at T+%0d before edge %0d; %s",
                                 present, offset, predicted, "move +lead by one"));
    end
    while (cycle + 1 < present) begin
      @(negedge core_clk);
    end
    if (!(awready && wready)) begin
      finish_run(1'b0, "the engine is busy at the write");
    end
    axil_write(12'h400 + 12'(4 * entry), {20'd0, new_weight}, resp);
    if (resp !== OKAY) begin
      finish_run(1'b0, $sformatf("WINDOW write answered %b", resp));
    end

    // T and the boundary must fall where they were aimed
    while (events.size() < TARGET_EVENT + EVENTS_AFTER) begin
      @(negedge core_clk);
    end
    if (take_edge != predicted - offset) begin
      finish_run(1'b0, $sformatf("WINDOW write taken at edge %0d, expected %0d", take_edge, predicted - offset));
    end
    if (events[TARGET_EVENT - 1] != predicted) begin
      finish_run(1'b0, $sformatf("boundary at edge %0d, predicted %0d", events[TARGET_EVENT - 1], predicted));
    end
    for (longint edge_number = take_edge + 1; edge_number < predicted; edge_number++) begin
      if (boundary_at(edge_number)) begin
        finish_run(1'b0, $sformatf("a boundary at edge %0d, before the aimed one at T+%0d", edge_number, offset));
      end
    end
    if (boundary_at(take_edge) != (mode == "claim")) begin
      finish_run(1'b0, $sformatf("boundary at the take edge %0d: %b", take_edge, boundary_at(take_edge)));
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    boundary_name = "blk_sync at";
    if (mode == "idle") begin
      boundary_name = "extractor idle from";
    end
    finish_run(1'b1, $sformatf("entry %0d (context %0d's shape) from %03h to %03h, taken at edge %0d, %s T+%0d",
                               entry, lowest, old_weight, new_weight, take_edge, boundary_name, offset));
  end

endmodule
