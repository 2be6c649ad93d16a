# ==============================================================================
# route_repair.tcl : repair on global-route wires
# ==============================================================================

# Sourced by each level's stage after its settings.

set ::clock_tree_built 1
set from_stage 12_global_route
source flow/common/open_stage.tcl
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Cells that repair adds or moves are routed again when the edit closes.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
if {![info exists route_hold_repair] || $route_hold_repair} {
    if {[info exists hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $hold_margin
    if {[info exists hold_cells]} {
        set_dont_use $hold_cells
    }
}

# Level's own port paths
if {[info exists port_path_script]} {
    set port_path_routed 0
    source $port_path_script
}

if {[info exists port_band_group]} {
    source flow/common/band_members.tcl
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report_dir $build_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/13_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/13_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/13_electrical.rpt
layout_failing_paths $report_dir/13_failing.tsv
puts "timing: wns [format %.1f [sta::worst_slack -max]] ps"
puts "timing: tns [format %.1f [sta::total_negative_slack -max]] ps"
puts "timing: hold [format %.1f [sta::worst_slack -min]] ps"
report_design_area

write_db $build_dir/13_route_repair.odb
