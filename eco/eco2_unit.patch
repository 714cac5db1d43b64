# ECO 2, release 2.2: the register file's unit test. A second register file, driven at its request port,
# takes WINDOW writes with a boundary (blk_sync, extractor_idle) at T + 1, T + 2, E = T + 3 and later, and
# with its synchronized reset low from T + 1 to T + 6, and checks WINDOW_PENDING and the table after every
# edge. A sweep of core, AXI4-Lite and both resets over WINDOW writes through the engine checks that the
# table holds exactly the writes answered OKAY. Release 2.2 applied this patch (patch -p1) to a copy of tests/unit,
# and tests/unit/ctl/registers_tb.sv now holds it.
--- a/tests/unit/ctl/registers_tb.sv
+++ b/tests/unit/ctl/registers_tb.sv
@@ -181,6 +181,52 @@
     .err_dropped (err_dropped)
   );
 
+  // A second register file, driven at its request port, so that each edge from a WINDOW write's take can be
+  // set apart: the boundary inputs and its synchronized reset come straight from the testbench.
+  logic window_rst_n_sync = 1'b0;
+  logic window_req_toggle = 1'b0;
+  logic window_req_write = 1'b0;
+  logic [11:0] window_req_addr = '0;
+  logic [31:0] window_req_wdata = '0;
+  logic window_ack_toggle;
+  logic window_ack_error;
+  logic [4*32*12-1:0] window_entries;
+  logic window_blk_sync = 1'b0;
+  logic window_idle = 1'b0;
+
+  reg_file #(
+    .NUM_CONTEXTS (NUM_CONTEXTS)
+  ) u_window (
+    .clk            (core_clk),
+    .rst_n_sync     (window_rst_n_sync),
+    .scan_en        (1'b0),
+    .axil_in_reset  (1'b0),
+    .req_toggle     (window_req_toggle),
+    .req_write      (window_req_write),
+    .req_addr       (window_req_addr),
+    .req_wdata      (window_req_wdata),
+    .req_wstrb      (4'hf),
+    .ack_toggle     (window_ack_toggle),
+    .ack_error      (window_ack_error),
+    .ack_rdata      (),
+    .ctx_active     (),
+    .window_table   (window_entries),
+    .kp_shift       (),
+    .ki_shift       (),
+    .set_valid      (),
+    .set_user       (),
+    .set_delay      (),
+    .rd_user        (),
+    .rd_delay       (13'd0),
+    .rd_freq        (24'd0),
+    .tlast_error    (1'b0),
+    .err_dropped    (1'b0),
+    .block_done     (1'b0),
+    .run            (1'b1),
+    .blk_sync       (window_blk_sync),
+    .extractor_idle (window_idle)
+  );
+
   int errors = 0;
   int checks = 0;
   int finished_answers = 0;
@@ -663,6 +709,321 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Window buffer at the request port of u_window
+
+  // Offsets count core_clk edges from the take T. Bit k of a mask drives its input before edge T + k, and
+  // the synchronized reset is low from edge T + reset_first for reset_length edges (no reset for 0).
+  logic [11:0] window_expected [128];
+  int window_cases = 0;
+
+  task automatic window_take(int entry, logic [11:0] weight);
+    window_req_toggle = ~window_req_toggle;
+    window_req_write = 1'b1;
+    window_req_addr = 12'h400 + 12'(4 * entry);
+    window_req_wdata = {20'hfffff, weight};
+  endtask
+
+  task automatic window_check_table(string point);
+    checks++;
+    for (int i = 0; i < 128; i++) begin
+      if (window_entries[12 * i +: 12] !== window_expected[i]) begin
+        fail($sformatf("window entry %0d reads %h %s, expected %h", i, window_entries[12 * i +: 12], point,
+                       window_expected[i]));
+        break;
+      end
+    end
+  endtask
+
+  // write every entry with the extractor idle, so that each write is applied at its E
+  task automatic window_fill();
+    @(negedge core_clk);
+    window_rst_n_sync = 1'b0;
+    window_blk_sync = 1'b0;
+    window_idle = 1'b1;
+    core_cycles(2);
+    window_rst_n_sync = 1'b1;
+    for (int i = 0; i < 128; i++) begin
+      window_expected[i] = 12'((i * 1103 + 421) % 4096);
+      window_take(i, window_expected[i]);
+      core_cycles(4);
+    end
+    window_idle = 1'b0;
+    core_cycles(1);
+    window_check_table("after the first writes");
+  endtask
+
+  // The apply edge that the Interface chapter gives: the later of E = T + 3 and the first boundary after T,
+  // or the first edge with the reset low (C3) if that comes first and E has passed. A reset at T + 1 to T + 3
+  // means a take at C2 to C0, whose write is dropped (-1).
+  function automatic int window_apply_edge(logic [15:0] sync_mask, logic [15:0] idle_mask, int reset_first);
+    int boundary;
+    int apply;
+    boundary = -1;
+    for (int k = 15; k >= 1; k--) begin
+      if ((sync_mask[k] || idle_mask[k]) && (reset_first == 0 || k < reset_first)) begin
+        boundary = k;
+      end
+    end
+    if (reset_first != 0 && reset_first <= 3) begin
+      return -1;
+    end
+    apply = (boundary < 0) ? -1 : ((boundary > 3) ? boundary : 3);
+    if (reset_first != 0 && (apply < 0 || apply > reset_first)) begin
+      apply = reset_first;
+    end
+    return apply;
+  endfunction
+
+  task automatic window_case(string name, int entry, logic [15:0] sync_mask, logic [15:0] idle_mask,
+                             int reset_first = 0, int reset_length = 3);
+    logic [11:0] old_weight;
+    logic [11:0] new_weight;
+    int apply;
+    bit pending;
+    bit reset_low;
+    string applied;
+    window_cases++;
+    old_weight = window_expected[entry];
+    new_weight = old_weight ^ 12'(12'h9c3 + entry);
+    apply = window_apply_edge(sync_mask, idle_mask, reset_first);
+    applied = (apply < 0) ? "dropped" : $sformatf("applied at T+%0d", apply);
+
+    // take at T with the buffer free
+    @(negedge core_clk);
+    checks++;
+    if (u_window.window_pending !== 1'b0) begin
+      fail($sformatf("window %s: WINDOW_PENDING %b before the take", name, u_window.window_pending));
+    end
+    window_take(entry, new_weight);
+    window_blk_sync = sync_mask[0];
+    window_idle = idle_mask[0];
+
+    // after each edge T + k: WINDOW_PENDING, the table and the answer
+    for (int k = 0; k < 16; k++) begin
+      @(negedge core_clk);
+      pending = !(apply >= 0 && k >= apply) && !(reset_first != 0 && k >= reset_first);
+      if (apply >= 0 && k == apply) begin
+        window_expected[entry] = new_weight;
+      end
+      checks++;
+      if (u_window.window_pending !== pending) begin
+        fail($sformatf("window %s: WINDOW_PENDING %b after T+%0d, expected %b (%s)", name, u_window.window_pending,
+                       k, pending, applied));
+      end
+      window_check_table($sformatf("after T+%0d in case %s (%s)", k, name, applied));
+      if (k == 2 && (reset_first == 0 || reset_first > 2) && window_ack_error !== 1'b0) begin
+        fail($sformatf("window %s: write refused", name));
+      end
+      reset_low = reset_first != 0 && k + 1 >= reset_first && k + 1 < reset_first + reset_length;
+      window_blk_sync = (k < 15) ? sync_mask[k + 1] : 1'b0;
+      window_idle = (k < 15) ? idle_mask[k + 1] : 1'b0;
+      window_rst_n_sync = !reset_low;
+    end
+
+    // a later boundary applies nothing
+    window_idle = 1'b1;
+    core_cycles(2);
+    window_idle = 1'b0;
+    window_blk_sync = 1'b1;
+    core_cycles(1);
+    window_blk_sync = 1'b0;
+    window_rst_n_sync = 1'b1;
+    core_cycles(1);
+    window_check_table($sformatf("after a later boundary in case %s", name));
+    $display("registers: window buffer, %s: %s", name, applied);
+  endtask
+
+  task automatic window_cases_at_port();
+    window_fill();
+
+    // boundaries and no reset
+    window_case("blk_sync at T+1", 1, 16'h0002, 16'h0000);
+    window_case("blk_sync at T+2", 2, 16'h0004, 16'h0000);
+    window_case("blk_sync at E", 3, 16'h0008, 16'h0000);
+    window_case("blk_sync at T+4", 4, 16'h0010, 16'h0000);
+    window_case("blk_sync at T+7", 5, 16'h0080, 16'h0000);
+    window_case("blk_sync at T+1 and T+5", 6, 16'h0022, 16'h0000);
+    window_case("blk_sync at T alone, then T+9", 7, 16'h0201, 16'h0000);
+    window_case("idle at T+1 alone", 8, 16'h0000, 16'h0002);
+    window_case("idle at T+2 alone", 9, 16'h0000, 16'h0004);
+    window_case("idle at E alone", 10, 16'h0000, 16'h0008);
+    window_case("idle from T+5", 11, 16'h0000, 16'hffe0);
+    window_case("idle throughout", 12, 16'h0000, 16'hffff);
+    window_case("idle at T alone, then blk_sync at T+8", 13, 16'h0100, 16'h0001);
+    window_case("idle at T+1, blk_sync at T+2", 14, 16'h0004, 16'h0002);
+
+    // first edge with rst_n_sync low at T + 1 to T + 6, that is a take at C2, C1, C0, C-1 and C-3
+    window_case("busy, take at C2", 20, 16'h0000, 16'h0000, 1);
+    window_case("busy, take at C1", 21, 16'h0000, 16'h0000, 2);
+    window_case("busy, take at C0", 22, 16'h0000, 16'h0000, 3);
+    window_case("busy, take at C-1", 23, 16'h0000, 16'h0000, 4);
+    window_case("busy, take at C-3", 24, 16'h0000, 16'h0000, 6, 5);
+    window_case("blk_sync at T+1, take at C0", 25, 16'h0002, 16'h0000, 3);
+    window_case("blk_sync at T+2, take at C0", 26, 16'h0004, 16'h0000, 3);
+    window_case("blk_sync at T+1, take at C1", 27, 16'h0002, 16'h0000, 2);
+    window_case("idle throughout, take at C2", 28, 16'h0000, 16'hffff, 1);
+    window_case("idle throughout, take at C1", 29, 16'h0000, 16'hffff, 2);
+    window_case("idle throughout, take at C0", 30, 16'h0000, 16'hffff, 3);
+    window_case("idle throughout, take at C-1", 31, 16'h0000, 16'hffff, 4);
+    window_case("blk_sync at T+1, take at C-1", 32, 16'h0002, 16'h0000, 4);
+    window_case("blk_sync at T+2, take at C-1", 33, 16'h0004, 16'h0000, 4);
+    window_case("blk_sync at C3, take at C-1", 34, 16'h0010, 16'h0000, 4);
+    window_case("blk_sync at C4, take at C-1", 35, 16'h0020, 16'h0000, 4);
+    window_case("take at C-3, blk_sync after the reset", 36, 16'h2000, 16'h0000, 6, 2);
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // WINDOW writes through the engine, cut by a reset
+
+  // The core takes a WINDOW write at edge T. Taken at C-1 or earlier it is answered OKAY and must be in the
+  // table after the reset, taken at C0 to C2 it is answered SLVERR and must not be. Through an AXI4-Lite reset
+  // alone the core completes what it took. Each point counts T from C0 of the core reset.
+  int window_take_edge = 0;
+  int window_reset_c0 = 0;
+  int window_release_edge = 0;
+  int window_points [3][2][32];
+
+  always @(posedge core_clk) begin
+    if (u_regs.window_write) begin
+      window_take_edge = core_edges + 1;
+    end
+  end
+
+  task automatic window_reset_point(int kind, bit idle, int delay, int entry);
+    logic [31:0] value;
+    logic [11:0] old_weight;
+    logic [11:0] new_weight;
+    logic [1:0] resp;
+    bit done;
+    bit finished;
+    bit taken;
+    bit late;
+    int offset;
+    bit in_table;
+    string kind_name;
+    string point;
+    kind_name = (kind == 0) ? "core" : (kind == 1) ? "axil" : "both";
+
+    // a known weight, applied
+    wait_ready();
+    extractor_idle = 1'b1;
+    read_value(12'h400 + 12'(4 * entry), value);
+    old_weight = value[11:0];
+    new_weight = old_weight ^ 12'h6b5;
+    extractor_idle = idle;
+    core_cycles(2);
+
+    // the write, and the reset after delay core cycles
+    window_take_edge = 0;
+    finished = 1'b0;
+    fork
+      begin
+        axil_write(12'h400 + 12'(4 * entry), {20'd0, new_weight}, 4'hf, resp, done);
+        finished = 1'b1;
+      end
+    join_none
+    core_cycles(delay);
+    window_reset_c0 = core_edges;
+    if (kind != 0) begin
+      axil_rst_n = 1'b0;
+      abort = 1'b1;
+    end
+    if (kind != 1) begin
+      core_rst_n = 1'b0;
+    end
+    core_cycles(16);
+    if (kind != 0) begin
+      while (!finished) begin
+        @(negedge core_clk);
+      end
+      master_idle();
+      abort = 1'b0;
+    end
+    axil_rst_n = 1'b1;
+    core_rst_n = 1'b1;
+    window_release_edge = core_edges;
+    while (!finished) begin
+      @(negedge core_clk);
+    end
+    wait_ready();
+    core_cycles(4);
+    taken = window_take_edge != 0;
+    late = taken && window_take_edge > window_release_edge;
+    offset = window_take_edge - window_reset_c0;
+    point = !taken ? "not taken" : late ? "taken after the release" : $sformatf("taken at C%0d", offset);
+
+    // the answer that the Interface chapter gives for the take; a write that the engine holds when it sees
+    // the core reset is answered SLVERR and never taken
+    in_table = taken && (late || kind == 1 || offset <= -1);
+    checks++;
+    if (kind == 0 && (!done || resp !== (in_table ? OKAY : SLVERR))) begin
+      fail($sformatf("WINDOW write %s, %s reset, delay %0d: response %b, done %b", point, kind_name, delay, resp,
+                     done));
+    end
+
+    // an answered write is in the table at C3 at the latest, without waiting for a boundary
+    checks++;
+    if (kind != 1 && taken && !late && offset <= -1 && window_table[12 * entry +: 12] !== new_weight) begin
+      fail($sformatf("WINDOW write %s, %s reset, extractor %s: entry %0d reads %h after the reset, expected %h",
+                     point, kind_name, idle ? "idle" : "busy", entry, window_table[12 * entry +: 12], new_weight));
+    end
+
+    // after a boundary the table holds exactly the writes that are in it
+    pulse_blk_sync();
+    read_value(12'h400 + 12'(4 * entry), value);
+    checks++;
+    if (value[11:0] !== (in_table ? new_weight : old_weight)) begin
+      fail($sformatf("WINDOW write %s, %s reset, extractor %s, response %b: entry %0d reads %h, expected %h",
+                     point, kind_name, idle ? "idle" : "busy", resp, entry, value[11:0],
+                     in_table ? new_weight : old_weight));
+    end
+    if (taken && !late && offset >= -16 && offset < 16) begin
+      window_points[kind][idle][offset + 16]++;
+    end
+    extractor_idle = 1'b0;
+  endtask
+
+  task automatic window_reset_sweep();
+    int entry;
+    string line;
+    string kind_name;
+    entry = 96;
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int idle = 0; idle < 2; idle++) begin
+        for (int delay = 0; delay < 14; delay++) begin
+          window_reset_point(kind, idle != 0, delay, entry);
+          entry = (entry == 127) ? 96 : entry + 1;
+        end
+        line = "";
+        for (int offset = -16; offset < 16; offset++) begin
+          if (window_points[kind][idle][offset + 16] != 0) begin
+            line = {line, $sformatf(" C%0d:%0d", offset, window_points[kind][idle][offset + 16])};
+          end
+        end
+        if (kind == 0) begin
+          kind_name = "core";
+        end else if (kind == 1) begin
+          kind_name = "AXI4-Lite";
+        end else begin
+          kind_name = "core and AXI4-Lite";
+        end
+        $display("registers: WINDOW writes in a %s reset, extractor %s, takes by core_clk edge:%s", kind_name,
+                 (idle != 0) ? "idle" : "busy", line);
+
+        // every take from C-1 to C2 must have been met
+        checks++;
+        if (kind != 1) begin
+          for (int offset = -1; offset <= 2; offset++) begin
+            if (window_points[kind][idle][offset + 16] == 0) begin
+              fail($sformatf("the sweep never took a WINDOW write at C%0d", offset));
+            end
+          end
+        end
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Outputs at a reset assertion
 
   function automatic logic [4:0] axil_outputs();
@@ -1168,6 +1529,12 @@
     join
     read_expect(12'h010, 32'h0000_0f0f);
 
+    // WINDOW writes near a block boundary and a core reset
+    $display("registers: window buffer at the register file's request port");
+    window_cases_at_port();
+    $display("registers: WINDOW writes cut by a reset");
+    window_reset_sweep();
+
     $display("registers: core resets: %0d requests finished OKAY (%0d with E at C2), %0d cut off SLVERR, %s",
              finished_answers, boundary_answers, cut_answers, "taken before the assertion");
     $display("registers: core resets: %0d requests taken before the readies fell, %0d after the release",
