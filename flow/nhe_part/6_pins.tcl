# ==============================================================================
# 6_pins.tcl : partition pins by edge and capture fences
# ==============================================================================

source flow/nhe_part/settings.tcl
set_thread_count $threads

read_db $build_dir/5_grid.odb

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# ------------------------------------------------------------------------------
# Edge stretches
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle_left  [expr {($die_width - $pin_middle_width) / 2.0}]
set middle_right [expr {($die_width + $pin_middle_width) / 2.0}]
set bank_width   [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
set column_edge  [expr {$core_margin_x + $bank_width + $macro_halo}]

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names [port_names $south_slice0_pins] \
    -region bottom:[format %.3f $column_edge]-[format %.3f $middle_left]
set_io_pin_constraint -pin_names [port_names $south_middle_pins] \
    -region bottom:[format %.3f $middle_left]-[format %.3f $middle_right]
set_io_pin_constraint -pin_names [port_names $south_slice1_pins] \
    -region bottom:[format %.3f $middle_right]-[format %.3f [expr {$die_width - $column_edge}]]

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names [port_names $north_pins] \
    -region top:[format %.3f $column_edge]-[format %.3f [expr {$die_width - $column_edge}]]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# ------------------------------------------------------------------------------
# DFI capture fences
# ------------------------------------------------------------------------------
# Each slice's pin registers may only go in a band along the south edge
# under that slice's DFI pins; other cells may share the band.
set core [$block getCoreArea]
set stretch(slice0) [list $column_edge $middle_left]
set stretch(slice1) [list $middle_right [expr {$die_width - $column_edge}]]
foreach fence $capture_fences {
    lassign $fence pattern side
    lassign $stretch($side) from to
    set region [odb::dbRegion_create $block capture_$side]
    odb::dbBox_create $region [expr {round($from * $dbu)}] [$core yMin] \
        [expr {round($to * $dbu)}] [expr {[$core yMin] + round($capture_band_height * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region capture_$side]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map [list "\\" ""] [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "pins: no capture register matches $pattern"
    }
    puts "pins: $members capture registers fenced under the $side pins"
}

write_db  $build_dir/6_pins.odb
write_def $build_dir/6_pins.def
