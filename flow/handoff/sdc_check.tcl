# ==============================================================================
# sdc_check.tcl : hand-off constraints read back on the final netlist
# ==============================================================================

set level       $::env(HANDOFF_LEVEL)
set mode        $::env(HANDOFF_MODE)
set sdc_file    $::env(HANDOFF_SDC)
set report_file $::env(HANDOFF_REPORT)
source flow/$level/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)

# Faults by kind, each with its objects; the first few of each are printed.
set faults [dict create]
proc fault {kind {object ""}} {
    dict lappend ::faults $kind $object
    if {[llength [dict get $::faults $kind]] <= 10} {
        puts "sdc: $::level $::mode fault: $kind[expr {$object ne "" ? ": [string range $object 0 120]" : ""}]"
    }
}

# ------------------------------------------------------------------------------
# Standalone text
# ------------------------------------------------------------------------------
set file [open $sdc_file r]
set text [read $file]
close $file

foreach {pattern kind} {
    {^\s*source\M}          "sources another file"
    {\mexpr\M}              "computes a figure"
    {[\s\{\"]/[A-Za-z_]}    "names an absolute path"
} {
    foreach line [regexp -all -inline -line ".*$pattern.*" $text] {
        fault $kind [string trim $line]
    }
}

# ------------------------------------------------------------------------------
# Final netlist and slow Liberty
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
set block_libs {}
if {[info exists ::env(HANDOFF_BLOCK_LIBS)]} {
    set block_libs $::env(HANDOFF_BLOCK_LIBS)
}
foreach lib [concat [kit_libs SS] $macro_libs $block_libs] {
    read_liberty $lib
}
read_verilog $build_dir/final/$level.v
link_design $level

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every object query of the file must find something. The finders are
# wrapped while the file is read, because the timer only warns and goes on.
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
    rename $finder handoff_$finder
    proc $finder {args} [string map [list FINDER $finder] {
        set found [handoff_FINDER {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fault "FINDER matches nothing" [lindex $args end]
        }
        return $found
    }]
}
try {
    read_sdc $sdc_file
} finally {
    foreach finder $finders {
        rename $finder {}
        rename handoff_$finder $finder
    }
}

# ------------------------------------------------------------------------------
# Constraint check
# ------------------------------------------------------------------------------
# Every warning of the check is a fault, but for a port without an input or
# output delay whose paths are bounded by a path delay exception (raw
# resets, static job levels, statuses and scan outputs, each with its
# reason in the mode's file). Such a port must start or end a timed path.
check_setup -verbose > $report_file
set file [open $report_file r]
set report [split [read $file] "\n"]
close $file

# A spare flop's clock pin is tied low until a metal change uses it, so it
# is no unclocked register of the design; each is counted and named.
set unclocked_heading "unclocked register/latch pins"
set spared 0

set heading ""
set bounded 0
foreach line $report {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^\s+(\S.*)$} $line -> name]} {
        if {$heading eq "input"} {
            if {[llength [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]] == 0} {
                fault "input without a delay or a timed path" $name
            } else {
                incr bounded
            }
        } elseif {$heading eq "output"} {
            if {[llength [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1]] == 0} {
                fault "output without a delay or a timed path" $name
            } else {
                incr bounded
            }
        } elseif {$heading eq $unclocked_heading && [string match {spare_*} $name]} {
            incr spared
        } else {
            fault $heading $name
        }
        continue
    }
    if {[string match "*input ports missing set_input_delay*" $line]} {
        set heading input
    } elseif {[string match "*output ports missing set_output_delay*" $line]} {
        set heading output
    } else {
        regsub {^Warning: There (are|is) \d+ } [string trim $line] {} heading
        set heading [string trimright $heading .]
        if {$heading ne $unclocked_heading} {
            fault $heading
        }
    }
}
if {$spared > 0} {
    puts "sdc: $level $mode $spared spare flops with tied clock pins"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set count 0
dict for {kind objects} $faults {
    set listed [llength [lsearch -all -inline -not -exact $objects ""]]
    puts "sdc: $level $mode $kind, $listed listed"
    incr count
}
puts "sdc: $level $mode read back [expr {$count ? "fails" : "passes"}]: $bounded ports bounded by path delay alone,\
    $count [expr {$count == 1 ? "kind" : "kinds"}] of fault"
if {$count > 0} {
    error "sdc: $sdc_file fails its read-back"
}
