# ==============================================================================
# 1_floorplan.tcl : partition floorplan as released
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/1_floorplan.tcl
