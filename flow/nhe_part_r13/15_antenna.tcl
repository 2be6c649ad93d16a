# ==============================================================================
# 15_antenna.tcl : partition antenna check
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/antenna.tcl
