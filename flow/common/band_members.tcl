# ==============================================================================
# band_members.tcl : repair cells kept out of the port band
# ==============================================================================

# Sourced by the repair stages of a level with a port band, ahead of
# detailed placement. Repair can drop a new buffer into the band's exclusive
# region, which then adopts it: a reset repeater once went from the strip
# down to the band and back, 145 um each way (run 027). A member that joins
# no pin in the band or on its upper edge, where the partitions' channel
# pins stand, leaves the group and moves to the middle of the pins that it
# joins, where detailed placement makes it legal. Hand-placed cells, such
# as the clock repeaters along the band, stay.

set band_group [[ord::get_db_block] findGroup $port_band_group]
set band_dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set band_reach [expr {round(($port_band + 1.0) * $band_dbu)}]

set moved 0
foreach inst [$band_group getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    set name [$inst getName]
    set near 0
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            set near 1
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getName] eq $name} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {$found} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
                if {$y <= $band_reach} {
                    set near 1
                }
            }
        }
    }
    if {$near || $count == 0} {
        continue
    }
    $band_group removeInst $inst
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
    puts [format "band: %s left the port band for (%.1f, %.1f)" $name \
        [expr {$sum_x / $count / $band_dbu}] [expr {$sum_y / $count / $band_dbu}]]
    incr moved
}
puts "band: $moved cells moved out of the port band"
