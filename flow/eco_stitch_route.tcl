source [file dirname [info script]]/setup.tcl
set out_dir [stage_dir stitch]

# Scratch session on the patched DEF. The router also reroutes neighbours and clock trunks of a routed database,
# whatever their wire type, so here every net but the stitched ones is made special, with its wires and vias as
# special shapes that the router must route around and may not move.
read_kit_lefs
read_def $out_dir/patched.def
set block [ord::get_db_block]

set routed {}
set nets_file [open $out_dir/nets.txt]
foreach line [split [read $nets_file] \n] {
  if {[string match #* $line] || $line eq ""} continue
  lassign [split $line \t] name register rule
  dict set routed $name $rule
}
close $nets_file

set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "stitch: $held nets held as special wiring, [dict size $routed] to route"

# Routing of the stitched nets
dict for {name rule} $routed {
  if {$rule ne ""} {
    assign_ndr -ndr $rule -net $name
  }
}
# The stitched nets are short, and at normal spacing they routed on M5 and below. They stay there, so that M6 and
# M7, whose masks are costlier, keep release 1.2's wiring.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -verbose
set_thread_count 4
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
write_def $out_dir/routed.def

set report [open $out_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$violations > 0 || $antennas > 0} {
  error "$violations routing violations and $antennas antenna violations, in $out_dir/drc.rpt and $out_dir/antenna.rpt"
}
