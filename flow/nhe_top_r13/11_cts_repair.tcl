# ==============================================================================
# 11_cts_repair.tcl : top repair behind the trees
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

source flow/common/cts_repair.tcl
