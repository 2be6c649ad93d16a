# ==============================================================================
# 13_route_repair.tcl : partition repair on global routes
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/route_repair.tcl
