# ==============================================================================
# 1_floorplan.tcl : top floorplan as released
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
source flow/nhe_top/1_floorplan.tcl
