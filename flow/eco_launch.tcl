source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

# Worst setup at the slow corner from each register that starts a path into a lane's result memory address pins
read_corner_libs
read_db $::env(DB)
set_wire_models
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set report [open $::env(OUT) w]
puts $report "# lane, register and its worst setup slack at SS into the result memory's address pins, in ps"
foreach memory [get_cells *.u_result_ram.u_macro] {
  regexp {^(u_lane[0-9]+)\.} [get_full_name $memory] -> lane
  set pins [get_pins [get_full_name $memory]/addr_in*]
  foreach cell [get_fanin -to $pins -flat -only_cells -startpoints_only] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set path [lindex [find_timing_paths -path_delay max -corner slow -from $clock_pin -to $pins] 0]
    if {$path eq ""} continue
    puts $report [format "%s\t%s\t%.1f" $lane [[sta::sta_to_db_inst $cell] getName] [sta::time_sta_ui [$path slack]]]
  }
}
close $report
