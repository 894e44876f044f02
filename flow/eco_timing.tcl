source [file dirname [info script]]/setup.tcl
set out_dir [stage_dir timing]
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
set gate_master ICGx2_ASAP7_75t_L

# The kit's smallest buffer load, 0.31 fF against 0.52 fF for BUFx2. The platform keeps fractional sizes from
# repair, which still holds here, but this buffer is placed by name, beside a register, with one short load.
set isolation_master HB1xp67_ASAP7_75t_L
set launch_copy_below 40.0

# Cells of the release that the functional change started from
set base_cells {}
set base_file [open $::env(BASE_CELLS)]
foreach name [split [read $base_file] \n] {
  if {$name ne ""} {
    dict set base_cells $name 1
  }
}
close $base_file

# Launch registers that start an address path with under 40 ps in release 1.1 get a copy of their own for the
# cones, since even the smallest buffer on their output cost such a path 5 to 11 ps once its net was rerouted
set copied_launch {}
set launch_file [open $::env(LAUNCH_SLACK)]
foreach line [split [read $launch_file] \n] {
  if {[regexp {^(u_lane[0-9]+)\t(\S+)\t(-?[0-9.]+)$} $line -> lane name slack] && $slack < $launch_copy_below} {
    dict set copied_launch $name $slack
  }
}
close $launch_file
if {[dict size $copied_launch] == 0} {
  error "no launch register below $launch_copy_below ps in $::env(LAUNCH_SLACK)"
}

# Cells and connections before the change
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

# Start cells stay where they are. Repair can nudge a dont_touch cell by a site while it places a buffer beside
# it, so each step that may move cells is followed by this check, which puts such cells back.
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

# Lookups
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set net_count 0
proc new_net {} {
  global net_count
  incr net_count
  return [odb::dbNet_create [ord::get_db_block] "eco2_net_$net_count"]
}

# Changed cells, with the reason that goes into sign-off's frozen table
set changes {}
proc record {kind inst reason} {
  global changes
  lappend changes [list $kind [$inst getName] [[$inst getMaster] getName] $reason]
}

# A buffer that the functional change put on an address path is taken out again: its loads go back to its input.
# The net is rerouted at double spacing, since at the normal spacing it came out with up to 1 fF more wire
# capacitance than in release 1.0.
create_ndr -name eco2_spaced -spacing *2

proc remove_buffer {inst reason} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set iterm
  }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  assign_ndr -ndr eco2_spaced -net [$input getName]
  foreach bterm [$output getBTerms] {
    error "[$inst getName] drives port [$bterm getName]"
  }
  record removed $inst $reason
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A copy of an add net for the cones: a launch register's output from a copy of the register or through one small
# buffer beside it, an inner net from a clone of its driver whose inputs are copies in turn. Constants are read
# as they are.
set copies {}
set launch_count 0
set isolation_count 0
set clone_count 0
proc net_copy {net} {
  global copies isolation_count clone_count launch_count copied_launch db block isolation_master anchors moving
  set name [$net getName]
  if {[dict exists $copies $name]} {
    return [$block findNet [dict get $copies $name]]
  }
  set source [driver $net]
  if {$source eq "" || [string match TIE* [[$source getMaster] getName]]} {
    return $net
  }
  if {[is_register $source] && [dict exists $copied_launch [$source getName]]} {
    incr launch_count
    set register [odb::dbInst_create $block [$source getMaster] "eco2_launch_$launch_count"]
    foreach pin {D CLK SE SI} {
      [$register findITerm $pin] connect [[$source findITerm $pin] getNet]
    }
    set copy [new_net]
    [$register findITerm QN] connect $copy
    $register setLocation {*}[center $source]
    $register setPlacementStatus PLACED
    dict set anchors [$register getName] [center $source]
    lappend moving $register
    record added $register "copy of the launch register [$source getName], which starts an address path with\
      [dict get $copied_launch [$source getName]] ps in release 1.1"
    dict set copies $name [$copy getName]
    return $copy
  }
  if {[is_register $source]} {
    incr isolation_count
    set buffer [odb::dbInst_create $block [$db findMaster $isolation_master] "eco2_isolate_$isolation_count"]
    set copy [new_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $copy
    $buffer setLocation {*}[center $source]
    $buffer setPlacementStatus PLACED
    dict set anchors [$buffer getName] [center $source]
    lappend moving $buffer
    record added $buffer "isolation buffer beside the launch register [$source getName]"
    dict set copies $name [$copy getName]
    return $copy
  }
  incr clone_count
  set clone [odb::dbInst_create $block [$source getMaster] "eco2_clone_$clone_count"]
  foreach iterm [$source getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      set copy [new_net]
      [$clone findITerm $pin] connect $copy
      dict set copies [[$iterm getNet] getName] [$copy getName]
    }
  }
  foreach iterm [$source getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || ![$iterm isInputSignal]} continue
    [$clone findITerm $pin] connect [net_copy [$iterm getNet]]
  }
  lappend moving $clone
  record added $clone "clone of the L4 add cell [$source getName]"
  return [$block findNet [dict get $copies $name]]
}

