# ==============================================================================
# clock_tree.tcl : clock tree with macro clock pins on the register tree
# ==============================================================================

# Sourced by each level's stage after its settings.

set from_stage 9_detail_place
source flow/common/open_stage.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock wire estimate
# ------------------------------------------------------------------------------
# The kit's estimate for clock wires is far above the M5 that the trunks
# take, which would make the builder add buffers that it doesn't need.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The builder would give the SRAM clock pins a macro tree of their own,
# clocked well before the registers that talk to them. They are taken off
# here and hung on the nearest leaf of their own gate's register tree below.
# A macro port with a clock gate of its own has that gate alone on its pin.
# The gate's clock pin is taken off instead, and the gate later stands in
# for the leaf copy that a bare pin gets.
proc port_gate {net pin} {
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            if {[string match ICG* [[[$other getInst] getMaster] getName]]} {
                set gate [$other getInst]
            }
        } elseif {[$other getInst] ne [$pin getInst]} {
            return ""
        }
    }
    return $gate
}

set lifted {}
set gated  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_macro_pins $master]} {
        continue
    }
    foreach pin_name [dict get $clock_macro_pins $master] {
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        if {$net eq "NULL" || $net eq ""} {
            error "clock tree: [$inst getName]/$pin_name is not connected"
        }
        set gate [port_gate $net $pin]
        if {$gate ne ""} {
            set gate_pin [$gate findITerm CLK]
            lappend gated [list $gate $inst $pin_name [[$gate_pin getNet] getName]]
            $gate_pin disconnect
            continue
        }
        lappend lifted [list $inst $pin_name [$net getName]]
        $pin disconnect
    }
}
puts "clock tree: [llength $lifted] macro clock pins and [llength $gated] port gates lifted"

# ------------------------------------------------------------------------------
# Hand-built roots
# ------------------------------------------------------------------------------
if {[info exists pre_tree_script]} {
    source $pre_tree_script
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

# ------------------------------------------------------------------------------
# Macro clock pins back on the register tree
# ------------------------------------------------------------------------------
# From the net that a macro's pins were taken off, the tree is walked
# through its buffers and inverters to the nets that clock registers. The
# leaf whose driver stands nearest is copied: a buffer of the same cell on
# the same parent net, near the macro, drives the macro's clock pins
# alone. Its pins (25 fF each) would slow a shared leaf by some 40 ps.
proc clock_leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set clocks_register 0
        foreach pin [$current getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$pin getMTerm] getName] eq "CLK"} {
                set clocks_register 1
            }
        }
        if {$clocks_register} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc box_distance {box x y} {
    return [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
}

# ------------------------------------------------------------------------------
# Rail vias for the macro clock copies
# ------------------------------------------------------------------------------
# A copy draws more current than any other cell on its rails, most of it
# the switching of the macro clock pins. Beside a bank the rails run past
# the last strap to the keep-out, and a copy placed at the pin was fed over
# that dead-end stub and a single via stack. Each copy is therefore fixed
# over a pair of rail-to-strap vias (one of each supply) that have further
# vias of their own net on both sides along the same rail. Where no such
# pair lies within four rows of the pin, the copy stays at the pin.
proc rail_grid {block} {
    set rails [dict create]
    set rail_level 0
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} {
                    continue
                }
                set layer [$box getTechLayer]
                set level [$layer getRoutingLevel]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend rails [list $level $type $y] [list [$box xMin] [$box xMax]]
                if {$level > $rail_level} {
                    set rail_level $level
                }
            }
        }
    }

    set vias [dict create]
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getRoutingLevel] != $rail_level} {
                    continue
                }
                lassign [$box getViaXY] x y
                dict lappend vias [list $type $y] $x
            }
        }
    }

    set segments [dict create]
    dict for {key spans} $rails {
        lassign $key level type y
        if {$level == $rail_level} {
            dict set segments [list $type $y] $spans
        }
    }
    return [list $segments $vias]
}

