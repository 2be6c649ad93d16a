# ==============================================================================
# 5_grid.tcl : top-level power grid
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

read_db $build_dir/4_taps.odb

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Die grid
# ------------------------------------------------------------------------------
# M1 and M2 follow the rails of the top's rows and rise to M5 straps; M6
# crosses the strip, the columns and the port band; M7, M8 and M9 form the
# mesh that the bumps feed. Vias between M6 and M7 and between M8 and M9 get
# a wider cut pitch, which the kit's spacing rules need.
define_pdn_grid -name die -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid die -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid die -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid die -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid die -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid die -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid die -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid die -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M5}
add_pdn_connect -grid die -layers {M5 M6}
add_pdn_connect -grid die -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid die -layers {M7 M8}
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Dense M6 over each partition and half of each channel beside it, landing
# on every M5 supply pin and rising to the die's M7. Stripe offsets count
# from the partition's lower edge, so the pair astride the middle is found
# from the partition's height.
set part           [$db findMaster $part_master]
set part_height    [expr {double([$part getHeight]) / $dbu}]
set part_m6_offset [expr {fmod(($part_height - $part_m6_width - $part_m6_spacing) / 2.0, $part_m6_pitch)}]
set part_halo_x    [expr {$channel_width / 2.0}]

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master -grid_over_boundary \
    -halo [list $part_halo_x 0 $part_halo_x 0]
add_pdn_stripe -grid partitions -layer M6 -width $part_m6_width -spacing $part_m6_spacing \
    -pitch $part_m6_pitch -offset $part_m6_offset -starts_with POWER
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# ------------------------------------------------------------------------------
# FIFO macros
# ------------------------------------------------------------------------------
# M5 straps cross each SRAM's M4 supply pins, with a VDD and VSS pair astride
# the macro's middle, and M6 over the macro and its halo rises to the die's
# M7. One grid a master, since the offsets follow its width.
foreach master_name $fifo_masters {
    set master  [$db findMaster $master_name]
    set width   [expr {double([$master getWidth]) / $dbu}]
    set offset  [expr {fmod(($width - $fifo_m5_width - $fifo_m5_spacing) / 2.0, $fifo_m5_pitch)}]

    define_pdn_grid -name $master_name -voltage_domains CORE -macro -cells $master_name -grid_over_boundary \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid $master_name -layer M5 -width $fifo_m5_width -spacing $fifo_m5_spacing \
        -pitch $fifo_m5_pitch -offset $offset -starts_with POWER
    add_pdn_stripe -grid $master_name -layer M6 -width $m6_width -spacing $m6_spacing \
        -pitch $fifo_m6_pitch -offset $m6_offset -starts_with POWER
    add_pdn_connect -grid $master_name -layers {M4 M5}
    add_pdn_connect -grid $master_name -layers {M5 M6}
    add_pdn_connect -grid $master_name -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
}

pdngen

