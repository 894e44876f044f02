source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set out_dir [stage_dir cts]

read_corner_libs
read_db $layout_dir/place/$design.odb
read_sdc $::env(SDC)
set_wire_models

# The kit's clock estimate is 51 ohm/um, while the tree's wires run on M5 at 19
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port buffers
# Every port but the clocks meets a buffer of its own beside its pin, so the logic and registers behind it see one
# known driver or load. Timing repair would take the buffers out again, so they are kept from it.
proc only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || [only_buffers $net]} continue
  lassign [center [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer]
  set_dont_touch $buffer
}
detailed_placement

# Macro clock pins off the tree
# The tree builder gives the SRAMs a tree of their own, which clocks them well before their registers. Their clock
# pins are taken off here and hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clock_pins $inst [[$pin getNet] getName]
  $pin disconnect
}

# Trees
# core_clk enters at its pin in the middle of the south edge and apb_clk at its pin on the north edge. The builder
# puts each root buffer among its sinks, so the first wire runs from the pin up the centre strip. Moving that
# buffer to the pin instead lengthened the three branches unevenly and doubled the registers' skew. A bound on skew
# keeps the port registers of each clock near their mean arrival.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers -max_skew 20 -max_slew 55

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Buffer and clock gate inputs on the ungated nets of a tree, found by walking down its buffers
proc tree_taps {net_name} {
  global block
  set taps {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend taps $iterm
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend taps $iterm
        }
      }
    }
    set nets $next
  }
  return $taps
}

# A buffer in front of a pin, a few microns off it
proc buffer_before {pin name location} {
  global block dbu chain_master
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $chain_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Chain of buffers from a tree net to a macro clock pin, grown until it reaches the target arrival; returns the
# arrival and the chain
proc hang_macro {pin tap target name location} {
  global chain_step
  $pin connect [$tap getNet]
  set chain {}
  while {1} {
    lappend chain [buffer_before $pin ${name}_[llength $chain] $location]
    estimate_parasitics -placement
    set arrival [clock_arrival $pin slow]
    if {$arrival > $target - $chain_step || [llength $chain] >= 16} {
      return [list $arrival $chain]
    }
  }
}

proc unhang_macro {pin chain} {
  $pin disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Macro clock pins on the register tree
# Each macro's clock pin is fed through a chain of buffers beside the macro from an ungated net of its tree, so that
# it is clocked at the registers' mean arrival at the slow corner. The nearest nets that arrive early enough are
# tried in turn, since one buffer and a long wire can already come too late.
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_step 8.0
set late_limit 10.0
set tries 8
set targets {}
dict for {inst net_name} $macro_clock_pins {
  if {![dict exists $targets $net_name]} {
    dict set targets $net_name [mean_clock_arrival $net_name slow]
  }
  set target [dict get $targets $net_name]
  set pin [$inst findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y

  set candidates {}
  foreach tap [tree_taps $net_name] {
    if {[clock_arrival $tap slow] > $target - 2 * $chain_step} continue
    lassign [center [[$tap getInst] getBBox]] x y
    lappend candidates [list $tap [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
  }
  if {![llength $candidates]} {
    error "no net of the $net_name tree arrives early enough for [$inst getName]"
  }
  set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$tries - 1}]]

  set body [$inst getBBox]
  set side [expr {$pin_x - [$body xMin] < [$body xMax] - $pin_x ? -1 : 1}]
  set location [list [expr {double($pin_x) / $dbu + 3.0 * $side}] [expr {double($pin_y) / $dbu}]]
  set name [string map {. _} [$inst getName]]_clk

  # The first chain that lands in time stays, else the one that comes least late
  set best {}
  foreach candidate $candidates {
    lassign $candidate tap distance
    lassign [hang_macro $pin $tap $target $name $location] arrival chain
    if {$arrival <= $target + $late_limit} {
      set best [list $tap $distance]
      break
    }
    unhang_macro $pin $chain
    if {$best eq {} || $arrival < [lindex $best 2]} {
      set best [list $tap $distance $arrival]
    }
  }
  lassign $best tap distance
  if {[llength $best] == 3} {
    lassign [hang_macro $pin $tap $target $name $location] arrival chain
  }
  foreach buffer $chain {
    set_dont_touch [get_cells [$buffer getName]]
  }
  puts [format "macro clock %s: tapped %s at %.1f um, %d buffers, arrival %.1f ps for a mean of %.1f ps" \
    [$inst getName] [[$tap getNet] getName] $distance [llength $chain] $arrival $target]
}
detailed_placement

# Repair behind the tree
# scan_en is held by case analysis in both modes, so its buffer tree is repaired with the case ports.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -case_ports
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# Timing repair sizes cells after the slew repair, so the limits are checked once more
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -case_ports
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage $out_dir

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
