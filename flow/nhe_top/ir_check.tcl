# ==============================================================================
# ir_check.tcl : top-level static drop from the bumps
# ==============================================================================

source flow/nhe_top/settings.tcl

# ------------------------------------------------------------------------------
# Check settings
# ------------------------------------------------------------------------------
# The power table is taken at the typical corner, so the drop is judged
# against its supply.
set ir_supply          0.70
set ir_layer_rc        [list M8 $m8_resistance M9 $m9_resistance]
set ir_macro_watts     [dict create fakeregfile_128x64 1.5e-3 fakeregfile_64x64 0.8e-3]
set ir_map_file        ""
set ir_map_band        0
set ir_block_pin_layer M5
set ir_block_maps      [dict create $part_master $part_dir/ir/map_$::env(IR_RAIL).txt]

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------
# Each bump feeds the length of every strap of its rail on the bump layer
# that runs under its pad.
proc ir_sources {net} {
    global bump_layer bump_pitch bump_pad bump_rails bump_offset_x bump_offset_y
    set block [$net getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set half  [expr {$bump_pad / 2.0}]

    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $bump_layer && [$box getDY] > [$box getDX]} {
                lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                     [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }

    # joint lattice of both rails, centred on the die
    set left   [expr {double([$die xMin]) / $dbu}]
    set bottom [expr {double([$die yMin]) / $dbu}]
    set right  [expr {double([$die xMax]) / $dbu}]
    set top    [expr {double([$die yMax]) / $dbu}]
    set rank   [lsearch $bump_rails [$net getName]]
    set first  {}
    foreach {low high} [list $left $right $bottom $top] offset [list $bump_offset_x $bump_offset_y] {
        set step   [expr {$offset > 0 ? $offset : $bump_pitch}]
        set span   [expr {$high - $low - $bump_pad}]
        set margin [expr {($span - floor($span / $step) * $step) / 2.0}]
        lappend first [expr {$low + $half + $margin + $rank * $offset}]
    }
    lassign $first start_x start_y
    set sources {}
    for {set y $start_y} {$y + $half <= $top} {set y [expr {$y + $bump_pitch}]} {
        for {set x $start_x} {$x + $half <= $right} {set x [expr {$x + $bump_pitch}]} {
            set found 0
            foreach strap $straps {
                lassign $strap strap_left strap_bottom strap_right strap_top
                set strap_x [expr {($strap_left + $strap_right) / 2}]
                if {abs($strap_x - $x) > $half} {
                    continue
                }
                set low  [expr {max($strap_bottom, $y - $half)}]
                set high [expr {min($strap_top, $y + $half)}]
                if {$high > $low} {
                    lappend sources [list $bump_layer $strap_left $low $strap_right $high]
                    set found 1
                }
            }
            if {!$found} {
                error "ir check: the [$net getName] bump at ($x, $y) has no $bump_layer strap under its pad"
            }
        }
    }
    return $sources
}

source flow/common/ir_check.tcl
