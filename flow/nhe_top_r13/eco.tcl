# ==============================================================================
# eco.tcl : top hold and slew repair on the routed layout
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
set_thread_count $threads

source flow/common/eco.tcl
