# ==============================================================================
# 9_detail_place.tcl : legal placement and placed timing
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/detail_place.tcl
