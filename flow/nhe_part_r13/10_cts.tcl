# ==============================================================================
# 10_cts.tcl : partition clock tree
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/clock_tree.tcl
