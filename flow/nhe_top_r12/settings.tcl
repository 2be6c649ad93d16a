# ==============================================================================
# settings.tcl : release 1.2 top layout settings
# ==============================================================================

# Release 1.2 keeps the released top's settings and builds in a folder of
# its own from the power patch's netlist, around release 1.2's partition.
# A later release sets its own build names before it sources this file.
if {![info exists build_name]} {
    set build_name      nhe_top_r12
    set part_build_name nhe_part_r12
}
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

# ------------------------------------------------------------------------------
# Clock gates, scan and hold
# ------------------------------------------------------------------------------
# As in release 1.2's partition: the clock gates take the tree's SLVT
# flavour, chains walk each clock gate's registers in turn, and hold may
# take the kit's delay buffers.
set clock_gate_flavour SL
set scan_clock_groups  4
set hold_cells         {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Island balance
# ------------------------------------------------------------------------------
# The last delay buffer of each island or partition feed takes the size and
# flavour that brings the island nearest its aim, and where an island falls
# short of the window the last repeater of its channel clock feed is tried
# first. With whole BUFx4f steps, run 034's first top layouts left the
# islands 5.5 to 21.5 ps behind their partitions against the aim of 14, and
# the latest one cost its channel's DFI inputs 4.1 to 4.2 ps of setup.
set island_trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                       BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                       BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set island_repeater_trim_cells {BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                                BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
                                BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R}

# The islands stand 9 ps behind their partitions, not 14. Timed with the
# partition's views, a channel's DFI inputs read the island's late arrival
# against the partition pin's early one, 20 to 34 ps apart beyond the
# partition's own mean where the clock report gives 12 to 21 (run 034), so
# each ps of lead costs them setup, with release 1.2's partition keeping
# 6 ps of DFI setup where release 1.1's kept 8.8. Flat timing read the DFI
# inputs of an island 8.5 ps behind at +2.6 ps.
set island_balance_lead 9.0
