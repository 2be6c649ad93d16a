# ==============================================================================
# eco_clocks.tcl : reduced-bin clock offsets on the routed top
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

set ::clock_tree_built 1
set from_stage 16_fill
source flow/common/open_stage.tcl
set_extraction_rules_file $kit_dir/rcx_patterns.rules

# Runs on the filled routed top, ahead of the DFI port stage and the ECO,
# whose hold and slew repair then sees the offsets. In flat timing the DFI
# inputs' hold at FF in the reduced bin counts from the mean clk_bd arrival
# over every register of the block, and the clk_bd trunk's derates leave
# each capture register some 50 ps later than that reference. The
# partitions hold 85 % of those registers, so only the top's own registers
# and the islands can move the reference on their own. They go
# eco_top_shift later here, with clk_cfg, which must stay with the top's
# clk_bd leaves. The routed feeds bring the partitions' clk_bd pins some
# 10 ps apart, and a later partition's DFI inputs lose that much hold at FF;
# each partition is then brought level at FF with the latest one, within
# eco_partition_window. Delay buffers go in ahead of the loads, measured on
# the extracted routed wires, at SS for the top and at FF for the
# partitions, and are trimmed once routed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
foreach n {0 1 2 3} {
    set_case_analysis 0 [get_pins u_island$n.u_clock_switch.u_gate_a/ENA]
}
layout_extract_for_timing $kit_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------------
proc mean_register_arrival {clock_name skip_pattern} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock_name]] {
        if {$skip_pattern ne "" && [string match $skip_pattern [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "eco clocks: no registers on $clock_name"
    }
    return [expr {$sum / $count}]
}

# A partition is measured by its clk_bd pin's early arrival at FF. The
# partitions share one layout, so level pins give level leaves.
proc measure {name} {
    if {[string match u_part* $name]} {
        set arrival [get_property [get_pins $name/clk_bd] arrival_min_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            error "eco clocks: no arrival at $name/clk_bd"
        }
        return $arrival
    }
    if {[string match u_island* $name]} {
        return [mean_register_arrival clk_bd_island[string index $name end] ""]
    }
    return [mean_register_arrival $name "u_island*"]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Each chain: the group measured, the load pins that the chain drives and
# the place of its buffers.
proc pin_location {pin_name} {
    set box [[[ord::get_db_block] findITerm $pin_name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc switch_loads {n} {
    set switch u_island$n.u_clock_switch
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $switch.u_gate_b/CLK]] -filter "direction == input"] {
        if {[string match "$switch.*" [get_full_name $pin]]} {
            lappend loads [get_full_name $pin]
        }
    }
    return $loads
}

set chains {}
lappend chains clk_bd  [list u_clk_bd_mux.u_mux/A1]
lappend chains clk_cfg [list u_clk_cfg_mux.u_mux/A1]
foreach n {0 1 2 3} {
    lappend chains u_island$n [switch_loads $n]
}
foreach n {0 1 2 3} {
    lappend chains u_part$n [list u_part$n/clk_bd]
}

# ------------------------------------------------------------------------------
# Aims
# ------------------------------------------------------------------------------
set before [dict create]
foreach {name loads} $chains {
    dict set before $name [measure $name]
}
set latest [tcl::mathfunc::max {*}[lmap n {0 1 2 3} {dict get $before u_part$n}]]
set aims [dict create]
foreach {name loads} $chains {
    if {[string match u_part* $name]} {
        dict set aims $name $latest
    } else {
        dict set aims $name [expr {[dict get $before $name] + $eco_top_shift}]
    }
    puts [format "eco clocks: %-9s %7.1f ps, aim %7.1f ps" $name [dict get $before $name] [dict get $aims $name]]
}

# ------------------------------------------------------------------------------
# Delay buffers
# ------------------------------------------------------------------------------
# The new nets carry no parasitics until they are routed, so buffers go in
# one a chain and a round, and each round is routed and extracted before
# the chains are measured again. A chain takes no more buffers once it is
# within eco_clock_window of its aim, a partition within
# eco_partition_window.
proc route_edits {} {
    return [layout_follow_edits -detailed \
        -route_args [list -bottom_routing_layer $::min_route_layer -top_routing_layer $::max_route_layer] \
        -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules]]
}

set chain_buffers [dict create]
set chain_loads [dict create {*}$chains]
set added [dict create]
for {set round 1} {1} {incr round} {
    set short {}
    dict for {name loads} $chain_loads {
        set window [expr {[string match u_part* $name] ? $eco_partition_window : $eco_clock_window}]
        if {[measure $name] < [dict get $aims $name] - $window} {
            lappend short $name
        }
    }
    if {![llength $short]} {
        break
    }
    if {$round > $eco_clock_steps} {
        error "eco clocks: $eco_clock_steps rounds leave [join $short] short of the aim"
    }
    layout_follow_edits
    foreach name $short {
        set loads [dict get $chain_loads $name]
        lassign [pin_location [lindex $loads 0]] x y
        set kept {}
        foreach cell [get_cells -of_objects [get_pins $loads]] {
            if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} {
                lappend kept $cell
            }
        }
        if {[llength $kept]} {
            unset_dont_touch $kept
        }
        set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell $eco_clock_buffer -location [list $x $y] \
            -buffer_name eco_${name}_clock -net_name eco_${name}_clock]
        set_dont_touch [concat $kept [list $buffer]]
        dict set chain_loads $name [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
        dict lappend chain_buffers $name [get_full_name $buffer]
        dict incr added $name
    }
    puts "eco: round $round, [llength $short] chains: [route_edits]"
}
dict for {name count} $added {
    puts [format "eco clocks: %-9s %d buffers" $name $count]
}

# Each chain's buffers then take, from the last back to the first, the trim
# cell that brings the group nearest its aim. clk_cfg aims at the shift
# that the top's clk_bd leaves reached, which sets the paths between them.
proc trim_chain {name buffers} {
    set aim [dict get $::aims $name]
    foreach buffer_name [lreverse $buffers] {
        set buffer [get_cells $buffer_name]
        set best [get_property $buffer ref_name]
        set gap  [expr {abs([measure $name] - $aim)}]
        unset_dont_touch $buffer
        foreach cell $::eco_clock_trim_cells {
            replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
            if {abs([measure $name] - $aim) < $gap} {
                set best $cell
                set gap  [expr {abs([measure $name] - $aim)}]
            }
        }
        replace_cell $buffer [lindex [get_lib_cells */$best] 0]
        set_dont_touch $buffer
    }
}

for {set pass 1} {$pass <= 2} {incr pass} {
    layout_follow_edits
    dict for {name buffers} $chain_buffers {
        if {$name eq "clk_cfg"} {
            continue
        }
        trim_chain $name $buffers
    }
    puts "eco: trim $pass: [route_edits]"
    if {[dict exists $chain_buffers clk_cfg]} {
        dict set aims clk_cfg [expr {[dict get $before clk_cfg] + [measure clk_bd] - [dict get $before clk_bd]}]
        layout_follow_edits
        trim_chain clk_cfg [dict get $chain_buffers clk_cfg]
        puts "eco: trim $pass, clk_cfg: [route_edits]"
    }
}

foreach {name loads} $chains {
    puts [format "eco clocks: %-9s %7.1f ps to %7.1f ps against %7.1f ps" $name [dict get $before $name] \
        [measure $name] [dict get $aims $name]]
}
foreach n {0 1 2 3} {
    puts [format "eco clocks: u_part%d clk_bd pin at FF %7.1f ps" $n [measure u_part$n]]
}

# ------------------------------------------------------------------------------
# Database and the views of the flat check
# ------------------------------------------------------------------------------
foreach n {0 1 2 3} {
    unset_case_analysis [get_pins u_island$n.u_clock_switch.u_gate_a/ENA]
}
unset_case_analysis [get_ports scan_mode]

set violations [route_violations $build_dir/reports/eco_clocks_route_drc.rpt]
puts "route: $violations router violations after the clock offsets"
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db      $build_dir/eco_clocks.odb
write_def     $build_dir/eco_clocks.def
write_verilog -remove_cells $physical_cells $build_dir/eco_clocks.v
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef    $build_dir/eco_clocks.spef
