# ==============================================================================
# picture.tcl : placed top picture
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
source flow/nhe_top/picture.tcl
