# Timing of the budget's groups on one stage's database at the slow corner: one line a group, then the worst path
# of each group in full. Before the clock tree the clocks are ideal and the wires estimated from placement; after
# it the clocks propagate, and the routed stages read their extracted parasitics where SPEF names a file.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/path_groups.tcl
# A derivative's own groups (GROUP_SCRIPTS) extend the budget's
if {[info exists ::env(GROUP_SCRIPTS)]} {
  foreach script $::env(GROUP_SCRIPTS) {
    source $script
  }
}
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

# Where the SLVT cells stand: in the cones of the three groups (all cells between their starts and ends), on a
# clock net, or elsewhere; and any register or clock gate that is not LVT
set group_cells {}
foreach {name arguments} [budget_groups] {
  set ends [expr {[dict exists $arguments -to] ? [dict get $arguments -to] : {}}]
  set starts [expr {[dict exists $arguments -from] ? [dict get $arguments -from] : {}}]
  set cone {}
  if {$ends ne {}} {
    foreach cell [get_fanin -to $ends -flat -only_cells] {
      dict set cone [get_full_name $cell] 1
    }
  }
  if {$starts ne {}} {
    set downstream {}
    set start_pins {}
    foreach start $starts {
      if {[sta::is_object $start] && [sta::object_type $start] eq "Instance"} {
        lappend start_pins {*}[get_pins -of_objects $start -filter "direction == output"]
      } else {
        lappend start_pins $start
      }
    }
    foreach cell [get_fanout -from $start_pins -flat -only_cells] {
      dict set downstream [get_full_name $cell] 1
    }
    if {$ends ne {}} {
      set cone [dict filter $cone script {cell value} {dict exists $downstream $cell}]
    } else {
      set cone $downstream
    }
  }
  foreach cell [dict keys $cone] {
    dict lappend group_cells $cell $name
  }
}
set counts [dict create cones 0 clock 0 elsewhere 0 registers 0]
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {![string match *_ASAP7_75t_SL $master]} continue
  incr slvt
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    dict incr counts registers
  }
  set output [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}] NULL] 0]
  if {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    dict incr counts clock
  } elseif {[dict exists $group_cells [$inst getName]]} {
    dict incr counts cones
  } else {
    dict incr counts elsewhere
  }
}
puts $report ""
puts $report [format "SLVT: %d of %d cells (%.1f%%); in the groups' cones %d, on clock nets %d, elsewhere %d; registers and clock gates %d" \
  $slvt $cells [expr {100.0 * $slvt / $cells}] [dict get $counts cones] [dict get $counts clock] \
  [dict get $counts elsewhere] [dict get $counts registers]]
close $report
foreach {name arguments} [budget_groups] {
  puts "# worst path of $name"
  report_checks -path_delay max {*}$arguments -fields {slew cap fanout} -digits 1
}
