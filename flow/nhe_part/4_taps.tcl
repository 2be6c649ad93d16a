# ==============================================================================
# 4_taps.tcl : well taps, macro keep-outs and clock root
# ==============================================================================

source flow/nhe_part/settings.tcl
set_thread_count $threads

read_db $build_dir/3_macros.odb

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows are cut back by the halo around every bank, which keeps cells out of
# the strip where the bank pins are reached and hold buffers go.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $tap_halo_x \
    -halo_width_y   $tap_halo_y

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------
# The root cells go side by side on the row through the core's centre, in
# that row's orientation, clear of the taps already on it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
        set root_row $row
    }
}
if {$root_row eq ""} {
    error "taps: no row at the core's centre"
}
set site_width [[$root_row getSite] getWidth]
set row_x0 [lindex [$root_row getOrigin] 0]
set x [expr {$row_x0 + (($centre_x - $row_x0) / $site_width) * $site_width}]
set y [lindex [$root_row getOrigin] 1]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
}
foreach name $clock_root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "taps: no clock root cell $name"
    }
    set width [[$inst getMaster] getWidth]
    foreach span $taken {
        lassign $span from to
        if {$x < $to && $x + $width > $from} {
            set x [expr {$row_x0 + (($to - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        }
    }
    $inst setOrient [$root_row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "taps: clock root %s at (%.3f, %.3f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set x [expr {$x + $width + $site_width}]
}

write_db $build_dir/4_taps.odb
