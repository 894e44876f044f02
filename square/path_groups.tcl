# Budget groups of the square derivative, with the verdict-to-window hop added

source [file dirname [info script]]/../flow/path_groups.tcl

rename budget_groups release_budget_groups

# The verdict hop runs from each lane's verdict registers through the response crossbar into the windows, across
# the roots from the middle band to the port band
proc budget_groups {} {
  set verdicts [get_cells -quiet {u_lane*.out_* u_lane*.lookup_q[15]*}]
  set windows [get_pins -quiet {u_window*.*/D u_window*.*/ENA}]
  if {[llength $verdicts] == 0 || [llength $windows] == 0} {
    error "path groups: no lane verdict registers or window inputs in the design"
  }
  concat [release_budget_groups] [list verdict_window [list -from $verdicts -to $windows]]
}

# The rest leaves the verdict hop out as well
proc rest_worst {{corner {}}} {
  set corner_arguments [expr {$corner eq {} ? {} : [list -corner $corner]}]
  set failing 0
  set worst {}
  foreach path [find_timing_paths -path_delay max {*}$corner_arguments -group_path_count 20000 -endpoint_path_count 1] {
    set from [get_full_name [$path startpoint]]
    set to [get_full_name [$path endpoint]]
    if {[regexp {^u_lane[0-9]+\.u_l[1-4]_ram\.u_macro/} $from] || [regexp {^req[0-9]} $from]} continue
    if {[regexp {^u_lane[0-9]+\.u_(l[2-4]|result|bitmap)_ram\.u_macro/addr_in} $to]} continue
    if {[regexp {^u_lane[0-9]+\.(out_|lookup_q\[15\])} $from] && [regexp {^u_window[0-9]+\.} $to]} continue
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $from $to]
    }
    if {$slack < 0} {
      incr failing
    }
  }
  list $worst $failing
}
