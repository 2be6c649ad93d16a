# ==============================================================================
# eco_ports.tcl : DFI input delay for hold across the hierarchy
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

set ::clock_tree_built 1
set from_stage eco_clocks
source flow/common/open_stage.tcl
set_extraction_rules_file $kit_dir/rcx_patterns.rules

# Runs after the clock offsets, and the ECO starts from its database. Each
# DFI input that
# flat timing reads short of eco_port_hold_aim at FF in the reduced bin gets
# delay between its port buffer and the partition pin, from a weaker port
# buffer, a delay cell or both. A choice may cost at SS what the port keeps
# of full-bin setup in flat timing, in the fixed-insertion check and at the
# top, less eco_port_setup_keep. The delay of each choice is read here, from
# the port to the partition pin, at FF early and at SS late.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
layout_extract_for_timing $kit_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Port tables
# ------------------------------------------------------------------------------
proc read_port_table {file_name} {
    set table [dict create]
    set file [open $file_name r]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "eco ports: unparsed line in $file_name: $line"
        }
        lassign $line port slack
        if {![dict exists $table $port] || $slack < [dict get $table $port]} {
            dict set table $port $slack
        }
    }
    close $file
    return $table
}

set hold_table [read_port_table $build_dir/ports/flat_reduced_bin_FF_hold.ports]
set setup_tables {}
foreach name {flat_full_bin_SS_setup fixed_full_bin_SS_setup top_full_bin_SS_setup} {
    lappend setup_tables [read_port_table $build_dir/ports/$name.ports]
}

