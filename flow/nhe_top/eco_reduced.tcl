# ==============================================================================
# eco_reduced.tcl : hold repair of the reduced bin's island paths
# ==============================================================================

# Sourced by the ECO stage after its repair. The flow's constraints hold
# each island switch on ck_ch, so the reduced bin's paths from an island,
# clocked by clk_bd through its switch, to the top's own clk_bd registers
# get no hold repair there. For one round the islands and partitions are
# switched to clk_bd, and the full bin's settings are put back after it.

foreach n {0 1 2 3} {
    unset_case_analysis [get_pins u_island$n.u_clock_switch.u_gate_b/ENA]
    set_case_analysis 0 [get_pins u_island$n.u_clock_switch.u_gate_a/ENA]
    unset_disable_timing -from clk_bd [get_cells u_part$n]
    set_disable_timing -from ck_ch [get_cells u_part$n]
}
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
puts [format "eco: reduced bin before, hold %.1f ps" [sta::worst_slack -min]]

layout_routed_repair 1 $eco_setup_margin $eco_hold_margin $kit_dir/rcx_patterns.rules \
    $min_route_layer $max_route_layer
puts [format "eco: reduced bin after, hold %.1f ps" [sta::worst_slack -min]]

foreach n {0 1 2 3} {
    unset_case_analysis [get_pins u_island$n.u_clock_switch.u_gate_a/ENA]
    set_case_analysis 0 [get_pins u_island$n.u_clock_switch.u_gate_b/ENA]
    unset_disable_timing -from ck_ch [get_cells u_part$n]
    set_disable_timing -from clk_bd [get_cells u_part$n]
}
