# Hand-off views of the routed block, one view a session
source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set source_dir $::env(HANDOFF_FROM)
set out_dir $::env(HANDOFF_DIR)

# Abstract
# Every layer that the block uses is blocked over the whole die, since M1 to M7 carry its signals and M8 and M9
# its grid.
if {$view eq "abstract"} {
  read_db $source_dir/$design.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# Timing model of one corner
# Only this corner's libraries are loaded. With several in one session, a fast view takes the slow corner's
# clock-to-output, which hides hold misses above the block.
set process [dict get {slow SS fast FF typical TT} $view]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The macros have a typical view only, which serves every corner under the SDC's macro derate
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_db $source_dir/$design.odb
set_wire_models

# The port budgets are set from the registers' arrivals, and the SDC's loads are timed right only once the SPEF is
# read after them, so it is read on both sides of the SDC
read_spef $source_dir/$design.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $source_dir/$design.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