# Vias of one supply that stand on a whole rail segment with another via
# of the same net on either side.
proc tied_vias {grid type y} {
    lassign $grid segments vias
    set key [list $type $y]
    if {![dict exists $vias $key] || ![dict exists $segments $key]} {
        return {}
    }
    set xs [lsort -integer -unique [dict get $vias $key]]
    set tied {}
    foreach span [dict get $segments $key] {
        lassign $span x0 x1
        set inside {}
        foreach x $xs {
            if {$x >= $x0 && $x <= $x1} {
                lappend inside $x
            }
        }
        lappend tied {*}[lrange $inside 1 end-1]
    }
    return $tied
}

proc place_on_rail_vias {block grid buffer pin_x pin_y blocked} {
    set master  [$buffer getMaster]
    set width   [$master getWidth]
    set reach   [expr {4 * [$master getHeight]}]
    set best    ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y0 [$row_box yMin]
        set y1 [$row_box yMax]
        if {abs(($y0 + $y1) / 2.0 - $pin_y) > $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        set power  [concat [tied_vias $grid POWER $y0] [tied_vias $grid POWER $y1]]
        set ground [concat [tied_vias $grid GROUND $y0] [tied_vias $grid GROUND $y1]]
        foreach power_x $power {
            foreach ground_x $ground {
                if {abs($power_x - $ground_x) > $width / 2} {
                    continue
                }
                set centre [expr {($power_x + $ground_x) / 2.0}]
                set x [expr {[$row_box xMin] + round(($centre - $width / 2.0 - [$row_box xMin]) / $site) * $site}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    continue
                }
                set clear 1
                foreach other $blocked {
                    lassign $other bx0 by0 bx1 by1
                    if {$x < $bx1 && $bx0 < $x + $width && $y0 < $by1 && $by0 < $y1} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set cost [expr {abs($centre - $pin_x) + abs(($y0 + $y1) / 2.0 - $pin_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y0 [$row getOrient]]
                }
            }
        }
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best cost x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    return 1
}

# A macro whose pins were on two clocks gets one copy for each.
set macro_groups {}
foreach entry $lifted {
    lassign $entry inst pin_name net_name
    dict lappend macro_groups [list [$inst getName] $net_name] [list $pin_name $net_name]
}

set rail_grid [rail_grid $block]
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set hung 0
set copy 0
dict for {key pins} $macro_groups {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    set first_pin [lindex [lindex $pins 0] 0]
    set net [$block findNet $net_name]
    set pin_box [[$inst findITerm $first_pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

    set best ""
    set leaf ""
    foreach candidate [clock_leaf_nets $net] {
        set driver [net_driver $candidate]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        set distance [box_distance [$driver getBBox] $pin_x $pin_y]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf $candidate
        }
    }

    # A gate with too few registers for a tree keeps its macro on its own net.
    if {$leaf eq ""} {
        foreach entry $pins {
            lassign $entry pin_name net_name
            [$inst findITerm $pin_name] connect $net
            incr hung
        }
        puts "clock tree: $inst_name back on [$net getName], which has no tree"
        continue
    }

    set driver [net_driver $leaf]
    set parent [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] ${inst_name}_clock_buffer_$copy]
    set macro_net [odb::dbNet_create $block ${inst_name}_clock_$copy]
    incr copy
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $macro_net
    foreach entry $pins {
        lassign $entry pin_name net_name
        [$inst findITerm $pin_name] connect $macro_net
        incr hung
    }
    if {[place_on_rail_vias $block $rail_grid $buffer $pin_x $pin_y $blocked]} {
        set box [$buffer getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set spot [format "fixed at (%.3f, %.3f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    } else {
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        set spot "at the pin, no tied rail vias within reach"
    }
    puts [format "clock tree: %s (%s) on a copy of %s, leaf driver %.1f um away, %s" \
        $inst_name [join [lsearch -all -inline -index 0 -subindices $pins *] " "] [$driver getName] [expr {$best / $dbu}] $spot]
}
if {$hung != [llength $lifted]} {
    error "clock tree: [llength $lifted] macro clock pins lifted, $hung hung again"
}

# Each port gate stands at its macro pin with a copy of the nearest leaf's
# buffer behind it (a leaf that clocks registers, not only gates), since the gate alone is too weak for the pin (200 ps at
# SS). The gate is fed from the net one level above the leaf's parent, so
# that gate and copy take the place of the parent's buffer and the leaf.
proc drives_flops {net} {
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

set gates_hung 0
foreach entry $gated {
    lassign $entry gate inst pin_name net_name
    set net [$block findNet $net_name]
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

    set best ""
    set leaf ""
    foreach candidate [clock_leaf_nets $net] {
        set driver [net_driver $candidate]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![drives_flops $candidate]} {
            continue
        }
        set distance [box_distance [$driver getBBox] $pin_x $pin_y]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf $candidate
        }
    }
    if {$leaf eq ""} {
        error "clock tree: no register leaf of [$net getName] for the port gate [$gate getName]"
    }

    # The gate is fed one buffer above the leaf's parent. Where the net it
    # would take is driven by another gate, that gate gets a buffer of the
    # leaf's cell behind it first: it is too weak for its loads and the port
    # gate's wire together (159 ps of slew on one bank).
    set leaf_driver [net_driver $leaf]
    set feed [[$leaf_driver findITerm A] getNet]
    set feed_driver [net_driver $feed]
    if {$feed_driver ne "" && [regexp {^BUF} [[$feed_driver getMaster] getName]]
        && ![string match port_gate_trunk_* [$feed_driver getName]]} {
        set feed [[$feed_driver findITerm A] getNet]
        set feed_driver [net_driver $feed]
    }
    if {$feed_driver ne "" && ![regexp {^BUF} [[$feed_driver getMaster] getName]]} {
        set trunk [odb::dbInst_create $block [$leaf_driver getMaster] port_gate_trunk_$gates_hung]
        set trunk_net [odb::dbNet_create $block port_gate_trunk_clock_$gates_hung]
        $trunk_net setSigType CLOCK
        foreach load [$feed getITerms] {
            if {![$load isOutputSignal]} {
                $load disconnect
                $load connect $trunk_net
            }
        }
        [$trunk findITerm A] connect $feed
        [$trunk findITerm Y] connect $trunk_net
        set box [$feed_driver getBBox]
        $trunk setLocation [$box xMin] [$box yMin]
        $trunk setPlacementStatus PLACED
        set feed $trunk_net
        puts "clock tree: [$trunk getName] behind [$feed_driver getName]"
    }
    [$gate findITerm CLK] connect $feed

    set gate_out [$gate findITerm GCLK]
    set pin_net  [$gate_out getNet]
    set gate_net [odb::dbNet_create $block port_gate_clock_$gates_hung]
    $gate_net setSigType CLOCK
    $gate_out disconnect
    $gate_out connect $gate_net
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] port_gate_buffer_$gates_hung]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $pin_net
    incr gates_hung

    if {[place_on_rail_vias $block $rail_grid $buffer $pin_x $pin_y $blocked]} {
        set box [$buffer getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set spot "fixed on rail vias"
    } else {
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        set spot "at the pin, no tied rail vias within reach"
    }
    set box [$buffer getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    puts [format "clock tree: port gate %s (%s/%s) on %s with %s, leaf driver %.1f um away, buffer %s" \
        [$gate getName] [$inst getName] $pin_name [$feed getName] [$buffer getName] [expr {$best / $dbu}] $spot]
}
if {$gates_hung != [llength $gated]} {
    error "clock tree: [llength $gated] port gates lifted, $gates_hung hung again"
}

# ------------------------------------------------------------------------------
# Trees padded by hand
# ------------------------------------------------------------------------------
if {[info exists post_tree_script]} {
    source $post_tree_script
}

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Tree reports
# ------------------------------------------------------------------------------
set clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
report_cts -out_file $report_dir/10_cts.rpt
report_clock_skew -digits 1 > $report_dir/10_skew.rpt
report_clock_latency -digits 1 > $report_dir/10_latency.rpt
report_clock_skew -digits 1
report_clock_latency -digits 1
puts "timing: wns [format %.1f [sta::worst_slack -max]] ps"
puts "timing: tns [format %.1f [sta::total_negative_slack -max]] ps"
puts "timing: hold [format %.1f [sta::worst_slack -min]] ps"
report_design_area

write_db $build_dir/10_cts.odb
