# ==============================================================================
# settings.tcl : top-level layout settings by stage
# ==============================================================================

source flow/kit.tcl

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
# A later release sets its own build names before it sources this file.
if {![info exists build_name]} {
    set build_name      nhe_top
    set part_build_name nhe_part
}
set level        nhe_top
set build_dir    build/$build_name
set netlist      $build_dir/synth/$build_name.v
set threads      4

# The partition enters as its abstract and its slow timing view.
set part_master  nhe_part
set part_dir     build/$part_build_name
set part_lef     $part_dir/views/nhe_part.lef
set part_lib     $part_dir/views/nhe_part_SS.lib
set stage_libs   [concat [kit_libs SS] $macro_libs [list $part_lib]]

set flow_sdc     constraints/nhe_top_flow.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# From south to north: a row band for the port buffers, the four partitions
# in a row with a FIFO column region at each end, then the strip. The
# channels between them carry nothing below M6, so they are kept to 3 um
# (7 steps of the 0.432 um grid), which brings the die within its area goal. The strip's height follows from 62% utilization of the routed
# cells, taps and FIFO macros over the strip and the two column regions.
# Routed cell area is the netlist's (scan flops counted at their scan
# twin's area) plus what repair and the clock trees add there, 20.5% of it
# on the routed top of run 022; port buffers stand in the port band and are
# not counted.
set utilization      62.0
set routed_growth    0.205
set port_band        2.16
set channel_width    3.024
set column_width     17.28
set core_margin_x    0.864
set core_margin_top  2.16
set strip_grid       0.27
set part_instances   {u_part0 u_part1 u_part2 u_part3}
set port_band_group  port_band

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------
# The island clock switches keep their plain flops; reset synchronizers have
# asynchronous flops, which have no scan twin. Partitions hold their own.
set scan_flop_pattern  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_exclude       {u_island?.u_clock_switch.*}
set scan_enable_port   scan_en
set scan_chains {
    {scan_in[16] scan_out[16]}
    {scan_in[17] scan_out[17]}
    {scan_in[18] scan_out[18]}
    {scan_in[19] scan_out[19]}
}
set scan_end_avoid     {*sync.stage\[0\]*}

# ------------------------------------------------------------------------------
# FIFO columns
# ------------------------------------------------------------------------------
# Each column holds two channels' FIFOs, stacked from the north end of the
# partition row down: the higher channel first, ingress above egress. Pins
# face the column's island logic: MY in the west, R0 in the east.
set fifo_columns {
    {west MY {u_island1.u_ingress u_island1.u_egress u_island0.u_ingress u_island0.u_egress}}
    {east R0 {u_island2.u_ingress u_island2.u_egress u_island3.u_ingress u_island3.u_egress}}
}
set fifo_masters       {fakeregfile_128x64 fakeregfile_64x64}
set macro_halo         2.0

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows are made only where top cells may go, so taps need no halo.
set tap_halo_x         0
set tap_halo_y         0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Die grid. Rails and M5 straps serve the top's own rows, M7 takes the feed
# down to the M6 straps, and M8 and M9 form the mesh under the bumps. The
# rails are the weak part in the short column rows, so M5 straps stand
# 2.7 um apart per rail, VDD and VSS evenly between each other. No signal
# runs above M7, so M8 and M9 are a dense mesh of the widest straps that
# the kit allows (2.0 um), at the 1.0 um spacing that it asks of that width.
set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_spacing         1.23
set m5_pitch           2.7
set m5_offset          0.3
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513
set m7_width           0.544
set m7_spacing         0.536
set m7_pitch           2.16
set m7_offset          1.0
set m8_width           2.0
set m8_spacing         1.0
set m8_pitch           6.0
set m8_offset          2.0
set m9_width           2.0
set m9_spacing         1.0
set m9_pitch           6.0
set m9_offset          2.0
set m6_m7_cut_pitch    0.078
set m8_m9_cut_pitch    0.114

# The kit gives M8 and M9 no resistance; these are its extraction rules'.
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3
set supply_pin_layer   M9

# Partition joins. M6 straps cross each partition and half of each channel
# beside it at 2.16 um per rail and land on every M5 supply pin. The
# sign-off's drop analysis feeds a partition's whole current into its supply
# pins at mid-height, so the pattern is centred there, with one VDD and one
# VSS strap astride the middle.
set part_m6_width      0.288
set part_m6_spacing    0.096
set part_m6_pitch      2.16

# FIFO joins. M5 straps cross each SRAM's M4 supply pins, centred on the
# macro for the same reason, and M6 over the macro and its halo takes them
# up to M7.
set fifo_m5_width      0.216
set fifo_m5_spacing    0.072
set fifo_m5_pitch      2.16
set fifo_m6_pitch      2.7

# Routing room. The top's cells keep the M7 density that they were placed
# and routed with (10.8 um per rail): the strip, the port band and the
# column rows keep one M7 strap in m7_keep_in_band. The buses keep their M6
# room in a band this deep below the partitions' north edges, where every
# other M6 strap is kept; M7 stays dense there, since with one strap in five
# the partitions' pins in the band dropped 2.05% in the project's check
# (run 027).
set bus_band           36.0
set m7_keep_in_band    5

