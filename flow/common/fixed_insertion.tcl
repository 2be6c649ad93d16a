# ==============================================================================
# fixed_insertion.tcl : channel ports against the fixed partition insertion
# ==============================================================================

# Sourced by flat_timing.tcl once the design is read. The PHY counts each
# channel port budget from partition leaves clocked exactly the fixed
# insertion after the block's clock pin, where sign-off counts it from the
# mean arrival at the top's registers. Both ends of every port path are put
# at the fixed figure here. The constraints are read as before the clock
# tree, so that each port delay names its clock alone, and that clock gets
# the fixed figure as source latency. Each partition register's clock pin
# then gets a set latency of zero, which clocks it at exactly the source
# latency while it keeps its real clock slew. The rest of the tree stays
# propagated and takes no part in these paths, which the check confirms
# register by register.

# Both ends move with the figure, so the slack does not depend on it and
# measures each port path against its budget alone.

if {![dict exists $fixed_insertion $flat_mode]} {
    error "fixed insertion: no fixed figure for mode $flat_mode"
}
set latency [dict get $fixed_latency $flat_mode]
set clocks  [dict get $fixed_insertion $flat_mode]

# ------------------------------------------------------------------------------
# Constraints and clocks
# ------------------------------------------------------------------------------
set ::clock_tree_built 0
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

foreach clock [lsort -unique $clocks] {
    set_clock_latency -source $latency [get_clocks $clock]
}
set fixed_pins 0
foreach inst $part_instances clock $clocks {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match $inst/* [get_full_name $pin]]
                && $clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "fixed insertion: $clock reaches no register of $inst in $flat_mode"
    }
    set_clock_latency -clock $clock 0 $pins
    incr fixed_pins [llength $pins]
}
figure fixed_latency_ps $latency
figure fixed_register_pins $fixed_pins

# ------------------------------------------------------------------------------
# Channel ports
# ------------------------------------------------------------------------------
proc port_list {patterns channel} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_ports [format $pattern $channel]]
    }
    return $found
}

set port_count 0
set untimed {}
set outside {}
set worst {}
set tns 0.0
set violating 0
set out [open $report a]
puts $out "\nChannel ports with partition registers at $latency ps, $side_name"

foreach inst $part_instances clock $clocks channel [lsearch -all $part_instances *] {
    set inputs  [port_list $fixed_inputs $channel]
    set outputs [port_list $fixed_outputs $channel]

    # Every port must have a timed path.
    foreach port [concat $inputs $outputs] {
        incr port_count
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend untimed [get_full_name $port]
        }
    }

    # Input paths, worst per register.
    set ends [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    # Output paths, worst per port and launching register.
    lappend ends {*}[find_timing_paths -to $outputs -path_delay $side -group_path_count 1000000 \
                         -endpoint_path_count 1000 -unique_paths_to_endpoint]

    set channel_worst {}
    set endpoint_slack [dict create]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set stop  [get_full_name [get_property $end endpoint]]
        set register [expr {[string match */* $start] ? $start : $stop}]
        if {![string match $inst/* $register]} {
            lappend outside $register
        }
        set slack [get_property $end slack]
        if {![dict exists $endpoint_slack $stop] || $slack < [dict get $endpoint_slack $stop]} {
            dict set endpoint_slack $stop $slack
        }
        if {$channel_worst eq "" || $slack < [lindex $channel_worst 0]} {
            set channel_worst [list $slack $start $stop]
        }
    }
    dict for {stop slack} $endpoint_slack {
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr violating
        }
    }
    if {$channel_worst eq ""} {
        error "fixed insertion: no port path of channel $channel in $flat_mode"
    }
    lassign $channel_worst slack start stop
    puts [format "flat: %s channel %d worst %.1f ps %s -> %s" $session $channel $slack $start $stop]
    puts $out [format "  channel %d: %d paths, worst %.1f ps from %s to %s" $channel [llength $ends] $slack $start $stop]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst $channel_worst
    }
}

puts $out "\nPorts without a timed path: [llength $untimed]"
foreach name $untimed {
    puts $out "  $name"
}
puts $out "Port paths with a register outside its partition: [llength $outside]"
foreach name [lsort -unique $outside] {
    puts $out "  $name"
}
close $out

figure fixed_ports $port_count
figure fixed_ports_untimed [llength $untimed]
figure fixed_registers_outside [llength [lsort -unique $outside]]
figure ${side_name}_wns_ps [format %.1f [lindex $worst 0]]
figure ${side_name}_tns_ps [format %.1f $tns]
figure ${side_name}_violating_endpoints $violating

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
lassign $worst slack start stop
if {[llength [get_ports -quiet $start]]} {
    set worst_path [list -from [get_ports $start] -to [get_pins $stop]]
} else {
    set worst_path [list -through [get_pins $start] -to [get_ports $stop]]
}
report_checks {*}$worst_path -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
