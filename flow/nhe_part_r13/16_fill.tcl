# ==============================================================================
# 16_fill.tcl : partition filler cells
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
set_thread_count $threads

source flow/common/fill.tcl

# The fill stage's DEF, which sign-off's extractor reads for the hold repair
# of the next stage.
write_def $build_dir/16_fill.def
