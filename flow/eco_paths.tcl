source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

# Slack of the L4 stage's paths into the result memory's address pins, and into the best registers that share
# their nets, in each lane: setup at the slow corner and hold at the fast one
read_corner_libs
read_db $::env(DB)
set_wire_models
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set report [open $::env(OUT) w]
puts $report "lane\tendpoints\tsetup_ss_ps\thold_ff_ps\tworst_setup_path"
foreach lane {0 1} {
  set groups [list address [get_pins u_lane$lane.u_result_ram.u_macro/addr_in*]]
  set best [get_pins -quiet "u_lane$lane.u_l4.out_best*/D"]
  if {[llength $best]} {
    lappend groups best $best
  }
  foreach {name pins} $groups {
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pins] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner fast -to $pins] 0]
    if {$setup eq "" || $hold eq ""} {
      error "lane $lane: no timed path to the $name pins"
    }
    puts $report [format "%d\t%s (%d)\t%.1f\t%.1f\t%s -> %s" $lane $name [llength $pins] \
      [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]] \
      [get_full_name [$setup startpoint]] [get_full_name [$setup endpoint]]]
  }
}
close $report
