# ==============================================================================
# 16_fill.tcl : top filler cells
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

source flow/common/fill.tcl
