# ==============================================================================
# 15_antenna.tcl : top antenna check
# ==============================================================================

source flow/nhe_top_r12/settings.tcl
set_thread_count $threads

source flow/common/antenna.tcl
