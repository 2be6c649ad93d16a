# ==============================================================================
# scan_swap.tcl : plain flops to scan flops
# ==============================================================================

# Sourced by each level's stage after its settings.

read_db $build_dir/1_floorplan.odb

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour, which has the same
# clock, data and QN pins, under the same instance name. Scan enable goes to
# the port. Scan in stays open until the chains are stitched by location
# after global placement.
set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [$block findNet $scan_enable_port]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $name -> drive vt]} {
        continue
    }
    set inst_name [$inst getName]
    if {[string match $scan_exclude $inst_name]} {
        incr kept
        continue
    }
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] ${inst_name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    [$scan_flop findITerm SE] connect $enable
    incr swapped
}

puts "scan: $swapped flops swapped to scan flops, $kept left plain"
if {$swapped == 0} {
    error "scan: no flop was swapped"
}

# ------------------------------------------------------------------------------
# Clock gate flavour
# ------------------------------------------------------------------------------
# A level that sets clock_gate_flavour gives the RTL's clock gates the clock
# tree's flavour. A slow gate's delay grows more from FF to SS than the tree's
# buffers do, so the registers behind it pull the mean clock arrival, from
# which the port budgets count, apart between the corners.
if {[info exists clock_gate_flavour]} {
    set regated 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> size vt] && $vt ne $clock_gate_flavour} {
            $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$clock_gate_flavour]
            incr regated
        }
    }
    puts "scan: $regated clock gates given flavour $clock_gate_flavour"
}

write_db $build_dir/2_scan_swap.odb
