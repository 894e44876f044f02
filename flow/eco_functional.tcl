source [file dirname [info script]]/setup.tcl
set out_dir [stage_dir functional]
set rules $platform_dir/rcx_patterns.rules

# Libraries of both corners, each scene with its own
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
  foreach macro $macro_masters {
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
}
foreach file [lsort -unique [concat {*}[dict values $corner_libs]]] {
  read_liberty $file
}

read_db $::env(START_DB)
set_wire_models
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PLAN)

# Cells and connections before the change
# A net whose pins change, or whose cells are new, loses its wires and is routed again.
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

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Start cells stay where they are. Timing repair can nudge a dont_touch cell by a site while it places a buffer
# beside it, so every step that may move cells is followed by this check, which puts such cells back before the
# new cells are legalized around them.
proc moved_start_cells {step} {
  global start_cells
  set moved {}
  dict for {name place} $start_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set now [list {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $place} {
      lappend moved $name
      $inst setOrient [lindex $place 2]
      $inst setLocation [lindex $place 0] [lindex $place 1]
    }
  }
  if {[llength $moved]} {
    puts "ECO: after $step, [llength $moved] start cells put back: [lrange $moved 0 9]"
  }
  return $moved
}
set pins_before [net_pins]
global_route -start_incremental

# Net lookups
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

set net_count 0
proc new_net {} {
  global net_count
  incr net_count
  return [odb::dbNet_create [ord::get_db_block] "eco1_net_$net_count"]
}

# The net on an output pin, made if the pin drives nothing yet
proc output_net {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# Nets that the plan names. A constant gets a tie cell of its own beside its load.
set tie_count 0
proc plan_net {reference} {
  global captured tie_count db block
  switch [lindex $reference 0] {
    pin {
      return [output_net [lindex $reference 1] [lindex $reference 2]]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
    endpoint {
      return [dict get $captured [lrange $reference 1 2]]
    }
    constant {
      incr tie_count
      set master [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco1_tie_$tie_count"]
      set net [new_net]
      [$tie findITerm [expr {[lindex $reference 1] ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "unknown reference $reference"
}

# An output port is reached through its port buffer, which stays
proc endpoint_iterm {endpoint} {
  global block
  lassign $endpoint kind name pin
  if {$kind eq "pin"} {
    return [find_iterm $name $pin]
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "port $name has no port buffer"
}

# Old nets of the patched endpoints, before anything is reconnected
set captured {}
foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 2] {
    if {[lindex $reference 0] eq "endpoint"} {
      set net [[find_iterm [lindex $reference 1] [lindex $reference 2]] getNet]
      if {$net eq "NULL"} {
        error "endpoint [lrange $reference 1 2] is not connected"
      }
      dict set captured [lrange $reference 1 2] $net
    }
  }
}

# New registers, as scan flops
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master siblings
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    error "$name: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
  dict set new_flops $name $siblings
}

# New cells, then their inputs
foreach cell $eco_cells {
  lassign $cell name master
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  odb::dbInst_create $block $lib_master $name
}
foreach cell $eco_cells {
  lassign $cell name master connections
  foreach {pin reference} $connections {
    [find_iterm $name $pin] connect [plan_net $reference]
  }
}

# Changed endpoints
# Port buffers and clock gates are kept from repair as dont_touch, which is lifted only while their input moves.
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint target reference
  set iterm [endpoint_iterm $target]
  set net [plan_net $reference]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend released $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Logic that drives nothing any more
# Registers, clock gates, macros and port buffers stay. Each removal may leave the cells before it idle too.
proc idle {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set removed {}
set work [lmap net $released { $net getName }]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|TAPCELL|fakeram)} $master] || ![dict exists $start_cells [$inst getName]] ||
        [$inst isDoNotTouch]} continue
    if {![idle $inst]} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    lappend removed [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set idle_net [$output getNet]
        $output disconnect
        if {[llength [$idle_net getITerms]] == 0 && [llength [$idle_net getBTerms]] == 0} {
          odb::dbNet_destroy $idle_net
        }
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      } else {
        lappend work [$input getName]
      }
    }
  }
}
puts "ECO: [llength $removed] cells removed, as they drive nothing after the change"

