# ==============================================================================
# 4_taps.tcl : taps and keep-outs as released
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/4_taps.tcl
