# ==============================================================================
# views.tcl : abstract and timing view of the final partition
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/views.tcl
