# ECO 1, release 1.1: RTL and constraints. The Design plan, section "ECO 1: port handshakes at
# reset assertion", gives the change; make applies this patch (patch -p1) to a copy of rtl/ and
# constraints/ in build/eco1/src.
--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -3,6 +3,7 @@
 set core_period 1000
 set axil_period 2000
 set reset_bound 1500
+set reset_bypass_to_ports 1
 source constraints/clocks.sdc
 
 # scan_en and test_mode stay free here, unlike in the mode files, so that
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -3,6 +3,7 @@
 set core_period 1000
 set axil_period 2000
 set reset_bound 600
+set reset_bypass_to_ports 0
 source constraints/clocks.sdc
 
 # Scan shift is off in functional mode.
--- a/constraints/interfaces.sdc
+++ b/constraints/interfaces.sdc
@@ -64,12 +64,15 @@
 set reset_ports [get_ports {core_rst_n axil_rst_n}]
 set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
 
-# Reset assertion also clears the port readies and valids at once, through the
-# synchronizer's asynchronous clear and the gate at each port. The outside block sees
-# that within its own output budget, so this bound is the mode's reset bound plus the
-# largest output budget (900 ps on AXI4-Lite).
-set reset_to_port_bound [expr {$reset_bound + 900}]
-set_max_delay $reset_to_port_bound -ignore_clock_latency -from $reset_ports -to [all_outputs]
+# In functional mode every port ready and valid falls from registers, gated by its
+# domain's synchronized reset, so no path runs from a reset port to an output. Where
+# test_mode is 1 or free, the bypass lets each reset port lower them through the gate at
+# each port. The outside block sees that within its own output budget, so this bound is
+# the mode's reset bound plus the largest output budget (900 ps on AXI4-Lite).
+if {$reset_bypass_to_ports} {
+    set reset_to_port_bound [expr {$reset_bound + 900}]
+    set_max_delay $reset_to_port_bound -ignore_clock_latency -from $reset_ports -to [all_outputs]
+}
 
 # Reset assertion has no hold relation to either clock; the synchronizers take care of release.
 set_false_path -hold -from $reset_ports
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -3,6 +3,7 @@
 set core_period 10000
 set axil_period 10000
 set reset_bound 1500
+set reset_bypass_to_ports 1
 source constraints/clocks.sdc
 
 # Every scan flop takes its scan input while shifting.
