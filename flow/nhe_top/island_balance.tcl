# ==============================================================================
# island_balance.tcl : island trees padded to their partitions' leaves
# ==============================================================================

# Sourced by the clock tree stage once the trees are built. Each island's
# feed from its channel port is as long as the way from the partition's
# clock pin to the island's column, so the islands come out ahead of or
# behind their partitions by up to some 30 ps. The top's port budgets count
# from the island registers' mean arrival, so an early island hands the top
# a budget that the partition's capture registers don't get, and a late one
# takes budget away. Delay buffers go in, one at a time, ahead of the
# earlier of the two: the island's switch input of the source concerned, or
# the partition's clock pin. The island's mean arrival is brought within
# island_balance_window of the partition's mean leaf arrival plus
# island_balance_lead, measured on placement parasitics at SS. The
# partition's mean comes from its own final clock report.

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc partition_mean_insertion {mode clock} {
    set report [format $::part_clock_report $mode]
    if {![file exists $report]} {
        error "island balance: $report is missing"
    }
    set file [open $report r]
    set text [read $file]
    close $file
    if {![regexp -line "^clock: $mode $clock pins \\d+ insertion mean (\[0-9.\]+) " $text -> mean]} {
        error "island balance: no $mode $clock line in $report"
    }
    return $mean
}

proc island_mean_arrival {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock_name]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "island balance: no registers on $clock_name"
    }
    return [expr {$sum / $count}]
}

