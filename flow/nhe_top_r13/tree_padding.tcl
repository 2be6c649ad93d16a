# ==============================================================================
# tree_padding.tcl : trees brought to the fixed insertions, then balanced
# ==============================================================================

source flow/nhe_top_r13/insertion_trees.tcl
source flow/nhe_top/island_balance.tcl
source flow/nhe_top/cfg_balance.tcl
