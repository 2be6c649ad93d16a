# ==============================================================================
# 5_grid.tcl : power grid as released
# ==============================================================================

source flow/nhe_top_r12/settings.tcl
source flow/nhe_top/5_grid.tcl
