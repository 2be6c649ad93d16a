# ==============================================================================
# settings.tcl : release 1.3 top layout settings
# ==============================================================================

# Release 1.3 keeps release 1.2's top settings and builds in a folder of its
# own from the status patch's netlist, around release 1.2's partition.
set build_name      nhe_top_r13
set part_build_name nhe_part_r12
source flow/nhe_top_r12/settings.tcl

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
# Trial of flat hold at FF in the reduced bin
# ------------------------------------------------------------------------------
# The trial stages, which feed no release file, put the top's own clk_bd
# leaves, the islands in the reduced bin and clk_cfg this much later, and
# bring partitions 2 and 3 this far past partition 1, whose DFI inputs keep
# the least room for hold delay. Partitions 0 and 1 keep their routed trees.
# A shift past some 22 ps breaks the flow's hold on the command outputs of
# partition 0 (run 039).
set eco_top_shift            22.0
set eco_reference_partition  1
set eco_partition_leads      [dict create 2 5.0 3 5.0]
set eco_clock_buffer         BUFx4f_ASAP7_75t_SL
set eco_clock_trim_cells     $island_trim_cells
set eco_clock_window         7.0
set eco_clock_steps          6

# DFI inputs are sized to this much flat hold at FF in the reduced bin, and
# keep this much of each full-bin setup figure.
set eco_port_hold_aim        1.0
set eco_port_setup_keep      1.0
set eco_port_swap_cells      {BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
                              BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set eco_port_delay_cells     {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
