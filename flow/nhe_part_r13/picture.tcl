# ==============================================================================
# picture.tcl : placed partition picture
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/picture.tcl