# ------------------------------------------------------------------------------
# FIFO pin ends
# ------------------------------------------------------------------------------
# The macro grids' M5 straps stop short of the M4 supply pins at both ends
# of each SRAM, which then get no via. Each strap over a FIFO SRAM is made
# to reach the outermost pin pieces of its net, and joined to every piece
# that it crosses, with the via that the strap already uses.
set pin_ends 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $fifo_masters} {
        continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "grid: [$inst getName] stands [$inst getOrient], not R0 or MY"
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    set width [$master getWidth]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]

        # pin pieces on M4, placed
        set pieces {}
        foreach pin [[$master findMTerm $net_name] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                if {[$inst getOrient] eq "MY"} {
                    set x0 [expr {$origin_x + $width - [$shape xMax]}]
                    set x1 [expr {$origin_x + $width - [$shape xMin]}]
                } else {
                    set x0 [expr {$origin_x + [$shape xMin]}]
                    set x1 [expr {$origin_x + [$shape xMax]}]
                }
                lappend pieces [list $x0 [expr {$origin_y + [$shape yMin]}] $x1 [expr {$origin_y + [$shape yMax]}]]
            }
        }
        if {[llength $pieces] == 0} {
            error "grid: [$inst getName] has no M4 $net_name pin"
        }
        set low  [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
        set high [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]

        # straps over the macro and the M4 to M5 vias on them
        set straps {}
        set vias {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
                        || [$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M4"} {
                        lappend vias [list $wire $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                                           [$shape yMin] [$shape yMax]]
                    }
                } elseif {[[$shape getTechLayer] getName] eq "M5"} {
                    lappend straps [list $wire $shape]
                }
            }
        }

        foreach entry $straps {
            lassign $entry wire strap
            set x0 [$strap xMin]
            set x1 [$strap xMax]
            set centre [expr {($x0 + $x1) / 2}]
            # the tallest via on the strap, which covers a whole pin piece
            set model {}
            foreach via $vias {
                if {abs([lindex $via 2] - $centre) <= 1 && ($model eq ""
                        || [lindex $via 4] - [lindex $via 3] > [lindex $model 4] - [lindex $model 3])} {
                    set model $via
                }
            }
            if {$model eq ""} {
                continue
            }
            lassign $model via_wire via via_x
            if {[$strap yMin] > $low || [$strap yMax] < $high} {
                set layer [$strap getTechLayer]
                set y0 [expr {min([$strap yMin], $low)}]
                set y1 [expr {max([$strap yMax], $high)}]
                odb::dbSBox_destroy $strap
                odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
            }
            foreach piece $pieces {
                lassign $piece px0 py0 px1 py1
                if {$px0 > $via_x || $px1 < $via_x} {
                    continue
                }
                set piece_y [expr {($py0 + $py1) / 2}]
                set joined 0
                foreach other $vias {
                    if {abs([lindex $other 2] - $via_x) <= 1 && [lindex $other 4] > $py0 && [lindex $other 3] < $py1} {
                        set joined 1
                    }
                }
                if {!$joined} {
                    odb::dbSBox_create $via_wire $via $via_x $piece_y STRIPE
                    incr pin_ends
                }
            }
        }
    }
}
puts "grid: $pin_ends vias added at FIFO pin ends"

# ------------------------------------------------------------------------------
# Routing room
# ------------------------------------------------------------------------------
# Dense straps are kept only over the partitions and the FIFO macros. Where
# the top's own cells lie (the strip, the port band and the column rows
# beside the FIFOs), M7 keeps one strap in m7_keep_in_band. In a band below
# the partitions' north edges, where the buses run east and west, the
# partitions' M6 keeps every other strap, while M7 stays dense to carry the
# band's current up. A thinned strap loses its part inside the region and
# the vias on it.
proc thin_straps {layer region keep {held {}}} {
    global block
    lassign $region left bottom right top
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set removed 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        # straps of this net whose centre line crosses the region, counted
        # among all that pass along it, so that regions side by side keep
        # the same ones
        set positions {}
        set straps [dict create]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$vertical} {
                    set along  [expr {[$box yMax] > $bottom && [$box yMin] < $top}]
                    set inside [expr {$x > $left && $x < $right}]
                } else {
                    set along  [expr {[$box xMax] > $left && [$box xMin] < $right}]
                    set inside [expr {$y > $bottom && $y < $top}]
                }
                if {$along} {
                    lappend positions [expr {$vertical ? $x : $y}]
                }
                if {$along && $inside} {
                    dict lappend straps [expr {$vertical ? $x : $y}] [list $wire $box]
                }
            }
        }
        set positions [lsort -integer -unique $positions]

        # every keep-th strap stays whole, and so does one that crosses a
        # held span of its net; the others lose their part inside
        set spans {}
        if {[dict exists $held [$net getName]]} {
            set spans [dict get $held [$net getName]]
        }
        set cut {}
        foreach position [dict keys $straps] {
            if {[lsearch -sorted -integer $positions $position] % $keep == 0} {
                continue
            }
            set first [lindex [dict get $straps $position] 0 1]
            set low   [expr {$vertical ? [$first xMin] : [$first yMin]}]
            set high  [expr {$vertical ? [$first xMax] : [$first yMax]}]
            set crossed 0
            foreach span $spans {
                if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
                    set crossed 1
                }
            }
            if {$crossed} {
                continue
            }
            foreach entry [dict get $straps $position] {
                lassign $entry wire box
                set layer_obj [$box getTechLayer]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                set width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
                set low   [expr {$vertical ? $y0 : $x0}]
                set high  [expr {$vertical ? $y1 : $x1}]
                set from  [expr {$vertical ? max($y0, $bottom) : max($x0, $left)}]
                set to    [expr {$vertical ? min($y1, $top) : min($x1, $right)}]
                # a leftover shorter than twice the width goes too
                if {$from - $low <= 2 * $width} {
                    set from $low
                }
                if {$high - $to <= 2 * $width} {
                    set to $high
                }
                odb::dbSBox_destroy $box
                foreach {piece_low piece_high} [list $low $from $to $high] {
                    if {$piece_high > $piece_low} {
                        if {$vertical} {
                            odb::dbSBox_create $wire $layer_obj $x0 $piece_low $x1 $piece_high STRIPE
                        } else {
                            odb::dbSBox_create $wire $layer_obj $piece_low $y0 $piece_high $y1 STRIPE
                        }
                    }
                }
                if {$vertical} {
                    lappend cut [list $x0 $from $x1 $to]
                } else {
                    lappend cut [list $from $y0 $to $y1]
                }
                incr removed
            }
        }

        # vias that touch a removed part, so that none hangs past a cut end
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    continue
                }
                foreach part $cut {
                    lassign $part x0 y0 x1 y1
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        odb::dbSBox_destroy $box
                        break
                    }
                }
            }
        }
    }
    return $removed
}

