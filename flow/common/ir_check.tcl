# ==============================================================================
# ir_check.tcl : static drop of one supply rail
# ==============================================================================

# Sourced by a level's ir_check.tcl after its settings. Each session solves
# one rail and writes its figures, one name and value a line, for
# checks/ir_check.py. The database is changed only in this session.

set ir_rail        $::env(IR_RAIL)
set ir_dir         $::env(IR_DIR)
set ir_power_table $::env(IR_POWER)
set ir_database    $::env(IR_DATABASE)
set figures_file   $ir_dir/$ir_rail.txt
file mkdir $ir_dir
file delete -force $figures_file $ir_dir/$ir_rail.voltage.csv

if {$ir_rail ni {VDD VSS}} {
    error "ir check: IR_RAIL is VDD or VSS, not $ir_rail"
}

set figures {}
proc figure {name value} {
    lappend ::figures $name $value
    puts "ir: $::level $::ir_rail $name $value"
}

# ------------------------------------------------------------------------------
# Design and resistances
# ------------------------------------------------------------------------------
# The kit's Liberty sets the units in which the resistances below are read.
read_db $ir_database
set_thread_count $::env(IR_THREADS)
foreach lib [kit_libs TT] {
    read_liberty $lib
}
source $kit_rc
foreach {layer resistance} $ir_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $ir_rail]
if {$net eq "NULL"} {
    error "ir check: no net $ir_rail"
}
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $ir_supply }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------
# The table is the sign-off power run's, from the workload. Each SRAM takes
# the specification's estimate on top of its Liberty figure.
set file [open $ir_power_table r]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "ir check: $ir_power_table: unknown header '$header'"
}
set power_of [dict create]
set number 1
while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "ir check: $ir_power_table:$number: unparsed line '$line'"
    }
    lassign $fields name cell
    set watts [lindex $fields 5]
    if {[dict exists $ir_macro_watts $cell]} {
        set watts [expr {$watts + [dict get $ir_macro_watts $cell]}]
    }
    dict set power_of $name $watts
}
close $file

set cell_watts 0.0
set unlisted {}
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] in [dict keys $ir_block_maps]} {
        continue
    }
    if {![dict exists $power_of $name]} {
        lappend unlisted $name
        continue
    }
    set watts [dict get $power_of $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set cell_watts [expr {$cell_watts + $watts}]
}
if {[llength $unlisted] > 0} {
    error "ir check: [llength $unlisted] instances on $ir_rail are not in $ir_power_table, first [lindex $unlisted 0]"
}
figure cell_power_w [format %.6f $cell_watts]

# ------------------------------------------------------------------------------
# Power map for the level above
# ------------------------------------------------------------------------------
# A hardened block writes its power by supply strap and height band, in um
# from its origin, so that the level above spreads it over its pins.
if {$ir_map_file ne ""} {
    set straps {}
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $ir_block_pin_layer && [$box getDY] > [$box getDX]} {
                    lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    if {[llength $straps] == 0} {
        error "ir check: no upright $ir_block_pin_layer pin on $ir_rail for the power map"
    }
    set band [expr {round($ir_map_band * $dbu)}]
    set die  [$block getDieArea]
    set map  [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set watts [dict get $power_of [string map {\\ {}} [$inst getName]]]
        if {$watts == 0} {
            continue
        }
        # A macro's power is spread over the straps and bands that it covers.
        set box [$inst getBBox]
        set covered {}
        foreach strap $straps {
            if {$strap >= [$box xMin] && $strap <= [$box xMax]} {
                lappend covered $strap
            }
        }
        if {[llength $covered] == 0} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set nearest [lindex $straps 0]
            foreach strap $straps {
                if {abs($strap - $x) < abs($nearest - $x)} {
                    set nearest $strap
                }
            }
            set covered [list $nearest]
        }
        set first [expr {[$box yMin] / $band}]
        set last  [expr {max($first, ([$box yMax] - 1) / $band)}]
        set part  [expr {$watts / [llength $covered] / ($last - $first + 1)}]
        foreach strap $covered {
            for {set index $first} {$index <= $last} {incr index} {
                set key [list $strap [expr {$index * $band + $band / 2}]]
                set sum $part
                if {[dict exists $map $key]} {
                    set sum [expr {[dict get $map $key] + $part}]
                }
                dict set map $key $sum
            }
        }
    }
    set file [open $ir_map_file w]
    dict for {key watts} $map {
        lassign $key x y
        set x [expr {double($x - [$die xMin]) / $dbu}]
        set y [expr {double($y - [$die yMin]) / $dbu}]
        puts $file [format "%.3f %.3f %.6e" $x $y $watts]
    }
    close $file
    figure map_points [dict size $map]
}

