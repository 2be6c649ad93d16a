# ==============================================================================
# 1_floorplan.tcl : top die, core and rows
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $part_lef]] {
    read_lef $lef
}
foreach lib $stage_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
read_sdc $flow_sdc
source $kit_rc

# ------------------------------------------------------------------------------
# Area to place
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set part [$db findMaster $part_master]
set part_width  [expr {double([$part getWidth]) / $dbu}]
set part_height [expr {double([$part getHeight]) / $dbu}]

set cell_area 0.0
set fifo_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $part_master} {
        continue
    }
    if {[regexp $scan_flop_pattern [$master getName] -> drive vt] && ![string match $scan_exclude [$inst getName]]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set fifo_area [expr {$fifo_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------
# Widths stay on a 0.432 um grid, so that partitions sit on the M5 tracks
# and the placement sites. The strip grows in whole rows.
set core_width  [expr {2 * $column_width + 4 * $part_width + 5 * $channel_width}]
set core_width  [expr {ceil($core_width / 0.432) * 0.432}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]

# Taps: two end caps on every row piece, and taps staggered between rows at
# twice the tap distance. Rows in the port band and the strip run the whole
# core; those beside the partitions are cut to the two column regions.
set tap_master  [$db findMaster $tap_cell]
set tap_area    [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set fifo_width  [expr {double([[$db findMaster fakeregfile_128x64] getWidth]) / $dbu}]
set piece       [expr {$column_width - $fifo_width - $macro_halo}]
set full_taps   [expr {2 + $core_width / (2.0 * $tap_distance)}]
set piece_taps  [expr {2 * (2 + $piece / (2.0 * $tap_distance))}]
set split_rows  [expr {round($part_height / 0.27) + 2}]
set band_rows   [expr {round($port_band / 0.27) - 1}]

set column_area [expr {2 * $column_width * $part_height}]
set strip       0.0
for {set round 0} {$round < 3} {incr round} {
    set strip_rows  [expr {round($strip / 0.27) - 1}]
    set taps        [expr {($band_rows + max($strip_rows, 0)) * $full_taps + $split_rows * $piece_taps}]
    set routed_area [expr {$cell_area * (1.0 + $routed_growth) + $fifo_area + $taps * $tap_area}]
    set fill_needed [expr {$routed_area / ($utilization / 100.0)}]
    set strip       [expr {round(($fill_needed - $column_area) / $core_width / $strip_grid) * $strip_grid}]
}
set tap_area [expr {$taps * $tap_area}]

# A level that keeps a released outline names its die height, and the strip
# takes what the port band and the partition row leave of it.
if {[info exists released_die_height]} {
    set strip [expr {$released_die_height - $core_margin_top - $port_band - $part_height}]
}
set core_height [expr {$port_band + $part_height + $strip}]
set die_height  [expr {$core_height + $core_margin_top}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x 0 [expr {$core_margin_x + $core_width}] $core_height] \
    -site $site_name

source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# In the partition row, rows stay only in the column regions beside the FIFO
# macros and their halo; the partitions and channels get none. One row is
# left out at each end of the partitions, so that no rail runs along their
# edges.
set row_bottom [expr {$port_band - 0.27}]
set row_top    [expr {$port_band + $part_height + 0.27}]
set west_from  [expr {$core_margin_x + $fifo_width + $macro_halo}]
set west_to    [expr {$core_margin_x + $column_width}]
set east_from  [expr {$core_margin_x + $core_width - $column_width}]
set east_fifo  [expr {floor(($core_margin_x + $core_width - $fifo_width) / 0.054) * 0.054}]
set east_to    [expr {$east_fifo - $macro_halo}]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]

set cut 0
foreach row [$block getRows] {
    set y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
    if {$y < $row_bottom - 1e-6 || $y >= $row_top - 1e-6} {
        continue
    }
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {from to side} [list $west_from $west_to W $east_from $east_to E] {
        set first [expr {int(ceil(($from - $core_margin_x) / $site_width - 1e-6))}]
        set last  [expr {int(floor(($to - $core_margin_x) / $site_width + 1e-6))}]
        set x     [expr {round(($core_margin_x + $first * $site_width) * $dbu)}]
        odb::dbRow_create $block ${name}_$side $site $x [expr {round($y * $dbu)}] $orient HORIZONTAL \
            [expr {$last - $first}] [$site getWidth]
    }
    incr cut
}

# ------------------------------------------------------------------------------
# Port band
# ------------------------------------------------------------------------------
# The band under the partitions is an exclusive region, so it holds only the
# buffers of the south ports, which join its group once they exist.
set band_region [odb::dbRegion_create $block $port_band_group]
odb::dbBox_create $band_region [expr {round($core_margin_x * $dbu)}] 0 \
    [expr {round(($core_margin_x + $core_width) * $dbu)}] [expr {round($row_bottom * $dbu)}]
$band_region setRegionType EXCLUSIVE
odb::dbGroup_create $band_region $port_band_group

puts [format "floorplan: cells %.1f um2, taps %.1f um2, FIFO macros %.1f um2" $cell_area $tap_area $fifo_area]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f, strip %.2f um, %d rows split" \
    $die_width $die_height [expr {$die_width / $die_height}] $strip $cut]
set fill_area [expr {$core_width * $strip + $column_area}]
puts [format "util: %.2f%% over the strip and the column regions, %.2f%% planned on the routed top" \
    [expr {100.0 * ($cell_area + $fifo_area + $tap_area) / $fill_area}] \
    [expr {100.0 * $routed_area / $fill_area}]]

write_db $build_dir/1_floorplan.odb
