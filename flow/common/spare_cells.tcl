# ==============================================================================
# spare_cells.tcl : spare gate groups for metal-only changes
# ==============================================================================

# Sourced after global placement and scan stitching, with the level's settings,
# so that no spare joins a scan chain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
# The kit has no 2:1 mux cell. An AO22 with one of the group's inverters on
# its select is one, so the mux role is a second AO22.
set spare_roles {
    nand2_0  NAND2x1_ASAP7_75t_R
    nand2_1  NAND2x1_ASAP7_75t_R
    nor2_0   NOR2x1_ASAP7_75t_R
    nor2_1   NOR2x1_ASAP7_75t_R
    inv_0    INVx1_ASAP7_75t_R
    inv_1    INVx1_ASAP7_75t_R
    buf_0    BUFx2_ASAP7_75t_R
    buf_1    BUFx2_ASAP7_75t_R
    ao22     AO22x1_ASAP7_75t_R
    mux      AO22x1_ASAP7_75t_R
    flop     DFFHQNx1_ASAP7_75t_R
}
lassign $tie_low  tie_low_master  tie_low_pin
lassign $tie_high tie_high_master tie_high_pin
set spare_roles [concat $spare_roles [list tie_lo $tie_low_master tie_hi $tie_high_master]]

set db [ord::get_db]
foreach {role name} $spare_roles {
    set master [$db findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "spares: no master $name"
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            error "spares: $name is barred by $pattern"
        }
    }
}
set group_size [dict size $spare_roles]

# ------------------------------------------------------------------------------
# Cell budget
# ------------------------------------------------------------------------------
# Taps and other physical cells are left out of the count.
set level_cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        incr level_cells
    }
}
set spare_share  0.01
set spare_budget [expr {int(floor($spare_share * $level_cells))}]

# ------------------------------------------------------------------------------
# Placeable area
# ------------------------------------------------------------------------------
# Rows less every macro, placed block and placement blockage that covers
# them, merged into rectangles of equal width.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spans_by_width [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy0 >= $y1 || $oy1 <= $y0} {
            continue
        }
        set remaining {}
        foreach span $spans {
            lassign $span x0 x1
            if {$ox1 <= $x0 || $ox0 >= $x1} {
                lappend remaining $span
                continue
            }
            if {$ox0 > $x0} {
                lappend remaining [list $x0 $ox0]
            }
            if {$ox1 < $x1} {
                lappend remaining [list $ox1 $x1]
            }
        }
        set spans $remaining
    }
    foreach span $spans {
        dict lappend spans_by_width $span [list $y0 $y1]
    }
}

set areas {}
dict for {span heights} $spans_by_width {
    lassign $span x0 x1
    set current {}
    foreach height [lsort -integer -index 0 $heights] {
        lassign $height y0 y1
        if {$current ne "" && $y0 <= [lindex $current 3]} {
            lset current 3 [expr {max([lindex $current 3], $y1)}]
        } else {
            if {$current ne ""} {
                lappend areas $current
            }
            set current [list $x0 $y0 $x1 $y1]
        }
    }
    lappend areas $current
}

# Long areas first: a strip needs its own line of groups, and a shorter
# area beside it is then only filled where the strip's groups don't reach.
set keyed {}
foreach area $areas {
    lassign $area x0 y0 x1 y1
    lappend keyed [list [expr {max($x1 - $x0, $y1 - $y0)}] $area]
}
set areas {}
foreach entry [lsort -integer -decreasing -index 0 $keyed] {
    lappend areas [lindex $entry 1]
}

