# ==============================================================================
# nhe_part_views.sdc : partition clocks for its timing views
# ==============================================================================

# The views are written with no mode held, so that each clock pin keeps its
# arcs and the top picks a mode by its own case analysis. Ports get no
# driving cell, which the view would otherwise count into every arc, and no
# uncertainty or derate, which the top applies to the whole arc.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name ck_ch    -period 666.667 [get_ports ck_ch]
create_clock -name clk_bd   -period 1000.0  [get_ports clk_bd]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
