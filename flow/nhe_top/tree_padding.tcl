# ==============================================================================
# tree_padding.tcl : island and clk_cfg trees padded after the build
# ==============================================================================

source flow/nhe_top/island_balance.tcl
source flow/nhe_top/cfg_balance.tcl
