# ==============================================================================
# 5_grid.tcl : power grid as released
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
source flow/nhe_top/5_grid.tcl
