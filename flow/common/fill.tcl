# ==============================================================================
# fill.tcl : filler cells in every row gap
# ==============================================================================

# Sourced by each level's stage after its settings. Plain fillers only:
# decap cells placed after routing can break spacing to the wires.

set ::clock_tree_built 1
set from_stage 15_antenna
source flow/common/open_stage.tcl

filler_placement $filler_cells
global_connect
check_placement -verbose

set report_dir $build_dir/reports
set violations [route_violations $report_dir/16_route_drc.rpt]
puts "route: $violations router violations after fill"

write_db $build_dir/16_fill.odb
