# ==============================================================================
# 12_global_route.tcl : partition global route
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/global_route.tcl
