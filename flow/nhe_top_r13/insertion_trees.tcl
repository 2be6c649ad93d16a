# ==============================================================================
# insertion_trees.tcl : partition clock feeds built to the fixed insertions
# ==============================================================================

# Sourced by the clock tree stage once the trees are built, ahead of the
# island and clk_cfg balance. The PHY times the channel ports against the
# partition leaves at a fixed insertion after the block's clock pin, so each
# partition's mean leaf arrival (its pin arrival plus the mean insertion of
# its own final clock report) is brought to that figure here, measured on
# placement parasitics at SS.

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc part_insertion {mode clock} {
    set report [format $::part_clock_report $mode]
    if {![file exists $report]} {
        error "insertion trees: $report is missing"
    }
    set file [open $report r]
    set text [read $file]
    close $file
    if {![regexp -line "^clock: $mode $clock pins \\d+ insertion mean (\[0-9.\]+) " $text -> mean]} {
        error "insertion trees: no $mode $clock line in $report"
    }
    return $mean
}

proc pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "insertion trees: no arrival at $name"
    }
    return $arrival
}

proc plain_name {inst} {
    return [string map [list "\\" ""] [$inst getName]]
}

# ------------------------------------------------------------------------------
# Channel clock ports
# ------------------------------------------------------------------------------
# The tree builder hangs a root and a leaf buffer of its own between each
# channel clock port and the two feeds that the island roots placed at the
# port, the partition pin's buffer and the island's first repeater, and
# places them between the two. That costs the partition some 70 ps, and the
# island as much. The port drives both feeds directly instead.
foreach n {0 1 2 3} {
    set port_net [[$block findBTerm ck_ch$n] getNet]
    set feeds   {}
    set removed {}
    set queue   [list $port_net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
                lappend feeds $pin
                continue
            }
            lappend removed $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set feed_names [lsort [lmap pin $feeds {plain_name [$pin getInst]}]]
    if {[llength $feeds] != 2 || ![string match ck_ch${n}_island* [lindex $feed_names 0]]
            || ![string match ck_ch${n}_part* [lindex $feed_names 1]]} {
        error "insertion trees: ck_ch$n feeds [join $feed_names], not one island repeater and one partition buffer"
    }
    foreach inst $removed {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            $pin disconnect
            if {$net ne "NULL" && $net ne $port_net && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach pin $feeds {
        set inst [$pin getInst]
        $inst setDoNotTouch 0
        $pin disconnect
        $pin connect $port_net
        $inst setDoNotTouch 1
    }
    puts "insertion trees: ck_ch$n drives [join $feed_names] directly, [llength $removed] tree buffers removed"
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Delay steps
# ------------------------------------------------------------------------------
# Delay buffers go in one at a time ahead of the loads, a step of some 15 to
# 25 ps, until the mean leaf reaches the aim. The DFI inputs are the port
# paths with the least to spare at SS, and they gain as the leaves move
# later, so the chain ends at or just past the aim. The last buffer then
# takes the cell of insertion_trim_cells that brings the mean leaf nearest
# the aim without falling short of it.
proc pad_chain {loads_command cell x y name measure aim steps} {
    set buffers {}
    while {[eval $measure] < $aim} {
        if {[llength $buffers] >= $steps} {
            error [format "insertion trees: %d buffers leave %s at %.1f ps against %.1f" [llength $buffers] $name \
                [eval $measure] $aim]
        }
        lappend buffers [insert_buffer -load_pins [eval $loads_command] -buffer_cell $cell -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net]
        estimate_parasitics -placement
    }
    if {[llength $buffers]} {
        set last [lindex $buffers end]
        set best [get_property $last ref_name]
        set over [expr {[eval $measure] - $aim}]
        foreach trim_cell $::insertion_trim_cells {
            replace_cell $last [lindex [get_lib_cells */$trim_cell] 0]
            estimate_parasitics -placement
            set gap [expr {[eval $measure] - $aim}]
            if {$gap >= 0 && $gap < $over} {
                set best $trim_cell
                set over $gap
            }
        }
        replace_cell $last [lindex [get_lib_cells */$best] 0]
        estimate_parasitics -placement
    }
    foreach buffer $buffers {
        set_dont_touch $buffer
    }
    return $buffers
}

# ------------------------------------------------------------------------------
# Partitions on their channel clocks
# ------------------------------------------------------------------------------
# Delay buffers go in ahead of each partition's ck_ch pin, in the port band
# under the pin, until its mean leaf reaches the full bin's figure and lead.
set ck_ch_insertion [part_insertion full_bin ck_ch]
set band [$block findGroup $port_band_group]
foreach n {0 1 2 3} {
    set part_box [[$block findInst u_part$n] getBBox]
    set x [expr {([$part_box xMin] + [$part_box xMax]) / 2.0 / $dbu}]
    set y [expr {$port_band / 2.0}]
    set measure [list expr "\[pin_arrival u_part$n/ck_ch\] + $ck_ch_insertion"]
    set before  [eval $measure]
    set buffers [pad_chain [list get_pins u_part$n/ck_ch] $island_delay_buffer $x $y part${n}_ck_ch_insertion \
        $measure [expr {[dict get $insertion_figures full_bin] + [dict get $insertion_leads full_bin]}] \
        $insertion_steps]
    foreach buffer $buffers {
        $band addInst [$block findInst [get_full_name $buffer]]
    }
    puts [format "insertion trees: u_part%d full_bin %d buffers (%s), mean leaf %.1f ps to %.1f against %.1f" \
        $n [llength $buffers] [lmap buffer $buffers {get_property $buffer ref_name}] $before [eval $measure] \
        [expr {[dict get $insertion_figures full_bin] + [dict get $insertion_leads full_bin]}]]
}

# ------------------------------------------------------------------------------
# clk_bd trunk
# ------------------------------------------------------------------------------
# The trunk stands right after the clk_bd port and carries every clk_bd
# load, so the top's own tree, the island trees of the reduced bin and the
# partitions move together. Delay buffers go in until the partitions' mean
# leaf reaches the reduced bin's figure and lead. The clk_cfg tree then follows the
# top's clk_bd leaves in the clk_cfg balance.
set clk_bd_insertion [part_insertion reduced_bin clk_bd]
set port_net_name [[[$block findBTerm clk_bd] getNet] getName]

set port_box [[[$block findBTerm clk_bd] getBPins] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set y [expr {[$port_box yMin] / double($dbu) - $trunk_inset}]
set measure [list expr "(\[pin_arrival u_part0/clk_bd\] + \[pin_arrival u_part1/clk_bd\] \
    + \[pin_arrival u_part2/clk_bd\] + \[pin_arrival u_part3/clk_bd\]) / 4.0 + $clk_bd_insertion"]
set before  [eval $measure]
set buffers [pad_chain [list get_pins -of_objects [get_nets $port_net_name] -filter "direction == input"] \
    $trunk_buffer $x $y clk_bd_trunk $measure \
    [expr {[dict get $insertion_figures reduced_bin] + [dict get $insertion_leads reduced_bin]}] $trunk_steps]
puts [format "insertion trees: clk_bd trunk %d buffers (%s), partitions' mean leaf %.1f ps to %.1f against %.1f" \
    [llength $buffers] [lmap buffer $buffers {get_property $buffer ref_name}] $before [eval $measure] \
    [expr {[dict get $insertion_figures reduced_bin] + [dict get $insertion_leads reduced_bin]}]]
# ------------------------------------------------------------------------------
# The top's own clk_bd leaves
# ------------------------------------------------------------------------------
# The reduced bin's DFI inputs count their hold, at the top and in flat
# timing, from the mean arrival over clk_bd registers, where the top's own
# weigh in. Delay buffers go in ahead of the top's own clk_bd tree, at its
# mux, until its mean leaf stands top_clk_bd_shift later than the trunk left
# it, so that the repair stages find the DFI inputs' hold at the top in
# hand and give it no delay that full-bin setup would pay for. The clk_cfg
# balance then follows these leaves, and the command outputs, which count
# from them, take the hold repair.
proc own_clk_bd_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk_bd]] {
        if {[string match u_island* [get_full_name $pin]]} {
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
        error "insertion trees: no clk_bd registers of the top's own"
    }
    return [expr {$sum / $count}]
}
set mux_box [[$block findInst u_clk_bd_mux.u_mux] getBBox]
set x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2.0 / $dbu}]
set y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2.0 / $dbu}]
set before [own_clk_bd_arrival]
set mux [get_cells u_clk_bd_mux.u_mux]
set mux_kept [[$block findInst u_clk_bd_mux.u_mux] isDoNotTouch]
if {$mux_kept} {
    unset_dont_touch $mux
}
set buffers [pad_chain [list get_pins u_clk_bd_mux.u_mux/A1] $island_delay_buffer $x $y top_clk_bd_shift \
    [list own_clk_bd_arrival] [expr {$before + $top_clk_bd_shift}] $insertion_steps]
if {$mux_kept} {
    set_dont_touch $mux
}
puts [format "insertion trees: top's own clk_bd %d buffers (%s), mean leaf %.1f ps to %.1f against %.1f" \
    [llength $buffers] [lmap buffer $buffers {get_property $buffer ref_name}] $before [own_clk_bd_arrival] \
    [expr {$before + $top_clk_bd_shift}]]
unset_case_analysis [get_ports scan_mode]
