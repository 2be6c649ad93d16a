# ==============================================================================
# scan_stitch.tcl : scan chains by location
# ==============================================================================

# Sourced after global placement with the level's settings: scan_chains
# (pairs of scan in and scan out ports) and scan_end_avoid (patterns of
# flops that must not end a chain, matched against names without escapes).

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set chain_count [llength $scan_chains]
if {[llength $flops] < $chain_count} {
    error "scan: [llength $flops] scan flops for $chain_count chains"
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Flops are split into vertical strips of equal count, one a chain, and each
# strip is walked in bands from south to north, snaking east and west.
set flops [lsort -real -index 1 $flops]
set band 2.7

# The cell that drives a flop's clock pin before the tree is built: a clock
# gate, or the root for free-running flops.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] getName]
        }
    }
    return [$net getName]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last  [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set ordered {}
    foreach entry $keyed {
        lappend ordered [lindex $entry 0]
    }

    # A level that sets scan_clock_groups walks, in each run of that many
    # bands, the flops of each clock gate in turn. A shift between flops
    # behind different gates meets their skew, which costs hold buffers, and
    # the runs keep the hops between gates short.
    if {[info exists scan_clock_groups] && $scan_clock_groups > 0} {
        set runs [dict create]
        foreach entry $keyed {
            lassign $entry inst row
            dict lappend runs [expr {$row / $scan_clock_groups}] [list [clock_group $inst] $inst]
        }
        set ordered {}
        dict for {run members} $runs {
            set groups [dict create]
            foreach member $members {
                dict lappend groups {*}$member
            }
            dict for {group insts} $groups {
                lappend ordered {*}$insts
            }
        }
    }

    # A chain must not end on a flop that the settings name, such as the
    # first stage of a synchronizer.
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set avoided 0
        foreach pattern $scan_end_avoid {
            if {[string match $pattern [string map [list "\\" ""] [[lindex $ordered $index] getName]]]} {
                set avoided 1
            }
        }
        if {!$avoided} {
            break
        }
    }
    if {$index < 0} {
        error "scan: chain $chain has no flop that may end it"
    }
    if {$index != $last} {
        set end [lindex $ordered $index]
        set ordered [lreplace $ordered $index $index]
        lappend ordered $end
    }
    lappend chains $ordered
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

set stitched 0
foreach ports $scan_chains ordered $chains {
    lassign $ports in_port out_port

    set in_term [$block findBTerm $in_port]
    if {$in_term eq "NULL" || $in_term eq ""} {
        error "scan: no port $in_port"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL" || $previous eq ""} {
        set previous [odb::dbNet_create $block $in_port]
        $in_term connect $previous
    }

    foreach inst $ordered {
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL" && [$scan_in getNet] ne ""} {
            $scan_in disconnect
        }
        $scan_in connect $previous
        set previous [output_net $block $inst]
        incr stitched
    }

    # The scan output's tie cell from the RTL goes once nothing else reads it.
    set out_term [$block findBTerm $out_port]
    if {$out_term eq "NULL" || $out_term eq ""} {
        error "scan: no port $out_port"
    }
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL" && $old_net ne ""} {
        set loads 0
        set drivers {}
        foreach pin [$old_net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach driver $drivers {
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan: $in_port to $out_port through [llength $ordered] flops"
}
puts "scan: $stitched flops in $chain_count chains"
