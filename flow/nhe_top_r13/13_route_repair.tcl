# ==============================================================================
# 13_route_repair.tcl : top repair on global routes
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

source flow/common/route_repair.tcl
