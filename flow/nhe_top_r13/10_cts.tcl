# ==============================================================================
# 10_cts.tcl : top clock trees
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

source flow/common/clock_tree.tcl
