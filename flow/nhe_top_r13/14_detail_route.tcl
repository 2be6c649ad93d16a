# ==============================================================================
# 14_detail_route.tcl : top detailed route
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

source flow/common/detail_route.tcl
