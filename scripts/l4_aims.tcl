# Figures of the L4 aims at one corner and in one mode, printed as AIMS lines for l4_aims.py

source [file dirname [info script]]/../flow/setup.tcl
set corner $::env(AIMS_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# One corner a session, so no figure mixes the corners
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(AIMS_DB)
set ::clock_tree_built 1
read_sdc $::env(AIMS_SDC)
set_wire_models
read_spef $::env(AIMS_SPEF)
set mode $::env(AIMS_MODE)

proc slack_of {paths} {
  if {![llength $paths]} {
    return none
  }
  format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Setup into each lane's result memory address pins
if {$corner eq "slow"} {
  foreach memory [get_cells *.u_result_ram.u_macro] {
    set name [get_full_name $memory]
    regexp {^(u_lane[0-9]+)\.} $name -> lane
    set paths [find_timing_paths -path_delay max -to [get_pins $name/addr_in*]]
    puts "AIMS address $lane [slack_of $paths] [get_full_name [[lindex $paths 0] startpoint]]"
  }
}

# Worst hold of the block
if {$corner eq "fast"} {
  set worst none
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [$path endpoint]]
    }
  }
  puts "AIMS hold $mode [format %.2f $worst] $end"
}

# Slew at the sinks of every clock leaf, the L4 output gates' leaves named
if {$corner eq "typical"} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set slew [get_property $pin slew_max]
    set key [get_full_name $net]
    if {![dict exists $leaves $key] || $slew > [dict get $leaves $key]} {
      dict set leaves $key $slew
    }
  }
  foreach gate [get_cells {*.u_l4.u_out_gate.u_icg *.u_l4.u_best_gate.u_icg}] {
    set name [get_full_name $gate]
    set net [get_full_name [get_nets -of_objects [get_pins $name/GCLK]]]
    set slew [expr {[dict exists $leaves $net] ? [format %.2f [dict get $leaves $net]] : "none"}]
    puts "AIMS gate $name $net $slew"
  }
  dict for {net slew} $leaves {
    puts "AIMS leaf $net [format %.2f $slew]"
  }
}
puts "AIMS done $corner $mode"
