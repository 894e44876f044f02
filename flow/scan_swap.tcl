source [file dirname [info script]]/setup.tcl
set out_dir [stage_dir scan]

read_db $layout_dir/floorplan/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Scan twins
# SDFHx* keeps DFFHQNx*'s D, CLK and QN and adds SI and SE, so each flop is rebuilt under its own name with its
# nets, and the equivalence check still pairs it with the RTL register. Chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix]} continue
  set twin [$db findMaster SDFHx${size}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: the twin has no pin $pin"
    }
    $iterm connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "scan: $swapped flops swapped to scan flops"

write_db $out_dir/$design.odb
