# ==============================================================================
# picture_routed.tcl : routed top picture
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
source flow/nhe_top/picture_routed.tcl
