Release 1.1 and later: ctl_rst_n launched by the chip from a flop on ctl_clk in func and mbist,
so that its paths to the five AXI4-Lite handshake outputs are timed; the sample flop's reader.
Applied after release-1.1.patch.

--- a/flow/constraints/walnut_llr.sdc
+++ b/flow/constraints/walnut_llr.sdc
@@ -135,32 +135,43 @@
 
 # Resets
 set reset_ports [get_ports {rst_n ctl_rst_n trst_n}]
-# In func and mbist, rst_n and ctl_rst_n reach only the first flops of their two-flop reset
-# synchronizers and the synchronizers' test-mode bypass gates, ctl_rst_n also the flop that
-# samples it for the control reset's assertion and the five AXI4-Lite handshake outputs (below),
-# and trst_n the TAP flops' asynchronous clears and sets (80 flop endpoints a mode on the
-# r26-final database, and one more for the sample flop of release 1.1). In shift and capture
-# (test_mode 1) the synchronizers are bypassed, and rst_n and ctl_rst_n also reach the
+# In func and mbist the chip launches ctl_rst_n from a flop on its ctl_clk, and it is timed like
+# the AXI4-Lite inputs (below). rst_n then reaches only the first flop of its two-flop reset
+# synchronizer and the synchronizer's test-mode bypass gate, and trst_n the TAP flops'
+# asynchronous clears and sets (80 flop endpoints a mode on the r26-final database). In shift and
+# capture (test_mode 1) the synchronizers are bypassed, and rst_n and ctl_rst_n also reach the
 # synchronous reset logic in front of 1,262 flops and a clock gate (1,341 endpoints a mode). We
 # bound each path to one core period, which is also the least time the tester leaves between a
 # reset pin's change and the next clk edge.
-set_max_delay 889.0 -ignore_clock_latency -from $reset_ports
-# No clock launches the reset pins. In func and mbist they are asynchronous to every clock and
-# enter through synchronizers or clear the TAP flops. In shift and capture the tester holds
-# them at their inactive level through every shift and capture cycle, and changes them only in
-# a reset sequence with clk and tck stopped (integration notes, resets in test), so no clock
-# edge samples them while they change: they have no hold check in any mode.
-set_false_path -hold -from $reset_ports
-# ctl_rst_n also holds the five AXI4-Lite handshake outputs low through an AND gate each, from
-# its fall until the control reset has cleared their flops. The fall is asynchronous to every
-# clock and takes the outputs low ahead of any edge. In func and mbist the flops are still held
-# at 0 by the synchronized reset at the release, so the outputs do not change (the
-# testbench checks them low up to edge 3 after every release). In shift and capture the tester
-# changes the pin only with the clocks stopped. These paths have no timing check: the bound of
-# one core period that the other reset paths get would leave them nothing after the output
-# budget.
+if {$mode in {func mbist}} {
+  set asynchronous_resets [get_ports {rst_n trst_n}]
+} else {
+  set asynchronous_resets $reset_ports
+}
+set_max_delay 889.0 -ignore_clock_latency -from $asynchronous_resets
+# No clock launches these pins. In func and mbist rst_n and trst_n are asynchronous to every clock
+# and enter through a synchronizer or clear the TAP flops. In shift and capture the tester holds
+# the resets at their inactive level through every shift and capture cycle, and changes them only
+# in a reset sequence with clk and tck stopped (integration notes, resets in test), so no clock
+# edge samples them while they change: they have no hold check.
+set_false_path -hold -from $asynchronous_resets
+
+# ctl_rst_n also holds the five AXI4-Lite handshake outputs low through an AND gate each, from its
+# fall until the control reset has cleared their flops. The chip's master may run on through a
+# control reset, so in func and mbist the fall must reach its awready and wready inputs as one
+# timed change and not inside its setup window: the pin gets a quarter of the ctl_clk period, and
+# its paths to the outputs are checked against the outputs' own budget. The pin also reaches the
+# control reset's synchronizer and the flop that samples it for the assertion. At the release the
+# flops are still held at 0, so the outputs do not change (the testbench checks them low up to
+# edge 3 after every release). In shift and capture the tester changes the pin only with the
+# clocks stopped, so its paths to the outputs have no check there.
 set handshake_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}]
-set_false_path -from [get_ports ctl_rst_n] -to $handshake_outputs
+if {$mode in {func mbist}} {
+  set_input_delay {*}$ctl_reference -max [expr {0.25 * $ctl_period}] [get_ports ctl_rst_n]
+  set_input_delay {*}$ctl_reference -min 0.0 [get_ports ctl_rst_n]
+} else {
+  set_false_path -from [get_ports ctl_rst_n] -to $handshake_outputs
+}
 
 # tck crossings
 set core_clocks [get_clocks {clk ctl_clk}]
--- a/rtl/rst_sync.sv
+++ b/rtl/rst_sync.sv
@@ -20,9 +20,9 @@
   );
 
   // With ASSERT_AT_FIRST_EDGE a flop of its own takes the pin at the first edge after the fall,
-  // and the reset is asserted from it, one edge ahead of the synchronizer. Only the reset logic
-  // reads it, a whole clock period later, which leaves it that period to settle. The release
-  // still waits for the synchronizer, since the pin is low for longer than the synchronizer takes.
+  // and the reset is asserted from it, one edge ahead of the synchronizer. Only reset logic reads
+  // it, and its tightest reader, on clk, takes it one core period later. The release still waits
+  // for the synchronizer, since the pin is low for longer than the synchronizer takes.
   always_ff @(posedge clk) begin
     rst_n_sampled <= rst_n;
   end
