# ==============================================================================
# 3_macros.tcl : FIFO macros and partitions as released
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
source flow/nhe_top/3_macros.tcl
