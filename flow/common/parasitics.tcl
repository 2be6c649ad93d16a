# ==============================================================================
# parasitics.tcl : sign-off's extraction of one stage's DEF
# ==============================================================================

# Run by OpenROAD, whose extractor sign-off runs. The router's own extractor
# reads the same wires differently, enough to move a hold path between two
# clock trees by 5 ps, so hold is repaired on the file written here.

set level $::env(PARASITICS_LEVEL)
set stage $::env(PARASITICS_STAGE)
source flow/$level/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
foreach lib $fast_libs {
    read_liberty $lib
}
read_def $build_dir/$stage.def

# The kit's script also sets the via resistance, which the LEF leaves at 0.
source $kit_rc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
