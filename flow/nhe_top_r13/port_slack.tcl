# ==============================================================================
# port_slack.tcl : DFI port slack of one stage, mode and corner
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $::env(PORT_THREADS)

set port_stage  $::env(PORT_STAGE)
set port_mode   $::env(PORT_MODE)
set port_corner $::env(PORT_CORNER)
set port_side   $::env(PORT_SIDE)

read_db $build_dir/$port_stage.odb
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $port_corner] {
    read_liberty $lib
}
set clock_tree_built 1
read_sdc constraints/${level}_$port_mode.sdc
source $kit_rc
layout_signoff_timer
layout_extract_for_timing $kit_dir/rcx_patterns.rules

# Worst slack from each DFI port at the top, through the partition's view.
set out [open $::env(PORT_TABLE) w]
foreach path [find_timing_paths -from [get_ports dfi*] -path_delay [dict get {setup max hold min} $port_side] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $out [format "%s %.1f" [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $out
