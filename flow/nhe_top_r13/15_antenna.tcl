# ==============================================================================
# 15_antenna.tcl : top antenna check
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

source flow/common/antenna.tcl
