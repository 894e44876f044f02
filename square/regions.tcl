# Cell density of the square's bands, channels and pockets on a stage's database

source [file dirname [info script]]/../flow/setup.tcl
read_db $layout_dir/$::env(REGION_STAGE)/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_of {pattern} {
  global block dbu
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  set box [[lindex $found 0] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# Regions from the macros
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }] \
  core_x0 core_y0 core_x1 core_y1
set halo 2.0
set root0 [box_of u_lane0.u_root_ram.*]
set root1 [box_of u_lane1.u_root_ram.*]
set north_l1 [box_of u_lane0.u_l1_ram.*]
set south_l1 [box_of u_lane1.u_l1_ram.*]
set l2 [box_of u_lane0.u_l2_ram.*]
set l3 [box_of u_lane0.u_l3_ram.*]
set l4 [box_of u_lane0.u_l4_ram.*]
set result [box_of u_lane0.u_result_ram.*]
set regions [list \
  port_band [list $core_x0 $core_y0 [expr {[lindex $root0 0] - $halo}] $core_y1] \
  under_root0 [list [lindex $root0 0] $core_y0 [lindex $root0 2] [expr {[lindex $root0 1] - $halo}]] \
  over_root1 [list [lindex $root1 0] [expr {[lindex $root1 3] + $halo}] [lindex $root1 2] $core_y1] \
  channel_1 [list [lindex $root1 2] $core_y0 [lindex $north_l1 0] $core_y1] \
  channel_2 [list [lindex $l2 2] $core_y0 [lindex $l3 0] $core_y1] \
  channel_3 [list [lindex $l4 2] $core_y0 [lindex $result 0] $core_y1] \
  middle_band [list [lindex $north_l1 0] [expr {[lindex $south_l1 3] + $halo}] $core_x1 [expr {[lindex $north_l1 1] - $halo}]]]

# Cells by centre, taps left out; a channel's share of the middle band is counted in the channel
set report [open $layout_dir/$::env(REGION_STAGE)/regions.txt w]
puts $report [format "# Cells by region at stage %s (by cell centre; channels include their part of the middle band)" $::env(REGION_STAGE)]
puts $report [format "%-12s %8s %8s %9s %8s %8s %9s" region width_um area_um2 cells cell_um2 density window_cells]
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set cells 0
  set area 0.0
  set window_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set body [$inst getBBox]
    set x [expr {([$body xMin] + [$body xMax]) / 2.0 / $dbu}]
    set y [expr {([$body yMin] + [$body yMax]) / 2.0 / $dbu}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match u_window* [$inst getName]]} {
      incr window_cells
    }
  }
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $report [format "%-12s %8.2f %8.0f %9d %8.1f %7.1f%% %9d" $name [expr {$x1 - $x0}] $region_area $cells $area \
    [expr {100 * $area / $region_area}] $window_cells]
}
close $report
