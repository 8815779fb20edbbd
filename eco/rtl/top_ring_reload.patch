Release 1.1: after rst_n, a CTRL transfer that was under way before the reset
is acknowledged but not applied while the reload is pending, and only the
transfer that serves the reload is applied (the ring run's reset with
ring_rst_n held past rst_n).

--- a/lsw_ring.sv
+++ b/lsw_ring.sv
@@ -112,6 +112,7 @@
   // the toggle with the synchronized acknowledge.
   logic request_q;
   logic hold_q;
+  logic hold_reload_q;
   logic write_pending_q;
   logic reload_served_q;
   logic acknowledge_sync;
@@ -142,7 +143,7 @@
   );
 
   assign idle  = (request_q == acknowledge_sync);
-  assign start = idle && (write_pending_q || (reload_sync && !reload_served_q));
+  assign start = ring_rst_n && idle && (write_pending_q || (reload_sync && !reload_served_q));
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -166,9 +167,15 @@
     end
   end
 
+  // The held values change only with the request toggle, or while no
+  // transfer is under way and the clk side waits for no reload, so the clk
+  // side never samples them as they change.
   always_ff @(posedge ring_clk) begin
     if (start) begin
-      hold_q <= ctrl_q;
+      hold_q        <= ctrl_q;
+      hold_reload_q <= reload_sync && !reload_served_q;
+    end else if (ring_rst_n && idle && !reload_sync) begin
+      hold_reload_q <= 1'b0;
     end
   end
 
@@ -191,17 +198,23 @@
 
   assign capture = (request_sync != acknowledge_q);
 
-  // hold_q is stable from the request toggle until the acknowledge
-  // returns, so it is sampled here without a synchronizer.
+  // hold_q and hold_reload_q are stable from the request toggle until the
+  // acknowledge returns, so they are sampled here without a synchronizer.
+  // rst_n clears the acknowledge, so a toggle from before the reset can
+  // arrive after it with an old value. While the reload is pending, such a
+  // transfer is acknowledged but only the one that serves the reload is
+  // applied.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       acknowledge_q    <= 1'b0;
       ctrl_window      <= 1'b1;
       reload_pending_q <= 1'b1;
     end else if (capture) begin
-      acknowledge_q    <= request_sync;
-      ctrl_window      <= hold_q;
-      reload_pending_q <= 1'b0;
+      acknowledge_q <= request_sync;
+      if (hold_reload_q || !reload_pending_q) begin
+        ctrl_window      <= hold_q;
+        reload_pending_q <= 1'b0;
+      end
     end
   end
 
