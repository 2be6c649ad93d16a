# ==============================================================================
# 16_fill.tcl : partition filler cells
# ==============================================================================

source flow/nhe_part/settings.tcl
set_thread_count $threads

source flow/common/fill.tcl
