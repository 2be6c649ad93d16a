# ==============================================================================
# final.tcl : final database, DEF, netlist and parasitics
# ==============================================================================

# Sourced by each level's stage after its settings.

set ::clock_tree_built 1
set from_stage eco
source flow/common/open_stage.tcl

set final_dir  $build_dir/final
set report_dir $build_dir/reports
file mkdir $final_dir
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks of the layout
# ------------------------------------------------------------------------------
check_placement -verbose
set violations [route_violations $report_dir/17_route_drc.rpt]
set opens [layout_wiring_faults]
set antenna_faults [check_antennas -report_file $report_dir/17_antenna.rpt]
check_power_grid -net VDD -error_file $report_dir/17_grid_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/17_grid_vss.rpt

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "route: $violations router violations, $opens wiring faults, $unrouted unrouted nets, $antenna_faults antenna violations"

# Macros: placed and fixed, inside the core, on the manufacturing grid and
# clear of each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set illegal_macros 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set fault ""
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set fault "not fixed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set fault "outside the core"
    } elseif {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
        set fault "off the manufacturing grid"
    }
    foreach other $macro_boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            set fault "overlaps $name"
        }
    }
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$fault ne ""} {
        puts "macros: [$inst getName] $fault"
        incr illegal_macros
    }
}

# Supply pins: every power or ground pin of every cell on a net of its kind.
set open_supply 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supply
            if {$open_supply <= 20} {
                puts "grid: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
            }
        }
    }
}
puts "macros: $illegal_macros illegal, grid: $open_supply supply pins unconnected"

check_setup -verbose > $report_dir/17_check_setup.rpt

# ------------------------------------------------------------------------------
# Layout files
# ------------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db      $final_dir/$level.odb
write_def     $final_dir/$level.def
write_verilog -remove_cells $physical_cells $final_dir/$level.v
write_db      $build_dir/17_final.odb

# The layout files that the GDS merge reads, one a line.
set file_list [open $final_dir/$level.layout_files w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    puts $file_list "lef $lef"
}
foreach gds [concat $cell_gds $block_gds] {
    puts $file_list "gds $gds"
}
puts $file_list "tech $gds_tech"
puts $file_list "allow_empty $gds_allow_empty"
puts $file_list "pin_copy $gds_pin_copy"
close $file_list

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/17_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/17_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/17_electrical.rpt
layout_failing_paths $report_dir/17_failing.tsv
foreach corner {slow fast} {
    puts [format "timing: %s wns %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
puts "timing: wns [format %.1f [sta::worst_slack -max]] ps"
puts "timing: tns [format %.1f [sta::total_negative_slack -max]] ps"
puts "timing: hold [format %.1f [sta::worst_slack -min]] ps"
report_design_area

# ------------------------------------------------------------------------------
# Figures for the flow check
# ------------------------------------------------------------------------------
set figures [open $report_dir/17_figures.txt w]
puts $figures "router_violations $violations"
puts $figures "wiring_faults $opens"
puts $figures "unrouted_nets $unrouted"
puts $figures "antenna_violations $antenna_faults"
puts $figures "illegal_macros $illegal_macros"
puts $figures "unconnected_supply_pins $open_supply"
foreach corner {slow fast} {
    puts $figures [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $figures [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $figures [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
close $figures
