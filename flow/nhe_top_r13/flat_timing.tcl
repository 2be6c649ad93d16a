# ==============================================================================
# flat_timing.tcl : top and partitions timed flat, one mode and corner
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
source flow/nhe_top/flat_timing.tcl
