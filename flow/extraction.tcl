# Cut resistances for extraction
# The kit's technology LEF gives its cut layers no resistance, so extraction would count every via as a short. Each
# cut layer takes the resistance that the kit's wire model states for it (in kilohms there), as sign-off's own
# extraction does.
proc set_cut_resistances {} {
  global platform_dir
  set file [open $platform_dir/setRC.tcl]
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
  close $file
  if {![llength $cuts]} {
    error "$platform_dir/setRC.tcl states no via resistance"
  }
  set tech [ord::get_db_tech]
  foreach {line layer kilohms} $cuts {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
