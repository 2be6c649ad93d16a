# ==============================================================================
# views.tcl : abstract and timing view of the final partition
# ==============================================================================

source flow/nhe_part/settings.tcl
set_thread_count $threads

# One corner a session, so that no view takes another corner's delays.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final/$level.odb
foreach lib [concat [kit_libs $corner] $macro_libs] {
    read_liberty $lib
}
set clock_tree_built 1
read_sdc $views_sdc
source $kit_rc
read_spef $build_dir/final/$level.spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
report_clock_latency -digits 1 > $view_dir/${level}_${corner}_latency.rpt

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The outline, pins and obstructions do not depend on the corner.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
