# ==============================================================================
# settings.tcl : partition layout settings by stage
# ==============================================================================

source flow/kit.tcl

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
# A later release sets its own build name before it sources this file.
if {![info exists build_name]} {
    set build_name nhe_part
}
set level        nhe_part
set build_dir    build/$build_name
set netlist      $build_dir/synth/$build_name.v
set threads      8

set stage_libs   [concat [kit_libs SS] $macro_libs]

set flow_sdc     constraints/nhe_part_flow.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The core is sized so that the routed cells, taps and macros fill 63% of
# it. Routed cell area is the netlist's (scan flops counted at their scan
# twin's area) plus what placement repair, the clock tree, hold repair and
# routing repair add, 8.8% of it on the routed partition of run 022. The
# height is fixed by the bank column, and the width follows.
set utilization      63.0
set routed_growth    0.088
set core_height      138.24
set core_margin_x    0.54
set core_margin_y    2.16
set die_grid_x       0.432
set die_grid_y       2.16

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------
# The clock switch keeps its plain flops; reset synchronizers have
# asynchronous flops, which have no scan twin.
set scan_flop_pattern  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_exclude       {u_clock_switch.*}
set scan_enable_port   scan_en
set scan_chains {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {scan_in[3] scan_out[3]}
}
set scan_end_avoid     {*sync.stage\[0\]*}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Banks stand upright in a column on each slice's outer edge with their pins
# facing the slice's logic: slice 0 on the west edge mirrored (MY), slice 1
# on the east edge as drawn (R0). A pitch of 34.56 um keeps every macro on
# the row grid (0.27 um) and on the M4 track grid (0.048 um).
set bank_master        fakeregfile_128x64
set bank_pitch         34.56
set bank_columns {
    {{g_slice\[0\]\.} west MY}
    {{g_slice\[1\]\.} east R0}
}
set macro_halo         2.0

# Signal routing is closed on this layer within this distance of each
# bank's pin edge.
set bank_pin_block_layer  M5
set pin_block_half_width  0.06

# The clock root (switch gates, join and test clock mux) is fixed at the
# middle of the core, so that the one tree for both functional modes grows
# from the centre and not from whichever pin pulls hardest.
set clock_root_cells {
    u_clock_switch.u_gate_a
    u_clock_switch.u_gate_b
    u_clock_switch.u_join
    u_test_clock_mux.u_select_inv
    u_test_clock_mux.u_mux
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_halo_x         $macro_halo
set tap_halo_y         $macro_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set strap_layer        M5
# The M1 and M2 rails are 18 nm wide, so most of the drop at a strong clock
# buffer midway between straps lies along the rail. Straps 1.488 um
# apart (31 M5 tracks) keep every cell within 0.75 um of a via stack. The
# offset puts the outer strap pairs about 0.4 um inside the rail ends
# beside the bank columns, because a strap right on the rail end loses its
# vias to the bank keep-out and leaves a long stub.
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        1.488
set strap_offset       0.381
set supply_pin_layer   M5
set ring_width         0.12
set ring_spacing       0.072
set ring_offset        0.084

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# South: DFI of each slice under its own half, the command port and the
# channel clock in the middle. North: streams to the top, job control,
# status and scan, and the two inputs that come from the top's strip: clk_bd
# from its tree, and rst_ch_n, which the top forms from the channel reset
# and rst_bd_n.
set pin_layer_h        M4
set pin_layer_v        M5
set pin_middle_width   24.0
set south_slice0_pins  {dfi_rddata_p0* dfi_rddata_valid_p0 dfi_rddata_key_p0}
set south_slice1_pins  {dfi_rddata_p1* dfi_rddata_valid_p1 dfi_rddata_key_p1}
set south_middle_pins  {cmd_* ck_ch}
set north_pins         {mg_* wb_* ctl_* sts_* scan_* clk_bd rst_ch_n}

# The pin registers of each slice's DFI capture are held in a band along
# the south edge, under that slice's pins, so that the little that the DFI
# budget leaves inside the partition is not spent on wire.
set capture_band_height 8.64
set capture_fences {
    {{^g_slice\[0\]\.u_slice\.u_capture\.pin_} slice0}
    {{^g_slice\[1\]\.u_slice\.u_capture\.pin_} slice1}
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set min_route_layer    M2
set max_route_layer    M5

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set place_density      0.70
set place_seed         1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set hand_cell_patterns {
    u_clock_switch.u_*
    u_test_clock_mux.u_*
    u_reset_and.u_*
    *u_clock_gate.u_*
}
set tie_separation     0.5
set port_buffer        BUFx4_ASAP7_75t_R
set slew_margin        10
set cap_margin         10

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
set picture_width      600

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Written from the final layout and its parasitics. The view constraints
# define every clock without mode case analysis.
set views_sdc          constraints/nhe_part_views.sdc

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# From the clock tree on, every step times the slow and the fast corner, so
# hold is repaired where it is tightest.
set slow_libs          [concat [kit_libs SS] $macro_libs]
set fast_libs          [concat [kit_libs FF] $macro_libs]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# One tree after the test clock mux serves both functional clocks. Trunks
# run on M4 and M5, and the estimate takes M5's resistance for them.
set min_clock_layer        M4
set clock_wire_layer       M5
set clock_buffers          {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer      BUFx12f_ASAP7_75t_SL
set clock_max_skew         40
set clock_cluster_size     50
set clock_cluster_diameter 60
set clock_macro_pins       [dict create fakeregfile_128x64 {rclk wclk}]

# Each functional mode and the clock that its tree carries. The clock
# switch's own registers stand before the tree.
set functional_modes       [dict create full_bin ck_ch reduced_bin clk_bd]
set tree_exclude           {u_clock_switch.*}
set block_clock_pins       {}

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------
# Hold keeps 10 ps in hand, on top of the 8 ps hold uncertainty: flat
# timing across the hierarchy reads hold inside a block some 5 ps worse,
# and routing moves the rest. The ECO stage keeps the same.
set setup_margin       0
set hold_margin        10
set repair_tns         100

# The DFI read data passes only buffers on its way to the capture registers.
# They are SLVT, whose slow-to-fast delay ratio is the lowest of the kit's
# flavours, so hold padding at FF costs the least setup at SS. Each chain is
# then evened out between the two margins by size and flavour.
set port_path_script       flow/nhe_part/port_paths.tcl
set port_path_ports        {dfi_*}
set port_path_flavour      SL
set port_path_barred       {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set port_path_flavours     {SL L R}
set port_path_sizes        {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f}
set port_path_setup_margin 6
set port_path_hold_margin  6

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set route_adjustment   0.25

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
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

# The partition is a leaf level: no hardened block below it. Its pins are
# drawn as metal too (datatype 251 to 0), so that the top's wires meet them.
set block_lefs         {}
set block_gds          {}
set gds_pin_copy       251:0
