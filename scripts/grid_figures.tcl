# Supply straps, routing tracks, core and macros of the power grid's checkpoint, printed as GRID lines for
# grid_figures.py

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(GRID_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "GRID dbu $dbu"
puts "GRID core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "GRID macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set direction [string tolower [$layer getDirection]]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    puts "GRID layer $layer_name $direction [$layer getSpacing] 0"
    continue
  }
  set tracks [expr {$direction eq "vertical" ? [$grid getGridX] : [$grid getGridY]}]
  puts "GRID layer $layer_name $direction [$layer getSpacing] [llength $tracks]"
  puts "GRID tracks $layer_name $tracks"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      puts "GRID strap $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts "GRID done"
