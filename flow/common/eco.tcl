# ==============================================================================
# eco.tcl : last hold and slew repair on the routed database
# ==============================================================================

# Sourced by each level's stage after its settings. The routed design is
# extracted, repaired, routed again where it changed and extracted again;
# a round that makes timing worse is taken back by the repair itself. A
# level with routed stages after the fill names the last in eco_from_stage.

set ::clock_tree_built 1
set from_stage [expr {[info exists eco_from_stage] ? $eco_from_stage : "16_fill"}]
source flow/common/open_stage.tcl
set_extraction_rules_file $kit_dir/rcx_patterns.rules

set report_dir $build_dir/reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set before_setup [sta::worst_slack -max]
set before_hold  [sta::worst_slack -min]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.rpt
puts [format "eco: before wns %.1f ps, hold %.1f ps" $before_setup $before_hold]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Fillers go first, so that hold buffers and resized cells find room, and
# come back once the changed nets are routed.
remove_fillers
if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}

# Where the level names sign-off's extraction of the stage that it starts
# from, hold is first repaired on it. The router's own extraction reads some hold paths
# between clock trees up to 5 ps more optimistic than sign-off does.
if {[info exists signoff_hold_spef]} {
    read_spef $signoff_hold_spef
    puts [format "eco: hold %.1f ps on sign-off's extraction" [sta::worst_slack -min]]
    layout_follow_edits
    layout_hold_repair $eco_hold_margin
    set result [layout_follow_edits -detailed \
        -route_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer] \
        -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules]]
    puts "eco: $result"
}

layout_routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin $kit_dir/rcx_patterns.rules \
    $min_route_layer $max_route_layer
if {[info exists hold_cells]} {
    set_dont_use $hold_cells
}

# The level's port paths were kept out of the repair and are evened out on
# the extracted wires, by swaps that keep every footprint.
if {[info exists port_path_script]} {
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    set port_path_routed 1
    source $port_path_script
}

# Where the incremental routes leave router markers, the nets whose wiring
# spans each marker's area, widened by a micron, are routed again from
# scratch, once, so that the router can take other tracks there.
set violations [route_violations $report_dir/eco_route_drc.rpt]
if {$violations > 0} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  [open $report_dir/eco_route_drc.rpt r]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]]
    close $file
    set nets {}
    foreach {match x0 y0 x1 y1} $boxes {
        set area [odb::Rect]
        $area init [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
            [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
                continue
            }
            if {[[[$net getWire] getBBox] intersects $area]} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    layout_follow_edits
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    set result [layout_follow_edits -detailed \
        -route_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer] \
        -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules]]
    puts "eco: [llength $nets] nets around $violations router markers routed again: $result"
}

filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
set violations [route_violations $report_dir/eco_route_drc.rpt]
puts "route: $violations router violations after the repair"
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_after.rpt
puts [format "eco: after wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $build_dir/eco.odb
