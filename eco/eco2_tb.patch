# ECO 2, release 2.2: testbench. The three reset runs end with a sweep of WINDOW writes against the run's reset,
# asserted in every core_clk cycle from before the write's first beat to after its response, with the extractor idle,
# busy and fetching a block's first context at T + 1 and at T + 2. Each point is judged by its response and by a read
# of the entry after the reset. Release 2.2 applied this patch (patch -p1) after eco2_rtl.patch to a copy of release
# 2.1's tb/. make sources-check applies it again, and make window-sweep-21 runs 2.1's RTL under the result.
--- a/tb/kura_fcrx_tb.sv
+++ b/tb/kura_fcrx_tb.sv
@@ -698,6 +698,8 @@
   assign s_axil_rready = master_rready & axil_rst_n;
 
   longint write_taken_cycle;
+  longint write_answered_cycle;
+  bit write_beats_taken;
   longint read_taken_cycle;
 
   // holds bready and rready low while set
@@ -711,6 +713,7 @@
     bit response_lost;
     longint address_cycle;
     longint data_cycle;
+    longint response_cycle;
     int resets;
     resets = axil_resets;
     address_lost = 1'b0;
@@ -718,6 +721,7 @@
     response_lost = 1'b0;
     address_cycle = 0;
     data_cycle = 0;
+    response_cycle = 0;
     response = 2'bxx;
     fork
       begin
@@ -788,8 +792,10 @@
             response_lost = 1'b1;
             break;
           end
-          if (taken)
+          if (taken) begin
+            response_cycle = cycle;
             break;
+          end
           if (n > AXIL_TIMEOUT)
             fail($sformatf("AXI4-Lite write to %03h: no response", address));
         end
@@ -798,6 +804,8 @@
     join
     aborted = address_lost | data_lost | response_lost;
     write_taken_cycle = address_cycle > data_cycle ? address_cycle : data_cycle;
