# ==============================================================================
# 7_global_place.tcl : global placement, scan stitching and spare cells
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/global_place.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Placed after the chains are stitched, so that no spare joins one.
source flow/common/spare_cells.tcl

write_db $build_dir/7_global_place.odb
