# Picture of a stage's layout, read from its DEF
set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Without a window the layer controls are fixed, so the supply straps are dropped from this session to let the
# cells show through
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -width 1000 $::env(PICTURE_PNG)