# ------------------------------------------------------------------------------
# Samples
# ------------------------------------------------------------------------------
# Each row is sampled along its middle every micron and at both ends.
set sample_step 1.0
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set area_samples {}
foreach area $areas {
    lassign $area x0 y0 x1 y1
    set samples {}
    for {set y [expr {$y0 + $row_height / 2}]} {$y < $y1} {incr y $row_height} {
        set yu [expr {double($y) / $dbu}]
        for {set x [expr {double($x0) / $dbu}]} {$x < double($x1) / $dbu} {set x [expr {$x + $sample_step}]} {
            lappend samples [list $x $yu]
        }
        lappend samples [list [expr {double($x1) / $dbu}] $yu]
    }
    lappend area_samples $samples
}

# ------------------------------------------------------------------------------
# Distances
# ------------------------------------------------------------------------------
# Distances are Euclidean, in microns.
proc nearest_distance {x y points} {
    set nearest 1e30
    foreach point $points {
        lassign $point px py
        set squared [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
        if {$squared < $nearest} {
            set nearest $squared
        }
    }
    return [expr {sqrt($nearest)}]
}

# The fewest columns times rows whose cell centres reach every corner of
# their cell within the reach.
proc area_grid {x0 y0 x1 y1 reach} {
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best ""
    for {set columns 1} {$columns <= int(ceil($width)) + 1} {incr columns} {
        set half_width [expr {$width / $columns / 2.0}]
        if {$half_width >= $reach} {
            continue
        }
        set rows [expr {max(1, int(ceil($height / (2.0 * sqrt($reach * $reach - $half_width * $half_width)))))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                                 [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }
    return $points
}

# ------------------------------------------------------------------------------
# Group grid
# ------------------------------------------------------------------------------
# Each area gets a grid over the part of it that earlier groups don't reach.
# The grid is laid out a micron short of the reach, since a group lands up
# to about that far from its grid point once legal. Where the groups that
# the reach asks for would pass the cell budget, the flop is left out of
# every group first, and then the reach is widened in half-micron steps
# until they fit.
set spare_reach      30.0
set place_allowance  1.0
set core             [$block getCoreArea]
set core_span        [expr {double(max([$core xMax] - [$core xMin], [$core yMax] - [$core yMin])) / $dbu}]

set reach $spare_reach
while {1} {
    set grid_reach [expr {$reach - $place_allowance}]
    set points {}
    foreach samples $area_samples {
        set open {}
        foreach sample $samples {
            lassign $sample x y
            if {[llength $points] == 0 || [nearest_distance $x $y $points] > $grid_reach} {
                lappend open $sample
            }
        }
        if {[llength $open] == 0} {
            continue
        }
        set xs [lsort -real -index 0 $open]
        set ys [lsort -real -index 1 $open]
        lappend points {*}[area_grid [lindex $xs 0 0] [lindex $ys 0 1] [lindex $xs end 0] [lindex $ys end 1] $grid_reach]
    }
    if {[llength $points] * $group_size > $spare_budget && [dict exists $spare_roles flop]} {
        set spare_roles [dict remove $spare_roles flop]
        set group_size  [dict size $spare_roles]
        puts [format "spares: %d groups of %d cells at %.1f um pass the budget of %d cells, so the flop is left out" \
            [llength $points] [expr {$group_size + 1}] $reach $spare_budget]
    }
    if {[llength $points] * $group_size <= $spare_budget} {
        break
    }
    if {$reach > $core_span} {
        error "spares: [llength $points] groups of $group_size cells pass the budget of $spare_budget cells at any reach"
    }
    set reach [expr {$reach + 0.5}]
}
if {$reach > $spare_reach} {
    puts [format "spares: reach widened from %.1f to %.1f um to keep %d groups within %d cells" \
        $spare_reach $reach [llength $points] $spare_budget]
}
set points [lsort -real -index 0 $points]
set points [lsort -real -index 1 $points]

set group_width 0
foreach {role name} $spare_roles {
    incr group_width [[$db findMaster $name] getWidth]
}

# ------------------------------------------------------------------------------
# Existing cells held
# ------------------------------------------------------------------------------
# The placed cells are locked while the spares are legalized, so that the
# spares take free sites and the rest stays where global placement put it.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# ------------------------------------------------------------------------------
# Cells and tie nets
# ------------------------------------------------------------------------------
# Every input is tied low. Outputs stay unloaded, and the tie-high net is
# left for a change to use.
set exclusive_regions {}
foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
        lappend exclusive_regions $region
    }
}

set spares {}
set group_cells {}
set group_index 0
foreach point $points {
    lassign $point px py
    set tie_lo_net [odb::dbNet_create $block spare_${group_index}_low]
    set tie_hi_net [odb::dbNet_create $block spare_${group_index}_high]

    # A group inside an exclusive region joins that region's group, or
    # legalization would push it out.
    set member_of ""
    foreach region $exclusive_regions {
        foreach box [$region getBoundaries] {
            if {$px * $dbu >= [$box xMin] && $px * $dbu <= [$box xMax] && $py * $dbu >= [$box yMin] && $py * $dbu <= [$box yMax]} {
                foreach group [$block getGroups] {
                    set group_region [$group getRegion]
                    if {$group_region ne "NULL" && [$group_region getName] eq [$region getName]} {
                        set member_of $group
                    }
                }
            }
        }
    }

    # Two rows side by side about the grid point
    set offset 0
    set cells {}
    foreach {role name} $spare_roles {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master spare_${group_index}_$role]
        set lower [expr {$offset < $group_width / 2}]
        set x [expr {round($px * $dbu) - $group_width / 4 + ($lower ? $offset : $offset - $group_width / 2)}]
        set y [expr {round($py * $dbu) - ($lower ? $row_height : 0)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]

        foreach pin [$inst getITerms] {
            if {$role eq "tie_lo" && [[$pin getMTerm] getName] eq $tie_low_pin} {
                $pin connect $tie_lo_net
            } elseif {$role eq "tie_hi" && [[$pin getMTerm] getName] eq $tie_high_pin} {
                $pin connect $tie_hi_net
            } elseif {[$pin isInputSignal]} {
                $pin connect $tie_lo_net
            }
        }
        if {$member_of ne ""} {
            $member_of addInst $inst
        }
        lappend cells $inst
        lappend spares $inst
    }
    lappend group_cells $cells
    incr group_index
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
global_connect

# ------------------------------------------------------------------------------
# Legalization of the spares
# ------------------------------------------------------------------------------
detailed_placement

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# FIRM is the database's name for DEF's FIXED. A dont_touch flop stops the
# tree builder, so the flop is only fixed.
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Reach measured
# ------------------------------------------------------------------------------
set centres {}
foreach cells $group_cells {
    set x0 1e30
    set y0 1e30
    set x1 -1e30
    set y1 -1e30
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [llength $cells]]
}

set farthest 0.0
set farthest_at {}
foreach samples $area_samples {
    foreach sample $samples {
        lassign $sample x y
        set distance [nearest_distance $x $y $centres]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_at $sample
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/spare_cells.rpt w]
puts $report [format "%-8s %10s %10s %6s" group "x (um)" "y (um)" cells]
set group_index 0
foreach centre $centres {
    lassign $centre x y count
    puts $report [format "%-8d %10.3f %10.3f %6d" $group_index $x $y $count]
    incr group_index
}
puts $report ""
puts $report [format "groups             %d" [llength $centres]]
puts $report [format "cells              %d" [llength $spares]]
puts $report [format "level cells        %d" $level_cells]
puts $report [format "reach              %.1f um" $reach]
puts $report "group contents     [join [lsort [dict values $spare_roles]] { }]"
puts $report [format "largest distance   %.2f um at (%.2f, %.2f), Euclidean" $farthest {*}$farthest_at]
close $report

puts [format "spares: %d groups, %d cells, %.2f%% of %d cells, largest distance %.2f um (Euclidean)" \
    [llength $centres] [llength $spares] [expr {100.0 * [llength $spares] / $level_cells}] $level_cells $farthest]
