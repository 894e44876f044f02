source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set out_dir [stage_dir final]

read_corner_libs
read_db $layout_dir/eco/$design.odb

# Layout and netlist
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $out_dir/$design.v
