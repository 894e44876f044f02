# Reference pins of one mode's port budgets at one corner, for its hand-off SDC
source [file dirname [info script]]/setup.tcl

set source_dir $::env(HANDOFF_FROM)
set reference_file $::env(REFERENCE)
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "corner '$corner' is not one of SS, TT and FF"
}

# Libraries of this corner alone
# Sign-off times each corner in a session of its own, where its arrival procedure picks the register nearest that
# corner's mean arrival. The sequential libraries are read from copies without the clock gates' conditional falling
# arc, as sign-off reads them, or the gated flops drop out of the scan shift mode's mean.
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

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_mended_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    [file rootname $reference_file]_SEQ_$vt.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Routed netlist and parasitics
# The LEF lets OpenROAD link the netlist and tells the arrival procedure which instances are macros, which are no
# sinks of the tree.
read_kit_lefs
read_verilog $source_dir/$design.v
link_design $design
read_spef $source_dir/$design.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Pins chosen by the SDC
# Every global that holds an edge from at_mean_arrival is written as variable, clock, corner and pin. An edge
# without a pin is written with an empty pin, so that the SDC writer refuses it.
set lines {}
foreach name [lsort [info globals]] {
  if {[array exists ::$name]} continue
  set words [set ::$name]
  if {[catch {llength $words} count] || $count ni {2 4} || [lindex $words 0] ne "-clock"} continue
  if {$count == 2} {
    lappend lines [join [list $name [lindex $words 1] $corner ""] \t]
    continue
  }
  if {[lindex $words 2] ne "-reference_pin"} continue
  set pin_name [get_full_name [lindex $words 3]]

  # The name must find the same pin again, since the hand-off SDC gives it to get_pins
  set found [get_pins -quiet $pin_name]
  if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
    error "reference pin $pin_name of $name is not found again by get_pins"
  }
  lappend lines [join [list $name [lindex $words 1] $corner $pin_name] \t]
}

set file [open $reference_file w]
puts $file [join $lines \n]
close $file
