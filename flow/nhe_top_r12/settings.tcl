# ==============================================================================
# settings.tcl : release 1.2 top layout settings
# ==============================================================================

# Release 1.2 keeps the released top's settings and builds in a folder of
# its own from the power patch's netlist, around release 1.2's partition.
set build_name      nhe_top_r12
set part_build_name nhe_part_r12
source flow/nhe_top/settings.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Hold is repaired on sign-off's extraction of the fill stage first.
set signoff_hold_spef $build_dir/16_fill.spef

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Release 1.1's pins, which are release 1.0's, from its pin stage.
set released_pins_def build/nhe_top/6_pins.def
