# ==============================================================================
# detail_route.tcl : detailed route on the global-route guides
# ==============================================================================

# Sourced by each level's stage after its settings.

set ::clock_tree_built 1
set from_stage 13_route_repair
source flow/common/open_stage.tcl

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route \
    -output_drc $report_dir/14_route_drc.rpt \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -droute_end_iter $route_iterations \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set violations [route_violations $report_dir/14_route_check.rpt]
set opens [layout_wiring_faults]
puts "route: $violations router violations, $opens wiring faults"
report_wire_length -summary -detailed_route

write_db $build_dir/14_detail_route.odb
