source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/extraction.tcl

# Parasitics of the final layout
# The router's own extraction leaves the cut layers without resistance, so the final DEF is extracted in OpenROAD.
# The kit has one set of extraction rules, so every corner reads this one SPEF.
read_kit_lefs
read_def $layout_dir/final/$design.def
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final/$design.spef
