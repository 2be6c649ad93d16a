# ==============================================================================
# 8_repair.tcl : electrical repair after placement
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/repair.tcl