# Places of the new cells
# A new register on a clock gate that clocks only a few registers sits among them, since the gate drives them
# all on one leaf net and must meet the clock slew limit there. This puts the restored best registers beside the
# L4 stage's own best registers. Every other new cell starts at the mean of the cells it connects to, and
# legalization then finds it a site among the locked start cells.
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

set small_branch 16
set new_insts [lmap name [concat [dict keys $new_flops] [lmap cell $eco_cells { lindex $cell 0 }]] { find_inst $name }]
foreach inst [$block getInsts] {
  if {[string match eco1_tie_* [$inst getName]]} {
    lappend new_insts $inst
  }
}
set anchored {}
dict for {name siblings} $new_flops {
  if {[llength $siblings] > $small_branch} continue
  set xs {}
  set ys {}
  foreach sibling $siblings {
    set box [[find_inst $sibling] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set anchored $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set points {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $anchored $name]} {
      dict set points $name [dict get $anchored $name]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wide [expr {[llength [$net getITerms]] > 24}]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ($wide && ![$other isOutputSignal])} continue
        if {[dict exists $points [$cell getName]]} {
          lassign [dict get $points [$cell getName]] x y
        } elseif {[$cell isPlaced]} {
          lassign [iterm_point $other] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set points $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $points [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}[dict get $points [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Legal sites for the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
moved_start_cells "the first legalization"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock and scan enable
# Each new register joins the leaf net of the nearest register of its module on the same clock branch, and takes
# that register's scan enable net.
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}
}

dict for {name siblings} $new_flops {
  set flop [find_inst $name]
  set nearest ""
  foreach sibling $siblings {
    set other [find_inst $sibling]
    if {$nearest eq "" || [distance $flop $other] < [distance $flop $nearest]} {
      set nearest $other
    }
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  dict set clock_of $name [$nearest getName]
}

# Scan chains
# A new register goes into a core chain right after a nearby register of its module, so the chain's order stays
# local. Among the eight nearest such places, the chain with the fewest new registers so far takes it, to keep
# the chains' lengths even.
set chains {}
set chain_heads {}
set chain_file [open $::env(CHAINS_IN)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
    set current $chain
    dict set chain_heads $chain $clock
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    dict lappend chains $current $flop
  }
}
close $chain_file

set added {}
dict for {chain flops} $chains {
  dict set added $chain 0
}
dict for {name siblings} $new_flops {
  set flop [find_inst $name]
  set module [lindex [split $name .] 0]
  set places {}
  dict for {chain flops} $chains {
    if {[dict get $chain_heads $chain] ne "core_clk"} continue
    set last [expr {[llength $flops] - 1}]
    for {set index 0} {$index < $last} {incr index} {
      set before [lindex $flops $index]
      if {[lindex [split $before .] 0] ne $module || [dict exists $new_flops $before]} continue
      lappend places [list [distance $flop [find_inst $before]] $chain $index]
    }
  }
  set places [lrange [lsort -integer -index 0 $places] 0 7]
  if {![llength $places]} {
    error "$name: no core chain passes a register of its module"
  }
  set best [lindex $places 0]
  foreach place $places {
    if {[dict get $added [lindex $place 1]] < [dict get $added [lindex $best 1]]} {
      set best $place
    }
  }
  lassign $best span chain index
  set flops [dict get $chains $chain]
  set after [find_inst [lindex $flops [expr {$index + 1}]]]
  set scan_in [$after findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $net
  $scan_in connect [output_net $name QN]
  dict set chains $chain [linsert $flops [expr {$index + 1}] $name]
  dict incr added $chain
}

set chain_report [open $out_dir/scan_chains.txt w]
puts $chain_report "# chain clock length first last, then the flops in shift order; generated by the functional ECO stage"
dict for {chain flops} $chains {
  puts $chain_report "chain $chain [dict get $chain_heads $chain] [llength $flops] [lindex $flops 0] [lindex $flops end]"
  foreach flop $flops {
    puts $chain_report "  $flop"
  }
}
close $chain_report
puts "ECO: new registers by chain: $added"

# Routing of every net whose pins changed
proc route_changes {pins_before} {
  global block out_dir
  set touched 0
  dict for {net pins} [net_pins] {
    if {[dict exists $pins_before $net] && [dict get $pins_before $net] eq $pins} continue
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  global_connect
  global_route -end_incremental
  puts "ECO: $touched nets to route"

  set_thread_count 8
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set_thread_count 4
}

route_changes $pins_before
moved_start_cells "the first route"
puts "ECO: [llength $new_insts] cells added for the change"

# Repair of what the change broke
# Each round extracts the routed layout and times both modes at both corners, as the post-route repair stage
# does, and repairs below margins a little above that stage's, so that the stage finds nothing left. Start
# cells are dont_touch and locked, so only new cells are sized, and buffers go on the nets around them.
set setup_margin 5
set hold_margin 3
set electrical_margin 12

proc time_extracted {} {
  global corner_libs rules out_dir
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/extracted.spef
  read_spef -name extracted $out_dir/extracted.spef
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
  read_spef -name extracted $out_dir/extracted.spef
}

proc worst {side} {
  tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::time_sta_ui [sta::worst_slack_scene $scene $side] }]
}

set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend kept_cells $inst
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
for {set round 1} {1} {incr round} {
  time_extracted
  set setup [worst max]
  set hold [worst min]
  set slew [expr {100.0 * [sta::max_slew_check_slack_limit]}]
  set capacitance [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
  puts [format "ECO round %d: setup %.1f ps, hold %.1f ps, slew %.1f%% and capacitance %.1f%% of the limit left" \
    $round $setup $hold $slew $capacitance]
  if {$setup >= $setup_margin && $hold >= $hold_margin && $slew >= $electrical_margin &&
      $capacitance >= $electrical_margin} {
    break
  }
  if {$round > 3} {
    report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {input_pin slew cap fanout} \
      -digits 1 > $out_dir/paths.txt
    write_db $out_dir/$design.failed.odb
    error "the change is not repaired after three rounds, see $out_dir/paths.txt"
  }

  set pins_before [net_pins]
  global_route -start_incremental
  foreach inst $kept_cells {
    $inst setDoNotTouch 1
  }
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  moved_start_cells "repair_design"
  repair_timing -setup -setup_margin $setup_margin
  moved_start_cells "setup repair"
  repair_timing -hold -hold_margin $hold_margin
  moved_start_cells "hold repair"
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  moved_start_cells "legalization in round $round"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  route_changes $pins_before
}
set report [open $out_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {input_pin slew cap fanout} -digits 1 \
  > $out_dir/paths.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 3 -fields {input_pin slew cap fanout} \
  -digits 1 >> $out_dir/paths.txt

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

if {[llength [moved_start_cells "the ECO"]]} {
  error "start cells moved"
}

# Records for sign-off's frozen table and the run record
set record [open $out_dir/changes.txt w]
puts $record "# cells that the functional ECO stage removed and registers it added; generated by that stage"
foreach name $removed {
  puts $record "removed $name"
}
dict for {name siblings} $new_flops {
  puts $record "register $name clock [dict get $clock_of $name]"
}
close $record
write_db $out_dir/$design.odb

if {$violations > 0 || $antennas > 0} {
  file rename -force $out_dir/$design.odb $out_dir/$design.failed.odb
  error "$violations routing violations and $antennas antenna violations are left, in $out_dir/drc.rpt and\
    $out_dir/antenna.rpt"
}
