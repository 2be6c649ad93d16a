# ==============================================================================
# 14_detail_route.tcl : partition detailed route
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/detail_route.tcl
