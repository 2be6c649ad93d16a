# ==============================================================================
# 3_macros.tcl : partition row and FIFO columns
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

read_db $build_dir/2_scan_swap.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Partition row
# ------------------------------------------------------------------------------
# Partitions stand upright above the port band, a channel apart, between
# the two column regions.
set x [expr {$core_left + $column_width + $channel_width}]
foreach name $part_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macros: no partition $name"
    }
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    place_macro -macro_name $name -location [list $x $port_band] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at (%.3f, %.3f) R0" $name $x $port_band]
    set x [expr {$x + $width + $channel_width}]
}

# ------------------------------------------------------------------------------
# FIFO columns
# ------------------------------------------------------------------------------
# Each column hangs from the partitions' north edge less the halo, flush
# with the core's outer edge; every macro starts on the 2.16 um grid of rows
# and M4 tracks.
set part_top [expr {$port_band + double([[[ord::get_db] findMaster $part_master] getHeight]) / $dbu}]
foreach column $fifo_columns {
    lassign $column side orientation prefixes
    set y [expr {$part_top - $macro_halo}]
    foreach prefix $prefixes {
        set found {}
        foreach inst [$block getInsts] {
            set plain_name [string map [list "\\" ""] [$inst getName]]
            if {[lsearch -exact $fifo_masters [[$inst getMaster] getName]] >= 0
                && [string first "$prefix." $plain_name] == 0} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "macros: [llength $found] FIFO macros under $prefix, 1 expected"
        }
        set inst   [lindex $found 0]
        set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set y [expr {floor(($y - $height) / 2.16) * 2.16}]
        if {$side eq "west"} {
            set x $core_left
        } else {
            set x [expr {floor(($core_right - $width) / 0.054) * 0.054}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "macros: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
    }
}

write_db $build_dir/3_macros.odb
