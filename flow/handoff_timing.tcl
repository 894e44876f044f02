# Timing of the hand-off views alone, one mode at one corner (SS, TT or FF)
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set design cetus_urpf

# Kit and macro libraries of the corner
# The kit's clock gates put a condition on their falling clock arc that scan enable makes true, and the timer then
# drops the gate's unconditional rising arc, so a gate held open in scan shift would pass no rising edge. The
# sequential libraries are read from copies without that condition.
proc read_mended_liberty {path copy} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    error "$path has no conditional falling arc on a clock gate, so the copy is not needed"
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_mended_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    [file rootname $::env(RESULT)]_SEQ_$vt.lib
}

# The macros have a typical view only, which the SDC derates at every corner
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Hand-off netlist, constraints and parasitics
read_verilog $handoff_dir/$design.v
link_design $design

# The SDC must be the one written for this corner, since its reference pins hold at that corner alone
set file [open $::env(SDC)]
set text [read $file 2000]
close $file
if {![regexp -line {^# at the (\w+) corner,} $text -> written] || $written ne $corner} {
  error "$::env(SDC) was not written for the $corner corner"
}
read_sdc $::env(SDC)
read_spef $handoff_dir/$design.spef

# Checks as sign-off runs them
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation -report_unannotated
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2

set result [open $::env(RESULT) w]
puts $result [format "%s\t%s\t%.3f\t%.3f" $mode $corner [worst_slack -max] [worst_slack -min]]
close $result
