--- a/constraints/kilmar_css_func.sdc
+++ b/constraints/kilmar_css_func.sdc
@@ -25,9 +25,10 @@
 # ------------------------------------------------------------------------------
 # Ionogram adder stage
 # ------------------------------------------------------------------------------
-set adder_inputs  [get_cells {u_ionogram.old_q* u_ionogram.power_q*}]
-set adder_outputs [get_cells {u_ionogram.sum_q*}]
-# The adder stage of the ionogram's accumulation keeps 3 ns of the period for
-# the leaky accumulation that is to follow, so its paths are held to the
-# period less 3 ns.
-set_max_delay 4.8 -from $adder_inputs -to $adder_outputs
+# The base held the stage from u_ionogram old_q and power_q to sum_q to the
+# period less 3 ns, in reserve for the leaky accumulation. That logic now
+# stands in the stage (old_q less old_q/8 ahead of the adder), so the reserve
+# is spent and the stage is timed against the clock like every other path.
+# The LEAKY bit reaches the stage from clk_fabric through a two-flop
+# synchronizer, which the clock-pair bounds of the interface constraints
+# cover.
