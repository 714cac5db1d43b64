# ECO 1, release 1.1: testbench. The reset runs check each port up to the edge at which it falls, with the
# ready and valid outputs falling just after the second edge of their clock; make applies this patch (patch -p1)
# after eco1_rtl.patch to the copy in build/eco1/src.
--- a/tb/kura_fcrx_tb.sv
+++ b/tb/kura_fcrx_tb.sv
@@ -367,7 +367,6 @@
   // Port rules in reset
 
   bit judge = 1'b0;
-  int axil_reset_edges = 0;
   longint reset_start = 0;
   longint reset_end = 0;
 
@@ -391,19 +390,146 @@
     any_release = axil_edges;
   endfunction
 
+  // A reset asserted between edges A0 and A1 of its own clock lowers the readies and valids of its domain just
+  // after A2, from the synchronized reset, and the logic behind them is reset at A3. Until A2 the ports work as
+  // before, and a transfer taken at A1 or A2 belongs to the traffic that the reset clears. A core reset lowers the
+  // AXI4-Lite readies at the first axil_clk edge after the core domain's synchronized reset falls, which is A2 of
+  // axil_clk as well. test_mode bypasses the synchronizers, so the outputs fall at the assertion there, except the
+  // AXI4-Lite readies, which a core reset lowers at A1.
+  localparam longint FALL_EDGES = 2;
+  longint core_asserted = 0;
+  longint core_asserted_axil = 0;
+  longint axil_asserted = 0;
+  longint last_asserted_axil = 0;
+  bit core_known = 1'b0;
+  bit axil_known = 1'b0;
+  int axil_resets = 0;
+  logic [2:0] core_at_assertion;
+  logic [4:0] axil_at_assertion;
+  logic [2:0] core_before_fall;
+  bit core_fall_armed = 1'b0;
+  logic [4:0] axil_previous = '0;
+  logic [4:0] axil_down_previous = '0;
+  logic [4:0] axil_transfers_previous = '0;
+  bit axil_previous_in_reset = 1'b0;
+  int falls_seen [8] = '{default: 0};
+
+  function automatic logic [2:0] core_outputs();
+    return {s_axis_tready, err_ready, m_axis_tvalid};
+  endfunction
+
+  function automatic logic [4:0] axil_outputs();
+    return {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
+  endfunction
+
+  // AW, W and AR taken, write and read response taken, at the coming axil_clk edge
+  function automatic logic [4:0] axil_transfers();
+    return {s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1, s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1,
+            s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1, s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1,
+            s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1};
+  endfunction
+
+  // port names by bit of {core outputs, AXI4-Lite outputs}
+  function automatic string output_name(input int index);
+    case (index)
+      7: return "s_axis_tready";
+      6: return "err_ready";
+      5: return "m_axis_tvalid";
+      4: return "s_axil_awready";
+      3: return "s_axil_wready";
+      2: return "s_axil_arready";
+      1: return "s_axil_bvalid";
+      default: return "s_axil_rvalid";
+    endcase
+  endfunction
+
+  // where an output must be low from, for the fail messages
+  function automatic string fall_point(input bit through_core);
+    if (test_mode !== 1'b1)
+      return "just after A2";
+    return through_core ? "just after A1 in test_mode" : "the assertion in test_mode";
+  endfunction
+
+  // Keep what the outputs show at an assertion, which they must still show at the first edge after it. They are
+  // known only if they were judged before it.
+  function automatic void note_assertion(input bit core, input bit axil);
+    if (core) begin
+      core_asserted = cycle;
+      core_asserted_axil = axil_edges;
+      core_known = judge;
+      core_at_assertion = core_outputs();
+    end
+    if (axil) begin
+      axil_asserted = axil_edges;
+      axil_resets++;
+    end
+    last_asserted_axil = axil_edges;
+    axil_known = judge;
+    axil_at_assertion = axil_outputs();
+  endfunction
+
+  // outputs down for the next edge of their clock
+  function automatic bit core_ports_down();
+    return core_rst_n !== 1'b1 && (test_mode === 1'b1 || cycle - core_asserted >= FALL_EDGES);
+  endfunction
+
+  function automatic bit axil_responses_down();
+    return axil_rst_n !== 1'b1 && (test_mode === 1'b1 || axil_edges - axil_asserted >= FALL_EDGES);
+  endfunction
+
+  function automatic bit axil_readies_down();
+    return axil_responses_down() ||
+           (core_rst_n !== 1'b1 && axil_edges - core_asserted_axil >= (test_mode === 1'b1 ? 1 : FALL_EDGES));
+  endfunction
+
+  // Transfers count out of reset, and in reset until the outputs fall.
+  function automatic bit core_live();
+    return core_rst_n === 1'b1 || (core_known && !core_ports_down());
+  endfunction
+
+  function automatic bit axil_live();
+    return axil_rst_n === 1'b1 || (axil_known && !axil_responses_down());
+  endfunction
+
   always @(negedge core_clk) begin : core_reset_rules
