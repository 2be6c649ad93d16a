# ==============================================================================
# ir_check.tcl : partition static drop
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/ir_check.tcl
