# Cetus-URPF scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is on, so the scan flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# core_clk: pipe ports
set pipe_inputs [get_ports {req*_valid req*_addr* req*_port* req*_mode* req*_tag*}]
set pipe_outputs [get_ports {req*_ready rsp*}]
set_input_delay {*}$core_edge -max 4000 $pipe_inputs
set_input_delay {*}$core_edge -min 0 $pipe_inputs
set_output_delay {*}$core_edge -max 4000 $pipe_outputs
set_output_delay {*}$core_edge -min 0 $pipe_outputs

# core_clk: scan chains 0 to 14
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# core_clk: reset
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]

# The raw core reset is asynchronous and only reaches the first flop of its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset synchronizer resolves metastability, so no hold check applies to the raw reset
set_false_path -hold -from [get_ports core_rst_n]

# apb_clk: APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# apb_clk: scan chain 15
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# apb_clk: reset
set_input_delay {*}$apb_edge 0 [get_ports apb_rst_n]

# The raw APB reset is asynchronous and only reaches the first flop of its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
# The APB reset synchronizer resolves metastability, so no hold check applies to the raw reset
set_false_path -hold -from [get_ports apb_rst_n]

# Command handshake, APB to core
set core_synchronizers [get_cells {u_update_core.*sync_stage1_q*}]
set command_register [get_cells {u_update_core.op_q* u_update_core.target_q* u_update_core.lane_q* u_update_core.next_index_q* u_update_core.last_q* u_update_core.data_q*}]
# req and event_ack are levels into the core's synchronizers, bounded to one core period so that each change is
# sampled within a cycle of its launch
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_synchronizers
# The synchronizers resolve metastability, so a hold check into them means nothing
set_false_path -hold -from [get_clocks apb_clk] -to $core_synchronizers
# The payload holds still while req is high, and the core copies it in the cycle after its synchronized req rises
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to $command_register
# The payload is held for many cycles around the copy, so hold cannot fail
set_false_path -hold -from [get_clocks apb_clk] -to $command_register

# Command handshake, core to APB
set apb_synchronizers [get_cells {u_update_apb.*sync_stage1_q*}]
set read_register [get_cells {u_update_apb.read_q*}]
# ack, event and core_busy are levels into the APB side's synchronizers, bounded to one core period so that each
# change is sampled within a cycle of its launch
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_synchronizers
# The synchronizers resolve metastability, so a hold check into them means nothing
set_false_path -hold -from [get_clocks core_clk] -to $apb_synchronizers
# The readback word holds still while ack is high, and the APB side copies it once its synchronized ack rises
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $read_register
# The readback word is held for many cycles around the copy, so hold cannot fail
set_false_path -hold -from [get_clocks core_clk] -to $read_register
