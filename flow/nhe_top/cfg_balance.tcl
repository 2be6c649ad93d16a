# ==============================================================================
# cfg_balance.tcl : clk_cfg tree padded to the clk_bd leaves
# ==============================================================================

# Sourced by the clock tree stage once the trees are built. The tree builder
# balances each clock alone, and leaves the small clk_cfg tree some 280 ps
# ahead of clk_bd. A chain of buffers after the clk_cfg test mux closes the
# gap, one buffer at a time, measured on placement parasitics at SS. The
# chain feeds the mux's functional input, so scan_clk reaches the clk_cfg
# registers as early as before and shift keeps its hold margins.

# The flow's constraints leave scan_mode free, so the test muxes would pass
# scan_clk too and every leaf would read the later of the two clocks.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc mean_leaf_arrival {clock_name skip_pattern} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock_name]] {
        if {[string match $skip_pattern [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "cfg balance: no $clock_name leaves"
    }
    return [expr {$sum / $count}]
}

# Chain start
set func_pin [get_pins u_clk_cfg_mux.u_mux/A1]
set mux_box [[[ord::get_db_block] findInst u_clk_cfg_mux.u_mux] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set chain_x [expr {[$mux_box xMin] / double($dbu)}]
set chain_y [expr {[$mux_box yMin] / double($dbu)}]

# Top's own clk_bd leaves, without the islands
set board_mean [mean_leaf_arrival clk_bd "u_island*"]
set config_mean [mean_leaf_arrival clk_cfg "u_island*"]
puts [format "cfg balance: clk_bd mean %.1f ps, clk_cfg mean %.1f ps before padding" $board_mean $config_mean]

# The mux is kept from resizing. It is released only while the chain goes
# in ahead of its functional input, and kept again after.
set mux_cell [get_cells u_clk_cfg_mux.u_mux]
unset_dont_touch $mux_cell

set added 0
while {$config_mean < $board_mean - $cfg_balance_margin} {
    if {$added >= $cfg_balance_steps} {
        error [format "cfg balance: %d buffers leave clk_cfg at %.1f ps against %.1f" $added $config_mean $board_mean]
    }
    insert_buffer -load_pins $func_pin -buffer_cell $cfg_delay_buffer -location [list $chain_x $chain_y] \
        -buffer_name cfg_balance -net_name cfg_balance_net
    incr added
    estimate_parasitics -placement
    set config_mean [mean_leaf_arrival clk_cfg "u_island*"]
}
puts [format "cfg balance: %d buffers, clk_cfg mean %.1f ps against clk_bd %.1f ps" $added $config_mean $board_mean]
set_dont_touch $mux_cell
unset_case_analysis [get_ports scan_mode]
