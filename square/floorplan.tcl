# Floorplan of the square derivative: outline, macros by lane half, pins on the west and east edges, rows and taps
source [file dirname [info script]]/../flow/setup.tcl
set out_dir [stage_dir floorplan]

read_kit_lefs
read_kit_libs
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc snap {value grid} {
  expr {round(double($value) / $grid) * $grid}
}

# Area after scan, with each DFFHQNx* counted as its SDFHx* twin, as in release 1.0's floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size suffix]} {
    set master [$db findMaster SDFHx${size}_$suffix]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The core is square and given as CORE_OUTLINE (782 rows, 211.140 um a side): sized for the cells at 53% it would
# round up to 783 rows and a die over the 45,600 um2 goal. The size the cells alone ask for is printed beside it.
set utilization 0.53
set margin 1.08
set site_width 0.054
set row_height 0.27
set sized [snap [expr {sqrt(($cell_area + $macro_area) / $utilization)}] $row_height]
puts [format "outline sized for the cells: core %.3f um a side" $sized]
if {![regexp {^([0-9.]+)x([0-9.]+)$} $::env(CORE_OUTLINE) -> core_width core_height]} {
  error "CORE_OUTLINE must be WIDTHxHEIGHT in um, not $::env(CORE_OUTLINE)"
}
if {abs($core_width - $core_height) > 1e-6} {
  error "CORE_OUTLINE $::env(CORE_OUTLINE) is not square"
}
if {abs([snap $core_width $site_width] - $core_width) > 1e-6 || abs([snap $core_height $row_height] - $core_height) > 1e-6} {
  error "CORE_OUTLINE $::env(CORE_OUTLINE) is not on the site and row grid"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# Macro lookup: the master name and the lane and wrapper in the instance path find each macro
proc find_macro {lane wrapper master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp "(^|\[./\])u_lane${lane}\[./\]${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name in u_lane$lane/$wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Pin edge and address end of a placed macro, read from its placed pins
proc pin_box {inst pattern} {
  set box {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$mterm getName]]} continue
    set rect [$iterm getBBox]
    set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}

proc pin_side {inst} {
  set pins [pin_box $inst *]
  set body [$inst getBBox]
  set sides {}
  if {[lindex $pins 2] <= [$body xMin] + 100} { lappend sides W }
  if {[lindex $pins 0] >= [$body xMax] - 100} { lappend sides E }
  return $sides
}

proc address_end {inst} {
  set address [pin_box $inst addr_in*]
  set body [$inst getBBox]
  set y [expr {([lindex $address 1] + [lindex $address 3]) / 2.0 - ([$body yMin] + [$body yMax]) / 2.0}]
  return [expr {$y < 0 ? "S" : "N"}]
}

# Upright orientations only, since a turned macro's M4 pins had no router access in release 1.0. place_macro puts
# the pins on tracks, which moves a macro by part of a track; one that then leaves its span is stepped back by
# whole M4 track pitches, towards the edge it stands on.
proc place_facing {inst x y side end} {
  global dbu core_x0 core_y0 core_x1 core_y1
  set height [um [[$inst getMaster] getHeight]]
  set north [expr {$y + $height / 2 > ($core_y0 + $core_y1) / 2}]
  set floor $y
  set ceiling [expr {$y + $height}]
  foreach orient {R0 MX MY R180} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {[pin_side $inst] ne $side || [address_end $inst] ne $end} continue
    for {set tries 0} {$tries < 4} {incr tries} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      set box [$inst getBBox]
      if {$north ? [um [$box yMax]] <= $ceiling + 1e-6 : [um [$box yMin]] >= $floor - 1e-6} break
      set y [expr {$north ? $y - 0.048 : $y + 0.048}]
    }
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_x0 || [um [$box xMax]] > $core_x1 || [um [$box yMin]] < $core_y0 - 1e-6 || [um [$box yMax]] > $core_y1 + 1e-6} {
      error "[$inst getName] leaves the core"
    }
    $inst setPlacementStatus FIRM
    return $orient
  }
  error "no upright orientation of [$inst getName] puts its pins on $side with the address to the $end"
}

