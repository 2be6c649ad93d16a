# ==============================================================================
# picture_routed.tcl : routed top picture
# ==============================================================================

source flow/nhe_top_r12/settings.tcl
source flow/nhe_top/picture_routed.tcl
