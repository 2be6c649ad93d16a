# ==============================================================================
# 4_taps.tcl : well taps
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

read_db $build_dir/3_macros.odb

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows were made only where top cells may go, so no halo is needed here.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $tap_halo_x \
    -halo_width_y   $tap_halo_y

write_db $build_dir/4_taps.odb
