# ==============================================================================
# synth.tcl : gatesyn script for every level
# ==============================================================================

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
# Words are name=value: level, top, files (a list file), sdc, out, threads,
# and optionally blackbox, views (Liberty of hardened blocks), key_lanes,
# effort and keep_hierarchy (1 for a netlist that counts cells by module;
# the flow's netlist is flat).
set arg [dict create blackbox {} views {} key_lanes {} effort medium keep_hierarchy 0]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        error "synth.tcl: word '$word' is not name=value"
    }
    if {[lsearch -exact {level top files sdc out threads blackbox views key_lanes effort keep_hierarchy} $name] < 0} {
        error "synth.tcl: unknown word $name"
    }
    dict set arg $name $value
}
foreach name {level top files sdc out threads} {
    if {![dict exists $arg $name] || [dict get $arg $name] eq ""} {
        error "synth.tcl: $name= is missing"
    }
}
set level   [dict get $arg level]
set top     [dict get $arg top]
set out     [dict get $arg out]
file mkdir $out

source flow/kit.tcl

set_thread_count [dict get $arg threads]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first file sets the units (ps, fF), so the SRAM views come last.
foreach lib [kit_libs SS] {
    read_liberty $lib
}
foreach lib [dict get $arg views] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set_dont_use $synth_dont_use_cells

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
flow_source $kit_rc

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set sources {}
set list_file [open [dict get $arg files] r]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_file
if {[llength $sources] == 0} {
    error "synth.tcl: [dict get $arg files] names no source"
}

# The SRAMs and hardened blocks stay instances; their Liberty gives the arcs.
foreach box [concat {fakeregfile_128x64 fakeregfile_64x64} [dict get $arg blackbox]] {
    read_rtl -blackbox $box
}
if {[dict get $arg key_lanes] ne ""} {
    read_rtl -define NHE_KEY_LANES=[dict get $arg key_lanes]
}
read_rtl -top $top {*}$sources

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers pair by name with the RTL, so the sign-off structure check and
# the equivalence check can follow them. Registers are never stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[dict get $arg keep_hierarchy]} {
    set_keep_hierarchy -all
}

link_design $top

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff [dict get $arg sdc]

# ------------------------------------------------------------------------------
# Hand-placed cells
# ------------------------------------------------------------------------------
# Before synthesis the only library cells are those that the RTL wrappers
# place by hand: clock gates, clock switches, test clock muxes and reset
# gates. They stay as written; an always-enabled gate would else go.
set hand_cells [get_cells -hierarchical -quiet -filter {ref_name =~ *_ASAP7_75t_*} *]
puts "synth.tcl: [llength $hand_cells] hand-placed cells kept"
if {[llength $hand_cells] > 0} {
    set_dont_touch $hand_cells
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort [dict get $arg effort]

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------
report_results                            > $out/results.rpt
report_cell_usage                         > $out/cell_usage.rpt
report_design_area                        > $out/area.rpt
report_estimate -path_count 20            > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_netlist $out/$level.v

report_results
