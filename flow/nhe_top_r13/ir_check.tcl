# ==============================================================================
# ir_check.tcl : top-level static drop from the bumps
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
source flow/nhe_top/ir_check.tcl
