# ==============================================================================
# settings.tcl : software abort ECO on the released top
# ==============================================================================

# The ECO starts from the released top's final database and keeps every
# setting of the top's flow. Only the build folder and the netlists differ.
source flow/nhe_top/settings.tcl

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
set released_dir     build/nhe_top
set build_dir        build/nhe_top_eco
set netlist          $build_dir/synth/nhe_top_eco.v
set eco_netlist      $build_dir/synth/nhe_top_eco_scan.v
set threads          4

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The repair step runs as in the top's flow, on constraints that hold every
# mode, but repairs what the change breaks and no more: the released paths
# keep the margins that the release was signed off with, so the flow's own
# hold margin is not spent on them a second time. With the flow's 10 ps,
# one new endpoint below it (7.9 ps at FF) drew 103 hold buffers onto
# released nets and split released tie cells.
set eco_hold_margin    0

# Sign-off reads the path from the clk_cfg registers into the job
# controller's state register 5 ps tighter than the flow does (3.8 ps at
# FF against 8.9 ps, run 031), where the released paths kept 8.1 ps. That
# register's data pin gets a delay buffer.
set eco_hold_pins      {u_job.state[1]$_DFF_P_/D}
set eco_hold_buffer    BUFx2_ASAP7_75t_R
