# Slow and fast corners for the stages after placement

proc read_corner_libs {} {
  global platform_dir macro_masters
  set lib_dir $platform_dir/lib/NLDM
  define_corners slow fast
  foreach corner {slow fast} process {SS FF} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }

    # The macros have a typical view only, which serves both corners under the SDC's macro derate
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Timing summary of a stage: setup at the slow corner, hold at the fast one, limits and the clock tree
proc report_stage {out_dir} {
  set file $out_dir/timing.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
    report_clock_latency -corner $corner -digits 1 >> $file
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $file
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {input_pin slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $file
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {input_pin slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
  report_design_area > $out_dir/area.txt
}
