# Synthesis of cetus_urpf at the slow corner
lassign $argv out_dir threads window_depth sdc
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# Slow-corner libraries, LVT ahead of SLVT, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach macro $macros {
  read_liberty $libs/$macro.lib
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells
# The platform's own bars on the weakest sizes, which the layout flow keeps too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# Flops only where a scan twin exists (DFFHQNx1..x3 become SDFHx1..x3 after the floorplan)
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# WINDOW_DEPTH is the RTL's default unless a number is given
set parameters {}
if {[string is integer -strict $window_depth]} {
  set parameters [list -parameter WINDOW_DEPTH=$window_depth]
}
read_rtl -top cetus_urpf {*}$parameters $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical *.u_icg]

# A late derate 5% beyond the layout's leaves room for what placement and the clock tree lose
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages

write_netlist $out_dir/cetus_urpf.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# Cell counts
set instances 0
set flops 0
set gates 0
set slvt 0
set macro_count 0
set area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {$ref in $macros} {
    incr macro_count
    continue
  }
  incr instances
  if {[string match DFF* $ref]} { incr flops }
  if {[string match ICG* $ref]} { incr gates }
  if {[string match *_SL $ref]} { incr slvt }
}
set report [open $out_dir/cells.txt w]
puts $report "window_depth $window_depth"
puts $report "instances $instances"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "macros $macro_count"
puts $report [format "area_um2 %.1f" $area]
puts $report "slvt $slvt"
puts $report [format "slvt_share %.3f" [expr {double($slvt) / $instances}]]
puts $report [format "ideal_slack_ps %.1f" [worst_slack -max]]
set estimate [open $out_dir/estimate.txt]
if {![regexp {Path from (\S+) to (\S+): [^\n]*slack (-?[0-9.]+)} [read $estimate] -> from to slack]} {
  error "no path in $out_dir/estimate.txt"
}
close $estimate
puts $report [format "estimated_slack_ps %.1f" $slack]
puts $report "estimated_worst_path $from -> $to"
close $report
