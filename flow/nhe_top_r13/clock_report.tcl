# ==============================================================================
# clock_report.tcl : top insertion and skew in one mode
# ==============================================================================

source flow/nhe_top_r13/settings.tcl
source flow/nhe_top/clock_report.tcl
