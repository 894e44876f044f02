source [file dirname [info script]]/setup.tcl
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

# Area after scan
# Every DFFHQNx* becomes its SDFHx* twin after the floorplan, so the outline is sized with the twin's area.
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
# A 1:2 die (width D, height 2D) with a core inset by the margin on every side holds the cells and macros at
# 53%, so (D - 2m)(2D - 2m) = area / 0.53.
set utilization 0.53
set margin 1.08
set site_width 0.054
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_width [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_target))) / 4}]
set core_width [snap [expr {$die_width - 2 * $margin}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [snap [expr {2 * $die_width - 2 * $margin}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]

# A drop-in build keeps the core of the layout that it replaces, given as CORE_OUTLINE (width x height in um), so
# that a few um2 more cells cannot round to another outline. The outline sized above is printed beside it.
if {[info exists ::env(CORE_OUTLINE)]} {
  puts [format "outline sized for the cells: core %.3f x %.3f um" $core_width $core_height]
  if {![regexp {^([0-9.]+)x([0-9.]+)$} $::env(CORE_OUTLINE) -> core_width core_height]} {
    error "CORE_OUTLINE must be WIDTHxHEIGHT in um, not $::env(CORE_OUTLINE)"
  }
  if {abs([snap $core_width $site_width] - $core_width) > 1e-6 || abs([snap $core_height $row_height] - $core_height) > 1e-6} {
    error "CORE_OUTLINE $::env(CORE_OUTLINE) is not on the site and row grid"
  }
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro lookup
# Each lane wrapper holds one macro, so the master name and the lane and wrapper in the instance path find it.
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

# Orientation by pin edge
# All fakeram pins sit on the left edge with the address group at its top. The orientation is chosen by
# looking at the placed pins, so the rule holds for any upright view of the macro.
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

# Only upright orientations are tried. A turned macro's M4 pins are short stubs inside its full M4 obstruction,
# and the router found no access to them that kept clear of the macro's own supply pins.
# place_macro puts the pins on tracks, which moves a macro by part of a track. A macro that then crosses the core
# edge or comes within a halo of the macro above it is stepped down by whole M4 track pitches.
proc place_facing {inst x y side end {ceiling {}}} {
  global dbu core_x0 core_y0 core_x1 core_y1
  if {$ceiling eq {}} {
    set ceiling $core_y1
  }
  foreach orient {R0 MX MY R180} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {[pin_side $inst] ne $side || [address_end $inst] ne $end} continue
    set step 0.048
    for {set tries 0} {$tries < 4} {incr tries} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      if {[um [[$inst getBBox] yMax]] <= $ceiling + 1e-6} break
      set y [expr {$y - $step}]
    }
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_x0 || [um [$box xMax]] > $core_x1 || [um [$box yMin]] < $core_y0 || [um [$box yMax]] > $ceiling + 1e-6} {
      error "[$inst getName] does not fit below [format %.3f $ceiling] um inside the core"
    }
    $inst setPlacementStatus FIRM
    return $orient
  }
  error "no upright orientation of [$inst getName] puts its pins on $side with the address to the $end"
}

proc bottom_of {inst} {
  um [[$inst getBBox] yMin]
}

# Macro columns
# Lane 0 is drawn west of the center line and lane 1 is its mirror image. Both columns of a lane hang from the
# north edge of the core with the lane channel between them: the outer column holds L1, the root and the result
# from north to south, and the inner column L2, L3, L4 and the bitmap. What the outer column leaves free stays at
# the south edge under the result, which gives the pins below that macro a gap to leave by and rows for their
# buffers.
set halo 2.0
set channel_width 24.0

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

foreach lane {0 1} {
  set root [find_macro $lane u_root_ram fakeram7_2048x39]
  set l1 [find_macro $lane u_l1_ram fakeram_256x128]
  set l2 [find_macro $lane u_l2_ram fakeram_256x128]
  set l3 [find_macro $lane u_l3_ram fakeram_256x128]
  set l4 [find_macro $lane u_l4_ram fakeram_256x128]
  set result [find_macro $lane u_result_ram fakeram_256x64]
  set bitmap [find_macro $lane u_bitmap_ram fakeram7_128x64]

  # Offsets from the lane's outer edge, mirrored for lane 1
  set outer_width [um [[$root getMaster] getWidth]]
  set node_width [um [[$l1 getMaster] getWidth]]
  set inner_offset [expr {$outer_width + $channel_width}]
  if {$lane == 0} {
    set outer_x $core_x0
    set narrow_x $core_x0
    set inner_x [expr {$core_x0 + $inner_offset}]
    set outward W
    set inward E
  } else {
    set outer_x [expr {$core_x1 - $outer_width}]
    set narrow_x [expr {$core_x1 - $node_width}]
    set inner_x [expr {$core_x1 - $inner_offset - $node_width}]
    set outward E
    set inward W
  }

  # The walk climbs the outer column from the root's address at its south end, comes down the inner one, crosses
  # the channel to the result's address at its north end and comes back to the bitmap's address at its south end,
  # level with the result's read data. Each macro hangs a halo below the one above it.
  set ceiling $core_y1
  foreach inst [list $l1 $root $result] x [list $narrow_x $outer_x $narrow_x] end {S S N} {
    set height [um [[$inst getMaster] getHeight]]
    place_facing $inst $x [expr {$ceiling - $height}] $inward $end $ceiling
    set ceiling [expr {[bottom_of $inst] - $halo}]
  }
  set ceiling $core_y1
  foreach inst [list $l2 $l3 $l4 $bitmap] end {N N N S} {
    set height [um [[$inst getMaster] getHeight]]
    place_facing $inst $inner_x [expr {$ceiling - $height}] $outward $end $ceiling
    set ceiling [expr {[bottom_of $inst] - $halo}]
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
# Pipe 0, pipe 1, core_clk, pipe 2 and pipe 3 run west to east on the south edge, each pipe request first and
# every bus LSB first. APB, resets and scan go on the north edge with the APB group in the middle, next to the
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

set south_pins [concat [pipe_pins 0] [pipe_pins 1] core_clk [pipe_pins 2] [pipe_pins 3]]

set scan_pairs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set scan_pairs $chain [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set north_pins {}
foreach chain {0 1 2 3 4 5 6} {
  lappend north_pins {*}[dict get $scan_pairs $chain]
}
lappend north_pins core_rst_n scan_en apb_clk apb_rst_n
foreach field {psel penable pwrite paddr pwdata pstrb prdata pready pslverr} {
  lappend north_pins {*}[bus_bits apb_$field]
}
lappend north_pins {*}[dict get $scan_pairs 15]
foreach chain {7 8 9 10 11 12 13 14} {
  lappend north_pins {*}[dict get $scan_pairs $chain]
}

set placed [concat $south_pins $north_pins]
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    error "port [get_name $port] has no edge"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a port is listed twice"
}

# Pins sit on M5 tracks spread evenly over the core's width
set pin_layer M5
set track_pitch 0.048
set track_offset 0.012
proc place_edge {pins edge} {
  global core_x0 core_x1 die_height pin_layer track_pitch track_offset
  set count [llength $pins]
  set step [expr {($core_x1 - $core_x0 - 4.0) / $count}]
  set y [expr {$edge eq "S" ? 0.096 : $die_height - 0.096}]
  set index 0
  foreach pin $pins {
    set x [expr {$core_x0 + 2.0 + ($index + 0.5) * $step}]
    set x [expr {[snap [expr {$x - $track_offset}] $track_pitch] + $track_offset}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}
place_edge $south_pins S
place_edge $north_pins N

# Rows and taps
# Rows are cut a halo's width around every macro, so no cell lands within 2 um of one. tapcell on its own also
# drops a strip of fewer than four rows between a keep-out and the core edge, which would take the only rows that
# reach the core's sides, those under the result memories. The rows are therefore cut first, and tapcell's own cut
# stays just inside the keep-out, where it finds nothing left to cut.
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y [expr {$halo - 0.1}]

report_design_area
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
