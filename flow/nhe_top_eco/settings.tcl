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
