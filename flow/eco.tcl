source [file dirname [info script]]/setup.tcl
set out_dir [stage_dir eco]
set route_db $layout_dir/route/$design.odb
set eco_db $out_dir/$design.odb
set rules $platform_dir/rcx_patterns.rules

# Post-route margins in ps and percent of the limit, derived in the specification's timing budget
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set cap_margin $::env(ECO_CAP_MARGIN)

# Libraries of both corners
# Each scene names its corner's libraries, so one session times both modes at both corners.
set lib_dir $platform_dir/lib/NLDM
set corner_libs {}
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT SLVT} {
    dict lappend corner_libs $corner \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # The macros have a typical view only, which serves both corners under the SDC's macro derate
  foreach macro $macro_masters {
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
}
foreach file [lsort -unique [concat {*}[dict values $corner_libs]]] {
  read_liberty $file
}

read_db $route_db
set_wire_models

# Extraction and timing of both modes
# The port budgets are set from the registers' arrivals, and loads that an SDC sets are timed right only once the
# SPEF is read after them, so it is read on both sides of the SDCs.
proc time_extracted {spef} {
  global corner_libs
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  read_spef -name extracted $spef
  if {![llength [sta::scenes]] || [[lindex [sta::scenes] 0] name] ne "func_slow"} {
    set_mode func
    set_mode shift
    foreach mode {func shift} {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef extracted
      }
    }
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
  }
  read_spef -name extracted $spef
}

# Worst setup and hold slack of each scene, and the worst slew and capacitance as a share of the limit left
proc read_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set figures [$scene name]/$side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  dict set figures slew [expr {100.0 * [sta::max_slew_check_slack_limit]}]
  dict set figures capacitance [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
  return $figures
}

proc report_figures {label figures} {
  puts "$label:"
  dict for {name value} $figures {
    puts [format "  %-16s %9.1f" $name $value]
  }
}

time_extracted $out_dir/routed.spef
set before [read_figures]
report_figures "Routed layout (setup and hold slack in ps, slew and capacitance left in % of the limit)" $before
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {input_pin slew cap fanout} -digits 1 \
  > $out_dir/paths_before.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 3 -fields {input_pin slew cap fanout} \
  -digits 1 >> $out_dir/paths_before.txt

set setup_worst [tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} {
  dict get $before $scene/max
}]]
set hold_worst [tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} {
  dict get $before $scene/min
}]]
set needs {}
if {$setup_worst < $setup_margin} { lappend needs setup }
if {$hold_worst < $hold_margin} { lappend needs hold }
if {[dict get $before slew] < $slew_margin} { lappend needs slew }
if {[dict get $before capacitance] < $cap_margin} { lappend needs capacitance }

# Nothing to repair
# The routed database is copied unchanged, so that the stages after this one are not redone.
if {![llength $needs]} {
  puts "Every figure meets its margin (setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin%,\
    capacitance $cap_margin%): the routed database is kept as it is"
  file copy -force $route_db $eco_db
  exit
}
puts "Repair of [join $needs {, }] against the margins"

# Snapshot of cells and connections
# A net whose pins change, or whose cells move or change size, loses its wires and is routed again.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Repair on the extracted routes
# New and resized cells are legalized among the placed ones, with the fill taken out to give them room.
remove_fillers
set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
if {"slew" in $needs || "capacitance" in $needs} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {"setup" in $needs} {
  repair_timing -setup -setup_margin $setup_margin
}
if {"hold" in $needs} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

set places_after [cell_places]
set touched {}
dict for {net pins} [net_pins] {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
    dict set touched $net 1
    continue
  }
  foreach pin $pins {
    set inst [file dirname $pin]
    if {![dict exists $places_before $inst] || [dict get $places_before $inst] ne [dict get $places_after $inst]} {
      dict set touched $net 1
      break
    }
  }
}
set block [ord::get_db_block]
set cleared 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set added [expr {[dict size $places_after] - [dict size $places_before]}]
puts "ECO: $added cells added, [dict size $touched] nets touched, $cleared of them unrouted for the router"
global_route -end_incremental

# Detailed route of the touched nets
set_thread_count 8
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set_thread_count 4
set report [open $out_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $eco_db

# A repair that leaves routing violations or antennas goes no further
if {$violations > 0 || $antennas > 0} {
  file rename -force $eco_db $out_dir/$design.failed.odb
  error "$violations routing violations and $antennas antenna violations are left, in $out_dir/drc.rpt and\
    $out_dir/antenna.rpt"
}

# Timing after the repair
time_extracted $out_dir/repaired.spef
set after [read_figures]
report_figures "Repaired layout" $after
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {input_pin slew cap fanout} -digits 1 \
  > $out_dir/paths_after.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 3 -fields {input_pin slew cap fanout} \
  -digits 1 >> $out_dir/paths_after.txt