set die         [$block getDieArea]
set die_middle  [expr {([$die xMin] + [$die xMax]) / 2}]
set part_top    [$die yMin]
set part_bottom [$die yMax]
set part_left   [$die xMax]
set part_right  [$die xMin]
set fifo_west   [$die xMin]
set fifo_east   [$die xMax]
set m6_thin     0
set m7_thin     0
foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set name [[$inst getMaster] getName]
    if {$name in $fifo_masters} {
        set halo [expr {round($macro_halo * $dbu)}]
        if {[$box xMax] < $die_middle} {
            set fifo_west [expr {max($fifo_west, [$box xMax] + $halo)}]
        } else {
            set fifo_east [expr {min($fifo_east, [$box xMin] - $halo)}]
        }
        continue
    }
    if {$name ne $part_master} {
        continue
    }
    set halo        [expr {round($part_halo_x * $dbu)}]
    set part_top    [expr {max($part_top, [$box yMax])}]
    set part_bottom [expr {min($part_bottom, [$box yMin])}]
    set part_left   [expr {min($part_left, [$box xMin] - $halo)}]
    set part_right  [expr {max($part_right, [$box xMax] + $halo)}]
    set band        [list [expr {[$box xMin] - $halo}] [expr {[$box yMax] - round($bus_band * $dbu)}] \
                          [expr {[$box xMax] + $halo}] [$box yMax]]
    # A supply pin piece that lies wholly inside the band, such as the end of
    # a strap cut short by a bank macro, keeps the M6 straps that cross it,
    # so that every piece is joined to the top's grid.
    if {[$inst getOrient] ne "R0"} {
        error "grid: [$inst getName] stands [$inst getOrient], not R0"
    }
    set held [dict create]
    lassign [$inst getLocation] origin_x origin_y
    foreach net_name {VDD VSS} {
        dict set held $net_name {}
        foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach shape [$pin getGeometry] {
                set low  [expr {$origin_y + [$shape yMin]}]
                set high [expr {$origin_y + [$shape yMax]}]
                if {[[$shape getTechLayer] getName] eq "M5" && $low >= [lindex $band 1]} {
                    dict lappend held $net_name [list $low $high]
                }
            }
        }
    }
    incr m6_thin [thin_straps M6 $band 2 $held]
}
foreach region [list \
    [list [$die xMin] $part_top [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] $part_bottom] \
    [list $fifo_west $part_bottom $part_left $part_top] \
    [list $part_right $part_bottom $fifo_east $part_top]] {
    incr m7_thin [thin_straps M7 $region $m7_keep_in_band]
}
puts "grid: $m6_thin M6 and $m7_thin M7 strap pieces thinned for routing"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_grid.odb
