# ==============================================================================
# flat_timing.tcl : a level and its hardened blocks timed flat
# ==============================================================================

# Sourced by a level's flat_timing.tcl after its settings. Each session times
# one mode at one corner on one side. The slow corner judges setup, recovery
# and gating, and hold and removal as well, since the skew between separately
# built trees grows there. The fast corner judges hold and removal.

set session      ${flat_check}_${flat_mode}_${flat_corner}_$flat_side
set report       $flat_dir/$session.rpt
set figures_file $flat_dir/$session.txt
file mkdir $flat_dir
file delete -force $report $figures_file

if {$flat_check ni {flat fixed}} {
    error "flat timing: FLAT_CHECK is flat or fixed, not $flat_check"
}
if {"$flat_corner $flat_side" ni {{SS setup} {SS hold} {FF hold}}} {
    error "flat timing: FLAT_CORNER and FLAT_SIDE are SS setup, SS hold or FF hold, not $flat_corner $flat_side"
}
set side [dict get {setup max hold min} $flat_side]
set side_name $flat_side

set figures {}
proc figure {name value} {
    lappend ::figures $name $value
    puts "flat: $::session $name $value"
}

proc lookup {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The hierarchy is kept, because read_spef -path needs it, so the blocks'
# netlists stand in their module's place and every block instance takes its
# own copy of the block's parasitics.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [kit_libs $flat_corner] $macro_libs] {
    read_liberty $lib
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier $level

# Gates timed as sign-off times them, so that a partition's own paths read
# as in the partition's sign-off.
layout_signoff_timer

read_spef $top_spef
foreach inst $part_instances {
    read_spef -path $inst $part_spef
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A driver left without parasitics is timed with no wire. Those whose net
# reaches no other pin (unused carry and sum outputs, unread SRAM bits) are
# harmless and only counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> expected listing]} {
    error "flat timing: unparsed annotation report: [string range $annotation 0 200]"
}
set unannotated_loaded {}
set unannotated_idle 0
foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $pin]]
    if {[llength $loads] > 1} {
        lappend unannotated_loaded $name
    } else {
        incr unannotated_idle
    }
}
if {[llength $unannotated_loaded] + $unannotated_idle != $expected} {
    error "flat timing: $expected unannotated drivers reported, [expr {[llength $unannotated_loaded] + $unannotated_idle}] listed"
}
figure unannotated_loaded_drivers [llength $unannotated_loaded]
figure unannotated_idle_drivers $unannotated_idle

set out [open $report w]
puts $out "Session $session: $flat_check timing in $flat_mode at $flat_corner, $side_name judged"
puts $out "Timer: the inputs of a gate are taken one at a time, as sign-off takes them\n"
puts $out "Drivers with loads and no parasitics: [llength $unannotated_loaded]"
foreach name $unannotated_loaded {
    puts $out "  $name"
}
close $out

if {$flat_check eq "fixed"} {
    source flow/common/fixed_insertion.tcl
} else {
    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------
    # Port budgets count from the mean arrival at the registers, which flat
    # takes in the partitions' registers as well as the top's.
    set ::clock_tree_built 1
    read_sdc $flat_sdc

    # --------------------------------------------------------------------------
    # Clocks by level
    # --------------------------------------------------------------------------
    # The mode's case analysis must leave each partition's registers on the
    # clock of that mode alone, but for its switch's own registers. The mean
    # late arrival of each group shows how far the flat reference for port
    # budgets, the mean over all of a clock's registers, lies from the top's
    # own, which leaves the partitions out.
    set counts [dict create]
    set sums [dict create]
    foreach pin [all_registers -clock_pins] {
        set owner top
        foreach inst $part_instances {
            if {[string match $inst/* [get_full_name $pin]]} {
                set owner $inst
            }
        }
        set arrival [get_property $pin arrival_max_rise]
        foreach clock [get_property $pin clocks] {
            set key [list [get_name $clock] $owner]
            dict incr counts $key
            if {[string is double -strict $arrival]} {
                dict set sums $key [expr {[lookup $sums $key] + $arrival}]
            }
        }
    }
    set out [open $report a]
    puts $out "\nRegister clock pins by clock: count and mean late arrival in ps"
    foreach clock [all_clocks] {
        set row [format "  %-10s" [get_name $clock]]
        foreach owner [concat top $part_instances] {
            set key [list [get_name $clock] $owner]
            set count [lookup $counts $key]
            set mean [expr {$count ? [lookup $sums $key] / $count : 0.0}]
            append row [format "  %s %5d %6.1f" $owner $count $mean]
        }
        puts $out $row
    }
    close $out

    # --------------------------------------------------------------------------
    # Constraint gaps
    # --------------------------------------------------------------------------
    check_setup -verbose >> $report
    with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints}
    set unconstrained [llength [lsearch -all -regexp [split $gaps \n] {^\s+\S}]]
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $gaps -> expected] ? $expected != $unconstrained
            : $unconstrained || [string trim $gaps] ne ""} {
        error "flat timing: unparsed constraint check: [string range $gaps 0 200]"
    }
    figure unconstrained_endpoints $unconstrained

    # --------------------------------------------------------------------------
    # Slack
    # --------------------------------------------------------------------------
    figure ${side_name}_wns_ps [format %.1f [sta::worst_slack -$side]]
    figure ${side_name}_tns_ps [format %.1f [sta::total_negative_slack -$side]]
    figure ${side_name}_violating_endpoints [sta::endpoint_violation_count $side]

    # Worst path of each group, for the log.
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set launch [get_property $end startpoint_clock]
        puts [format "flat: %s worst %s to %s %.1f ps %s -> %s" $session \
            [expr {$launch eq "" ? "none" : [get_name $launch]}] [get_name [get_property $end endpoint_clock]] \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }

    report_checks -path_delay $side -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay $side -group_path_count 10 -format end -digits 1 >> $report

    set out [open $report a]
    puts $out "\nEvery failing endpoint"
    close $out
    report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 1 >> $report
}

# ------------------------------------------------------------------------------
# Port table
# ------------------------------------------------------------------------------
# With FLAT_PORT_TABLE set, the worst slack from each of the level's table
# ports, for a later stage that sizes their paths.
if {[info exists ::env(FLAT_PORT_TABLE)]} {
    set out [open $::env(FLAT_PORT_TABLE) w]
    foreach path [find_timing_paths -from [get_ports $port_table_ports] -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $out [format "%s %.1f" [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
    close $out
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set out [open $figures_file w]
foreach {name value} [concat [list check $flat_check mode $flat_mode corner $flat_corner side $side_name] $figures] {
    puts $out "$name $value"
}
close $out