# Restored best registers and their clock gate, lane by lane
set lanes {}
set moving {}
set anchors {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_lane[0-9]+)\.u_l4\.u_out_gate\.u_icg$} [$inst getName] -> lane]} {
    dict set lanes $lane $inst
  }
}
if {[dict size $lanes] == 0} {
  error "no L4 output clock gate"
}

dict for {lane gate} $lanes {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {\.u_l4\.out_best\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit >= 3} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 8} {
    error "$lane: [llength $registers] restored best registers on [$gate getName], not 8"
  }

  # Cells on the paths to the result memory's address pins
  set address_pins [get_pins $lane.u_result_ram.u_macro/addr_in*]
  if {[llength $address_pins] == 0} {
    error "$lane: no result memory address pins"
  }
  set address_cells {}
  foreach cell [get_fanin -to $address_pins -flat -only_cells] {
    dict set address_cells [[sta::sta_to_db_inst $cell] getName] 1
  }

  # Buffers that the functional change added there, where the cones' loads were split off
  foreach name [dict keys $address_cells] {
    set inst [find_inst $name]
    if {![dict exists $base_cells $name] && [string match BUF* [[$inst getMaster] getName]]} {
      remove_buffer $inst "release 1.1 buffer on an address path, where the cones no longer read"
      dict unset address_cells $name
      dict unset start_cells $name
    }
  }

  # Cone cells that feed only the restored registers
  set data_pins [lmap inst $registers { $inst findITerm D }]
  set own {}
  foreach inst $registers {
    dict set own [$inst getName] 1
  }
  set cone {}
  foreach cell [get_fanin -to [lmap inst $registers { sta::db_to_sta_pin [$inst findITerm D] }] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_register $inst] && ![dict exists $address_cells [$inst getName]]} {
      lappend cone $inst
    }
  }
  set exclusive {}
  for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst $cone {
      if {[dict exists $exclusive [$inst getName]]} continue
      set only 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          set only 0
        }
        foreach load [$net getITerms] {
          set name [[$load getInst] getName]
          if {$load eq $iterm} continue
          if {[dict exists $own $name] && [[$load getMTerm] getName] eq "D"} continue
          if {![dict exists $exclusive $name]} {
            set only 0
          }
        }
      }
      if {$only} {
        dict set exclusive [$inst getName] $inst
        set changed 1
      }
    }
  }

  # Taps: nets that lead to an address pin and that a cone cell or a data pin reads
  set readers [concat [dict values $exclusive] $registers]
  set taps {}
  foreach inst $readers {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} continue
      set net [$iterm getNet]
      set source [driver $net]
      if {$source eq "" || ![dict exists $address_cells [$source getName]]} continue
      dict lappend taps [$net getName] $iterm
    }
  }

  # Each tap leaves the address paths. A tap on a launch register's output gets one small buffer beside the
  # register. A tap on an inner net of the add gets a copy of that net, made by cloning the add's cells back to
  # the launch registers, which the copies then read through those buffers. A buffer on each inner tap, as first
  # built, still cost the add's weak carry outputs up to 7 ps a stage, and the address paths ended below
  # release 1.1's.
  foreach name [lsort [dict keys $taps]] {
    set net [$block findNet $name]
    set copy [net_copy $net]
    foreach iterm [dict get $taps $name] {
      set reader [$iterm getInst]
      if {[string match BUF* [[$reader getMaster] getName]] && [dict exists $exclusive [$reader getName]]} {
        set output [[$reader findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load getInst] ne $reader} {
            $load disconnect
            $load connect $copy
          }
        }
        record removed $reader "release 1.1 cone buffer on an add net, bypassed by the net's copy"
        dict unset exclusive [$reader getName]
        dict unset start_cells [$reader getName]
        odb::dbInst_destroy $reader
        odb::dbNet_destroy $output
        continue
      }
      $iterm disconnect
      $iterm connect $copy
    }
    puts "ECO: $lane tap [$net getName] from [[driver $net] getName] ([[[driver $net] getMaster] getName]),\
      [llength [dict get $taps $name]] pins moved to [$copy getName]"
  }

  # Second clock gate: the same clock, enable and test enable as the first
  set clone [odb::dbInst_create $block [$db findMaster $gate_master] "$lane.u_l4.u_best_gate.u_icg"]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set best_clock [odb::dbNet_create $block "$lane.u_l4.best_clk"]
  [$clone findITerm GCLK] connect $best_clock
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best_clock
    record moved $inst "restored best register, clocked by [$clone getName]"
    dict unset start_cells [$inst getName]
    lappend moving $inst
  }
  record added $clone "clock gate of $lane's restored best registers"
  lappend moving $clone
  dict for {name inst} $exclusive {
    record moved $inst "release 1.1 cone cell that feeds only $lane's restored best registers"
    dict unset start_cells $name
    lappend moving $inst
  }
  dict set gate_registers [$clone getName] $registers
  puts "ECO: $lane: [dict size $taps] taps moved to copies, [dict size $exclusive] cone cells and 8 registers move onto\
    [$clone getName]"
}

