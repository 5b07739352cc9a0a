diff -ruN a/constraints/clu_top.func.sdc b/constraints/clu_top.func.sdc
--- a/constraints/clu_top.func.sdc
+++ b/constraints/clu_top.func.sdc
@@ -96,8 +96,13 @@
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
 
 # RESETS
-# The raw resets are asserted asynchronously and reach only reset synchronizers, some in another domain (core_rst_n
-# is also synchronized into fab_clk and fab_rst_n into core_clk). Each wire is bounded by the core period, the
-# shortest, without a hold check.
-set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n port_rst_n*}]
-set_false_path -hold -from [get_ports {core_rst_n fab_rst_n port_rst_n*}]
+# The raw core and port resets are asserted asynchronously and reach only reset synchronizers, some in another
+# domain (core_rst_n is also synchronized into fab_clk). Each wire is bounded by the core period, the shortest,
+# without a hold check.
+set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n*}]
+set_false_path -hold -from [get_ports {core_rst_n port_rst_n*}]
+# fab_rst_n is released on fab_clk by a host flop, so recovery and removal are timed at the AHB front end and the
+# fab_clk synchronizer. Its budget is that of the AHB inputs, which the same host drives. Its core_clk
+# synchronizer falls under the crossing bound above.
+set_input_delay {*}$fab -max 500 [get_ports fab_rst_n]
+set_input_delay {*}$fab -min 0 [get_ports fab_rst_n]
diff -ruN a/constraints/clu_top.shift.sdc b/constraints/clu_top.shift.sdc
--- a/constraints/clu_top.shift.sdc
+++ b/constraints/clu_top.shift.sdc
@@ -86,5 +86,6 @@
 # RESETS
 # The resets are asynchronous to every clock, and test mode takes them straight to the registers. They are held
 # inactive while the chains shift, so their paths are bounded by one shift period without a hold check.
+# fab_rst_n stays with them, because its release on fab_clk is a rule of function alone.
 set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n port_rst_n*}]
 set_false_path -hold -from [get_ports {core_rst_n fab_rst_n port_rst_n*}]
