# ==============================================================================
# settings.tcl : release 1.2 partition layout settings
# ==============================================================================

# Release 1.2 keeps the released partition's settings and builds in a
# folder of its own from the power patch's netlist. A later release sets its
# own build name before it sources this file.
if {![info exists build_name]} {
    set build_name nhe_part_r12
}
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

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The clock gates take the tree's SLVT flavour. With the RTL's RVT gates the
# gated registers, more than a quarter of all, drew the mean clock arrival
# 120 ps apart between SS and FF against 115 ps at the DFI capture
# registers, which narrowed the DFI window between hold and setup.
set clock_gate_flavour SL

# ------------------------------------------------------------------------------
# Scan and hold
# ------------------------------------------------------------------------------
# Chains walk each clock gate's registers in turn within runs of four
# placement bands (10.8 um). Hold may take the kit's
# delay buffers, which give more delay for their area than BUFx2 and BUFx4,
# the cells that hold repair chose for some 3,600 of 4,600 hold buffers.
set scan_clock_groups 4
set hold_cells        {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# DFI capture paths
# ------------------------------------------------------------------------------
# The chains are evened out with 10 ps of setup in hand against 6 of hold.
# At the top the DFI inputs meet a port buffer and its wire ahead of the
# partition pin, which add to hold and take from setup, and the island
# clocks stand some 14 ps behind the partitions.
set port_path_setup_margin 10