# Macro columns
# Across the core from west to east: the port band, the two roots side by side, then each lane's node steps and
# result in its own half, lane 0 in the north and lane 1 in the south, in the columns L1 and L2, L3 and L4, and
# the result over the bitmap, flush with the east edge. Three channels carry the node pins: root 1 and L1 face the
# first, L2 and L3 the second, L4 and the result column the third. L1 and L2, and L3 and L4, stand back to back a
# halo apart, so each step from one to the next runs around the macro ends through the middle band, where every
# address end faces. band_width and channel_width were set from the first placement's congestion and group timing
# (the specification's Release 1.4 build); the third channel takes what the outline leaves, within 0.1 um of them.
set halo 2.0
set band_width 24.9
set channel_width 18.0

set lanes {}
foreach lane {0 1} {
  dict set lanes $lane root [find_macro $lane u_root_ram fakeram7_2048x39]
  foreach step {l1 l2 l3 l4} {
    dict set lanes $lane $step [find_macro $lane u_${step}_ram fakeram_256x128]
  }
  dict set lanes $lane result [find_macro $lane u_result_ram fakeram_256x64]
  dict set lanes $lane bitmap [find_macro $lane u_bitmap_ram fakeram7_128x64]
}
proc macro_width {role} {
  global lanes
  um [[[dict get $lanes 0 $role] getMaster] getWidth]
}
proc macro_height {role} {
  global lanes
  um [[[dict get $lanes 0 $role] getMaster] getHeight]
}

set root_width [macro_width root]
set node_width [macro_width l1]
set root0_x [expr {$core_x0 + $band_width + $halo}]
set root1_x [expr {$root0_x + $root_width + $halo}]
set l1_x [expr {$root1_x + $root_width + $channel_width}]
set l2_x [expr {$l1_x + $node_width + $halo}]
set l3_x [expr {$l2_x + $node_width + $channel_width}]
set l4_x [expr {$l3_x + $node_width + $halo}]
set result_x [expr {$core_x1 - [macro_width result]}]
set last_channel [expr {$result_x - $l4_x - $node_width}]
puts [format "widths: band %.3f, channels %.3f %.3f %.3f um" $band_width $channel_width $channel_width $last_channel]
if {abs($last_channel - $channel_width) > 0.1} {
  error [format "the third channel is %.3f um against %.3f: the band and channel widths do not fill the outline" \
    $last_channel $channel_width]
}

