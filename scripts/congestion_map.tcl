# Global route usage and capacity per gcell, printed as GCELL lines for congestion_map.py

source [file dirname [info script]]/../flow/setup.tcl
read_kit_libs
read_kit_lefs
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
puts "GCELL dbu [$block getDbUnitsPerMicron]"
puts "GCELL die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts "GCELL core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "GCELL macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_macro {x y} {
  global macros
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Usage and capacity summed over the signal layers, and the fullest layer
# The router counts a macro's obstruction as usage, so over a macro only the layers above its M4 count.
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set usage 0
    set capacity 0
    set fullest 0.0
    set x [expr {([lindex $xs $column] + [lindex $xs [expr {$column + 1}]]) / 2}]
    set y [expr {([lindex $ys $row] + [lindex $ys [expr {$row + 1}]]) / 2}]
    foreach layer [expr {[over_macro $x $y] ? [lrange $layers 3 end] : $layers}] {
      set layer_usage [$grid getUsage $layer $column $row]
      set layer_capacity [$grid getCapacity $layer $column $row]
      set usage [expr {$usage + $layer_usage}]
      set capacity [expr {$capacity + $layer_capacity}]
      if {$layer_capacity > 0} {
        set fullest [expr {max($fullest, double($layer_usage) / $layer_capacity)}]
      }
    }
    puts "GCELL cell [lindex $xs $column] [lindex $ys $row] [lindex $xs [expr {$column + 1}]]\
      [lindex $ys [expr {$row + 1}]] $usage $capacity [format %.3f $fullest]"
  }
}
puts "GCELL end"
