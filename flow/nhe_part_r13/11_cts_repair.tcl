# ==============================================================================
# 11_cts_repair.tcl : partition repair behind the tree
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/cts_repair.tcl
