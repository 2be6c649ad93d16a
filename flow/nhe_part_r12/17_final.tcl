# ==============================================================================
# 17_final.tcl : partition final files
# ==============================================================================

source flow/nhe_part_r12/settings.tcl
set_thread_count $threads

source flow/common/final.tcl
