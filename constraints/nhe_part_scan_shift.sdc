# ==============================================================================
# nhe_part_scan_shift.sdc : partition in scan shift, on scan_clk
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set scan_clk_period 10000.0
set ck_ch_period    666.667
set clk_bd_period   1000.0

create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# The clock switch registers stay out of the chains and keep their own
# sources during shift, so ck_ch and clk_bd are defined for them alone. The
# test clock mux keeps both off the tree.
create_clock -name ck_ch  -period $ck_ch_period  [get_ports ck_ch]
create_clock -name clk_bd -period $clk_bd_period [get_ports clk_bd]

set_clock_uncertainty -setup 20 [get_clocks ck_ch]
set_clock_uncertainty -setup 30 [get_clocks clk_bd]
set_clock_uncertainty -hold  8  [get_clocks {ck_ch clk_bd}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Test mode is on, so the test clock mux passes scan_clk to the whole tree.
set_case_analysis 1 [get_ports scan_mode]
# Shift is on, so every scan register takes its scan input and every bank
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets on scan_clk
# ------------------------------------------------------------------------------
# In shift every register around the partition shifts on scan_clk too, so
# the data ports take half the scan period on each side.
source /opt/signoff/sdc.tcl
set scan_clk_at [at_mean_arrival scan_clk]
set scan_delay  [expr {0.5 * $scan_clk_period}]

set scan_inputs  [get_ports {scan_in* dfi_* cmd_ready mg_ready wb_valid wb_data*}]
set scan_outputs [get_ports {scan_out* cmd_valid cmd_write cmd_addr* cmd_data* mg_valid mg_data* wb_ready}]

set_input_delay  {*}$scan_clk_at -max $scan_delay $scan_inputs
set_input_delay  {*}$scan_clk_at -min 0           $scan_inputs
set_output_delay {*}$scan_clk_at -max $scan_delay $scan_outputs
set_output_delay {*}$scan_clk_at -min 0           $scan_outputs

# ------------------------------------------------------------------------------
# Asynchronous ports
# ------------------------------------------------------------------------------
set async_delay [expr {0.5 * $scan_clk_period}]

# The job controls enter through synchronizers and the clock switch, whose
# registers are on other clocks than the chains.
set_max_delay $async_delay -ignore_clock_latency -from [get_ports ctl_*]
# The job controls carry no hold relation to the partition clock.
set_false_path -hold -from [get_ports ctl_*]

# The statuses are levels that the top takes through synchronizers.
set_max_delay $async_delay -ignore_clock_latency -to [get_ports sts_*]
# The statuses carry no hold relation to the top's clocks.
set_false_path -hold -to [get_ports sts_*]

# The channel reset is asserted asynchronously and released through the
# partition's reset synchronizer and the clock switch.
set_max_delay $async_delay -ignore_clock_latency -from [get_ports rst_ch_n]
# The channel reset carries no removal relation to any clock.
set_false_path -hold -from [get_ports rst_ch_n]

# ------------------------------------------------------------------------------
# Clock switch crossings
# ------------------------------------------------------------------------------
# The switch's two sides pass their enables to each other through two-flop
# synchronizers, and its status resets the partition through the reset
# synchronizer on scan_clk, so these paths are bounded, not timed.
set_max_delay $ck_ch_period -ignore_clock_latency -from [get_clocks clk_bd] -to [get_clocks ck_ch]
# Same crossings, from the ck_ch side to the clk_bd side.
set_max_delay $ck_ch_period -ignore_clock_latency -from [get_clocks ck_ch] -to [get_clocks clk_bd]
# The switch status reaches the reset synchronizer, which runs on scan_clk.
set_max_delay $ck_ch_period -ignore_clock_latency -from [get_clocks {ck_ch clk_bd}] -to [get_clocks scan_clk]
# The switch synchronizers carry no hold relation between the two sources.
set_false_path -hold -from [get_clocks clk_bd] -to [get_clocks ck_ch]
# Same, from the ck_ch side to the clk_bd side.
set_false_path -hold -from [get_clocks ck_ch] -to [get_clocks clk_bd]
# The reset synchronizer carries no removal relation to the switch clocks.
set_false_path -hold -from [get_clocks {ck_ch clk_bd}] -to [get_clocks scan_clk]
