# ==============================================================================
# port_paths.tcl : DFI capture paths balanced between corners
# ==============================================================================

# Sourced by the route repair and the ECO. Each DFI input reaches its capture
# register through buffers and delay cells alone, and the port budget leaves
# these paths a window of only a few buffer delays between hold at FF and
# setup at SS.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Buffer chains
# ------------------------------------------------------------------------------
proc port_path_chains {} {
    global block port_path_ports
    set chains {}
    foreach port [get_ports $port_path_ports] {
        set net [[$block findBTerm [get_name $port]] getNet]
        set cells {}
        set nets {}
        set end ""
        while {$end eq ""} {
            lappend nets $net
            set sinks [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else { continue } }]
            if {[llength $sinks] != 1} {
                error "port paths: net [$net getName] has [llength $sinks] loads, a buffer chain has one"
            }
            set inst [[lindex $sinks 0] getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set end [get_pins [$inst getName]/[[[lindex $sinks 0] getMTerm] getName]]
                break
            }
            lappend cells $inst
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set net [$pin getNet]
                }
            }
        }
        lappend chains [list $end $cells $nets]
    }
    return $chains
}

proc port_path_protect {chains state} {
    foreach chain $chains {
        lassign $chain end cells nets
        foreach inst $cells {
            $inst setDoNotTouch $state
        }
        foreach net $nets {
            $net setDoNotTouch $state
        }
    }
}

# Worst of the hold shortfall at the fast corner and the setup shortfall at
# the slow one, against their margins. The capture registers run on both
# bins' clocks, so each end has a path for each.
proc port_path_slack {end side corner} {
    set slacks [lmap path [find_timing_paths -to $end -path_delay $side -corner $corner] {get_property $path slack}]
    return [tcl::mathfunc::min {*}$slacks]
}

proc port_path_score {end} {
    global port_path_setup_margin port_path_hold_margin
    set setup [port_path_slack $end max slow]
    set hold  [port_path_slack $end min fast]
    expr {min($hold - $port_path_hold_margin, $setup - $port_path_setup_margin)}
}

set chains [port_path_chains]
port_path_protect $chains 0

# ------------------------------------------------------------------------------
# SLVT chains
# ------------------------------------------------------------------------------
# Before routing, every buffer on the paths becomes SLVT and hold is padded
# with SLVT buffers alone. Where a level names port_path_stripped, the
# chains' cells of those masters go first, and the padding replaces their
# delay. A routed layout keeps its cells and wires.
if {!$port_path_routed && [info exists port_path_stripped]} {
    set stripped {}
    foreach chain $chains {
        foreach inst [lindex $chain 1] {
            foreach pattern $port_path_stripped {
                if {[string match $pattern [[$inst getMaster] getName]]} {
                    lappend stripped [$inst getName]
                    break
                }
            }
        }
    }
    if {[llength $stripped] > 0} {
        remove_buffers {*}$stripped
    }
    puts "port paths: [llength $stripped] cells of [join $port_path_stripped] taken out of the chains"
    set chains [port_path_chains]
}
if {!$port_path_routed} {
    set swapped 0
    foreach chain $chains {
        foreach inst [lindex $chain 1] {
            set master [[$inst getMaster] getName]
            regsub {_[A-Z]+$} $master _$port_path_flavour fast
            if {$fast ne $master} {
                replace_cell [get_cells [$inst getName]] [get_lib_cells */$fast]
                incr swapped
            }
        }
    }
    puts "port paths: $swapped buffers swapped to $port_path_flavour"

    set_dont_use $port_path_barred
    repair_timing -hold -setup_margin $port_path_setup_margin -hold_margin $port_path_hold_margin
    unset_dont_use $port_path_barred
    set chains [port_path_chains]
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Each chain takes, one cell at a time, the flavour (and before routing the
# size) that best evens out its hold and setup shortfalls. The capture
# register may change flavour too, and before routing the size of
# port_path_capture_sizes where a level names them; otherwise it keeps its
# size. A flavour swap keeps the footprint, so a routed layout needs no new
# wires.
set sizes [expr {$port_path_routed ? {} : $port_path_sizes}]
set capture_sizes {}
if {!$port_path_routed && [info exists port_path_capture_sizes]} {
    set capture_sizes $port_path_capture_sizes
}
set moved 0
set worst 1e9
foreach chain $chains {
    lassign $chain end cells
    set capture [get_cells -of_objects $end]
    set names [concat [lmap inst $cells {get_cells [$inst getName]}] [list $capture]]
    set best [port_path_score $end]
    while {1} {
        set move {}
        foreach name $names {
            set current [get_property $name ref_name]
            regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $current -> size flavour
            set other_sizes [expr {[get_full_name $name] eq [get_full_name $capture] ? $capture_sizes : $sizes}]
            set choices {}
            foreach other [concat [list $size] $other_sizes] {
                foreach other_flavour $port_path_flavours {
                    lappend choices ${other}_ASAP7_75t_$other_flavour
                }
            }
            foreach master [lsort -unique $choices] {
                if {$master eq $current} {
                    continue
                }
                replace_cell $name [get_lib_cells */$master]
                set score [port_path_score $end]
                if {$score > $best + 0.05} {
                    set best $score
                    set move [list $name $master]
                }
            }
            replace_cell $name [get_lib_cells */$current]
        }
        if {$move eq ""} {
            break
        }
        replace_cell {*}$move
        incr moved
    }
    set worst [expr {min($worst, $best)}]
}
puts [format "port paths: %d cells changed, worst shortfall %.1f ps" $moved [expr {max(0.0, -$worst)}]]

port_path_protect [port_path_chains] 1
