# ==============================================================================
# picture.tcl : placed partition picture
# ==============================================================================

source flow/nhe_part_r12/settings.tcl
source flow/nhe_part/picture.tcl
