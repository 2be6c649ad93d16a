# ==============================================================================
# 5_grid.tcl : power grid as released
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/5_grid.tcl