+    write_answered_cycle = response_cycle;
+    write_beats_taken = !address_lost && !data_lost;
   endtask
 
   task automatic axil_read_timed(input logic [11:0] address, input int address_delay, input int response_delay,
@@ -1058,6 +1066,8 @@
   bit ingress_aligned = 1'b0;
   bit ingress_restarted = 1'b0;
   longint ingress_started = -1;
+  longint ingress_last_take = -1;
+  int ingress_pause = 0;
   int unsigned ingress_random = 32'h1234_5678;
   bit rate_check = 1'b0;
   int tlast_flips [$];
@@ -1126,11 +1136,15 @@
           if (tlast_flipped(ingress_position))
             tlast_errors_sent++;
           ingress_position++;
+          ingress_last_take = cycle;
         end
         ingress_random = next_random(ingress_random);
       end
       if (ingress_offered && !taken) begin
         // hold the beat until it is taken
+      end else if (ingress_pause > 0) begin
+        ingress_pause--;
+        s_axis_tvalid <= 1'b0;
       end else if (ingress_on && ingress_has_beat() && (next_random(ingress_random ^ 32'h9E37_79B9) % 100) < ingress_percent) begin
         beat = ingress_beat();
         s_axis_tvalid <= 1'b1;
@@ -2582,6 +2596,7 @@
     $display("%0d resets of %s at minimum length", count, reset_domain);
     check_falls(core, axil);
     test_mode_reset(core, axil);
+    window_reset_sweep(core, axil);
   endtask
 
   // A reset pulse with test_mode high, which bypasses the synchronizers, so that the release rules expect the
@@ -2603,6 +2618,271 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------------------------
+  // WINDOW writes cut by a reset
+
+  // Cycles from the edge that takes the beat completing a block to the extractor's fetch of the block's first
+  // context, with the FFT free. The specification does not give this figure. The probe in tests/window_sweep measured
+  // it on releases 2.1 and 2.2, and it reports the boundary's offset from T at every sweep point.
+  localparam longint READY_TO_BOUNDARY = 1048;
+
+  // Block (0,0) is complete with antenna 0's sample 383, the 1,533rd beat after the alignment beat, and the FFT then
+  // takes one block every 512 cycles while the ingress is saturated.
+  localparam int FIRST_BLOCK_BEATS = 1533;
+  localparam longint BLOCK_SLOT = 512;
+
+  // A write started at axil_clk edge S raises its valids just after S + 2, so they are taken at S + 4. The engine
+  // passes the request at S + 6 and the core domain takes it at T = S + 7.
+  localparam longint START_TO_TAKE = 7;
+
+  // busy point's T after its boundary
+  localparam longint BUSY_AFTER = 120;
+
+  // extractor states at T
+  localparam int SWEEP_IDLE = 0;
+  localparam int SWEEP_BUSY = 1;
+  localparam int SWEEP_EDGE1 = 2;
+  localparam int SWEEP_EDGE2 = 3;
+
+  localparam longint SWEEP_CYCLES = 160000;
+
+  int sweep_points = 0;
+  int sweep_misses = 0;
+  int sweep_entry = 0;
+  longint axil_phase = 0;
+
+  function automatic string state_name(input int state);
+    case (state)
+      SWEEP_IDLE: return "idle";
+      SWEEP_BUSY: return "busy";
+      SWEEP_EDGE1: return "boundary+1";
+      default: return "boundary+2";
+    endcase
+  endfunction
+
+  function automatic bit axil_edge(input longint at);
+    return at % 2 == axil_phase;
+  endfunction
+
+  function automatic longint axil_edge_from(input longint at);
+    return axil_edge(at) ? at : at + 1;
+  endfunction
+
+  function automatic string edge_text(input longint at);
+    return at < 0 ? "-" : $sformatf("%0d", at);
+  endfunction
+
+  task automatic to_edge(input longint at);
+    if (cycle >= at)
+      fail($sformatf("window sweep: edge %0d has passed", at));
+    while (cycle < at)
+      @(posedge core_clk);
+  endtask
+
+  // Predict the boundary of block (0,0) from the ingress, which runs at one beat per cycle after the alignment beat,
+  // and hold the ingress for one cycle if the boundary would fall on the other parity.
+  task automatic first_boundary(input longint parity, output longint boundary);
+    longint ready;
+    @(negedge core_clk);
+    if (!ingress_aligned || ingress_position < 1 || ingress_position > FIRST_BLOCK_BEATS - 2 ||
+        ingress_last_take != cycle)
+      fail($sformatf("window sweep: ingress at beat %0d, last taken at edge %0d, cannot place block (0,0)",
+                     ingress_position, ingress_last_take));
+    ready = cycle + longint'(FIRST_BLOCK_BEATS - ingress_position);
+    if ((ready + READY_TO_BOUNDARY) % 2 != parity) begin
+      ingress_pause = 1;
+      ready++;
+    end
+    while (ingress_position < FIRST_BLOCK_BEATS)
+      @(negedge core_clk);
+    if (ingress_last_take != ready)
+      fail($sformatf("window sweep: block (0,0) completed at edge %0d, predicted %0d", ingress_last_take, ready));
+    boundary = ready + READY_TO_BOUNDARY;
+  endtask
+
+  // One WINDOW write started at axil_clk edge `start` and one reset asserted after core_clk edge start + offset,
+  // judged by the response and by a read of the entry afterwards.
+  task automatic sweep_point(input bit core, input bit axil, input int state, input int offset, input longint start);
+    string kind;
+    string answer_text;
+    string miss;
+    int entry;
+    logic [11:0] address;
+    logic [11:0] old_weight;
+    logic [11:0] new_weight;
+    logic [11:0] wanted;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [1:0] response;
+    logic [1:0] response_wanted;
+    bit aborted;
+    bit applied;
+    longint take;
+    longint answer;
+    longint answer_wanted;
+    longint first;
+    longint last;
+    kind = core && axil ? "both" : core ? "core" : "axil";
+    entry = sweep_entry + state;
+    address = REG_WINDOW + 12'(4 * entry);
+    old_weight = window_model[entry][11:0];
+    new_weight = old_weight ^ 12'(1 + (sweep_points * 1237) % 4095);
+    if (!axil_edge(start))
+      fail($sformatf("window sweep: start edge %0d is not an axil_clk edge", start));
+    to_edge(start - 1);
+    fork
+      begin
+        @(posedge axil_clk);
+        axil_write_timed(address, {20'hF_FFFF, new_weight}, 4'hF, 0, 0, 0, response, aborted);
+      end
+      begin
+        repeat (offset + 1) @(posedge core_clk);
+        #(period_ns / 4.0);
+        reset_pulse(core, axil);
+      end
+    join
+    take = write_beats_taken ? write_taken_cycle + 3 : -1;
+    answer = aborted ? -1 : write_answered_cycle - 2;
+
+    // expected outcome from T, C0 and A0
+    response_wanted = OKAY;
+    answer_wanted = take + 3;
+    applied = 1'b1;
+    miss = "";
+    if (take < 0) begin
+      applied = 1'b0;
+      response_wanted = 2'bxx;
+    end else if (write_taken_cycle > reset_end) begin
+      // taken after the release, as with no reset
+    end else if (core) begin
+      if (take >= reset_start) begin
+        applied = 1'b0;
+        response_wanted = SLVERR;
+      end
+      if (take == reset_start + 2)
+        answer_wanted = take + 1;
+      else if (take > reset_start + 2)
+        answer_wanted = -1;
+    end else if (take - 1 > (axil_edge(reset_start) ? reset_start : reset_start - 1) + 4) begin
+      // the engine is reset at A3, so a request it passes after A2 never reaches the core domain
+      applied = 1'b0;
+    end
+    if (aborted && !axil)
+      miss = "write lost to a core reset alone";
+    else if (!aborted && response !== response_wanted)
+      miss = $sformatf("answered %s, expected %s", response === OKAY ? "OKAY" : response === SLVERR ? "SLVERR" : "?",
+                       response_wanted === OKAY ? "OKAY" : "SLVERR");
+    else if (!aborted && answer_wanted >= 0 && answer != answer_wanted)
+      miss = $sformatf("answered at edge %0d, expected %0d", answer, answer_wanted);
+    if (!aborted)
+      applied = response === OKAY;
+    wanted = applied ? new_weight : old_weight;
+
+    // With the core domain running, a buffer whose boundary came from T + 1 to E is applied at E, and a read of
+    // the entry returns the table until then.
+    if (!core && applied) begin
+      reg_read_ok(REG_STATUS, status);
+      if (status[STATUS_WINDOW_PENDING]) begin
+        reg_read_ok(address, data);
+        if (miss == "" && state != SWEEP_BUSY)
+          miss = "STATUS.WINDOW_PENDING still set after E";
+        if (miss == "" && data !== {20'h0, old_weight})
+          miss = $sformatf("entry reads %08h while its write is pending, expected the table's %03h", data, old_weight);
+      end
+    end
+
+    // read the entry once the buffer has been applied
+    wait_status_clear(STATUS_WINDOW_PENDING, "STATUS.WINDOW_PENDING after a sweep point");
+    reg_read_ok(address, data);
+    if (miss == "" && data !== {20'h0, wanted})
+      miss = $sformatf("entry reads %08h, expected %03h", data, wanted);
+    answer_text = aborted ? "lost" : response === OKAY ? $sformatf("OKAY at %0d", answer) :
+                  response === SLVERR ? $sformatf("SLVERR at %0d", answer) : $sformatf("%b at %0d", response, answer);
+    $display("window point %s %s %0d: planned T %0d, T %s, reset after %0d, %s, reads %03h, old %03h, written %03h, expected %03h",
+             kind, state_name(state), offset, start + START_TO_TAKE, edge_text(take), reset_start, answer_text,
+             data[11:0], old_weight, new_weight, wanted);
+    if (miss != "") begin
+      $display("window point MISS %s %s %0d: %s", kind, state_name(state), offset, miss);
+      sweep_misses++;
+    end
+    window_model[entry] = $isunknown(data) ? {20'h0, wanted} : data & WINDOW_MASK;
+    sweep_points++;
+    settle_after_reset(core);
+  endtask
+
+  // Each reset of the run in every core_clk cycle from before a WINDOW write's first beat to after its response,
+  // with the extractor idle, busy, and fetching a block's first context at T + 1 and at T + 2.
+  task automatic window_reset_sweep(input bit core, input bit axil);
+    int last_offset;
+    longint boundary;
+    longint start;
+    string kind;
+    kind = core && axil ? "both" : core ? "core" : "axil";
+    // Move the watchdog on, since every point with a block in flight refills the datapath (about 2,700 cycles).
+    max_cycles += SWEEP_CYCLES;
+    @(posedge axil_clk);
+    axil_phase = cycle % 2;
+    last_offset = write_cycles[0] + 2;
+    sweep_entry = 32 * unused_shape() + 4;
+
+    // write known weights with no ingress
+    off_edge();
+    ingress_on = 1'b0;
+    for (int state = 0; state < 4; state++)
+      write_window(REG_WINDOW + 12'(4 * (sweep_entry + state)), 32'(12'h3C5 + 12'(state * 12'h111)));
+    wait_status_clear(STATUS_WINDOW_PENDING, "STATUS.WINDOW_PENDING");
+    for (int state = 0; state < 4; state++)
+      reg_expect(REG_WINDOW + 12'(4 * (sweep_entry + state)), window_model[sweep_entry + state]);
+    $display("window sweep of %s: entries %0d to %0d, offsets -1 to %0d, at cycle %0d", kind, sweep_entry,
+             sweep_entry + 3, last_offset, cycle);
+
+    for (int offset = -1; offset <= last_offset; offset++)
+      sweep_point(core, axil, SWEEP_IDLE, offset, axil_edge_from(cycle + 8));
+
+    if (core) begin
+      // every point's reset starts the epoch of the next, whose block (0,0) gives the boundary
+      off_edge();
+      ingress_limit = traffic_beats(2);
+      ingress_on = 1'b1;
+      for (int state = SWEEP_BUSY; state <= SWEEP_EDGE2; state++)
+        for (int offset = -1; offset <= last_offset; offset++) begin
+          apply_setup(0, 2);
+          start_traffic(traffic_beats(2), 100);
+          first_boundary(state == SWEEP_EDGE2 ? 1 - axil_phase : axil_phase, boundary);
+          if (state == SWEEP_BUSY)
+            start = axil_edge_from(boundary + BUSY_AFTER - START_TO_TAKE);
+          else
+            start = boundary - START_TO_TAKE - (state == SWEEP_EDGE1 ? 1 : 2);
+          sweep_point(core, axil, state, offset, start);
+        end
+    end else begin
+      // two epochs started by a core reset, whose saturated blocks all fall on one parity
+      for (int epoch = 0; epoch < 2; epoch++) begin
+        off_edge();
+        ingress_on = 1'b1;
+        ingress_limit = ingress_total;
+        reset_pulse(1'b1, 1'b0);
+        first_read_after_reset();
+        settle_after_reset(1'b1);
+        dropped_total = dropped_since_reset;
+        apply_setup(0, 2);
+        start_traffic(ingress_total, 100);
+        first_boundary(epoch == 0 ? axil_phase : 1 - axil_phase, boundary);
+        for (int offset = -1; offset <= last_offset; offset++) begin
+          sweep_point(core, axil, epoch == 0 ? SWEEP_EDGE1 : SWEEP_EDGE2, offset, boundary - START_TO_TAKE - (epoch + 1));
+          sweep_point(core, axil, SWEEP_BUSY, offset, axil_edge_from(boundary + BUSY_AFTER - START_TO_TAKE));
+          boundary += BLOCK_SLOT;
+        end
+        finish_traffic();
+        check_end_registers(block_target);
+      end
+    end
+
+    $display("window sweep of %s: %0d points, %0d wrong, at cycle %0d", kind, sweep_points, sweep_misses, cycle);
+    if (sweep_misses > 0)
+      fail($sformatf("window sweep of %s: %0d of %0d points wrong", kind, sweep_misses, sweep_points));
+  endtask
+
+  // ---------------------------------------------------------------------------------------------------------------
   // Main
 
   initial begin : watchdog
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,14 +69,15 @@
        and a register read, and while blocks leave. Then sweeps over every core cycle of AXI4-Lite writes (AW and W
        together, AW first with bready late, W first) and reads (with and without a late rready), which cover the
        request to the core domain and its acknowledge, an ingress beat waiting with s_axis_tready low, and four
-       m_axis_tready patterns at A1 and A2 while blocks leave. Afterwards a last epoch is checked to its end.
+       m_axis_tready patterns at A1 and A2 while blocks leave. Afterwards a last epoch is checked to its end, then
+       the WINDOW sweep runs (see WINDOW writes at a reset).
    * - ``+test=resets +domain=axil +seed=4``
      - delays
      - axil_rst_n alone at the same phases and sweeps, with the egress stream checked without a break through every
-       reset.
+       reset, then the WINDOW sweep.
    * - ``+test=resets +domain=both +seed=5``
      - delays
-     - Both resets together at the same phases and sweeps.
+     - Both resets together at the same phases and sweeps, then the WINDOW sweep.
 
 Other plusargs: ``+case=NAME`` takes another case, ``+cases=DIR`` another case folder, ``+blocks=N`` limits the
 ingress to the beats that complete N blocks, and ``+max_cycles=N`` moves the watchdog (40,000 core cycles).
@@ -129,6 +130,82 @@
 repeats the case's register writes, except the window table, which has no reset.
 
 
+WINDOW writes at a reset
+========================
+
+The window table has no reset, so each reset run ends with a sweep of WINDOW writes against the run's reset. A point
+starts one write at an axil_clk edge S, with address and data together, and asserts the reset a quarter period after
+core_clk edge S + k, for k from -1 to the write's length plus 2 (14). The core domain takes the write at T = S + 7,
+so the reset falls from 8 cycles before T, before the first beat is taken, to 7 after it, after the response. Every
+point writes a weight that differs from what the entry holds, in a shape that no context uses, then waits for
+STATUS.WINDOW_PENDING to clear and reads the entry.
+
+Each offset k runs with the extractor in four states at T:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 80
+
+   * - State
+     - How the bench sets it up
+   * - idle
+     - No ingress.
+   * - busy
+     - T is 120 cycles after the boundary of the block being extracted.
+   * - boundary+1, boundary+2
+     - The extractor fetches a block's first context at T + 1 or T + 2.
+
+In the core and both runs, the reset of each busy or boundary point starts the epoch of the next. The case's
+configuration is written again and the ingress restarts at one beat per cycle, so block (0,0) is complete at a known
+edge, and its boundary comes 1,048 cycles later. Where the point needs the other edge parity, the bench holds the
+ingress for one cycle. In the AXI4-Lite run, a core reset starts each of two epochs of the whole case, in which the
+saturated FFT puts the boundaries 512 cycles apart and on one parity. The first epoch carries the boundary+1 points and
+the second the boundary+2 points, and every block also carries a busy point.
+
+The 1,048 cycles are not given by the specification. The probe in tests/window_sweep measured them, and
+``make eco2-sweep-coverage`` runs the three reset runs under it and prints the extractor's state at T for every
+point.
+
+The bench derives T from the ports as the edge that takes the write's last beat plus 3, and the answer edge E as the
+edge that takes the response less 2. A reset asserted between core_clk edges C0 and C1 gives these outcomes:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 46 24 30
+
+   * - Case
+     - Answer
+     - Entry after the reset
+   * - Write taken after the release, or T at C-1 or earlier
+     - OKAY at E = T + 3
+     - New weight
+   * - core_rst_n, T at C0 or C1
+     - SLVERR at T + 3
+     - Old weight
+   * - core_rst_n, T at C2
+     - SLVERR at T + 1
+     - Old weight
+   * - core_rst_n, T after C2
+     - SLVERR
+     - Old weight
+   * - axil_rst_n alone, response lost
+     - None
+     - New weight if the engine passed the request at A2 or earlier
+   * - Both, response lost
+     - None
+     - New weight if T is C-1 or earlier
+
+A response that is seen must be the tabled one, and then OKAY means the new weight and SLVERR the old. With
+axil_rst_n alone, the first STATUS read after a write that the core domain took must find WINDOW_PENDING clear unless
+the extractor is busy, and a read of the entry while the write is pending must return the old weight. Each point
+prints one line, for example::
+
+    window point core boundary+1 6: planned T 95250, T 95250, reset after 95249, SLVERR at 95253, reads f4d, old f4d, written 332, expected f4d
+
+A wrong point adds a line ``window point MISS`` with the reason, and the sweep goes on. The run fails after the last
+point if any point was wrong.
+
+
 Running
 =======
 
@@ -139,6 +216,7 @@
         FILES macros/*.v tb/cells/ICGx2_ASAP7_75t_L.v tb/cells/ICGx8DC_ASAP7_75t_L.v tb/kura_fcrx_tb.sv
     build/tb/kura_fcrx_tb +test=workload +period_ns=0.9
 
-Each run takes under 1.2 s in Verilator and 9,000 to 30,000 core cycles (the reset runs the most), and the watchdog
-stops a run at 40,000. To see a failure, change one line of a copy of a case's ``expected.hex`` and point ``+cases`` at the copy's
+Each run other than the reset runs takes under 1.3 s in Verilator and 8,000 to 21,000 core cycles. The WINDOW sweep
+takes the core and both reset runs to about 158,000 cycles and 8 s each, and the AXI4-Lite one to 43,000 cycles and
+2 s. The watchdog stops a run at 40,000 cycles, and the sweep moves it on by 160,000 when it starts. To see a failure, change one line of a copy of a case's ``expected.hex`` and point ``+cases`` at the copy's
 folder. The run stops at that beat with the expected and received values.