# Outputs of clones that no cone reads
foreach copy [dict values $copies] {
  set net [$block findNet $copy]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
puts "ECO: $clone_count add cells cloned, $launch_count launch registers copied, $isolation_count isolation buffers"

# Places
# Each isolation buffer stays at its driver. The gate sits at the middle of its registers, and every other moving
# cell at the mean of the pins it connects to, over a few passes so that cells pull each other together.
set points $anchors
foreach inst $moving {
  if {![dict exists $points [$inst getName]]} {
    dict set points [$inst getName] [center $inst]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $moving {
    set name [$inst getName]
    if {[dict exists $anchors $name]} continue
    set xs {}
    set ys {}
    if {[dict exists $gate_registers $name]} {
      foreach register [dict get $gate_registers $name] {
        lassign [dict get $points [$register getName]] x y
        lappend xs $x
        lappend ys $y
      }
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          if {[dict exists $points [$cell getName]]} {
            lassign [dict get $points [$cell getName]] x y
          } else {
            lassign [center $cell] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set points $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# The registers of one gate go together at their middle, so that its leaf stays short
dict for {gate registers} $gate_registers {
  set xs {}
  set ys {}
  foreach register $registers {
    lassign [dict get $points [$register getName]] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [list [expr {round([tcl::mathop::+ {*}$xs] / 8.0)}] [expr {round([tcl::mathop::+ {*}$ys] / 8.0)}]]
  foreach name [concat $gate [lmap register $registers { $register getName }]] {
    dict set points $name $middle
  }
}
foreach inst $moving {
  $inst setLocation {*}[dict get $points [$inst getName]]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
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

# Routing of every net whose pins changed or whose cells moved
proc route_changes {pins_before moved} {
  global block out_dir
  set nets {}
  dict for {net pins} [net_pins] {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
      dict set nets $net 1
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  puts "ECO: [dict size $nets] nets to route"

  set_thread_count 8
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set_thread_count 4
}

route_changes $pins_before $moving
moved_start_cells "the first route"

# Repair
# Each round extracts the routed layout and times both modes at both corners, as the post-route repair stage
# does, and repairs below margins a little above that stage's, so that the stage finds nothing left. Start
# cells are dont_touch and locked, so only the changed cells are sized, and buffers go on the nets around them.
set setup_margin 5
set hold_margin 3
set electrical_margin 12

proc time_extracted {} {
  global corner_libs rules out_dir
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/extracted.spef
  if {![llength [sta::scenes]] || [[lindex [sta::scenes] 0] name] ne "func_slow"} {
    read_spef -name extracted $out_dir/extracted.spef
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

# Slack into each lane's result memory address pins and slew on its L4 output leaves
proc report_aims {label} {
  global lanes
  dict for {lane gate} $lanes {
    set pins [get_pins $lane.u_result_ram.u_macro/addr_in*]
    set setup [lindex [find_timing_paths -path_delay max -scenes func_slow -to $pins] 0]
    set hold [lindex [find_timing_paths -path_delay min -scenes func_fast -to $pins] 0]
    puts [format "ECO %s: %s address setup %.1f ps, hold %.1f ps, from %s" $label $lane \
      [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]] [get_full_name [$setup startpoint]]]
  }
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
  if {[catch {report_aims "round $round"} message]} {
    puts "ECO: no address slack in round $round: $message"
  }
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
  set cells_before [lmap inst [$block getInsts] { $inst getName }]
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
  route_changes $pins_before {}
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

# Changed cells, for sign-off's frozen table and the run record. Cells that repair added are new too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match FILLER* [[$inst getMaster] getName]] &&
      [lsearch -exact -index 1 $changes $name] < 0} {
    record added $inst "repair of the changed paths"
  }
}
set record [open $out_dir/changes.txt w]
puts $record "# cells that the timing ECO stage added, removed or moved: kind, name, cell and reason, tab-separated;\
  generated by that stage"
foreach change $changes {
  puts $record [join $change \t]
}
close $record
write_db $out_dir/$design.odb

if {$violations > 0 || $antennas > 0} {
  file rename -force $out_dir/$design.odb $out_dir/$design.failed.odb
  error "$violations routing violations and $antennas antenna violations are left, in $out_dir/drc.rpt and\
    $out_dir/antenna.rpt"
}
