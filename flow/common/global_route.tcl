# ==============================================================================
# global_route.tcl : global route and timing on its wires
# ==============================================================================

# Sourced by each level's stage after its settings.

set ::clock_tree_built 1
set from_stage 11_cts_repair
source flow/common/open_stage.tcl

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set report_dir $build_dir/reports
file mkdir $report_dir
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $report_dir/12_congestion.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/12_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/12_hold.rpt
report_wire_length -summary -global_route
puts "timing: wns [format %.1f [sta::worst_slack -max]] ps"
puts "timing: tns [format %.1f [sta::total_negative_slack -max]] ps"
puts "timing: hold [format %.1f [sta::worst_slack -min]] ps"

write_db $build_dir/12_global_route.odb