+    logic [2:0] outputs;
+    longint edges;
     if (core_rst_n === 1'b0 && axil_rst_n === 1'b0)
       judge = 1'b1;
-    if (core_rst_n === 1'b0) begin
+    outputs = core_outputs();
+    edges = cycle - core_asserted;
+    if (core_rst_n === 1'b0 && core_ports_down()) begin
       if (s_axis_tready !== 1'b0)
-        fail($sformatf("s_axis_tready is %b during core reset, %0d cycles after assertion", s_axis_tready,
-                       cycle - reset_start));
+        fail($sformatf("s_axis_tready is %b before edge A%0d of core_clk after core_rst_n fell in cycle %0d, not low from %s",
+                       s_axis_tready, edges + 1, core_asserted, fall_point(1'b0)));
       if (err_ready !== 1'b0)
-        fail($sformatf("err_ready is %b during core reset, %0d cycles after assertion", err_ready,
-                       cycle - reset_start));
+        fail($sformatf("err_ready is %b before edge A%0d of core_clk after core_rst_n fell in cycle %0d, not low from %s",
+                       err_ready, edges + 1, core_asserted, fall_point(1'b0)));
       if (m_axis_tvalid !== 1'b0)
-        fail($sformatf("m_axis_tvalid is %b during core reset, %0d cycles after assertion", m_axis_tvalid,
-                       cycle - reset_start));
+        fail($sformatf("m_axis_tvalid is %b before edge A%0d of core_clk after core_rst_n fell in cycle %0d, not low from %s",
+                       m_axis_tvalid, edges + 1, core_asserted, fall_point(1'b0)));
+      if (core_fall_armed)
+        for (int i = 0; i < 3; i++)
+          if (core_before_fall[i] === 1'b1)
+            falls_seen[5 + i]++;
+      core_fall_armed = 1'b0;
+    end else if (core_rst_n === 1'b0) begin
+      // check that the ports work as before until A2
+      if (core_known) begin
+        if (edges == 0)
+          for (int i = 0; i < 3; i++)
+            if (outputs[i] !== core_at_assertion[i])
+              fail($sformatf("%s is %b before edge A1 of core_clk after core_rst_n fell in cycle %0d, but %b at the assertion: it must hold until A2",
+                             output_name(5 + i), outputs[i], core_asserted, core_at_assertion[i]));
+        if (cycle - core_release > RELEASE_EDGES && err_ready !== 1'b1)
+          fail($sformatf("err_ready is %b before edge A%0d of core_clk after core_rst_n fell in cycle %0d: it stays high until just after A2",
+                         err_ready, edges + 1, core_asserted));
+        if ($isunknown(outputs))
+          fail($sformatf("unknown control output before edge A%0d of core_clk after core_rst_n fell: s_axis_tready %b err_ready %b m_axis_tvalid %b",
+                         edges + 1, s_axis_tready, err_ready, m_axis_tvalid));
+        core_before_fall = outputs;
+        core_fall_armed = 1'b1;
+      end
     end else if (judge) begin
       if ($isunknown({s_axis_tready, err_ready, m_axis_tvalid}))
         fail($sformatf("unknown control output: s_axis_tready %b err_ready %b m_axis_tvalid %b",
@@ -445,26 +571,61 @@
                      s_axil_awready, s_axil_wready, s_axil_arready));
   endfunction
 
-  // Response valids are reset synchronously, so they are checked once the reset has had four axil_clk edges.
+  // A ready falls at the edge that takes its channel's request and rises again at the edge that takes the response,
+  // so before A2 the readies must show exactly the transfers that the bench saw at A1.
+  function automatic void expect_readies_after(input logic [4:0] transfers);
+    logic [2:0] readies;
+    logic [2:0] expected;
+    readies = {s_axil_awready, s_axil_wready, s_axil_arready};
+    expected[2] = !transfers[4] && (axil_previous[4] === 1'b1 || transfers[1]);
+    expected[1] = !transfers[3] && (axil_previous[3] === 1'b1 || transfers[1]);
+    expected[0] = !transfers[2] && (axil_previous[2] === 1'b1 || transfers[0]);
+    for (int i = 0; i < 3; i++)
+      if (readies[i] !== expected[i])
+        fail($sformatf("%s is %b before edge A2 of axil_clk after the assertion in cycle %0d, but the transfers at A1 leave it %b",
+                       output_name(2 + i), readies[i], reset_start, expected[i]));
+  endfunction
+
+  // The readies fall with either reset and the response valids with an axil reset.
   always @(negedge core_clk) begin : axil_reset_rules
+    logic [4:0] outputs;
+    logic [4:0] down;
+    longint edges;
     if (axil_clk === 1'b0) begin
-      if (axil_rst_n === 1'b0 || core_rst_n === 1'b0) begin
-        if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000)
-          fail($sformatf("AXI4-Lite ready high in reset, %0d core cycles after assertion: awready %b wready %b arready %b (core_rst_n %b axil_rst_n %b)",
-                         cycle - reset_start, s_axil_awready, s_axil_wready, s_axil_arready, core_rst_n, axil_rst_n));
-      end
-      if (axil_rst_n === 1'b0) begin
-        axil_reset_edges++;
-        if (axil_reset_edges > 4 && {s_axil_bvalid, s_axil_rvalid} !== 2'b00)
-          fail($sformatf("AXI4-Lite response valid in axil reset: bvalid %b rvalid %b", s_axil_bvalid, s_axil_rvalid));
-      end else if (judge) begin
-        axil_reset_edges = 0;
-        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
-          fail($sformatf("unknown AXI4-Lite control output: awready %b wready %b arready %b bvalid %b rvalid %b",
-                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
-        if (core_rst_n === 1'b1)
+      outputs = axil_outputs();
+      down = {{3{axil_readies_down()}}, {2{axil_responses_down()}}};
+      edges = axil_edges - last_asserted_axil;
+      for (int i = 0; i < 5; i++)
+        if (down[i] && outputs[i] !== 1'b0)
+          fail($sformatf("%s is %b before edge A%0d of axil_clk after the assertion in cycle %0d, not low from %s (core_rst_n %b axil_rst_n %b)",
+                         output_name(i), outputs[i], edges + 1, reset_start, fall_point(i >= 2 && !down[0]), core_rst_n,
+                         axil_rst_n));
+      if (axil_rst_n === 1'b1 && core_rst_n === 1'b1) begin
+        if (judge) begin
+          if ($isunknown(outputs))
+            fail($sformatf("unknown AXI4-Lite control output: awready %b wready %b arready %b bvalid %b rvalid %b",
+                           s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
           axil_release_rules();
+        end
+      end else if (axil_known) begin
+        // check that the outputs work as before until they fall
+        if (edges == 1 && axil_previous_in_reset && test_mode !== 1'b1 && !down[4])
+          expect_readies_after(axil_transfers_previous);
+        for (int i = 0; i < 5; i++) begin
+          if (!down[i] && edges == 0 && outputs[i] !== axil_at_assertion[i])
+            fail($sformatf("%s is %b before edge A1 of axil_clk after the assertion in cycle %0d, but %b at the assertion: it must hold until A2",
+                           output_name(i), outputs[i], reset_start, axil_at_assertion[i]));
+          if (!down[i] && $isunknown(outputs[i]))
+            fail($sformatf("%s is unknown before edge A%0d of axil_clk after the assertion in cycle %0d", output_name(i),
+                           edges + 1, reset_start));
+          if (down[i] && !axil_down_previous[i] && axil_previous[i] === 1'b1 && test_mode !== 1'b1)
+            falls_seen[i]++;
+        end
       end
+      axil_previous = outputs;
+      axil_down_previous = down;
+      axil_transfers_previous = axil_transfers();
+      axil_previous_in_reset = (axil_rst_n !== 1'b1 || core_rst_n !== 1'b1) && edges == 0;
     end
   end
 
@@ -480,7 +641,7 @@
   logic [33:0] held_read;
 
   always @(negedge core_clk) begin : axil_protocol
-    if (axil_clk === 1'b0 && axil_rst_n !== 1'b1) begin
+    if (axil_clk === 1'b0 && !axil_live()) begin
       addresses_open = 0;
       data_open = 0;
       reads_open = 0;
@@ -550,6 +711,8 @@
     bit response_lost;
     longint address_cycle;
     longint data_cycle;
+    int resets;
+    resets = axil_resets;
     address_lost = 1'b0;
     data_lost = 1'b0;
     response_lost = 1'b0;
@@ -613,9 +776,11 @@
         while (responses_held)
           @(posedge axil_clk);
         master_bready <= 1'b1;
+
+        // An axil reset clears the request, also one whose response is awaited only after the reset.
         for (int n = 0; ; n++) begin
           axil_sample();
-          lost = axil_rst_n !== 1'b1;
+          lost = axil_rst_n !== 1'b1 || axil_resets != resets;
           taken = s_axil_bvalid === 1'b1;
           response = s_axil_bresp;
           @(posedge axil_clk);
@@ -639,6 +804,8 @@
                                  output logic [31:0] data, output logic [1:0] response, output bit aborted);
     bit address_lost;
     bit response_lost;
+    int resets;
+    resets = axil_resets;
     address_lost = 1'b0;
     response_lost = 1'b0;
     response = 2'bxx;
@@ -678,7 +845,7 @@
         master_rready <= 1'b1;
         for (int n = 0; ; n++) begin
           axil_sample();
-          lost = axil_rst_n !== 1'b1;
+          lost = axil_rst_n !== 1'b1 || axil_resets != resets;
           taken = s_axil_rvalid === 1'b1;
           data = s_axil_rdata;
           response = s_axil_rresp;
@@ -933,7 +1100,7 @@
       s_axis_tvalid <= ingress_random[0];
       s_axis_tlast <= ingress_random[1];
       s_axis_tdata <= next_random(ingress_random + 1);
-    end else if (core_rst_n !== 1'b1) begin
+    end else if (!core_live()) begin
       // restart with junk beats and the alignment beat, and keep offering through the reset
       if (!ingress_restarted) begin
         ingress_restarted = 1'b1;
@@ -996,7 +1163,8 @@
   always @(negedge core_clk) begin : error_sample
     error_offered = err_valid === 1'b1;
     error_ready_seen = err_ready;
-    error_taken = error_offered && err_ready === 1'b1;
+    // A word is not counted while err_ready is still unknown, as at the reset after the random start.
+    error_taken = error_offered && err_ready === 1'b1 && core_live();
   end
 
   always @(posedge core_clk) begin : error_driver
@@ -1201,7 +1369,7 @@
   always @(negedge core_clk) begin : egress_monitor
     logic [39:0] beat;
     beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
-    if (core_rst_n !== 1'b1) begin
+    if (!core_live()) begin
       egress_held = 1'b0;
     end else if (judge) begin
       if (egress_held && (m_axis_tvalid !== 1'b1 || beat !== held_beat))
@@ -1223,18 +1391,27 @@
   // Assert now (the caller sits a quarter period after a clock edge), hold for the minimum length of 16 core_clk
   // and 8 axil_clk cycles, and release at the same point of a later cycle.
   task automatic reset_pulse(input bit core, input bit axil);
+    realtime asserted;
+    asserted = $realtime;
     reset_start = cycle;
+    note_assertion(core, axil);
     if (core) begin
       core_rst_n = 1'b0;
+      reset_register_model();
+    end
+    if (axil)
+      axil_rst_n = 1'b0;
+
+    // Count the egress beats and error words of edges A1 and A2 in the old epoch, then start the new one.
+    repeat (2) @(posedge core_clk);
+    #(period_ns / 4.0);
+    if (core) begin
       dropped_since_reset = 0;
       restart_monitor();
-      reset_register_model();
       if (error_when.size() == 0)
         queue_error(cycle + 1, {5'd31, 3'b000, 16'h7777}, 1'b0);
     end
-    if (axil)
-      axil_rst_n = 1'b0;
-    #(16.0 * period_ns);
+    #(16.0 * period_ns - ($realtime - asserted));
     core_rst_n = 1'b1;
     axil_rst_n = 1'b1;
     reset_end = cycle;
@@ -2060,8 +2237,14 @@
   // ---------------------------------------------------------------------------------------------------------------
   // Resets at every phase of a transfer
 
-  int write_cycles = 0;
-  int read_cycles = 0;
+  // Timings of the swept accesses in axil_clk cycles: the address, data and response delays of a write, and the
+  // address and response delays of a read. A late response leaves bvalid or rvalid waiting for the master.
+  localparam int WRITE_TIMINGS = 3;
+  localparam int READ_TIMINGS = 2;
+  int write_delays [WRITE_TIMINGS][3] = '{'{0, 0, 0}, '{0, 2, 9}, '{2, 0, 0}};
+  int read_delays [READ_TIMINGS][2] = '{'{0, 0}, '{0, 7}};
+  int write_cycles [WRITE_TIMINGS];
+  int read_cycles [READ_TIMINGS];
 
   // Let the error word held through the reset be taken, then check the dropped count.
   task automatic settle_after_reset(input bit core);
@@ -2131,7 +2314,7 @@
 
   // A reset a chosen number of core cycles after a register write starts. A read is made in the first cycle after
   // the reset ends.
-  task automatic reset_during_write(input bit core, input bit axil, input int phase);
+  task automatic reset_during_write(input bit core, input bit axil, input int timing, input int phase);
     logic [1:0] response;
     bit aborted;
     logic [31:0] data;
@@ -2143,7 +2326,8 @@
     reg_write_ok(REG_LOOP_GAIN, old_value);
     @(posedge axil_clk);
     fork
-      axil_write_timed(REG_LOOP_GAIN, new_value, 4'hF, 0, 0, 0, response, aborted);
+      axil_write_timed(REG_LOOP_GAIN, new_value, 4'hF, write_delays[timing][0], write_delays[timing][1],
+                       write_delays[timing][2], response, aborted);
       begin
         repeat (phase) @(posedge core_clk);
         #(period_ns / 4.0);
@@ -2159,6 +2343,9 @@
       fail($sformatf("write taken after the reset answered %b", response));
     if (!aborted && write_taken_cycle <= reset_start && response !== OKAY && !(core && response === SLVERR))
       fail($sformatf("write met by the reset answered %b", response));
+    if (!aborted && core && write_taken_cycle > reset_start && write_taken_cycle <= reset_end && response !== SLVERR)
+      fail($sformatf("write taken at edge %0d, after core_rst_n fell in cycle %0d, answered %b, expected SLVERR",
+                     write_taken_cycle, reset_start, response));
     reg_read_ok(REG_LOOP_GAIN, data);
     if (core)
       wanted = (!aborted && write_taken_cycle > reset_end) ? new_value : LOOP_GAIN_RESET;
@@ -2174,7 +2361,7 @@
 
   // A reset a chosen number of core cycles after a register read starts. A write is made in the first cycle after
   // the reset ends, on the channel that the read leaves free.
-  task automatic reset_during_read(input bit core, input bit axil, input int phase);
+  task automatic reset_during_read(input bit core, input bit axil, input int timing, input int phase);
     logic [1:0] response;
     bit aborted;
     logic [31:0] data;
@@ -2187,7 +2374,7 @@
     reg_write_ok(REG_LOOP_GAIN, old_value);
     @(posedge axil_clk);
     fork
-      axil_read_timed(REG_LOOP_GAIN, 0, 0, data, response, aborted);
+      axil_read_timed(REG_LOOP_GAIN, read_delays[timing][0], read_delays[timing][1], data, response, aborted);
       begin
         repeat (phase) @(posedge core_clk);
         #(period_ns / 4.0);
@@ -2205,6 +2392,10 @@
       if (read_taken_cycle > reset_end) begin
         if (response !== OKAY || data !== (core ? LOOP_GAIN_RESET : old_value))
           fail($sformatf("read taken after the reset returned %08h (%b)", data, response));
+      end else if (core && read_taken_cycle > reset_start) begin
+        if (response !== SLVERR)
+          fail($sformatf("read taken at edge %0d, after core_rst_n fell in cycle %0d, answered %b, expected SLVERR",
+                         read_taken_cycle, reset_start, response));
       end else if (!(response === OKAY && data === old_value) && !(core && response === SLVERR)) begin
         fail($sformatf("read met by a reset %0d cycles in returned %08h (%b), expected %08h or SLVERR", phase, data,
                        response, old_value));
@@ -2232,11 +2423,12 @@
   endtask
 
   // A reset while beat `phase` of a group of four ingress beats is offered, a quarter period before the edge that
-  // would take it.
+  // would take it. Phase 4 takes a beat that waits with s_axis_tready low.
   task automatic reset_during_ingress(input bit core, input bit axil, input int phase);
     for (int n = 0; ; n++) begin
       @(negedge core_clk);
-      if (ingress_aligned && ingress_position % 4 == phase && s_axis_tvalid === 1'b1)
+      if (ingress_aligned && s_axis_tvalid === 1'b1 &&
+          (phase < 4 ? ingress_position % 4 == phase : s_axis_tready === 1'b0))
         break;
       if (n > 4000)
         fail("no ingress beat offered for a reset");
@@ -2247,19 +2439,62 @@
     settle_after_reset(core);
   endtask
 
+  // A reset in each cycle of an egress handshake. m_axis_tready is low at edge A1 after the assertion if bit 0 of
+  // the phase is set, and at A2 if bit 1 is set, so that the beat offered at the assertion is taken at A1, at A2 or
+  // not at all. Beats taken at A1 and A2 belong to the epoch that the reset ends.
+  task automatic reset_during_egress(input bit core, input bit axil, input int phase);
+    set_ready(phase[0] ? READY_LOW : READY_HIGH, ready_percent);
+    do
+      off_edge();
+    while (m_axis_tvalid !== 1'b1);
+    ready_mode = phase[1] ? READY_LOW : READY_HIGH;
+    $display("reset with %0d egress beats out and m_axis_tready %0b%0b at edges A1 and A2, at cycle %0d", epoch_beats,
+             !phase[0], !phase[1], cycle);
+    reset_pulse(core, axil);
+    ready_mode = READY_HIGH;
+    first_read_after_reset();
+  endtask
+
   task automatic measure_transfers();
     longint start;
     logic [31:0] data;
-    @(posedge axil_clk);
-    start = cycle;
-    reg_write_ok(REG_LOOP_GAIN, loop_gain_model);
-    write_cycles = int'(cycle - start);
-    @(posedge axil_clk);
-    start = cycle;
-    reg_read_ok(REG_LOOP_GAIN, data);
-    read_cycles = int'(cycle - start);
-    $display("register write takes %0d core cycles, read %0d", write_cycles, read_cycles);
-  endtask
+    logic [1:0] response;
+    bit aborted;
+    for (int t = 0; t < WRITE_TIMINGS; t++) begin
+      @(posedge axil_clk);
+      start = cycle;
+      axil_write_timed(REG_LOOP_GAIN, loop_gain_model, 4'hF, write_delays[t][0], write_delays[t][1], write_delays[t][2],
+                       response, aborted);
+      if (aborted || response !== OKAY)
+        fail($sformatf("write of timing %0d answered %b with no reset", t, response));
+      write_cycles[t] = int'(cycle - start);
+    end
+    for (int t = 0; t < READ_TIMINGS; t++) begin
+      @(posedge axil_clk);
+      start = cycle;
+      axil_read_timed(REG_LOOP_GAIN, read_delays[t][0], read_delays[t][1], data, response, aborted);
+      if (aborted || response !== OKAY || data !== loop_gain_model)
+        fail($sformatf("read of timing %0d returned %08h (%b) with no reset", t, data, response));
+      read_cycles[t] = int'(cycle - start);
+    end
+    $display("register writes take %0d, %0d and %0d core cycles, reads %0d and %0d", write_cycles[0], write_cycles[1],
+             write_cycles[2], read_cycles[0], read_cycles[1]);
+  endtask
+
+  // Every output that the run's resets lower must have been seen high before edge A2 and low after it.
+  function automatic void check_falls(input bit core, input bit axil);
+    logic [7:0] lowered;
+    string counts;
+    lowered = {{3{core}}, {3{core | axil}}, {2{axil}}};
+    counts = "";
+    for (int i = 7; i >= 0; i--)
+      if (lowered[i])
+        counts = {counts, $sformatf(" %s %0d", output_name(i), falls_seen[i])};
+    $display("outputs seen to fall just after edge A2:%s", counts);
+    for (int i = 0; i < 8; i++)
+      if (lowered[i] && falls_seen[i] == 0)
+        fail($sformatf("%s was never high before edge A2 of a reset, so its fall was not checked", output_name(i)));
+  endfunction
 
   task automatic run_resets();
     bit core;
@@ -2285,7 +2520,7 @@
       beat_target = 0;
     end
 
-    for (int phase = 0; phase < 4; phase++) begin
+    for (int phase = 0; phase <= 4; phase++) begin
       reset_during_ingress(core, axil, phase);
       count++;
     end
@@ -2294,14 +2529,16 @@
       count++;
     end
     $display("%0d resets during ingress and error words done at cycle %0d", count, cycle);
-    for (int phase = 0; phase <= write_cycles + 2; phase++) begin
-      reset_during_write(core, axil, phase);
-      count++;
-    end
-    for (int phase = 0; phase <= read_cycles + 2; phase++) begin
-      reset_during_read(core, axil, phase);
-      count++;
-    end
+    for (int timing = 0; timing < WRITE_TIMINGS; timing++)
+      for (int phase = 0; phase <= write_cycles[timing] + 2; phase++) begin
+        reset_during_write(core, axil, timing, phase);
+        count++;
+      end
+    for (int timing = 0; timing < READ_TIMINGS; timing++)
+      for (int phase = 0; phase <= read_cycles[timing] + 2; phase++) begin
+        reset_during_read(core, axil, timing, phase);
+        count++;
+      end
     if (core && !axil) begin
       reset_behind_response(1'b1);
       reset_behind_response(1'b0);
@@ -2310,27 +2547,26 @@
     $display("%0d resets done at cycle %0d", count, cycle);
 
     if (core) begin
-      // an epoch cut by a reset while blocks leave
+      // epochs cut by a reset while blocks leave, in each phase of an egress handshake
       @(posedge core_clk);
       #(period_ns / 4.0);
-      ingress_limit = traffic_beats(4);
-      reset_pulse(core, axil);
-      first_read_after_reset();
-      apply_setup(0, 2);
-      start_traffic(traffic_beats(4), 100);
-      if (cycle - reset_end > 1000)
-        fail("setup after the reset took too long for the first block");
-      while (blocks_seen < 2)
-        @(posedge core_clk);
-      set_ready(READY_RANDOM, 60);
-      while (epoch_beats < block_first[0][1] + block_length[0][1] / 2)
-        @(posedge core_clk);
-      #(period_ns / 4.0);
-      $display("reset with %0d egress beats out, at cycle %0d", epoch_beats, cycle);
-      ingress_limit = traffic_beats(3);
+      ingress_limit = traffic_beats(2);
       reset_pulse(core, axil);
       first_read_after_reset();
-      count++;
+      for (int phase = 0; phase < 4; phase++) begin
+        apply_setup(0, 2);
+        start_traffic(traffic_beats(2), 100);
+        if (cycle - reset_end > 1000)
+          fail("setup after the reset took too long for the first block");
+        while (blocks_seen < 1)
+          @(posedge core_clk);
+        set_ready(READY_RANDOM, 60);
+        while (epoch_beats < block_length[0][0] / 2)
+          @(posedge core_clk);
+        ingress_limit = traffic_beats(phase < 3 ? 2 : 3);
+        reset_during_egress(core, axil, phase);
+        count++;
+      end
 
       // a last epoch checked to its end
       set_ready(READY_HIGH, ready_percent);
@@ -2344,6 +2580,7 @@
     settle_after_reset(core);
     check_end_registers(block_target);
     $display("%0d resets of %s at minimum length", count, reset_domain);
+    check_falls(core, axil);
     test_mode_reset(core, axil);
   endtask
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -66,13 +66,17 @@
    * - ``+test=resets +domain=core +seed=3``
      - delays
      - core_rst_n alone at minimum length, at every phase of an ingress beat group, an error word, a register write
-       and a register read, and while blocks leave. Afterwards a last epoch is checked to its end.
+       and a register read, and while blocks leave. Then sweeps over every core cycle of AXI4-Lite writes (AW and W
+       together, AW first with bready late, W first) and reads (with and without a late rready), which cover the
+       request to the core domain and its acknowledge, an ingress beat waiting with s_axis_tready low, and four
+       m_axis_tready patterns at A1 and A2 while blocks leave. Afterwards a last epoch is checked to its end.
    * - ``+test=resets +domain=axil +seed=4``
      - delays
-     - axil_rst_n alone at the same phases, with the egress stream checked without a break through every reset.
+     - axil_rst_n alone at the same phases and sweeps, with the egress stream checked without a break through every
+       reset.
    * - ``+test=resets +domain=both +seed=5``
      - delays
-     - Both resets together at the same phases.
+     - Both resets together at the same phases and sweeps.
 
 Other plusargs: ``+case=NAME`` takes another case, ``+cases=DIR`` another case folder, ``+blocks=N`` limits the
 ingress to the beats that complete N blocks, and ``+max_cycles=N`` moves the watchdog (40,000 core cycles).
@@ -99,10 +103,15 @@
 Checks at every edge
 ====================
 
-* While core_rst_n is low: s_axis_tready, err_ready and m_axis_tvalid low. While either reset is low:
-  s_axil_awready, s_axil_wready and s_axil_arready low. These hold from the first sample after the assertion.
-  s_axil_bvalid and s_axil_rvalid are reset synchronously, so they must be low once axil_rst_n has been low for
-  four axil_clk edges. Out of reset, none of these outputs is unknown.
+* A reset asserted between edges A0 and A1 of its clock leaves the outputs of its domain as they were at A1, lets
+  them work as before until A2, and lowers them just after A2: s_axis_tready, err_ready and m_axis_tvalid for
+  core_rst_n, and s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid and s_axil_rvalid for axil_rst_n.
+  A core reset also lowers the three AXI4-Lite readies just after A2 of axil_clk. They stay low until release.
+  Before A2 the AXI4-Lite readies must show exactly the transfers taken at A1. With test_mode high the outputs fall
+  at the assertion, and a core reset lowers the AXI4-Lite readies at A1. Every run that asserts a reset must see
+  each output that its resets lower fall at A2 at least once. Out of reset, none of these outputs is unknown.
+* A transfer taken at A1 or A2 belongs to the traffic that the reset clears: an egress beat is compared with the old
+  epoch, an error word is not counted, and an AW, W or AR taken after a core reset is answered SLVERR.
 * An egress beat that is offered is held unchanged until it is taken, and so are a write response and read data.
 * A response comes only for an open request, and it is OKAY or SLVERR.
 * Nothing leaves the egress while no output is expected.
@@ -123,5 +132,6 @@
         FILES macros/*.v tb/cells/ICGx2_ASAP7_75t_L.v tb/kura_fcrx_tb.sv
     build/tb/kura_fcrx_tb +test=workload +period_ns=1.0
 
-Each run takes under 0.5 s in Verilator and 9,000 to 15,000 core cycles, and the watchdog stops a run at 40,000. To see a failure, change one line of a copy of a case's ``expected.hex`` and point ``+cases`` at the copy's
+Each run takes under 1.2 s in Verilator and 9,000 to 30,000 core cycles (the reset runs the most), and the watchdog
+stops a run at 40,000. To see a failure, change one line of a copy of a case's ``expected.hex`` and point ``+cases`` at the copy's
 folder. The run stops at that beat with the expected and received values.
