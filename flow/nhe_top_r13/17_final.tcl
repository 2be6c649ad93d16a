# ==============================================================================
# 17_final.tcl : top final files
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

source flow/common/final.tcl
