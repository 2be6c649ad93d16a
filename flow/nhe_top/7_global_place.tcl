# ==============================================================================
# 7_global_place.tcl : global placement and scan stitching
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

source flow/common/global_place.tcl
