# ==============================================================================
# fixed_insertion.tcl : channel ports against the PHY's fixed insertion
# ==============================================================================

# Sourced by flat_timing.tcl once the design is read. The PHY launches and
# captures each channel port on its own edge, the fixed insertion after the
# block's clock pin, at every corner. That edge is a virtual clock here,
# with the fixed figure as its latency, and the channel ports are timed
# against it. The partition registers keep their real propagated trees, so
# a tree that is early or late against the figure moves the slack.

if {![dict exists $fixed_insertion $flat_mode]} {
    error "fixed insertion: no fixed figure for mode $flat_mode"
}
set latency [dict get $fixed_latency $flat_mode]
set clocks  [dict get $fixed_insertion $flat_mode]
set period  [dict get $fixed_period $flat_mode]

# ------------------------------------------------------------------------------
# Constraints and clocks
# ------------------------------------------------------------------------------
# The constraints are read as before the clock tree, so that each port delay
# names its clock alone, and the channel ports' delays are then replaced.
set ::clock_tree_built 0
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

foreach clock [lsort -unique $clocks] {
    create_clock -name ${clock}_phy -period $period
    set_clock_latency -source $latency [get_clocks ${clock}_phy]
    set_clock_uncertainty -setup [expr {$fixed_setup_share * $period}] [get_clocks ${clock}_phy]
    set_clock_uncertainty -hold $fixed_hold_uncertainty [get_clocks ${clock}_phy]
}
figure fixed_latency_ps $latency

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

set dfi_delay [dict get $fixed_dfi_delay $flat_mode]
set cmd_delay [expr {$fixed_cmd_share * $period}]
foreach clock $clocks channel [lsearch -all $clocks *] {
    set dfi_inputs [port_list $fixed_dfi_inputs $channel]
    set cmd_inputs [port_list $fixed_cmd_inputs $channel]
    set outputs    [port_list $fixed_outputs $channel]
    unset_input_delay  [concat $dfi_inputs $cmd_inputs]
    unset_output_delay $outputs

    set_input_delay  -clock ${clock}_phy -max $dfi_delay $dfi_inputs
    set_input_delay  -clock ${clock}_phy -min 0          $dfi_inputs
    set_input_delay  -clock ${clock}_phy -max $cmd_delay $cmd_inputs
    set_input_delay  -clock ${clock}_phy -min 0          $cmd_inputs
    set_output_delay -clock ${clock}_phy -max $cmd_delay $outputs
    set_output_delay -clock ${clock}_phy -min 0          $outputs
}

# ------------------------------------------------------------------------------
# Partition leaves
# ------------------------------------------------------------------------------
# Arrival of every partition register's clock pin after the block's clock
# pin, on the side that the session judges, against the fixed figure.
set leaf_property [dict get {max arrival_max_rise min arrival_min_rise} $side]
set out [open $report a]
puts $out "\nPartition leaves from the block's clock pin, $side_name side, fixed figure $latency ps"
set leaf_low  1e9
set leaf_high -1e9
set leaf_pins 0
foreach inst $part_instances clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {![string match $inst/* [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin $leaf_property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            error "fixed insertion: no $side arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        error "fixed insertion: $clock reaches no register of $inst in $flat_mode"
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [format "  %-8s %-7s %6d pins  %7.1f to %7.1f ps, mean %7.1f ps" $inst $clock [llength $arrivals] \
        $low $high $mean]
    set leaf_low  [expr {min($leaf_low, $low)}]
    set leaf_high [expr {max($leaf_high, $high)}]
    incr leaf_pins [llength $arrivals]
}
close $out
figure fixed_register_pins $leaf_pins
figure leaf_low_ps [format %.1f $leaf_low]
figure leaf_high_ps [format %.1f $leaf_high]

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------
set port_count 0
set untimed {}
set outside {}
set worst {}
set tns 0.0
set violating 0
set out [open $report a]
puts $out "\nChannel ports against the PHY's edge at $latency ps, $side_name"

foreach inst $part_instances clock $clocks channel [lsearch -all $part_instances *] {
    set inputs  [concat [port_list $fixed_dfi_inputs $channel] [port_list $fixed_cmd_inputs $channel]]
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
