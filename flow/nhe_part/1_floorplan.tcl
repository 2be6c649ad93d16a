# ==============================================================================
# 1_floorplan.tcl : partition die, core and rows
# ==============================================================================

source flow/nhe_part/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [kit_libs SS] $macro_libs] {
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

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp $scan_flop_pattern $name -> drive vt] && ![string match $scan_exclude [$inst getName]]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps: two end caps on every row between the bank columns and their halo,
# and taps staggered between rows at twice the tap distance.
set tap_master  [$db findMaster $tap_cell]
set tap_area    [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set bank_width  [expr {double([[$db findMaster $bank_master] getWidth]) / $dbu}]
set rows        [expr {round($core_height / 0.27)}]

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------
# The width is rounded down to the die grid, which keeps the die within its
# area goal and leaves the routed partition less than half a point over
# the target.
set core_width  100.0
for {set round 0} {$round < 3} {incr round} {
    set row_width   [expr {$core_width - 2 * ($bank_width + $macro_halo)}]
    set taps        [expr {$rows * (2 + $row_width / (2.0 * $tap_distance))}]
    set routed_area [expr {$cell_area * (1.0 + $routed_growth) + $taps * $tap_area + $macro_area}]
    set core_width  [expr {$routed_area / ($utilization / 100.0) / $core_height}]
}
set tap_area    [expr {$taps * $tap_area}]
set die_width   [expr {floor(($core_width + 2 * $core_margin_x) / $die_grid_x) * $die_grid_x}]
# A later release keeps the released outline, which its settings give.
if {[info exists released_die_width]} {
    set die_width $released_die_width
}
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_width  [expr {floor(($die_width - 2 * $core_margin_x) / 0.054) * 0.054}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
    -site $site_name

source $kit_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "util: %.2f%% at the floorplan, %.2f%% planned on the routed partition" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * $routed_area / ($core_width * $core_height)}]]

write_db  $build_dir/1_floorplan.odb
