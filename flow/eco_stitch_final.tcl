source [file dirname [info script]]/setup.tcl
set out_dir [stage_dir final]

# The spliced DEF is the final layout. The database and netlist are read back from it.
read_kit_lefs
read_def $out_dir/$design.def
write_db $out_dir/$design.odb
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $out_dir/$design.v
