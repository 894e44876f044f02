# Picture of lane 0's two stitches in the final layout: placed cells and the stitched nets' wires alone
set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Every other net's wires are dropped from this session, so that only the stitched routes show
set stitched {}
set nets_file [open $::env(STITCH_NETS)]
foreach line [split [read $nets_file] \n] {
  if {[string match #* $line] || $line eq ""} continue
  dict set stitched [lindex [split $line \t] 0] 1
}
close $nets_file
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $stitched [$net getName]]} {
    odb::dbWire_destroy $wire
  }
}
save_image -area {39 70 47 86} -width 600 $::env(PICTURE_PNG)
