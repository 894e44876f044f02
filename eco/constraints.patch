diff --git a/constraints/cetus_urpf_func.sdc b/constraints/cetus_urpf_func.sdc
index fbbaba3..0dfea04 100644
--- a/constraints/cetus_urpf_func.sdc
+++ b/constraints/cetus_urpf_func.sdc
@@ -64,6 +64,14 @@ set_multicycle_path 2 -setup -from $write_data -to $macro_data_pins
 # Hold stays at the launch edge to match the two-cycle setup above
 set_multicycle_path 1 -hold -from $write_data -to $macro_data_pins
 
+# core_clk: write-data bus to the lanes' default-route registers
+set default_data_pins [get_pins {u_lane*.default_q*/D}]
+# The registers load from the bus only when a write token passes the result stage, ten cycles after it entered
+# the lanes, so the bus has held still for at least twelve cycles by then (the update engine asserts it)
+set_multicycle_path 2 -setup -from $write_data -to $default_data_pins
+# Hold stays at the launch edge to match the two-cycle setup above
+set_multicycle_path 1 -hold -from $write_data -to $default_data_pins
+
 # apb_clk: APB ports
 set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
 set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
