--- constraints/l2c_cluster.func.sdc
+++ constraints/l2c_cluster.func.sdc
@@ -1,4 +1,4 @@
-# Cluster, functional mode
+# Cluster, functional mode, late change
 
 # clk_l2
 create_clock -name clk_l2 -period 1176 [get_ports clk_l2]
@@ -41,12 +41,12 @@
 set l2_outside [at_mean_arrival clk_l2]
 set fab_outside [at_mean_arrival clk_fab]
 
-# Core request and response
+# Core request and response, at the late change's budget
 set core_inputs [get_ports -filter "direction == input" core_*]
 set core_outputs [get_ports -filter "direction == output" core_*]
-set_input_delay {*}$l2_outside -max 470 $core_inputs
+set_input_delay {*}$l2_outside -max 590 $core_inputs
 set_input_delay {*}$l2_outside -min 0 $core_inputs
-set_output_delay {*}$l2_outside -max 470 $core_outputs
+set_output_delay {*}$l2_outside -max 590 $core_outputs
 set_output_delay {*}$l2_outside -min 0 $core_outputs
 
 # Home directory
@@ -57,12 +57,12 @@
 set_output_delay {*}$l2_outside -max 590 $hdir_outputs
 set_output_delay {*}$l2_outside -min 0 $hdir_outputs
 
-# Mesh links 0 and 1
+# Mesh links 0 and 1, at the late change's budget
 set mesh_inputs [get_ports -filter "direction == input" mesh*]
 set mesh_outputs [get_ports -filter "direction == output" mesh*]
-set_input_delay {*}$l2_outside -max 530 $mesh_inputs
+set_input_delay {*}$l2_outside -max 645 $mesh_inputs
 set_input_delay {*}$l2_outside -min 0 $mesh_inputs
-set_output_delay {*}$l2_outside -max 530 $mesh_outputs
+set_output_delay {*}$l2_outside -max 645 $mesh_outputs
 set_output_delay {*}$l2_outside -min 0 $mesh_outputs
 
 # AHB-Lite on clk_fab
