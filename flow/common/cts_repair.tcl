# ==============================================================================
# cts_repair.tcl : timing repair behind the clock tree
# ==============================================================================

# Sourced by each level's stage after its settings. Port budgets count from
# the tree's mean arrival, so the constraints are read again once the tree
# stands.

set ::clock_tree_built 1
set from_stage 10_cts
source flow/common/open_stage.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
    set_dont_use $hold_cells
}
if {[info exists port_band_group]} {
    source flow/common/band_members.tcl
}
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/11_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/11_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/11_electrical.rpt
puts "timing: wns [format %.1f [sta::worst_slack -max]] ps"
puts "timing: tns [format %.1f [sta::total_negative_slack -max]] ps"
puts "timing: hold [format %.1f [sta::worst_slack -min]] ps"
report_design_area

write_db $build_dir/11_cts_repair.odb
