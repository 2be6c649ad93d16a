# ==============================================================================
# ir_check.tcl : ECO top static drop of one rail
# ==============================================================================

# The ECO keeps the released grid, bumps and partitions, so the released
# top's session serves unchanged on the database that IR_DATABASE names.
source flow/nhe_top/ir_check.tcl
