# ==============================================================================
# 3_macros.tcl : bank columns
# ==============================================================================

source flow/nhe_part/settings.tcl
set_thread_count $threads

read_db $build_dir/2_scan_swap.odb

# ------------------------------------------------------------------------------
# Bank columns
# ------------------------------------------------------------------------------
# The four banks of a slice are stacked from the core's bottom edge, flush
# with the core's outer edge, in the order of their instance names.
#
# The banks' pins are 24 nm squares on M4, level with the macro's own M4
# supply bars 24 nm inside. The router reached some of them by a via from
# M5 and then grew the pin to M4's minimum area, into a supply bar. M5 is
# closed to signal wires over a strip along each bank's pin edge, so that
# every pin is left on M4.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set pin_block_layer [[ord::get_db_tech] findLayer $bank_pin_block_layer]

foreach column $bank_columns {
    lassign $column pattern side orientation
    set banks {}
    foreach inst [$block getInsts] {
        set plain_name [string map [list "\\" ""] [$inst getName]]
        if {[[$inst getMaster] getName] eq $bank_master && [regexp "^$pattern" $plain_name]} {
            lappend banks [$inst getName]
        }
    }
    set banks [lsort -dictionary $banks]
    if {[llength $banks] != 4} {
        error "macros: [llength $banks] banks match $pattern, 4 expected"
    }

    set index 0
    foreach name $banks {
        set inst  [$block findInst $name]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        if {$side eq "west"} {
            set x $core_left
        } else {
            set x [expr {floor(($core_right - $width) / 0.054) * 0.054}]
        }
        set y [expr {$core_bottom + $index * $bank_pitch}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        set box  [$inst getBBox]
        set edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
        set half [expr {round($pin_block_half_width * $dbu)}]
        odb::dbObstruction_create $block $pin_block_layer [expr {$edge - $half}] [$box yMin] \
            [expr {$edge + $half}] [$box yMax]
        puts [format "macros: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
        incr index
    }
}

write_db $build_dir/3_macros.odb
