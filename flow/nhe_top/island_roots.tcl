# ==============================================================================
# island_roots.tcl : island clock roots beside their FIFO columns
# ==============================================================================

# Sourced by the clock tree stage before the trees are built. The port band
# and the channels have no room for the tree builder's cells, so the island
# roots and their feed from the channel clock port are placed here.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [$block findGroup $port_band_group]
set band_y [expr {$port_band / 2.0}]

proc micron {value} {
    return [expr {double($value) / $::dbu}]
}

foreach n {0 1 2 3} {

    # Root place from the island's FIFO pair
    set x0 1e9
    set x1 -1e9
    set y0 1e9
    set y1 -1e9
    foreach inst [$block getInsts] {
        set plain_name [string map [list "\\" ""] [$inst getName]]
        if {[lsearch -exact $fifo_masters [[$inst getMaster] getName]] < 0
            || [string first "u_island$n." $plain_name] != 0} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [micron [$box xMin]])}]
        set x1 [expr {max($x1, [micron [$box xMax]])}]
        set y0 [expr {min($y0, [micron [$box yMin]])}]
        set y1 [expr {max($y1, [micron [$box yMax]])}]
    }
    if {$x1 < $x0} {
        error "island roots: no FIFO macros of u_island$n"
    }
    set die_mid [expr {[micron [[$block getDieArea] xMax]] / 2.0}]
    if {$x0 < $die_mid} {
        set root_x [expr {$x1 + $macro_halo + $island_root_inset}]
    } else {
        set root_x [expr {$x0 - $macro_halo - $island_root_inset}]
    }

    # Height of the island's own registers, kept within the column region
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        set plain_name [string map [list "\\" ""] [$inst getName]]
        if {[string first "u_island$n." $plain_name] != 0 || [string match "*.u_clock_switch.*" $plain_name]
            || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        set sum [expr {$sum + [micron [lindex [$inst getLocation] 1]]}]
        incr count
    }
    if {$count == 0} {
        error "island roots: no registers in u_island$n"
    }
    set part_top [micron [[[$block findInst u_part$n] getBBox] yMax]]
    set root_y [expr {min(max($sum / $count, $y0), $part_top - 1.0)}]

    # Switch and test mux to the root place
    set moved 0
    foreach inst [$block getInsts] {
        set plain_name [string map [list "\\" ""] [$inst getName]]
        if {![string match "u_island$n.u_clock_switch.*" $plain_name]
            && ![string match "u_island$n.u_test_clock_mux.*" $plain_name]} {
            continue
        }
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $inst setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr moved
    }

    # Port split
    set port [$block findBTerm ck_ch$n]
    set port_box [$port getBBox]
    set port_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
    set island_pins {}
    foreach pin [get_pins -of_objects [get_nets ck_ch$n]] {
        if {[get_full_name $pin] ne "u_part$n/ck_ch"} {
            lappend island_pins $pin
        }
    }
    unset_dont_touch [get_cells -of_objects $island_pins]
    set part_buffer [insert_buffer -buffer_cell $island_port_buffer -load_pins [get_pins u_part$n/ck_ch] \
        -location [list $port_x $band_y] -buffer_name ck_ch${n}_part -net_name ck_ch${n}_part]
    set repeaters [list $part_buffer]

    # Repeaters along the band, then up the column
    set run   [expr {abs($root_x - $port_x)}]
    set total [expr {$run + $root_y - $band_y}]
    set step  [expr {$total / ceil($total / $island_repeater_step)}]
    set direction [expr {$root_x < $port_x ? -1 : 1}]
    for {set distance 0.0} {$distance < $total - $step / 2.0} {set distance [expr {$distance + $step}]} {
        if {$distance <= $run} {
            set x [expr {$port_x + $direction * $distance}]
            set y $band_y
        } else {
            set x $root_x
            set y [expr {$band_y + $distance - $run}]
        }
        lappend repeaters [insert_buffer -buffer_cell $island_port_buffer -load_pins $island_pins \
            -location [list $x $y] -buffer_name ck_ch${n}_island -net_name ck_ch${n}_island]
    }

    foreach repeater $repeaters {
        set inst [$block findInst [get_full_name $repeater]]
        if {[micron [lindex [$inst getLocation] 1]] < $port_band} {
            $band addInst $inst
        }
        set_dont_touch $repeater
    }
    puts [format "island roots: u_island%d root at (%.1f, %.1f), %d cells moved, %d repeaters from ck_ch%d at x %.1f" \
        $n $root_x $root_y $moved [expr {[llength $repeaters] - 1}] $n $port_x]
}
# The switch's own nets join cells that now stand side by side, in a column
# region with little room left. Repair would have to legalize any buffer on
# them far away, so they keep the direct wire they have.
set switch_nets 0
foreach inst [$block getInsts] {
    if {![string match "u_island?.u_clock_switch.*" [string map [list "\\" ""] [$inst getName]]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set inside 1
        foreach other [$net getITerms] {
            if {![string match "u_island?.u_clock_switch.*" [string map [list "\\" ""] [[$other getInst] getName]]]} {
                set inside 0
            }
        }
        if {$inside && [llength [$net getBTerms]] == 0} {
            $net setDoNotTouch 1
            incr switch_nets
        }
    }
}
puts "island roots: $switch_nets switch nets kept as wired"

foreach pattern $hand_cell_patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] > 0} {
        set_dont_touch $cells
    }
}
detailed_placement
