Release 1.1: the reload mark of the CTRL handshake (u_ring.hold_reload_q) is
bounded and exempt from hold into clk, as the held value is.

--- a/lsw_top.sdc
+++ b/lsw_top.sdc
@@ -206,15 +206,19 @@
   if {[string match *stage1*/D [get_full_name $pin]]} { lappend ring_first_stages $pin }
 }
 
-# The register that holds the CTRL value for the clk side
+# The registers that hold the CTRL value and its reload mark for the clk
+# side
 set ctrl_hold {}
 foreach cell [all_registers -cells -clock ring_clk] {
-  if {[string match *u_ring?hold_q* [get_full_name $cell]]} { lappend ctrl_hold $cell }
+  set name [get_full_name $cell]
+  if {[string match *u_ring?hold_q* $name] || [string match *u_ring?hold_reload_q* $name]} {
+    lappend ctrl_hold $cell
+  }
 }
 
 # A rename in the RTL must stop the run rather than drop a bound
-if {![llength $core_first_stages] || ![llength $ring_first_stages] || [llength $ctrl_hold] != 1} {
-  error "lsw_top.sdc: synchronizer stages or the CTRL hold register not found"
+if {![llength $core_first_stages] || ![llength $ring_first_stages] || [llength $ctrl_hold] != 2} {
+  error "lsw_top.sdc: synchronizer stages or the CTRL hold registers not found"
 }
 
 # The CTRL request toggle enters clk through a synchronizer. The bound keeps
@@ -222,9 +226,10 @@
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages
 set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages
 
-# The held CTRL value is sampled in clk without a synchronizer, once the
-# synchronized request shows that it is stable. It gets the same bound, so
-# that it settles before the request can arrive.
+# The held CTRL value and reload mark are sampled in clk without a
+# synchronizer, once the synchronized request shows that they are stable.
+# They get the same bound, so that they settle before the request can
+# arrive.
 set_max_delay 1000 -ignore_clock_latency -from $ctrl_hold -to [get_clocks clk]
 set_false_path -hold -from $ctrl_hold -to [get_clocks clk]
 
