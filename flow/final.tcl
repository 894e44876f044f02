source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set out_dir [stage_dir final]

read_corner_libs
read_db $layout_dir/eco/$design.odb

# Layout and netlist
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $out_dir/$design.v

# Parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
set_wire_models
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
