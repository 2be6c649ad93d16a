# ==============================================================================
# clock_report.tcl : ECO top clock insertion and skew by mode
# ==============================================================================

source flow/nhe_top_eco/settings.tcl
set_thread_count $threads

set report_stage $::env(REPORT_STAGE)
set mode_name    $::env(CLOCK_MODE)
set mode_clocks  [dict get $functional_modes $mode_name]
set mode_sdc     constraints/${level}_$mode_name.sdc
if {$report_stage eq "17_final"} {
    set report_spef $build_dir/final/$level.spef
}

source flow/common/clock_report.tcl
