# ==============================================================================
# settings.tcl : release 1.3 top layout settings
# ==============================================================================

# Release 1.3 keeps release 1.2's top settings and builds in a folder of its
# own from the status patch's netlist, around release 1.3's partition.
set build_name      nhe_top_r13
set part_build_name nhe_part_r13
source flow/nhe_top_r12/settings.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die is the released one (490.32 x 158.49 um), so that the outline and the
# north pins stay where the base die expects them, whatever the netlist's
# area.
set released_die_height 158.49

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The partitions' mean leaves are brought to the fixed insertions from the
# block's clock pins before the islands and clk_cfg are balanced against
# them (Tomato-NHE Specification, section 5.3).
set post_tree_script     flow/nhe_top_r13/tree_padding.tcl
set insertion_figures    [dict create full_bin 380.0 reduced_bin 650.0]

# The full bin's chains aim 30 ps past the figure. At the figure, the
# fixed-insertion check read the DFI inputs at -3.5 ps of setup and the
# command outputs at +50 ps (run 037), since the DFI capture has 212 ps
# where the outputs have 347 (Tomato-NHE Specification, sections 9.1 and
# 9.3), and the routed mean leaf read 9 ps earlier than its estimate here.
# The reduced bin's DFI inputs kept 67 ps at the figure.
set insertion_leads      [dict create full_bin 30.0 reduced_bin 0.0]
set insertion_steps      10
set insertion_trim_cells $island_trim_cells

# The top's own clk_bd leaves stand this much past the trunk's aim
# (Tomato-NHE Specification, section 17.5).
set top_clk_bd_shift     25.0

# The clk_bd trunk stands under the clk_bd pin in the strip, with a cell of
# some 20 ps a step.
set trunk_buffer         BUFx4f_ASAP7_75t_R
set trunk_inset          3.0
set trunk_steps          16

# The islands follow their partitions, some 30 ps later in the full bin,
# and the clk_cfg tree follows the top's clk_bd leaves, some 200 ps later
# than without the trunk.
set island_balance_steps 16
set cfg_balance_steps    48

# ------------------------------------------------------------------------------
# Reduced-bin clock offsets on the routed top
# ------------------------------------------------------------------------------
# In flat timing the DFI inputs' hold at FF in the reduced bin counts from
# the mean clk_bd arrival over every register of the block. The routed
# feeds leave the partitions' clk_bd pins some 10 ps apart, and a later
# partition's DFI inputs lose that much hold at FF. On the filled routed
# top, each partition's clk_bd pin is brought level at FF with the latest
# partition's. A delay buffer moves a pin some 9 ps at FF, so a partition
# within eco_partition_window of the latest keeps its feed. The ECO's repair
# then sees the offsets (Tomato-NHE Specification, section 17.5). The top's
# own leaves took their shift in the tree stage.
set eco_top_shift            0.0
set eco_partition_window     5.0
set eco_clock_buffer         BUFx4f_ASAP7_75t_SL
set eco_clock_trim_cells     $island_trim_cells
set eco_clock_window         7.0
set eco_clock_steps          6

# ------------------------------------------------------------------------------
# DFI port stage
# ------------------------------------------------------------------------------
# Each DFI input that flat timing of the clock-offset stage reads short of
# eco_port_hold_aim at FF in the reduced bin takes a weaker port buffer, a
# delay cell or both, within each of its full-bin setup figures less
# eco_port_setup_keep, since routed buffers come out a little slower than
# their estimate. The ECO starts from this stage, and repairs hold first on
# sign-off's extraction of it.
set eco_from_stage           eco_ports
set signoff_hold_spef        $build_dir/eco_ports.spef
set eco_port_hold_aim        1.5
set eco_port_setup_keep      2.0
set eco_port_swap_cells      {BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
                              BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set eco_port_delay_cells     {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
