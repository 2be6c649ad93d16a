# ==============================================================================
# 2_scan_swap.tcl : plain flops to scan flops
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/scan_swap.tcl
