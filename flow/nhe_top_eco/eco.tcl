# ==============================================================================
# eco.tcl : repair and fill after the software abort ECO
# ==============================================================================

source flow/nhe_top_eco/settings.tcl
set_thread_count $threads

set ::clock_tree_built 1
set from_stage 1_netlist
source flow/common/open_stage.tcl
source flow/nhe_top_eco/cell_changes.tcl
set_extraction_rules_file $kit_dir/rcx_patterns.rules

set report_dir $build_dir/reports
set block [ord::get_db_block]
set hand_cells {}
foreach pattern $hand_cell_patterns {
    foreach cell [get_cells -quiet $pattern] {
        lappend hand_cells [get_full_name $cell]
    }
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -digits 1 -format end > $report_dir/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -format end > $report_dir/eco_hold_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.rpt
puts [format "eco: before wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The top's repair as its flow runs it, on constraints that hold every mode.
# Released cells stay fixed in place, so repair may size them and add cells
# but moves none.
layout_routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin $kit_dir/rcx_patterns.rules \
    $min_route_layer $max_route_layer

# ------------------------------------------------------------------------------
# Hold of the new logic
# ------------------------------------------------------------------------------
# Each pin that the settings list gets one delay buffer in front of it,
# placed among the fixed released cells and routed like the change.
layout_follow_edits
foreach pin_name $eco_hold_pins {
    set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin_name] \
        -buffer_name eco_hold -net_name eco_hold]
    puts "eco: hold buffer [get_full_name $buffer] before $pin_name"
}
set result [layout_follow_edits -detailed \
    -route_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer] \
    -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules]]
puts "eco: $result"
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
set violations [route_violations $report_dir/eco_route_drc.rpt]
puts "route: $violations router violations after the repair"
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -digits 1 -format end > $report_dir/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -format end > $report_dir/eco_hold_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_after.rpt
puts [format "eco: after wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_cell_changes $block $report_dir/released_cells.txt $hand_cells

write_db $build_dir/eco.odb
