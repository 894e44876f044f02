source [file dirname [info script]]/setup.tcl

# Paths of the copies and their registers at one corner and in one mode, one corner a session so that no figure
# mixes the corners: the copies' worst setup at SS and hold at FF, the shift hops into the stitched registers'
# scan inputs, and each lane's L4 address setup
set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {slow SS fast FF} $corner]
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

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set_wire_models
read_spef $::env(SPEF)

set delay [expr {$corner eq "slow" ? "max" : "min"}]
proc worst {args} {
  global delay
  set path [lindex [find_timing_paths -path_delay $delay {*}$args] 0]
  if {$path eq ""} {
    return "none\t-"
  }
  format "%.1f\t%s -> %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
    [get_full_name [$path endpoint]]
}

# Registers and copies from the stitch stage's list of moved pins
set registers {}
set changes [open $::env(CHANGES)]
foreach line [split [read $changes] \n] {
  if {[regexp {^(\S+)/SI\t} $line -> register]} {
    lappend registers $register
  }
}
close $changes
if {[llength $registers] == 0} {
  error "no stitched register in $::env(CHANGES)"
}

set report [open $::env(OUT) w]
puts $report "# $corner $mode, [expr {$delay eq "max" ? "setup" : "hold"}] slack in ps"
foreach register $registers {
  set copy ""
  set data [get_nets -of_objects [get_pins $register/D]]
  foreach pin [get_pins -of_objects $data -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match eco2_launch_* $cell]} {
      set copy $cell
    }
  }
  if {$copy eq ""} {
    error "$register has no copy on its D net"
  }
  if {$mode eq "func"} {
    puts $report "copy\t$copy\t[worst -from [get_pins $copy/CLK]]"
    puts $report "register\t$register\t[worst -from [get_pins $register/CLK]]"
  } else {
    puts $report "shift_hop\t$register\t[worst -to [get_pins $register/SI]]"
  }
}
if {$mode eq "func" && $corner eq "slow"} {
  foreach lane {0 1} {
    puts $report "l4_address\tu_lane$lane\t[worst -to [get_pins u_lane$lane.u_result_ram.u_macro/addr_in*]]"
  }
}
puts $report "block\t-\t[worst -sort_by_slack]"
close $report
