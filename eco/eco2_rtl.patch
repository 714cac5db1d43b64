# ECO 2, release 2.2: RTL. A WINDOW write is applied to the table at the later of its answer edge E and a block
# boundary, and an OKAY write still waiting is applied at the first edge of a core reset. The Design plan, section
# "ECO 2: window writes cut off by a core reset", gives the change. Release 2.2 applied this patch (patch -p1) to
# a copy of release 2.1's rtl/, and make sources-check applies it again to show that rtl/ is the result.
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -168,9 +168,38 @@
   assign refused_write = writing & (((page == 4'h1) & commit_pending) | (window_page & window_pending));
   assign request_error = ~mapped | refused_write;
 
-  // apply commits and window writes between blocks
+  // apply commits between blocks
   assign apply_commit = commit_pending & (blk_sync | extractor_idle);
-  assign apply_window = window_pending & (blk_sync | extractor_idle);
+
+  // A WINDOW write taken at edge T is answered at edge E = T + 3 with SLVERR if the core domain is in reset
+  // there, so the buffer is applied at the later of E and a block boundary. A boundary from T + 1 to E is
+  // remembered and applied at E. At the first edge with rst_n_sync low, a buffer whose E has passed (answered
+  // OKAY) is applied before the reset clears WINDOW_PENDING, and one taken later is dropped.
+  logic [1:0] window_age;
+  logic window_boundary;
+  logic window_seen;
+  logic window_at_answer;
+  logic window_answered;
+
+  assign window_boundary = blk_sync | extractor_idle;
+  assign window_at_answer = (window_age == 2'd2);
+  assign window_answered = (window_age == 2'd3);
+  assign apply_window = window_pending
+                      & ((window_at_answer & (window_seen | window_boundary) & rst_n_sync)
+                       | (window_answered & (window_boundary | ~rst_n_sync)));
+
+  // count the edges since the take, up to E and past it
+  always_ff @(posedge clk) begin
+    if (window_write) begin
+      window_age <= 2'd0;
+      window_seen <= 1'b0;
+    end else begin
+      if (!window_answered) begin
+        window_age <= window_age + 2'd1;
+      end
+      window_seen <= window_seen | window_boundary;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
