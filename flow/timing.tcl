source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set out_dir [stage_dir final/$::env(MODE)]

read_corner_libs
read_db $layout_dir/final/$design.odb
set_wire_models

# The port budgets are set from the registers' arrivals, and loads that the SDC sets are timed right only once the
# SPEF is read after them, so it is read on both sides of the SDC.
proc read_parasitics {} {
  global layout_dir design
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final/$design.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_parasitics

report_stage $out_dir
check_setup -verbose > $out_dir/check_setup.txt
