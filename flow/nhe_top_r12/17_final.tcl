# ==============================================================================
# 17_final.tcl : top final files
# ==============================================================================

source flow/nhe_top_r12/settings.tcl
set_thread_count $threads

source flow/common/final.tcl
