# ==============================================================================
# 17_final.tcl : partition final files
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/final.tcl
