# ==============================================================================
# settings.tcl : release 1.2 partition layout settings
# ==============================================================================

# Release 1.2 keeps the released partition's settings and builds in a
# folder of its own from the power patch's netlist.
set build_name nhe_part_r12
source flow/nhe_part/settings.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Hold is repaired on sign-off's extraction of the fill stage first.
set signoff_hold_spef $build_dir/16_fill.spef
