# Supply straps, block pins, routing tracks, core and macros of the power grid's checkpoint, printed as GRID lines
# for grid_figures.py

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(GRID_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "GRID dbu $dbu"
puts "GRID die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "GRID core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Macros, their obstructed layers and supply pins
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts "GRID macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[lsearch -exact $masters [$master getName]] >= 0} continue
  lappend masters [$master getName]
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [lsearch -exact $layers [$layer getName]] < 0} {
      lappend layers [$layer getName]
    }
  }
  puts "GRID blocks [$master getName] [lsort $layers]"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        puts "GRID macro_pin [$master getName] [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin]\
          [$box xMax] [$box yMax]"
      }
    }
  }
}

# Routing tracks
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

# Straps and block pins of the supply nets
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
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "GRID pin $net_name [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax]\
          [$box yMax]"
      }
    }
  }
}
puts "GRID done"