# One delay buffer is a step of some 15 ps, so the loop below can leave an
# island up to a step from its aim. A level that names island_trim_cells
# gives the last delay buffer the cell of that list that brings the island
# nearest its aim, and a level that names island_repeater_trim_cells first
# tries the last repeater of the island's channel clock feed on those cells
# where the island falls short of the window.
proc feed_driver {padded loads n part_pin} {
    if {$padded eq "island"} {
        set net [get_nets -of_objects [lindex $loads 0]]
    } else {
        set net [get_nets -of_objects [get_pins u_part$n/$part_pin]]
    }
    return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

proc island_trim {trim_cell cells n island_clock part_pin part_mean} {
    set best     [get_property $trim_cell ref_name]
    set best_gap 1e9
    unset_dont_touch $trim_cell
    foreach cell [concat [list $best] $cells] {
        replace_cell $trim_cell [lindex [get_lib_cells */$cell] 0]
        estimate_parasitics -placement
        set mean [island_mean_arrival [format $island_clock $n]]
        set aim  [expr {[get_property [get_pins u_part$n/$part_pin] arrival_max_rise] + $part_mean \
                        + $::island_balance_lead}]
        if {abs($mean - $aim) < $best_gap} {
            set best     $cell
            set best_gap [expr {abs($mean - $aim)}]
        }
    }
    replace_cell $trim_cell [lindex [get_lib_cells */$best] 0]
    set_dont_touch $trim_cell
    estimate_parasitics -placement
    return $best
}

# Mode, partition clock pin, island clock name, switch side that the mode
# runs on, the side held off
set balance_modes {
    full_bin    ck_ch  ck_ch%d_island a b
    reduced_bin clk_bd clk_bd_island%d b a
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {mode part_pin island_clock side off_side} $balance_modes {
    set part_mean [partition_mean_insertion $mode $part_pin]
    foreach n {0 1 2 3} {
        set switch u_island$n.u_clock_switch
        set off_pin [get_pins $switch.u_gate_$off_side/ENA]
        set_case_analysis 0 $off_pin
        estimate_parasitics -placement

        set target [expr {[get_property [get_pins u_part$n/$part_pin] arrival_max_rise] + $part_mean}]
        set island_mean [island_mean_arrival [format $island_clock $n]]
        set before $island_mean

        # Loads of the switch input: the gate and the side's own registers
        set feed_net [get_nets -of_objects [get_pins $switch.u_gate_$side/CLK]]
        set loads {}
        foreach pin [get_pins -of_objects $feed_net -filter "direction == input"] {
            if {[string match "$switch.*" [get_full_name $pin]]} {
                lappend loads $pin
            }
        }
        set gate_box [[$block findInst $switch.u_gate_$side] getBBox]
        set x [expr {double([$gate_box xMin]) / $dbu}]
        set y [expr {double([$gate_box yMin]) / $dbu}]

        # Partition pin feed: from the port buffer in the band (ck_ch), or
        # from the clk_bd tree just above the partition's north edge
        set part_box [[$block findInst u_part$n] getBBox]
        set pin_x [expr {([$part_box xMin] + [$part_box xMax]) / 2.0 / $dbu}]
        if {$part_pin eq "ck_ch"} {
            set pin_y [expr {$port_band / 2.0}]
        } else {
            set pin_y [expr {double([$part_box yMax]) / $dbu + 0.5}]
        }

        set low  [expr {$target + $island_balance_lead - $island_balance_window}]
        set high [expr {$target + $island_balance_lead + $island_balance_window}]
        set added 0
        set padded island
        if {$island_mean > $high} {
            set padded partition
        }
        set repeater ""
        if {$island_mean < $low && $part_pin eq "ck_ch" && [info exists island_repeater_trim_cells]} {
            set trim_cell [feed_driver island $loads $n $part_pin]
            set repeater  [list $trim_cell [get_property $trim_cell ref_name]]
            puts [format "island balance: u_island%d %s %s trimmed to %s" $n $mode [get_full_name $trim_cell] \
                [island_trim $trim_cell $island_repeater_trim_cells $n $island_clock $part_pin $part_mean]]
            set island_mean [island_mean_arrival [format $island_clock $n]]
            set target [expr {[get_property [get_pins u_part$n/$part_pin] arrival_max_rise] + $part_mean}]
            set low    [expr {$target + $island_balance_lead - $island_balance_window}]
            set high   [expr {$target + $island_balance_lead + $island_balance_window}]
        }
        while {($padded eq "island" && $island_mean < $low) || ($padded eq "partition" && $island_mean > $high)} {
            if {$added >= $island_balance_steps} {
                error [format "island balance: %d buffers leave u_island%d at %.1f ps against %.1f in %s" \
                    $added $n $island_mean $target $mode]
            }
            if {$padded eq "island"} {
                set load_cells [get_cells -of_objects $loads]
                unset_dont_touch $load_cells
                set buffer [insert_buffer -load_pins $loads -buffer_cell $island_delay_buffer \
                    -location [list $x $y] -buffer_name island${n}_${side}_balance -net_name island${n}_${side}_balance]
                set_dont_touch [concat $load_cells [list $buffer]]
            } else {
                set buffer [insert_buffer -load_pins [get_pins u_part$n/$part_pin] -buffer_cell $island_delay_buffer \
                    -location [list $pin_x $pin_y] -buffer_name part${n}_${part_pin}_balance \
                    -net_name part${n}_${part_pin}_balance]
                set_dont_touch $buffer
                if {$part_pin eq "ck_ch"} {
                    [$block findGroup $port_band_group] addInst [$block findInst [get_full_name $buffer]]
                }
            }
            incr added
            estimate_parasitics -placement
            set island_mean [island_mean_arrival [format $island_clock $n]]
            set target [expr {[get_property [get_pins u_part$n/$part_pin] arrival_max_rise] + $part_mean}]
            set low    [expr {$target + $island_balance_lead - $island_balance_window}]
            set high   [expr {$target + $island_balance_lead + $island_balance_window}]
        }

        # A repeater trimmed ahead of delay buffers that the loop still added
        # is tried again beside them, its own cell included.
        if {$added > 0 && [info exists island_trim_cells]} {
            set trim_cell [feed_driver $padded $loads $n $part_pin]
            puts [format "island balance: u_island%d %s %s trimmed to %s" $n $mode [get_full_name $trim_cell] \
                [island_trim $trim_cell $island_trim_cells $n $island_clock $part_pin $part_mean]]
            if {$repeater ne ""} {
                lassign $repeater trim_cell first_cell
                puts [format "island balance: u_island%d %s %s trimmed to %s" $n $mode [get_full_name $trim_cell] \
                    [island_trim $trim_cell [concat [list $first_cell] $island_repeater_trim_cells] \
                        $n $island_clock $part_pin $part_mean]]
            }
            set island_mean [island_mean_arrival [format $island_clock $n]]
            set target [expr {[get_property [get_pins u_part$n/$part_pin] arrival_max_rise] + $part_mean}]
        }
        unset_case_analysis $off_pin
        puts [format "island balance: u_island%d %s %d buffers at the %s, mean %.1f ps to %.1f against partition %.1f ps" \
            $n $mode $added $padded $before $island_mean $target]
    }
}
unset_case_analysis [get_ports scan_mode]
