# Reference pins of one mode's port budgets on the routed block, for its hand-off SDC
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set source_dir $::env(HANDOFF_FROM)
set reference_file $::env(REFERENCE)

read_corner_libs
read_db $source_dir/$design.odb
set_wire_models

# As in the timing stage, the SPEF is read on both sides of the SDC
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/$design.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/$design.spef
}

# Pins chosen by the SDC
# Every global that holds an edge from at_mean_arrival is written as variable, clock and pin. An edge without a pin
# is written with an empty pin, so that the SDC writer refuses it.
set lines {}
foreach name [lsort [info globals]] {
  if {[array exists ::$name]} continue
  set words [set ::$name]
  if {[catch {llength $words} count] || $count ni {2 4} || [lindex $words 0] ne "-clock"} continue
  if {$count == 2} {
    lappend lines [join [list $name [lindex $words 1] ""] \t]
    continue
  }
  if {[lindex $words 2] ne "-reference_pin"} continue
  set pin_name [get_full_name [lindex $words 3]]

  # The name must find the same pin again, since the hand-off SDC gives it to get_pins
  set found [get_pins -quiet $pin_name]
  if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
    error "reference pin $pin_name of $name is not found again by get_pins"
  }
  lappend lines [join [list $name [lindex $words 1] $pin_name] \t]
}

set file [open $reference_file w]
puts $file [join $lines \n]
close $file