# Lane 0 hangs from the north edge and lane 1 stands on the south edge, so every address end faces the middle band.
# Lane 0's root faces the port band and lane 1's the first channel. The result stands at the middle band, level with
# the node steps, and the bitmap a halo beyond it with its address end towards the result's read data. The corners
# beyond the bitmaps hold rows only: with a bitmap there, the corner farthest from a bump of its rail dropped 2.56%.
# The bitmap steps as place_facing does, by whole M4 track pitches
set track_step 0.048
foreach lane {0 1} {
  set north [expr {$lane == 0}]
  set toward [expr {$north ? "S" : "N"}]
  set placements [list \
    root [list $root0_x W] l1 [list $l1_x W] l2 [list $l2_x E] l3 [list $l3_x W] l4 [list $l4_x E] \
    result [list $result_x W] bitmap [list $result_x W]]
  if {$lane == 1} {
    dict set placements root [list $root1_x E]
  }
  foreach role {root l1 l2 l3 l4 result bitmap} {
    lassign [dict get $placements $role] x side
    set height [macro_height $role]
    if {$role eq "result"} {
      set node_height [macro_height l1]
      set y [expr {$north ? $core_y1 - $node_height : $core_y0 + $node_height - $height}]
    } elseif {$role eq "bitmap"} {
      set result_box [[dict get $lanes $lane result] getBBox]
      set y [expr {$north ? [um [$result_box yMax]] + $halo : [um [$result_box yMin]] - $halo - $height}]
    } else {
      set y [expr {$north ? $core_y1 - $height : $core_y0}]
    }
    set inst [dict get $lanes $lane $role]
    place_facing $inst $x $y $side $toward
    # The macro's grid can take the bitmap up to one step towards the result, inside the halo: step it back out
    if {$role eq "bitmap"} {
      for {set tries 0} {$tries < 4} {incr tries} {
        set box [$inst getBBox]
        set gap [expr {$north ? [um [$box yMin]] - [um [$result_box yMax]] : [um [$result_box yMin]] - [um [$box yMax]]}]
        if {$gap >= $halo - 1e-6} break
        set y [expr {$north ? $y + $track_step : $y - $track_step}]
        $inst setPlacementStatus PLACED
        place_facing $inst $x $y $side $toward
      }
      if {$gap < $halo - 1e-6} {
        error [format "%s stands %.3f um from the result, inside the %.1f um halo" [$inst getName] $gap $halo]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-32s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Pins
# The west edge reads from north to south as release 1.2's south edge reads from west to east: pipe 0, pipe 1,
# core_clk, pipe 2, pipe 3, each pipe request first and every bus LSB first. The east edge reads from north to south
# as release 1.2's north edge reads from west to east: APB, resets and scan, the APB group in the middle beside the
# update engine.
proc bus_bits {name} {
  set bits [get_ports -quiet "$name\[*\]"]
  if {[llength $bits] == 0} {
    set bits [get_ports -quiet $name]
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lsort -command compare_bits [lmap bit $bits { get_name $bit }]]
}

proc compare_bits {a b} {
  set index_a 0
  set index_b 0
  regexp {\[([0-9]+)\]$} $a -> index_a
  regexp {\[([0-9]+)\]$} $b -> index_b
  expr {$index_a - $index_b}
}

proc pipe_pins {pipe} {
  set pins {}
  foreach field {valid ready addr port mode tag} {
    lappend pins {*}[bus_bits req${pipe}_$field]
  }
  foreach field {valid tag pass hit} {
    lappend pins {*}[bus_bits rsp${pipe}_$field]
  }
  return $pins
}

set west_pins [concat [pipe_pins 0] [pipe_pins 1] core_clk [pipe_pins 2] [pipe_pins 3]]

set east_pins {}
foreach chain {0 1 2 3 4 5 6} {
  lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend east_pins core_rst_n scan_en apb_clk apb_rst_n
foreach field {psel penable pwrite paddr pwdata pstrb prdata pready pslverr} {
  lappend east_pins {*}[bus_bits apb_$field]
}
foreach chain {15 7 8 9 10 11 12 13 14} {
  lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set placed [concat $west_pins $east_pins]
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    error "port [get_name $port] has no edge"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a port is listed twice"
}

# Pins sit on horizontal M4 tracks spread evenly over the core's height, the first at the north end
set pin_layer M4
set track_pitch 0.048
set track_offset 0.012
proc place_edge {pins edge} {
  global core_y0 core_y1 die_width pin_layer track_pitch track_offset
  set count [llength $pins]
  set step [expr {($core_y1 - $core_y0 - 4.0) / $count}]
  set x [expr {$edge eq "W" ? 0.096 : $die_width - 0.096}]
  set index 0
  foreach pin $pins {
    set y [expr {$core_y1 - 2.0 - ($index + 0.5) * $step}]
    set y [expr {[snap [expr {$y - $track_offset}] $track_pitch] + $track_offset}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    incr index
  }
}
place_edge $west_pins W
place_edge $east_pins E

# Rows and taps, cut a halo around every macro before the taps, as in release 1.0's floorplan
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y [expr {$halo - 0.1}]

report_design_area
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
