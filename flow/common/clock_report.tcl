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
# their arrival; its own insertion comes from its views.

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

foreach mode_clock $mode_clocks {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {[string match $tree_exclude [get_full_name $pin]] || ![get_property $cell is_sequential]
            || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        if {[lsearch -exact [get_name [get_property $pin clocks]] $mode_clock] < 0} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    foreach {master pins} $clock_macro_pins {
        foreach inst [get_cells -hierarchical -filter "ref_name == $master" *] {
            foreach pin_name $pins {
                set pin [get_pins [get_full_name $inst]/$pin_name]
                if {[lsearch -exact [get_name [get_property $pin clocks]] $mode_clock] >= 0} {
                    lappend arrivals [get_property $pin arrival_max_rise]
                }
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "clock report: no clock pin of $mode_clock found in $mode_name"
    }
    clock_figures "$mode_name $mode_clock" $arrivals

    foreach {master pins} $block_clock_pins {
        foreach inst [get_cells -hierarchical -filter "ref_name == $master" *] {
            foreach pin_name $pins {
                set pin [get_pins [get_full_name $inst]/$pin_name]
                if {[lsearch -exact [get_name [get_property $pin clocks]] $mode_clock] >= 0} {
                    puts [format "clock: %s %s block pin %s arrival %.1f ps" $mode_name $mode_clock \
                        [get_full_name $pin] [get_property $pin arrival_max_rise]]
                }
            }
        }
    }
}
