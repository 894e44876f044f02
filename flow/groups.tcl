# Timing of the budget's groups on one stage's database at the slow corner: one line a group, then the worst path
# of each group in full. Before the clock tree the clocks are ideal and the wires estimated from placement; after
# it the clocks propagate, and the routed stages read their extracted parasitics where SPEF names a file.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/path_groups.tcl
set stage $::env(GROUP_STAGE)
set out_dir [stage_dir $stage]

read_kit_libs
read_db $layout_dir/$stage/$design.odb
set_wire_models
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $out_dir/groups.txt w]
puts $report "# Groups of the timing budget at stage $stage, slow corner, [expr {$stage in {floorplan place} ? {clocks ideal} : {clocks propagated}}]"
report_budget_groups $report
close $report
foreach {name arguments} [budget_groups] {
  puts "# worst path of $name"
  report_checks -path_delay max {*}$arguments -fields {slew cap fanout} -digits 1
}
