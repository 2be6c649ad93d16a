# ==============================================================================
# 17_final.tcl : final files of the ECO top
# ==============================================================================

source flow/nhe_top_eco/settings.tcl
set_thread_count $threads

source flow/common/final.tcl
