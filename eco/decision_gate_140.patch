--- a/constraints/bazarduzu_icic_140.sdc
+++ b/constraints/bazarduzu_icic_140.sdc
@@ -104,10 +104,10 @@
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to $fabric_to_core_sync
 set_false_path -hold -from [get_clocks fabric_clk] -to $fabric_to_core_sync
 
-# the segment registers are held data: they change only while ENABLE is low,
-# and the core loads them two synchronizer stages after ENABLE rises.
-# Bounded below the core period so they settle before that load.
-set fabric_config [get_cells {u_regs.seg_length* u_regs.seg_last_length* u_regs.seg_count*}]
+# the segment and decision gate registers are held data: they change only
+# while ENABLE is low, and the core loads them two synchronizer stages after
+# ENABLE rises. Bounded below the core period so they settle before that load.
+set fabric_config [get_cells {u_regs.seg_length* u_regs.seg_last_length* u_regs.seg_count* u_regs.weak_threshold* u_regs.weak_enable*}]
 set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_config -to [get_clocks core_clk]
 set_false_path -hold -from $fabric_config -to [get_clocks core_clk]
 
