# ==============================================================================
# nhe_top_flat_scan_shift.sdc : flat top and partitions in scan shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Top constraints
# ------------------------------------------------------------------------------
# The top's file disables the ck_ch and clk_bd arcs of each partition's
# timing view. Read flat, a partition is a module with no arcs of its own and
# such a line stops the read, so disables on modules are passed over while
# the file is sourced. Flat, scan_mode held high at each partition's test
# clock mux does their work, and the partition needs nothing more.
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
    source constraints/nhe_top_scan_shift.sdc
} finally {
    rename set_disable_timing {}
    rename flat_disable_timing set_disable_timing
}
