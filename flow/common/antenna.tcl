# ==============================================================================
# antenna.tcl : antenna check of the routed design
# ==============================================================================

# Sourced by each level's stage after its settings. The kit's technology
# LEF holds no antenna rule and its library no diode, so this stage can only
# find a fault, which then stops the flow.

set ::clock_tree_built 1
set from_stage 14_detail_route
source flow/common/open_stage.tcl

set report_dir $build_dir/reports
set antenna_faults [check_antennas -report_file $report_dir/15_antenna.rpt]
puts "antenna: $antenna_faults violations"
if {$antenna_faults != 0} {
    error "antenna: $antenna_faults violations, see $report_dir/15_antenna.rpt"
}

write_db $build_dir/15_antenna.odb
