# ==============================================================================
# clock_report.tcl : partition insertion and skew in one mode
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/clock_report.tcl