--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -2,8 +2,6 @@
 module axil_slave (
   input  logic        clk,
   input  logic        rst_n_sync,
-  input  logic        rst_n_async,
-  input  logic        core_rst_n_async,
   input  logic        scan_en,
   input  logic        core_in_reset,
 
@@ -78,20 +76,16 @@
   logic [1:0] rresp_q;
   logic [31:0] rdata_q;
 
-  // The ready flags are the port readies. Either domain's reset clears them at its assertion, and the takes
-  // use the same flags, so the engine takes exactly the beats that the master sees taken.
-  logic ready_clear_n;
-
-  assign ready_clear_n = rst_n_async & core_rst_n_async;
-
+  // The ready flags are the port readies, and the takes use the same flags, so the engine takes exactly
+  // the beats that the master sees taken.
   assign aw_take = s_axil_awvalid & awready_q;
   assign w_take = s_axil_wvalid & wready_q;
   assign ar_take = s_axil_arvalid & arready_q;
 
   // Hold one request of each channel until its response completes. A core reset leaves the held beats
   // alone, so a write whose address came before the reset and whose data came after it is served whole.
-  assign write_done = bvalid_q & s_axil_bready;
-  assign read_done = rvalid_q & s_axil_rready;
+  assign write_done = s_axil_bvalid & s_axil_bready;
+  assign read_done = s_axil_rvalid & s_axil_rready;
   assign aw_held_next = aw_take | (aw_held & ~write_done);
   assign w_held_next = w_take | (w_held & ~write_done);
   assign ar_held_next = ar_take | (ar_held & ~read_done);
@@ -108,14 +102,12 @@
     end
   end
 
-  // Clear the ready flags at the assertion of either reset. These three flops have no scan twin and stay
-  // out of the chains.
-  always_ff @(posedge clk or negedge ready_clear_n) begin
-    if (!ready_clear_n) begin
-      awready_q <= 1'b0;
-      wready_q <= 1'b0;
-      arready_q <= 1'b0;
-    end else if (!rst_n_sync) begin
+  // The ready flags are cleared through their asynchronous clear by the synchronized reset, a register
+  // output, so they fall just after the clock edge that lowers it, one edge before the held beats are
+  // reset. A core reset reaches them through core_in_reset at the next edge. These three flops have no
+  // scan twin and stay out of the chains.
+  always_ff @(posedge clk or negedge rst_n_sync) begin
+    if (!rst_n_sync) begin
       awready_q <= 1'b0;
       wready_q <= 1'b0;
       arready_q <= 1'b0;
@@ -257,10 +249,10 @@
   assign req_wdata = w_data;
   assign req_wstrb = w_strb;
 
-  // responses, gated in reset
-  assign s_axil_bvalid = bvalid_q & rst_n_async;
+  // responses, which fall with the synchronized reset, one edge before the engine is reset
+  assign s_axil_bvalid = bvalid_q & rst_n_sync;
   assign s_axil_bresp = bresp_q;
-  assign s_axil_rvalid = rvalid_q & rst_n_async;
+  assign s_axil_rvalid = rvalid_q & rst_n_sync;
   assign s_axil_rresp = rresp_q;
   assign s_axil_rdata = rdata_q;
 
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -2,7 +2,6 @@
 module egress (
   input  logic        clk,
   input  logic        rst_n_sync,
-  input  logic        rst_n_async,
   input  logic        scan_en,
   input  logic        y_valid,
   input  logic [31:0] y_data,
@@ -43,7 +42,7 @@
 
   // transfers on both sides
   assign accept = y_valid && run;
-  assign take = out_valid && m_axis_tready && rst_n_async;
+  assign take = m_axis_tvalid && m_axis_tready;
   assign out_free = !out_valid || take;
   assign from_buffer = out_free && fill != 3'd0;
   assign push = accept && !(out_free && fill == 3'd0);
@@ -127,9 +126,9 @@
       run <= fill < STALL_FILL;
   end
 
-  // ports; tvalid falls with the reset port itself
+  // ports; tvalid falls with the synchronized reset, one edge before the logic behind it is reset
   assign m_axis_tdata = pipe_egress;
-  assign m_axis_tvalid = out_valid && rst_n_async;
+  assign m_axis_tvalid = out_valid && rst_n_sync;
   assign m_axis_tlast = out_last;
   assign m_axis_tuser = out_user;
 
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -2,7 +2,6 @@
 module framer (
   input  logic        clk,
   input  logic        rst_n_sync,
-  input  logic        rst_n_async,
   input  logic        scan_en,
   input  logic        run,
   input  logic [31:0] s_axis_tdata,
@@ -113,10 +112,11 @@
     end
   end
 
-  // Accept ingress beats. The reset gate acts on the port only, since the logic behind it is
-  // reset two cycles later.
-  assign s_axis_tready = tready_q & rst_n_async;
-  assign accept = s_axis_tvalid & tready_q;
+  // Accept ingress beats. The port falls with the synchronized reset, just after the clock edge that
+  // lowers it and one edge before the logic behind it is reset, and the accept term uses the port as
+  // it is shown.
+  assign s_axis_tready = tready_q & rst_n_sync;
+  assign accept = s_axis_tvalid & s_axis_tready;
   assign sample_accept = accept & aligned;
   assign next_antenna = sample_accept ? ingress_antenna + 2'd1 : ingress_antenna;
 
--- a/rtl/kura_fcrx.sv
+++ b/rtl/kura_fcrx.sv
@@ -52,17 +52,16 @@
   assign unused_scan_in = scan_in;
   assign scan_out = 16'd0;
 
-  // resets
-  logic core_rst_n_async;
+  // resets: each port output falls with its domain's synchronized reset, so the
+  // synchronizers' asynchronous outputs drive nothing
   logic core_rst_n_sync;
-  logic axil_rst_n_async;
   logic axil_rst_n_sync;
 
   reset_sync u_core_reset (
     .clk         (core_clk),
     .rst_n       (core_rst_n),
     .test_mode   (test_mode),
-    .rst_n_async (core_rst_n_async),
+    .rst_n_async (),
     .rst_n_sync  (core_rst_n_sync)
   );
 
@@ -70,7 +69,7 @@
     .clk         (axil_clk),
     .rst_n       (axil_rst_n),
     .test_mode   (test_mode),
-    .rst_n_async (axil_rst_n_async),
+    .rst_n_async (),
     .rst_n_sync  (axil_rst_n_sync)
   );
 
@@ -87,7 +86,6 @@
   framer u_framer (
     .clk           (core_clk),
     .rst_n_sync    (core_rst_n_sync),
-    .rst_n_async   (core_rst_n_async),
     .scan_en       (scan_en),
     .run           (run),
     .s_axis_tdata  (s_axis_tdata),
@@ -257,7 +255,6 @@
   egress u_egress (
     .clk           (core_clk),
     .rst_n_sync    (core_rst_n_sync),
-    .rst_n_async   (core_rst_n_async),
     .scan_en       (scan_en),
     .y_valid       (y_valid),
     .y_data        (y_data),
@@ -288,7 +285,6 @@
   ) u_loops (
     .clk         (core_clk),
     .rst_n_sync  (core_rst_n_sync),
-    .rst_n_async (core_rst_n_async),
     .scan_en     (scan_en),
     .err_data    (err_data),
     .err_valid   (err_valid),
@@ -351,8 +347,6 @@
   axil_slave u_axil (
     .clk              (axil_clk),
     .rst_n_sync       (axil_rst_n_sync),
-    .rst_n_async      (axil_rst_n_async),
-    .core_rst_n_async (core_rst_n_async),
     .scan_en          (scan_en),
     .core_in_reset    (~core_rst_n_sync),
     .s_axil_awaddr    (s_axil_awaddr),
--- a/rtl/timing_loops.sv
+++ b/rtl/timing_loops.sv
@@ -4,7 +4,6 @@
 ) (
   input  logic                       clk,
   input  logic                       rst_n_sync,
-  input  logic                       rst_n_async,
   input  logic                       scan_en,
   input  logic [23:0]                err_data,
   input  logic                       err_valid,
@@ -99,14 +98,15 @@
     end
   end
 
-  assign err_ready = ready_q & rst_n_async;
+  // the port falls with the synchronized reset, one edge before the logic behind it is reset
+  assign err_ready = ready_q & rst_n_sync;
 
   // register the port as it is
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
       in_valid <= 1'b0;
     end else begin
-      in_valid <= err_valid & ready_q;
+      in_valid <= err_valid & err_ready;
     end
   end
 
