source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set out_dir [stage_dir route]

read_corner_libs
read_db $layout_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_models
set_wire_rc -clock -layer M5

# Signals stay on M1 to M7, so M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Global route
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -case_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage [stage_dir route/global]

# Antennas
# The kit's technology LEF states no antenna rules, so the check normally finds nothing to repair.
set antenna_violations [check_antennas -report_file $out_dir/antenna_global.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $out_dir/antenna_repaired.rpt
}

# Detailed route
set_thread_count 8
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set_thread_count 4
check_antennas -report_file $out_dir/antenna.rpt

# Fill
# Every row is filled and the taps stay, as the kit's rules ask. Decap cells are left out, since after routing they
# could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# A layout with routing violations goes no further, though its database and DEF stay for a look
set report [open $out_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "$violations routing violations are left, listed in $out_dir/drc.rpt"
}
