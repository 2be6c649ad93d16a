# ==============================================================================
# 12_global_route.tcl : top global route
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

source flow/common/global_route.tcl
