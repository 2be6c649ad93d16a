# ==============================================================================
# picture.tcl : placed top picture
# ==============================================================================

source flow/nhe_top_r12/settings.tcl
source flow/nhe_top/picture.tcl
