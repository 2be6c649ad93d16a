# ==============================================================================
# 5_grid.tcl : partition power grid
# ==============================================================================

source flow/nhe_part/settings.tcl
set_thread_count $threads

read_db $build_dir/4_taps.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# M1 and M2 follow the rails, and M5 straps carry the supply pins that the
# top's M6 straps land on. The straps over the banks meet no rail, so a ring
# of M5 and M4 in the core margin ties them to the rest.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_ring -grid core -layers [list $strap_layer M4] -widths [list $ring_width $ring_width] \
    -spacings [list $ring_spacing] -core_offsets [list $ring_offset]
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list M4 $strap_layer]

# ------------------------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------------------------
# The banks' supply pins run along M4 and meet the M5 straps that cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers [list M4 $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_grid.odb
