# ==============================================================================
# eco.tcl : top hold and slew repair on the routed layout
# ==============================================================================

source flow/nhe_top/settings.tcl
set_thread_count $threads

source flow/common/eco.tcl
