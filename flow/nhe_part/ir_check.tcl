# ==============================================================================
# ir_check.tcl : partition static drop from its supply pins
# ==============================================================================

source flow/nhe_part/settings.tcl

# ------------------------------------------------------------------------------
# Check settings
# ------------------------------------------------------------------------------
# The power table is taken at the typical corner, so the drop is judged
# against its supply. The partition also writes its power map for the top.
set ir_supply          0.70
set ir_layer_rc        {}
set ir_macro_watts     [dict create fakeregfile_128x64 1.5e-3]
set ir_map_file        $build_dir/ir/map_$::env(IR_RAIL).txt
set ir_map_band        2.16
set ir_block_pin_layer $supply_pin_layer
set ir_block_maps      [dict create]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# The partition is fed over the whole of its supply pins, where the top's
# straps land.
proc ir_sources {net} {
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    set sources {}
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend sources [list [[$box getTechLayer] getName] \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    return $sources
}

source flow/common/ir_check.tcl
