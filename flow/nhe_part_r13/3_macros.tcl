# ==============================================================================
# 3_macros.tcl : bank macros as released
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/3_macros.tcl
