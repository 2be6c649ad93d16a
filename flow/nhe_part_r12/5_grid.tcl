# ==============================================================================
# 5_grid.tcl : power grid as released
# ==============================================================================

source flow/nhe_part_r12/settings.tcl
source flow/nhe_part/5_grid.tcl
