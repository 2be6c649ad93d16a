# ==============================================================================
# nhe_top_flat_reduced_bin.sdc : flat top and partitions in the reduced bin
# ==============================================================================

# ------------------------------------------------------------------------------
# Top constraints
# ------------------------------------------------------------------------------
# The top's file disables the ck_ch arcs of each partition's timing view.
# Read flat, a partition is a module with no arcs of its own and such a line
# stops the read, so disables on modules are passed over while the file is
# sourced. The switch case analysis below does their work.
rename set_disable_timing flat_disable_timing
proc set_disable_timing {args} {
    set objects [lindex $args end]
    if {![catch {get_cells $objects} cells] && [llength $cells]
            && [lsearch [lmap cell $cells {get_property $cell is_hierarchical}] 0] < 0} {
        puts "flat: set_disable_timing [lrange $args 0 end-1] passed over on [get_full_name $cells]"
        return
    }
    flat_disable_timing {*}$args
}
try {
    source constraints/nhe_top_reduced_bin.sdc
} finally {
    rename set_disable_timing {}
    rename flat_disable_timing set_disable_timing
}

# ------------------------------------------------------------------------------
# Partition clock switches
# ------------------------------------------------------------------------------
foreach n $channels {
    # Partition clock switch: the ck_ch gate is held off while clk_bd is
    # selected, so the partition tree carries clk_bd alone.
    set_case_analysis 0 [get_pins u_part$n/u_clock_switch.u_gate_a/ENA]
}
