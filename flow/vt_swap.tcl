# Vt choice by query of the timing budget's groups, sourced by the placement stage where SLVT_GROUPS names them
#
# Registers and clock gates that synthesis mapped to SLVT first go back to their LVT twins. Then, for each named
# group, the cells on its paths below VT_SLACK ps (default 0) at the slow corner become their SLVT
# twins, which keep the footprint and pins. Registers, clock gates, latches, tap cells and cells kept from repair
# stay as they are, so flops and clock gates remain LVT; the clock tree is built later from LVT buffers. The query
# is repeated on the swapped design until a round finds nothing more or four rounds have run. The stage's folder
# gets vt.txt with the groups before and after and every swapped cell with its group.

source [file dirname [info script]]/path_groups.tcl

proc vt_report_groups {channel title} {
  puts $channel "# $title"
  report_budget_groups $channel
  puts $channel ""
}

proc vt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return {}
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return {}
  }
  return $twin
}

proc vt_swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $master]} {
    return 0
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  return [expr {[vt_twin $master] ne {}}]
}

# SLVT cells and all cells, macros and taps left out
proc vt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $cells
}
lassign [vt_share] slvt cells
set vt_before [list $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Registers and clock gates stay LVT: any that synthesis mapped to SLVT goes back to its LVT twin first
set vt_restored {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^((DFF|SDF|ICG|DHL|DLL)[A-Za-z0-9]*)_ASAP7_75t_SL$} $master_name -> base]} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$twin eq "NULL"} {
    error "no LVT twin of $master_name for [$inst getName]"
  }
  $inst swapMaster $twin
  lappend vt_restored [list [$inst getName] $master_name]
}
puts "Vt step: [llength $vt_restored] registers and clock gates back to LVT"

set vt_groups [split $::env(SLVT_GROUPS) ","]
set vt_slack [expr {[info exists ::env(VT_SLACK)] ? $::env(VT_SLACK) : 0}]
set vt_block [ord::get_db_block]
set vt_report [open $out_dir/vt.txt w]
estimate_parasitics -placement
vt_report_groups $vt_report "Groups before the Vt step, placed, slow corner"

set groups [budget_groups]
foreach name $vt_groups {
  if {![dict exists $groups $name]} {
    error "SLVT_GROUPS names $name, which is not a group of the timing budget"
  }
}

set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set found 0
  foreach name $vt_groups {
    set arguments [dict get $groups $name]
    foreach path [find_timing_paths -path_delay max {*}$arguments -group_path_count 20000 -endpoint_path_count 8 \
        -slack_max $vt_slack] {
      foreach point [$path points] {
        set pin [get_full_name [$point pin]]
        if {![regexp {^(.*)/[^/]+$} $pin -> inst_name]} continue
        set inst [$vt_block findInst $inst_name]
        if {$inst eq "NULL" || [dict exists $swapped $inst_name] || ![vt_swappable $inst]} continue
        dict set swapped $inst_name [list $name $round [[$inst getMaster] getName]]
        $inst swapMaster [vt_twin [[$inst getMaster] getName]]
        incr found
      }
    }
  }
  puts "Vt step round $round: $found cells to SLVT"
  if {$found == 0} break
  estimate_parasitics -placement
}

vt_report_groups $vt_report "Groups after the Vt step, placed, slow corner"
lassign [vt_share] slvt cells
puts $vt_report [format "# SLVT before the Vt step: %d of %d cells (%.1f%%)" {*}$vt_before]
puts $vt_report [format "# SLVT after the Vt step: %d of %d cells (%.1f%%), %d swapped by it" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] [dict size $swapped]]
puts $vt_report "# Registers and clock gates back to LVT: [llength $vt_restored]"
foreach restored $vt_restored {
  puts $vt_report "[lindex $restored 0]\tLVT\t0\t[lindex $restored 1]"
}
puts $vt_report "cell\tgroup\tround\tfrom"
foreach inst_name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $inst_name] name round master
  puts $vt_report "$inst_name\t$name\t$round\t$master"
}
close $vt_report
