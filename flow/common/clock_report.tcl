# ==============================================================================
# clock_report.tcl : insertion and skew by mode at the slow corner
# ==============================================================================

# Sourced with the level's settings and report_stage, mode_name and
# mode_clocks set. Each functional mode is timed in a session of its own
# constraints at the slow corner, so that neither the fast corner nor the
# other mode's case analysis mixes in. Insertion counts from the clock port
# to each register or macro clock pin of the tree. The clock switches' own
# registers stand before the trees and are left out, and so are the clock
# gates, which are no sinks. A hardened block's clock pins are listed with
# their arrival; its own insertion comes from its views. Each clock's pins
# are also given by tree, so that an island's leaves show apart from the
# clk_bd tree in the reduced bin.

read_db $build_dir/$report_stage.odb
foreach lib $slow_libs {
    read_liberty $lib
}
set clock_tree_built 1
read_sdc $mode_sdc
source $kit_rc
if {[info exists report_spef]} {
    read_spef $report_spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

proc clock_figures {label arrivals} {
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach value $arrivals {
        set sum [expr {$sum + $value}]
    }
    puts [format "clock: %s pins %d insertion mean %.1f max %.1f min %.1f spread %.1f ps" \
        $label [llength $arrivals] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] \
        [lindex $arrivals 0] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

proc pin_clocks {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

# A tree is named after the first cell above the pin that is neither a
# buffer, an inverter nor a clock gate (the test multiplexer of a root), less
# the cell's own name. Nets already walked keep their answer.
proc tree_root {pin clock_name} {
    global root_of_net
    set walked {}
    while {1} {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            error "clock report: [get_full_name $pin] has no net"
        }
        set net_name [get_full_name $net]
        if {[info exists root_of_net($clock_name,$net_name)]} {
            set root $root_of_net($clock_name,$net_name)
            break
        }
        lappend walked $net_name
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            set ports [get_ports -of_objects $net]
            if {[llength $ports] != 1} {
                error "clock report: net $net_name has no single driver"
            }
            set root [get_full_name $ports]
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
            && ![get_property $cell is_clock_gate]} {
            set cell_name [get_full_name $cell]
            set cut [string last . $cell_name]
            set root [expr {$cut > 0 ? [string range $cell_name 0 [expr {$cut - 1}]] : $cell_name}]
            break
        }
        set pin ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[lsearch -exact [pin_clocks $input] $clock_name] >= 0} {
                set pin $input
                break
            }
        }
        if {$pin eq ""} {
            error "clock report: no input of [get_full_name $cell] carries $clock_name"
        }
    }
    foreach net_name $walked {
        set root_of_net($clock_name,$net_name) $root
    }
    return $root
}

foreach mode_clock $mode_clocks {
    set arrivals {}
    array unset tree_arrivals
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {[string match $tree_exclude [get_full_name $pin]] || ![get_property $cell is_sequential]
            || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        if {[lsearch -exact [pin_clocks $pin] $mode_clock] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        lappend tree_arrivals([tree_root $pin $mode_clock]) $arrival
    }
    foreach {master pins} $clock_macro_pins {
        foreach inst [get_cells -hierarchical -filter "ref_name == $master" *] {
            foreach pin_name $pins {
                set pin [get_pins [get_full_name $inst]/$pin_name]
                if {[lsearch -exact [pin_clocks $pin] $mode_clock] >= 0} {
                    set arrival [get_property $pin arrival_max_rise]
                    lappend arrivals $arrival
                    lappend tree_arrivals([tree_root $pin $mode_clock]) $arrival
                }
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "clock report: no clock pin of $mode_clock found in $mode_name"
    }
    clock_figures "$mode_name $mode_clock" $arrivals
    foreach root [lsort [array names tree_arrivals]] {
        clock_figures "$mode_name $mode_clock tree $root" $tree_arrivals($root)
    }

    foreach {master pins} $block_clock_pins {
        foreach inst [get_cells -hierarchical -filter "ref_name == $master" *] {
            foreach pin_name $pins {
                set pin [get_pins [get_full_name $inst]/$pin_name]
                if {[lsearch -exact [pin_clocks $pin] $mode_clock] >= 0} {
                    puts [format "clock: %s %s block pin %s arrival %.1f ps" $mode_name $mode_clock \
                        [get_full_name $pin] [get_property $pin arrival_max_rise]]
                }
            }
        }
    }
}
