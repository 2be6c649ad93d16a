# ==============================================================================
# 5_grid.tcl : top-level power grid
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

read_db $build_dir/4_taps.odb

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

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
# crosses everything and meets the partitions' M5 supply pins; M7, M8 and M9
# form the mesh that the bumps feed. Vias between M6 and M7 and between M8
# and M9 get a wider cut pitch, which the kit's spacing rules need.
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
# A partition's supply pins are its M5 straps; the die's M6 straps land on
# them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master
add_pdn_connect -grid partitions -layers {M5 M6}

# ------------------------------------------------------------------------------
# FIFO macros
# ------------------------------------------------------------------------------
# The SRAMs' supply pins run along M4 and meet the die's M5 straps.
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells $fifo_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid fifos -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_grid.odb
