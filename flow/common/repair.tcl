# ==============================================================================
# repair.tcl : electrical repair after placement
# ==============================================================================

# Sourced by each level's stage after its settings.

read_db $build_dir/7_global_place.odb
foreach lib $stage_libs {
    read_liberty $lib
}
read_sdc $flow_sdc
source $kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The cells that the RTL wrappers place by hand (clock gates, the clock
# switches' gates and join, test clock muxes, reset gates) stay as they are.
# The switches' flops stay free, so that their long status nets get buffers.
foreach pattern $hand_cell_patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] > 0} {
        set_dont_touch $cells
    }
}

# Each load of a constant gets a tie cell of its own beside it; the bank
# write masks alone are 512 pins of one constant, which would else take a
# buffer tree.
repair_tie_fanout -separation $tie_separation

estimate_parasitics -placement
buffer_ports

# A level with a port band keeps the buffers of its south ports there.
if {[info exists port_band_group]} {
    set block [ord::get_db_block]
    set group [$block findGroup $port_band_group]
    set banded 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [[$port getBBox] yMin] != 0} {
            continue
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![[$inst getMaster] isBlock]} {
                $group addInst $inst
                incr banded
            }
        }
    }
    puts "repair: $banded port buffers kept in the port band"
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

write_db $build_dir/8_repair.odb
