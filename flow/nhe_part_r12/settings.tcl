# ==============================================================================
# settings.tcl : release 1.2 partition layout settings
# ==============================================================================

# Release 1.2 keeps the released partition's settings and builds in a
# folder of its own from the power patch's netlist.
set build_name nhe_part_r12
source flow/nhe_part/settings.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is release 1.1's (109.728 x 142.56 um), so that pins and
# outline stay. Sized from its own netlist, which holds the clock gates and
# the spare cells, the partition came out one die grid step wider.
set released_die_width 109.728

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Hold is repaired on sign-off's extraction of the fill stage first.
set signoff_hold_spef $build_dir/16_fill.spef

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Release 1.1's pins, which are release 1.0's, from its pin stage.
set released_pins_def build/nhe_part/6_pins.def
