# Path groups of the specification's timing budget, shared by the Vt step and the group reports
#
# Each group is a name and the arguments that select its paths. The node steps' read cycle runs from the node
# memories (L1 to L4) into the count registers; their address cycle runs from those registers into the next
# memory's address pins, the result and bitmap memories' included; the pipe inputs run from the request ports into
# the windows' accepted bits. Everything else is the rest.

proc budget_groups {} {
  set node_rams [get_cells {u_lane*.u_l1_ram.u_macro u_lane*.u_l2_ram.u_macro u_lane*.u_l3_ram.u_macro
    u_lane*.u_l4_ram.u_macro}]
  set next_addresses [get_pins {u_lane*.u_l2_ram.u_macro/addr_in* u_lane*.u_l3_ram.u_macro/addr_in*
    u_lane*.u_l4_ram.u_macro/addr_in* u_lane*.u_result_ram.u_macro/addr_in* u_lane*.u_bitmap_ram.u_macro/addr_in*}]
  set accepted [get_pins -quiet {u_window*.entry_accepted_q*/D}]
  foreach {name objects} [list node_rams $node_rams next_addresses $next_addresses accepted $accepted] {
    if {[llength $objects] == 0} {
      error "path groups: no $name in the design"
    }
  }
  list \
    node_read [list -from $node_rams] \
    node_address [list -to $next_addresses] \
    pipe_accept [list -from [get_ports {req*}] -to $accepted]
}

# Worst path of the rest: the worst of the block's paths, one an endpoint, that starts at neither a node memory nor a
# request port and ends at no address pin of a next memory
proc rest_worst {{corner {}}} {
  set corner_arguments [expr {$corner eq {} ? {} : [list -corner $corner]}]
  set failing 0
  set worst {}
  foreach path [find_timing_paths -path_delay max {*}$corner_arguments -group_path_count 20000 -endpoint_path_count 1] {
    set from [get_full_name [$path startpoint]]
    set to [get_full_name [$path endpoint]]
    if {[regexp {^u_lane[0-9]+\.u_l[1-4]_ram\.u_macro/} $from] || [regexp {^req[0-9]} $from]} continue
    if {[regexp {^u_lane[0-9]+\.u_(l[2-4]|result|bitmap)_ram\.u_macro/addr_in} $to]} continue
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

# Worst setup slack of a group at the slow corner, with its path, or {} where it has no path
proc group_worst {arguments {corner {}}} {
  set corner_arguments [expr {$corner eq {} ? {} : [list -corner $corner]}]
  set path [lindex [find_timing_paths -path_delay max {*}$corner_arguments {*}$arguments] 0]
  if {$path eq {}} {
    return {}
  }
  list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
}

# Endpoints of a group below a slack (ps), counted from up to LIMIT paths
proc group_failing {arguments slack {limit 20000} {corner {}}} {
  set corner_arguments [expr {$corner eq {} ? {} : [list -corner $corner]}]
  set ends {}
  foreach path [find_timing_paths -path_delay max {*}$corner_arguments {*}$arguments -group_path_count $limit \
      -endpoint_path_count 1 -slack_max $slack] {
    dict set ends [get_full_name [$path endpoint]] [sta::time_sta_ui [$path slack]]
  }
  return $ends
}

# One line a group: worst slack, endpoints below zero and the worst path's ends
proc report_budget_groups {channel {corner {}}} {
  puts $channel [format "%-13s %9s %9s  %s" group worst_ps failing worst_path]
  foreach {name arguments} [budget_groups] {
    set worst [group_worst $arguments $corner]
    if {$worst eq {}} {
      puts $channel [format "%-13s %9s %9s  %s" $name - 0 "no path"]
      continue
    }
    lassign $worst slack from to
    set failing [dict size [group_failing $arguments 0 20000 $corner]]
    puts $channel [format "%-13s %9.1f %9d  %s -> %s" $name $slack $failing $from $to]
  }
  lassign [rest_worst $corner] worst failing
  lassign $worst slack from to
  puts $channel [format "%-13s %9.1f %9d  %s -> %s" rest $slack $failing $from $to]
}