# ------------------------------------------------------------------------------
# Hardened blocks
# ------------------------------------------------------------------------------
# A block's current enters at the vias that land on its supply pins, each
# via taking the part of the block's power map nearest to it. The block's
# own pins are kept as plain wires, and its instance leaves the rail, so the
# solver neither feeds the block at one point nor joins its pins inside it.
proc rail_vias {net pin_layer region} {
    set points {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne $pin_layer} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign $region left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

set block_watts 0.0
set block_taps 0
if {[dict size $ir_block_maps] > 0} {
    # tap cell: one supply pin on the block's pin layer
    set tap_size 0.1
    set tap_lef  $ir_dir/ir_tap_$ir_rail.lef
    set file [open $tap_lef w]
    puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    puts $file "MACRO ir_tap\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $tap_size BY $tap_size ;"
    puts $file "  PIN $ir_rail\n    DIRECTION INOUT ;\n    USE [expr {$ir_rail eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $file "    PORT\n      LAYER $ir_block_pin_layer ;\n        RECT 0 0 $tap_size $tap_size ;\n    END"
    puts $file "  END $ir_rail\nEND ir_tap\nEND LIBRARY"
    close $file
    read_lef $tap_lef
    set tap_master [[ord::get_db] findMaster ir_tap]
    set tap_size   [expr {round($tap_size * $dbu)}]
    set tap_wire   [odb::dbSWire_create $net ROUTED]
}
dict for {master_name map_file} $ir_block_maps {
    # block power map: x y watts in um from the block's origin
    set map {}
    set file [open $map_file r]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            error "ir check: $map_file:$number: unparsed line '$line'"
        }
        lappend map $line
    }
    close $file
    if {[llength $map] == 0} {
        error "ir check: $map_file is empty"
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            error "ir check: [$inst getName] stands [$inst getOrient], and the power map is read for R0 only"
        }
        lassign [$inst getOrigin] origin_x origin_y
        set box [$inst getBBox]
        set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

        # pins to wires
        set iterm [$inst findITerm $ir_rail]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                odb::dbSBox_create $tap_wire $layer \
                    [expr {[$geometry xMin] + $origin_x}] [expr {[$geometry yMin] + $origin_y}] \
                    [expr {[$geometry xMax] + $origin_x}] [expr {[$geometry yMax] + $origin_y}] STRIPE
            }
        }
        $iterm disconnect

        # landing vias and their share of the map
        set vias [rail_vias $net $ir_block_pin_layer $region]
        if {[llength $vias] == 0} {
            error "ir check: no $ir_rail via lands on the pins of [$inst getName]"
        }
        set share [dict create]
        foreach entry $map {
            lassign $entry x y watts
            set x [expr {round($x * $dbu) + $origin_x}]
            set y [expr {round($y * $dbu) + $origin_y}]
            set nearest ""
            set best ""
            foreach via $vias {
                lassign $via via_x via_y
                set distance [expr {abs($via_x - $x) * 4 + abs($via_y - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $via
                }
            }
            if {[dict exists $share $nearest]} {
                set watts [expr {[dict get $share $nearest] + $watts}]
            }
            dict set share $nearest $watts
        }

        # one tap a via
        dict for {via watts} $share {
            lassign $via x y
            set tap [odb::dbInst_create $block $tap_master ir_tap_$block_taps]
            $tap setLocation [expr {$x - $tap_size / 2}] [expr {$y - $tap_size / 2}]
            $tap setPlacementStatus FIRM
            [$tap findITerm $ir_rail] connect $net
            set_pdnsim_inst_power -inst ir_tap_$block_taps -power $watts
            set block_watts [expr {$block_watts + $watts}]
            incr block_taps
        }
    }
}
figure block_power_w [format %.6f $block_watts]
figure block_taps $block_taps

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The level's ir_sources gives the feed boxes in um. They replace the rail's
# own pins, whose shapes stay on the rail as wires.
set sources [ir_sources $net]
if {[llength $sources] == 0} {
    error "ir check: no source on $ir_rail"
}
set port [lindex [$net getBTerms] 0]
foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
}
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
}
set source_pin [odb::dbBPin_create $port]
foreach source $sources {
    lassign $source layer left bottom right top
    odb::dbBox_create $source_pin [$tech findLayer $layer] \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
$source_pin setPlacementStatus FIRM
figure sources [llength $sources]

# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------
analyze_power_grid -net $ir_rail -source_type FULL -voltage_file $ir_dir/$ir_rail.voltage.csv

# Worst node among the instance terminals: the lowest VDD or the highest VSS.
set file [open $ir_dir/$ir_rail.voltage.csv r]
gets $file
set worst ""
set number 1
while {[gets $file line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "ir check: $ir_rail.voltage.csv:$number: unparsed line '$line'"
    }
    lassign $fields name - - x y volts
    set drop [expr {$ir_rail eq "VDD" ? $ir_supply - $volts : $volts}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
        set worst [list $drop $name $x $y]
    }
}
close $file
if {$worst eq ""} {
    error "ir check: $ir_rail.voltage.csv holds no terminal"
}
lassign $worst drop name x y
figure supply_v $ir_supply
figure terminals [expr {$number - 1}]
figure worst_drop_mv [format %.3f [expr {$drop * 1000}]]
figure worst_drop_pct [format %.3f [expr {100 * $drop / $ir_supply}]]
figure worst_instance $name
figure worst_x_um $x
figure worst_y_um $y

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set file [open $figures_file w]
puts $file "level $level"
puts $file "rail $ir_rail"
foreach {name value} $figures {
    puts $file "$name $value"
}
close $file
