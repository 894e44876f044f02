# Clock arrival at every register and macro clock pin, at one corner, printed as SKEW lines for clock_skew.py

source [file dirname [info script]]/../flow/setup.tcl
set corner $::env(SKEW_CORNER)
set process [dict get {slow SS fast FF} $corner]

# One corner a session, so no arrival mixes the corners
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

read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_wire_models
if {$::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  puts "SKEW parasitics spef"
} else {
  estimate_parasitics -placement
  puts "SKEW parasitics placement"
}

set block [ord::get_db_block]
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts [$inst getName]
  }
}

proc report_group {group clock pins} {
  global corner
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts "SKEW pin $corner $group $clock [get_full_name $pin] $early $late"
  }
  puts "SKEW group $corner $group $clock [llength $pins]"
}

# Flops and macros by clock
set registers {}
foreach clock {core_clk apb_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[lsearch -exact $macro_insts [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      lappend macros $pin
    } else {
      lappend flops $pin
      dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  report_group flops $clock $flops
  report_group macros $clock $macros
}

# Pipe-port registers: the first flops behind the pipe inputs and the flops ahead of the pipe outputs. Clock gates
# that an input enables end the walk as well, and are left out.
set inputs [get_fanout -from [get_ports {req*_valid req*_addr* req*_port* req*_mode* req*_tag*}] -endpoints_only -flat]
set outputs [get_fanin -to [get_ports {req*_ready rsp*}] -startpoints_only -flat]
set port_pins {}
foreach pin [concat $inputs $outputs] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_pins $name [dict get $registers $name]
  }
}
report_group pipe_ports core_clk [dict values $port_pins]
puts "SKEW done $corner"
