# ==============================================================================
# views.tcl : abstract and timing view of the placed partition
# ==============================================================================

source flow/nhe_part/settings.tcl
set_thread_count $threads

# One corner a session, so that no view takes another corner's delays.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/$view_stage.odb
foreach lib [concat [kit_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_sdc $views_sdc
source $kit_rc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The outline, pins and obstructions do not depend on the corner.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
