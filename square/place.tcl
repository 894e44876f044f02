# Global placement of the square derivative: release 1.0's placement stage with its own chains and group report
source [file dirname [info script]]/../flow/setup.tcl
set out_dir [stage_dir place]

read_kit_libs
read_db $layout_dir/pdn/$design.odb
read_sdc $::env(SDC)
set_wire_models

# Signals stay on M1 to M7, so M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Global placement, clocks ideal
# The cells fill about a seventh of the free core, so a target density well above that keeps each unit's logic
# together near its pins and macros instead of spreading it over the channels.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Scan chains in horizontal slices, ordered north to south like the scan pins on the east edge
source [file dirname [info script]]/scan_stitch.tcl

# Repair and legal placement
# Both modes hold scan_en at a constant, so timing never sees the slew on its tree, which sign-off checks on the
# square's longer spans (364 ps against 320 on the first build). Design repair therefore sees the net with the case
# lifted, and the functional constraint goes back before timing repair.
proc repair_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

estimate_parasitics -placement
repair_with_scan_enable
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# A faster grade takes SLVT on the cones of the timing budget's groups that SLVT_GROUPS names, before repair
if {[info exists ::env(SLVT_GROUPS)]} {
  source [file dirname [info script]]/../flow/vt_swap.tcl
}
repair_timing -setup -setup_margin 0

# Timing repair sizes cells up after the slew repair, so the limits are checked once more
estimate_parasitics -placement
repair_with_scan_enable
detailed_placement
check_placement -verbose

# Supplies of the cells that repair added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Reports at the slow corner
estimate_parasitics -placement
report_design_area > $out_dir/area.txt
report_worst_slack -max -digits 1 > $out_dir/timing.txt
report_tns -digits 1 >> $out_dir/timing.txt
report_checks -path_delay max -group_path_count 10 -format end >> $out_dir/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {input_pin slew cap fanout} -digits 1 >> $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
# The group report adds the verdict-to-window hop to the budget's groups
source [file dirname [info script]]/path_groups.tcl
set groups_report [open $out_dir/groups.txt w]
puts $groups_report "# Groups of the timing budget after placement and repair, slow corner, clocks ideal"
report_budget_groups $groups_report
close $groups_report
check_setup -verbose > $out_dir/check_setup.txt

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# Congestion estimate
# A global route that tolerates overflow gives the usage per layer. Its guides stay out of the checkpoint.
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
