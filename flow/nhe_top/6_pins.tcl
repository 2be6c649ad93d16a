# ==============================================================================
# 6_pins.tcl : top pins by edge
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

read_db $build_dir/5_grid.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Channel ports under their partition pins
# ------------------------------------------------------------------------------
# A channel port that feeds a partition's south-edge pin straight is put
# right below it, on the same layer, so the wire through the port band is a
# straight drop.
set dropped 0
set under_part {}
foreach name $part_instances {
    set inst [$block findInst $name]
    set part_box [$inst getBBox]
    set part_x0 [expr {double([$part_box xMin]) / $dbu}]
    set part_x1 [expr {double([$part_box xMax]) / $dbu}]
    lappend under_part [list $name $part_x0 $part_x1]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$pin getBBox]
        if {[$box yMin] != [$part_box yMin]} {
            continue
        }
        foreach port [$net getBTerms] {
            set channel [string index $name end]
            set port_name [$port getName]
            if {![string match dfi${channel}_* $port_name] && ![string match cmd${channel}_* $port_name]
                && $port_name ne "ck_ch$channel"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            place_pin -pin_name $port_name -layer $pin_layer_v -location [list $x 0] \
                -pin_size {0.024 0.084} -force_to_die_boundary
            incr dropped
        }
    }
}
puts "pins: $dropped channel ports dropped under partition pins"

# ------------------------------------------------------------------------------
# Other channel ports
# ------------------------------------------------------------------------------
# Channel ports that reach their partition through top logic, such as the
# channel reset, go on the south edge under that partition.
foreach entry $under_part {
    lassign $entry name part_x0 part_x1
    set channel [string index $name end]
    set names {}
    foreach port [get_ports [list dfi${channel}_* cmd${channel}_* ck_ch${channel} rst_ch${channel}_n]] {
        set bterm [$block findBTerm [get_name $port]]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
            lappend names [get_name $port]
        }
    }
    if {[llength $names] > 0} {
        set_io_pin_constraint -pin_names $names \
            -region bottom:[format %.3f $part_x0]-[format %.3f $part_x1]
    }
}

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------
set names {}
foreach port [get_ports $north_pins] {
    lappend names [get_name $port]
}
set_io_pin_constraint -pin_names $names -region top:*

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

write_db  $build_dir/6_pins.odb
write_def $build_dir/6_pins.def
