# ==============================================================================
# flat_timing.tcl : top and partitions timed flat, one mode and corner
# ==============================================================================

source flow/nhe_top/settings.tcl

set flat_check   $::env(FLAT_CHECK)
set flat_mode    $::env(FLAT_MODE)
set flat_corner  $::env(FLAT_CORNER)
set flat_side    $::env(FLAT_SIDE)
set flat_dir     $::env(FLAT_DIR)
set_thread_count $::env(FLAT_THREADS)

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# A stage named in FLAT_TOP_STAGE stands in for the final top, so that a
# later stage can be sized from its timing.
if {[info exists ::env(FLAT_TOP_STAGE)]} {
    set top_netlist $build_dir/$::env(FLAT_TOP_STAGE).v
    set top_spef    $build_dir/$::env(FLAT_TOP_STAGE).spef
} else {
    set top_netlist $build_dir/final/$level.v
    set top_spef    $build_dir/final/$level.spef
}
set part_netlist $part_dir/final/$part_master.v
set part_spef    $part_dir/final/$part_master.spef
set flat_sdc     constraints/${level}_flat_$flat_mode.sdc

# ------------------------------------------------------------------------------
# Fixed insertion
# ------------------------------------------------------------------------------
# The PHY and the base die assume the partition leaves at these insertions
# from the block's clock pins, at every corner (Tomato-NHE Specification,
# sections 5.3 and 9.6). Partition n, in the order of part_instances, runs
# on its channel clock in the full bin and on clk_bd in the reduced bin, and
# the DFI and command ports of channel n are timed against the PHY's edge
# with the port budgets of Tomato-NHE Specification, sections 9.1 and 9.3.
set fixed_insertion [dict create \
    full_bin    {ck_ch0 ck_ch1 ck_ch2 ck_ch3} \
    reduced_bin {clk_bd clk_bd clk_bd clk_bd}]
set fixed_latency          [dict create full_bin 380.0 reduced_bin 650.0]
set fixed_period           [dict create full_bin 666.667 reduced_bin 1000.0]
set fixed_dfi_delay        [dict create full_bin 435.0 reduced_bin 650.0]
set fixed_cmd_share        0.45
set fixed_setup_share      0.03
set fixed_hold_uncertainty 8.0
set fixed_dfi_inputs       {dfi%d_*}
set fixed_cmd_inputs       {cmd%d_ready}
set fixed_outputs          {cmd%d_valid cmd%d_write cmd%d_addr* cmd%d_data*}
set port_table_ports       {dfi*}

source flow/common/flat_timing.tcl
