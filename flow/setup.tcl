# Kit views and wire models shared by every layout stage

set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set design cetus_urpf
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64}

# Physical views
proc read_kit_lefs {} {
  global platform_dir macro_masters
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
}

# Slow corner, LVT and SLVT as synthesis mapped them
proc read_kit_libs {} {
  global platform_dir macro_masters
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc set_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops grid analysis, so they take the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc stage_dir {stage} {
  global layout_dir
  file mkdir $layout_dir/$stage
  return $layout_dir/$stage
}
