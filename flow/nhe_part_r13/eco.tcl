# ==============================================================================
# eco.tcl : partition hold and slew repair on the routed layout
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/eco.tcl