# Bumps of each rail on a 40 um grid, each a 16 um pad over the M9 straps.
# Both rails share the columns, which are centred on the die, so that each
# rail has a column near the west and east edges, where the FIFO columns
# draw. The VSS rows sit half a pitch above the VDD rows.
set bump_layer         M9
set bump_pitch         40.0
set bump_pad           16.0
set bump_rails         {VDD VSS}
set bump_offset_x      0.0
set bump_offset_y      20.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Channel ports stand right under the partition pin that they feed, on the
# same layer. The north edge takes AXI4-Lite, base-die clocks and resets and
# the scan ports.
set pin_layer_h        M4
set pin_layer_v        M5
set north_pins         {cfg_* clk_bd clk_cfg rst_bd_n rst_cfg_n scan_*}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set min_route_layer    M2
set max_route_layer    M7

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set place_density      0.70
set place_seed         1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set tie_separation     0.5
set port_buffer        BUFx4_ASAP7_75t_R
set slew_margin        10
set cap_margin         10
set hand_cell_patterns {
    u_clk_bd_mux.u_*
    u_clk_cfg_mux.u_*
    u_channel_reset?.u_*
    u_island?.u_clock_switch.u_*
    u_island?.u_test_clock_mux.u_*
    u_island?.u_flush_and.u_*
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
set picture_width      1200

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# From the clock tree on, every step times the slow and the fast corner,
# each with the partition's own view of that corner.
set part_lib_fast      $part_dir/views/nhe_part_FF.lib
set slow_libs          [concat [kit_libs SS] $macro_libs [list $part_lib]]
set fast_libs          [concat [kit_libs FF] $macro_libs [list $part_lib_fast]]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The builder takes each partition's clock pins as sinks with the insertion
# that the partition's view gives, so island n's tree is padded to the
# partition's own latency and the clk_bd tree to the partitions' leaves.
set min_clock_layer        M4
set clock_wire_layer       M5
set clock_buffers          {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer      BUFx12f_ASAP7_75t_SL
set clock_max_skew         40
set clock_cluster_size     50
set clock_cluster_diameter 60
set clock_macro_pins       [dict create fakeregfile_128x64 {rclk wclk} fakeregfile_64x64 {rclk wclk}]

# Each functional mode and the clocks that its trees carry. The island
# switches' own registers stand before the island trees.
set functional_modes       [dict create \
                               full_bin    {ck_ch0 ck_ch1 ck_ch2 ck_ch3 clk_bd clk_cfg} \
                               reduced_bin {clk_bd clk_cfg}]
set tree_exclude           {u_island?.u_clock_switch.*}
set block_clock_pins       [dict create nhe_part {ck_ch clk_bd}]

# Island roots stand beside their FIFOs, fed from the channel clock port by
# repeaters in the port band and the column region.
set pre_tree_script        flow/nhe_top/island_roots.tcl
set island_port_buffer     BUFx12f_ASAP7_75t_SL
set island_repeater_step   80.0
set island_root_inset      2.0

# After the build, each island tree is balanced against its partition's
# mean leaf arrival (from the partition's final clock report), and the
# clk_cfg tree is padded at its root to the mean of the top's own clk_bd
# leaves, since paths between the two clocks are timed as synchronous.
# The lead keeps the islands at or behind their partitions once routed:
# routing moved the islands by -12.5 to +2.6 ps against the partition pins
# (run 028), and an island ahead of its partition gives the top DFI budget
# that flat timing does not find (-11.9 ps at channel 2 with a lead of 8 ps,
# run 028). The command outputs, which a late island helps, kept 55 ps.
set post_tree_script       flow/nhe_top/tree_padding.tcl
set part_clock_report      $part_dir/reports/clock_17_final_%s.rpt
set island_delay_buffer    BUFx4f_ASAP7_75t_SL
set island_balance_lead    14.0
set island_balance_window  6.0
set island_balance_steps   12
set cfg_delay_buffer       BUFx4f_ASAP7_75t_R
set cfg_balance_margin     15.0
set cfg_balance_steps      40

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------
# Hold keeps 10 ps in hand for routing, as the ECO stage does.
set setup_margin       0
set hold_margin        10
set repair_tns         100

# Hold is not repaired on global-route wires. Their estimate puts the
# island clocks some 45 ps later at FF than extraction does (run 027), so
# hold buffers went onto command outputs that had 70 ps of hold slack once
# routed, and cost them their setup. The ECO stage repairs hold on the
# extracted wires.
set route_hold_repair  0

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------
set route_adjustment   0.25
set route_iterations   64

# ------------------------------------------------------------------------------
# Fill, ECO and final files
# ------------------------------------------------------------------------------
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells     {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
                        FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
                        TAPCELL_ASAP7_75t_R}
set eco_rounds         3
set eco_setup_margin   0
set eco_hold_margin    10

# The partitions enter the GDS as their own final layout.
set block_lefs         [list $part_lef]
set block_gds          [list $part_dir/final/nhe_part.gds]
set gds_pin_copy       ""
