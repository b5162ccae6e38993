diff --git a/constraints/func.sdc b/constraints/func.sdc
index 4142409..8b37a6a 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -68,6 +68,10 @@ set_input_delay {*}$outside -max 13.3 $bus_inputs
 set_input_delay {*}$outside -min 0.0 $bus_inputs
 set_output_delay {*}$outside -max 13.3 $bus_outputs
 set_output_delay {*}$outside -min 0.0 $bus_outputs
+# hrst_n rises synchronously to hclk, as AHB requires, and the slave's bus
+# side leaves reset with it, so its release has the bus inputs' budget
+set_input_delay {*}$outside -max 13.3 [get_ports hrst_n]
+set_input_delay {*}$outside -min 0.0 [get_ports hrst_n]
 
 # Scan outputs
 # scan_out carries chain data only while scan_mode is high, and nothing
@@ -83,11 +87,11 @@ foreach clock [lsort -unique [dict values $chains]] {
 }
 
 # Resets
-# The four resets are asynchronous. In this mode they reach only the first
-# stage of their reset_sync instances, through the AND gates of the
+# The other three resets are asynchronous. In this mode they reach only the
+# first stage of their reset_sync instances, through the AND gates of the
 # crossing resets. One ring_clk period (13.333 ns) keeps the spread of one
 # reset across its synchronizers under a cycle.
-set reset_inputs [get_ports {ring_rst_n hrst_n rx_rst_n port_rst_n}]
+set reset_inputs [get_ports {ring_rst_n rx_rst_n port_rst_n}]
 set_max_delay 13.333 -ignore_clock_latency -from $reset_inputs
 # The synchronizers protect the capture, so there is no hold to keep
 set_false_path -hold -from $reset_inputs