# ------------------------------------------------------------------------------
# Delay of the port's way to its partition pin
# ------------------------------------------------------------------------------
proc pin_arrivals {pin} {
    set early 1e30
    set late -1e30
    foreach edge {rise fall} {
        set value [get_property $pin arrival_min_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            set early [expr {min($early, $value)}]
        }
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            set late [expr {max($late, $value)}]
        }
    }
    if {$early > 1e20 || $late < -1e20} {
        error "eco ports: no arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc pin_location {pin} {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc part_pin {port} {
    set net [get_nets -of_objects [get_ports $port]]
    set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    if {[llength $buffer] != 1} {
        error "eco ports: $port drives [llength $buffer] cells, not its port buffer alone"
    }
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1 || ![string match u_part*/* [get_full_name $loads]]} {
        error "eco ports: the port buffer of $port drives [llength $loads] pins, not one partition pin"
    }
    return [list $buffer $loads]
}

# ------------------------------------------------------------------------------
# Choices
# ------------------------------------------------------------------------------
# Every weaker port buffer, alone and behind each delay cell. A choice that
# meets the aim within the setup room and costs least at SS is taken, and
# where none meets it, the one that comes nearest within the room.
set band [$block findGroup $port_band_group]
set report [open $build_dir/reports/eco_ports.rpt w]
puts $report [format "%-28s %7s %7s %-26s %7s %7s" port need room choice ff ss]
set changed 0
set short 0
set worst_left 1e9
layout_follow_edits

foreach port [lsort -dictionary [dict keys $hold_table]] {
    set need [expr {$eco_port_hold_aim - [dict get $hold_table $port]}]
    if {$need <= 0} {
        continue
    }
    set room 1e9
    foreach table $setup_tables {
        if {![dict exists $table $port]} {
            error "eco ports: $port has no full-bin setup figure"
        }
        set room [expr {min($room, [dict get $table $port])}]
    }
    set room [expr {$room - $eco_port_setup_keep}]

    lassign [part_pin $port] buffer pin
    set first_cell [get_property $buffer ref_name]
    set kept [[$block findInst [get_full_name $buffer]] isDoNotTouch]
    if {$kept} {
        unset_dont_touch $buffer
    }
    lassign [pin_arrivals $pin] early0 late0

    # Port buffers are tried in place. A delay cell's own share is read
    # once, on the first port that wants it, and added to each port buffer.
    set swaps {}
    foreach swap_cell [concat [list $first_cell] $eco_port_swap_cells] {
        replace_cell $buffer [lindex [get_lib_cells */$swap_cell] 0]
        lassign [pin_arrivals $pin] early late
        lappend swaps [list $swap_cell [expr {$early - $early0}] [expr {$late - $late0}]]
    }
    replace_cell $buffer [lindex [get_lib_cells */$first_cell] 0]

    set best {}
    foreach delay_cell [concat [list ""] $eco_port_delay_cells] {
        set cell_gain 0.0
        set cell_cost 0.0
        if {$delay_cell ne ""} {
            if {![info exists delay_share($delay_cell)]} {
                begin_trial
                lassign [pin_location $pin] x y
                insert_buffer -load_pins $pin -buffer_cell $delay_cell -location [list $x $y] \
                    -buffer_name eco_port_hold -net_name eco_port_hold
                lassign [pin_arrivals $pin] early late
                end_trial -undo
                set delay_share($delay_cell) [list [expr {$early - $early0}] [expr {$late - $late0}]]
                puts [format "eco ports: %s adds %.1f ps at FF and %.1f ps at SS" $delay_cell {*}$delay_share($delay_cell)]
            }
            lassign $delay_share($delay_cell) cell_gain cell_cost
        }
        foreach swap $swaps {
            lassign $swap swap_cell swap_gain swap_cost
            set gain [expr {$cell_gain + $swap_gain}]
            set cost [expr {$cell_cost + $swap_cost}]
            if {$cost > max($room, 0.0)} {
                continue
            }
            set met [expr {$gain >= $need}]
            set key [list $met [expr {$met ? -$cost : $gain}]]
            if {$best eq "" || [lindex $key 0] > [lindex $best 0 0]
                    || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] > [lindex $best 0 1])} {
                set best [list $key $delay_cell $swap_cell $gain $cost]
            }
        }
    }
    if {$best eq ""} {
        error "eco ports: $port has no choice within $room ps of full-bin setup room"
    }

    lassign $best key delay_cell swap_cell gain cost
    if {$delay_cell ne ""} {
        lassign [pin_location $pin] x y
        set new_cell [insert_buffer -load_pins $pin -buffer_cell $delay_cell -location [list $x $y] \
            -buffer_name eco_port_hold -net_name eco_port_hold]
        $band addInst [$block findInst [get_full_name $new_cell]]
    }
    if {$swap_cell ne $first_cell} {
        replace_cell $buffer [lindex [get_lib_cells */$swap_cell] 0]
    }
    if {$kept} {
        set_dont_touch $buffer
    }
    lassign [pin_arrivals $pin] early late
    set gain [expr {$early - $early0}]
    set cost [expr {$late - $late0}]
    if {$delay_cell ne "" || $swap_cell ne $first_cell} {
        incr changed
    }
    if {$gain < $need} {
        incr short
        set worst_left [expr {min($worst_left, $gain - $need)}]
    }
    puts $report [format "%-28s %7.1f %7.1f %-26s %7.1f %7.1f" $port $need $room \
        [string trim "$delay_cell $swap_cell"] $gain $cost]
}
close $report
puts [format "eco ports: %d ports changed, %d short of the aim%s" $changed $short \
    [expr {$short ? [format ", by up to %.1f ps" [expr {-$worst_left}]] : ""}]]

set result [layout_follow_edits -detailed \
    -route_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer] \
    -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules]]
puts "eco: $result"

set violations [route_violations $build_dir/reports/eco_ports_route_drc.rpt]
puts "route: $violations router violations after the port delay"
filler_placement $filler_cells
global_connect
check_placement -verbose

# The DEF is extracted by sign-off's extractor for the ECO's hold repair.
write_db  $build_dir/eco_ports.odb
write_def $build_dir/eco_ports.def
