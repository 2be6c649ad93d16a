# ==============================================================================
# nhe_top.toml : sign-off configuration of the top level
# ==============================================================================

include = "signoff/nhe_top.limits.toml"
design  = "design.json"

# clk_cfg rises with every second clk_bd edge, and paths between them are
# timed.
related_clocks = [["clk_bd", "clk_cfg"]]

[files]
synth = "build/nhe_top/synth/nhe_top.v"
def   = "build/nhe_top/final/nhe_top.def"
gds   = "build/nhe_top/final/nhe_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "full_bin"
sdc  = ["constraints/nhe_top_full_bin.sdc"]

[[mode]]
name = "reduced_bin"
sdc  = ["constraints/nhe_top_reduced_bin.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/nhe_top_scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Clocks outside the specification's modes
# ------------------------------------------------------------------------------
# The channel clocks run the island switches' A sides in the reduced bin
# until each switch is done, and the channel clocks and clk_bd run every
# switch's registers during scan shift. They keep their functional periods
# and uncertainties there.
[[timing.clock]]
name           = "ck_ch*"
modes          = ["reduced_bin", "scan_shift"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_bd"
modes          = ["scan_shift"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Scan shift: every register around the block shifts on scan_clk, so every
# data port takes half the scan period on each side.
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's register files have one typical Liberty view, which every corner
# uses with the 10% derate in each mode's constraints.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# The channel partition, hardened once and placed four times.
[[macro]]
name = "nhe_part"
lef  = "build/nhe_part/views/nhe_part.lef"
gds  = "build/nhe_part/final/nhe_part.gds"
lib  = { slow = "build/nhe_part/views/nhe_part_SS.lib", typical = "build/nhe_part/views/nhe_part_TT.lib", fast = "build/nhe_part/views/nhe_part_FF.lib" }

# ------------------------------------------------------------------------------
# Benches at KEY_LANES 2 and 3
# ------------------------------------------------------------------------------
# The top-level bench built at the two smaller lane counts that the
# specification accepts, with the runs whose outcome depends on the count:
# the paced and unpaced streams, the last-beat masking and the workload.

[[extra_bench]]
top       = "nhe_tb"
files     = ["tb/cells/AND2x2_ASAP7_75t_R.sv",
             "tb/cells/AO22x2_ASAP7_75t_R.sv",
             "tb/cells/ICGx1_ASAP7_75t_R.sv",
             "tb/cells/INVx2_ASAP7_75t_R.sv",
             "tb/cells/OR2x2_ASAP7_75t_R.sv",
             "model/nhe_ref_pkg.sv",
             "tb/nhe_tb_pkg.sv",
             "tb/nhe_tb_sequencer.sv",
             "tb/nhe_tb_phy.sv",
             "tb/nhe_tb_axi_master.sv",
             "tb/nhe_tb_switch_check.sv",
             "tb/nhe_tb.sv"]
timescale = "1ns/1ps"
defines   = ["NHE_KEY_LANES=2"]
plusargs  = ["+test=lanes", "+test=keycount", "+test=workload_full"]

[[extra_bench]]
top       = "nhe_tb"
files     = ["tb/cells/AND2x2_ASAP7_75t_R.sv",
             "tb/cells/AO22x2_ASAP7_75t_R.sv",
             "tb/cells/ICGx1_ASAP7_75t_R.sv",
             "tb/cells/INVx2_ASAP7_75t_R.sv",
             "tb/cells/OR2x2_ASAP7_75t_R.sv",
             "model/nhe_ref_pkg.sv",
             "tb/nhe_tb_pkg.sv",
             "tb/nhe_tb_sequencer.sv",
             "tb/nhe_tb_phy.sv",
             "tb/nhe_tb_axi_master.sv",
             "tb/nhe_tb_switch_check.sv",
             "tb/nhe_tb.sv"]
timescale = "1ns/1ps"
defines   = ["NHE_KEY_LANES=3"]
plusargs  = ["+test=lanes", "+test=keycount", "+test=workload_full"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Reset-status synchronizers: START sees each domain's raw reset through
# them, in the clk_bd and clk_cfg domains.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_bd_n", "rst_ch*_n"]
to     = ["u_job.u_channel_reset_sync.*", "u_axi.u_reset_sync.*"]
reason = "raw resets sampled as status by two-flop synchronizers for the START check"

# Raw resets: asserted asynchronously, released through a two-flop reset
# synchronizer in each domain, FIFO ends included.
[[crossing]]
scheme = "reset"
from   = ["rst_bd_n", "rst_cfg_n", "rst_ch*_n"]
to     = ["u_bd_reset_sync.*", "u_cfg_reset_sync.*", "u_island*.u_ingress.u_*_reset.*", "u_island*.u_egress.u_*_reset.*"]
modes  = ["full_bin", "reduced_bin"]
reason = "each raw reset reaches only reset synchronizers"

# In shift the reset synchronizers run on scan_clk and stay out of the
# chains, with no bypass, so the functional scheme holds there too.
[[crossing]]
scheme = "reset"
from   = ["rst_bd_n", "rst_cfg_n", "rst_ch*_n"]
to     = ["u_bd_reset_sync.*", "u_cfg_reset_sync.*", "u_island*.u_ingress.u_*_reset.*", "u_island*.u_egress.u_*_reset.*"]
modes  = ["scan_shift"]
reason = "the reset synchronizers have no test bypass and are not scan registers"

# FIFO flush
# Each island registers the flush on clk_bd and joins it to its channel
# reset. In the full bin it crosses into the reset synchronizers of the
# FIFO ends on ck_ch. In the reduced bin both ends run on clk_bd and the
# path is timed, so the entry is for the full bin only.
[[crossing]]
scheme = "reset"
from   = ["u_island*.flush_local_n"]
to     = ["u_island*.u_ingress.u_wr_reset.*", "u_island*.u_egress.u_rd_reset.*"]
modes  = ["full_bin"]
reason = "the island's registered flush, ANDed with its channel reset, reaches only the reset synchronizers of the FIFO ends on ck_ch"

# Partition reset pins
# The check stops at the block's rst_ch_n pin, which is no flip-flop, so
# the reset scheme cannot be judged here. Inside the block the pin reaches
# only the reset synchronizer and the clock switch, as the partition's own
# crossings check finds.
[[crossing]]
scheme = "other"
from   = ["rst_bd_n", "rst_ch*_n"]
to     = ["u_part*.rst_ch_n"]
reason = "rst_ch{n}_n AND rst_bd_n into the partition's rst_ch_n, which inside the block reaches only its two-flop reset synchronizer and its clock switch's asynchronous clear and reset request"

# Island clock switches: each side samples the other side's two enable
# stages, which step in Gray order, with a two-flop chain on its own source,
# and the ck_ch side samples the island's clk_bd select register the same
# way. The first stage of each side also tells the other side that it is
# active and feeds the done status, which a plain synchronizer does not
# allow, so the handshake is listed on its reason and checked by the
# switch's own simulation assertions and the bench's switch check.
[[crossing]]
scheme = "other"
from   = ["u_island*.u_clock_switch.enable_*", "u_island*.select"]
to     = ["u_island*.u_clock_switch.enable_*"]
reason = "glitch-free switch handshake between ck_ch and clk_bd: the clk_bd select and each side's Gray-stepped enables are sampled by a two-flop chain on the other source, and their OR is the active flag that holds the other side's request off"

# The raw resets clear each island switch's ck_ch side asynchronously, since
# ck_ch may be stopped, and request clk_bd through the clk_bd side's first
# stage. The ck_ch side's clear is released while the clk_bd side is
# active, so its first stage samples a steady zero.
[[crossing]]
scheme = "other"
from   = ["rst_bd_n", "rst_ch*_n"]
to     = ["u_island*.u_clock_switch.enable_*"]
reason = "asynchronous clear of each island switch's ck_ch side, released while its clk_bd side holds its request off, and a reset request sampled by the clk_bd side's two-flop chain"

# Island switch status
# The done status is decoded from both ck_ch enable stages, so the check
# sees two ck_ch bits joined ahead of the first stage of its clk_bd
# synchronizer. The stages step in Gray order, so one bit at most moves at
# a ck_ch edge and the decode changes once per edge.
[[crossing]]
scheme = "other"
from   = ["u_island*.u_clock_switch.enable_a*"]
to     = ["u_island*.u_switch_done_sync.*"]
reason = "switch-done level decoded from the ck_ch side's Gray-stepped enables, which rises only once the other side is fully off, into the island's two-flop synchronizer on clk_bd"

# The bin select changes only between jobs.
[[crossing]]
scheme = "static"
from   = ["u_job.ctl_bin_sel*"]
reason = "the job controller moves the bin select only while every partition is idle, then waits for every switch-done status"

# FIFO pointers: Gray-coded, through two-flop synchronizers on the far side.
[[crossing]]
scheme = "synchroniser"
from   = ["u_island*.u_ingress.wr_gray*", "u_island*.u_ingress.rd_gray*", "u_island*.u_egress.wr_gray*", "u_island*.u_egress.rd_gray*"]
to     = ["u_island*.u_ingress.u_*_pointer_sync.*", "u_island*.u_egress.u_*_pointer_sync.*"]
reason = "Gray-coded FIFO pointers, with the data in the SRAM read only behind the synchronized write pointer"

# Partition statuses, the partition's switch-done status included.
[[crossing]]
scheme = "synchroniser"
from   = ["u_part*"]
to     = ["u_job.u_status_sync.*"]
reason = "partition status levels and the partition's switch-done status taken by a two-flop synchronizer in the clk_bd domain"

# Job levels into the partitions: their synchronizers and job registers
# are inside the partition.
[[crossing]]
scheme = "other"
from   = ["u_job.ctl_start*", "u_job.ctl_abort*", "u_job.ctl_home*", "u_job.ctl_hash_mult*", "u_job.ctl_key_count*"]
reason = "ctl_start and ctl_abort enter two-flop synchronizers inside each partition, and the job values are sampled there on the synchronized start, which the partition's own sign-off judges"

# Merge and write-back streams
# The partition's view relates its stream pins to both clock pins, so the
# check takes every stream path as a crossing. In each functional mode the
# partition's switch and the island's switch select the same source, and
# the SDC disables the view's arcs from the other pin, so the streams are
# single-clock paths that timing covers.
[[crossing]]
scheme = "other"
from   = ["u_part*.mg_valid", "u_part*.mg_data", "u_part*.wb_ready", "u_island*.merge_live", "u_island*.merge_skid_valid", "u_island*.back_main_valid", "u_island*.back_main_data"]
to     = ["u_island*.merge_*", "u_island*.back_*", "u_part*.mg_ready", "u_part*.wb_valid", "u_part*.wb_data"]
modes  = ["full_bin"]
reason = "partition n and island n both run on ck_ch{n} in the full bin, each through its own switch, and the stream paths are timed from ck_ch{n} to ck_ch{n} with the view's clk_bd arcs disabled"

[[crossing]]
scheme = "other"
from   = ["u_part*.mg_valid", "u_part*.mg_data", "u_part*.wb_ready", "u_island*.merge_live", "u_island*.merge_skid_valid", "u_island*.back_main_valid", "u_island*.back_main_data"]
to     = ["u_island*.merge_*", "u_island*.back_*", "u_part*.mg_ready", "u_part*.wb_valid", "u_part*.wb_data"]
modes  = ["reduced_bin"]
reason = "partition n and island n both run on clk_bd in the reduced bin, each through its own switch, and the stream paths are timed from clk_bd to clk_bd with the view's ck_ch arcs disabled"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains during layout, and the top's scan_out bits are tied low in the RTL"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# VDD and VSS bumps on a 40 um grid per rail, each fed as the points of a
# 16 um pad on the M9 straps under it. The block below is written from the
# top's DEF: python3 checks/bump_sources.py DEF --write signoff/nhe_top.toml
# BEGIN bump sources: generated by checks/bump_sources.py, do not edit
[power]
sources.VDD = [
    ["M9", 26.064, 14.000],
    ["M9", 26.064, 18.000],
    ["M9", 26.064, 22.000],
    ["M9", 26.064, 26.000],
    ["M9", 66.064, 14.000],
    ["M9", 66.064, 18.000],
    ["M9", 66.064, 22.000],
    ["M9", 66.064, 26.000],
    ["M9", 106.064, 14.000],
    ["M9", 106.064, 18.000],
    ["M9", 106.064, 22.000],
    ["M9", 106.064, 26.000],
    ["M9", 146.064, 14.000],
    ["M9", 146.064, 18.000],
    ["M9", 146.064, 22.000],
    ["M9", 146.064, 26.000],
    ["M9", 186.064, 14.000],
    ["M9", 186.064, 18.000],
    ["M9", 186.064, 22.000],
    ["M9", 186.064, 26.000],
    ["M9", 226.064, 14.000],
    ["M9", 226.064, 18.000],
    ["M9", 226.064, 22.000],
    ["M9", 226.064, 26.000],
    ["M9", 266.064, 14.000],
    ["M9", 266.064, 18.000],
    ["M9", 266.064, 22.000],
    ["M9", 266.064, 26.000],
    ["M9", 306.064, 14.000],
    ["M9", 306.064, 18.000],
    ["M9", 306.064, 22.000],
    ["M9", 306.064, 26.000],
    ["M9", 346.064, 14.000],
    ["M9", 346.064, 18.000],
    ["M9", 346.064, 22.000],
    ["M9", 346.064, 26.000],
    ["M9", 386.064, 14.000],
    ["M9", 386.064, 18.000],
    ["M9", 386.064, 22.000],
    ["M9", 386.064, 26.000],
    ["M9", 426.064, 14.000],
    ["M9", 426.064, 18.000],
    ["M9", 426.064, 22.000],
    ["M9", 426.064, 26.000],
    ["M9", 466.064, 14.000],
    ["M9", 466.064, 18.000],
    ["M9", 466.064, 22.000],
    ["M9", 466.064, 26.000],
    ["M9", 26.064, 54.000],
    ["M9", 26.064, 58.000],
    ["M9", 26.064, 62.000],
    ["M9", 26.064, 66.000],
    ["M9", 66.064, 54.000],
    ["M9", 66.064, 58.000],
    ["M9", 66.064, 62.000],
    ["M9", 66.064, 66.000],
    ["M9", 106.064, 54.000],
    ["M9", 106.064, 58.000],
    ["M9", 106.064, 62.000],
    ["M9", 106.064, 66.000],
    ["M9", 146.064, 54.000],
    ["M9", 146.064, 58.000],
    ["M9", 146.064, 62.000],
    ["M9", 146.064, 66.000],
    ["M9", 186.064, 54.000],
    ["M9", 186.064, 58.000],
    ["M9", 186.064, 62.000],
    ["M9", 186.064, 66.000],
    ["M9", 226.064, 54.000],
    ["M9", 226.064, 58.000],
    ["M9", 226.064, 62.000],
    ["M9", 226.064, 66.000],
    ["M9", 266.064, 54.000],
    ["M9", 266.064, 58.000],
    ["M9", 266.064, 62.000],
    ["M9", 266.064, 66.000],
    ["M9", 306.064, 54.000],
    ["M9", 306.064, 58.000],
    ["M9", 306.064, 62.000],
    ["M9", 306.064, 66.000],
    ["M9", 346.064, 54.000],
    ["M9", 346.064, 58.000],
    ["M9", 346.064, 62.000],
    ["M9", 346.064, 66.000],
    ["M9", 386.064, 54.000],
    ["M9", 386.064, 58.000],
    ["M9", 386.064, 62.000],
    ["M9", 386.064, 66.000],
    ["M9", 426.064, 54.000],
    ["M9", 426.064, 58.000],
    ["M9", 426.064, 62.000],
    ["M9", 426.064, 66.000],
    ["M9", 466.064, 54.000],
    ["M9", 466.064, 58.000],
    ["M9", 466.064, 62.000],
    ["M9", 466.064, 66.000],
    ["M9", 26.064, 94.000],
    ["M9", 26.064, 98.000],
    ["M9", 26.064, 102.000],
    ["M9", 26.064, 106.000],
    ["M9", 66.064, 94.000],
    ["M9", 66.064, 98.000],
    ["M9", 66.064, 102.000],
    ["M9", 66.064, 106.000],
    ["M9", 106.064, 94.000],
    ["M9", 106.064, 98.000],
    ["M9", 106.064, 102.000],
    ["M9", 106.064, 106.000],
    ["M9", 146.064, 94.000],
    ["M9", 146.064, 98.000],
    ["M9", 146.064, 102.000],
    ["M9", 146.064, 106.000],
    ["M9", 186.064, 94.000],
    ["M9", 186.064, 98.000],
    ["M9", 186.064, 102.000],
    ["M9", 186.064, 106.000],
    ["M9", 226.064, 94.000],
    ["M9", 226.064, 98.000],
    ["M9", 226.064, 102.000],
    ["M9", 226.064, 106.000],
    ["M9", 266.064, 94.000],
    ["M9", 266.064, 98.000],
    ["M9", 266.064, 102.000],
    ["M9", 266.064, 106.000],
    ["M9", 306.064, 94.000],
    ["M9", 306.064, 98.000],
    ["M9", 306.064, 102.000],
    ["M9", 306.064, 106.000],
    ["M9", 346.064, 94.000],
    ["M9", 346.064, 98.000],
    ["M9", 346.064, 102.000],
    ["M9", 346.064, 106.000],
    ["M9", 386.064, 94.000],
    ["M9", 386.064, 98.000],
    ["M9", 386.064, 102.000],
    ["M9", 386.064, 106.000],
    ["M9", 426.064, 94.000],
    ["M9", 426.064, 98.000],
    ["M9", 426.064, 102.000],
    ["M9", 426.064, 106.000],
    ["M9", 466.064, 94.000],
    ["M9", 466.064, 98.000],
    ["M9", 466.064, 102.000],
    ["M9", 466.064, 106.000],
    ["M9", 26.064, 134.000],
    ["M9", 26.064, 138.000],
    ["M9", 26.064, 142.000],
    ["M9", 26.064, 146.000],
    ["M9", 66.064, 134.000],
    ["M9", 66.064, 138.000],
    ["M9", 66.064, 142.000],
    ["M9", 66.064, 146.000],
    ["M9", 106.064, 134.000],
    ["M9", 106.064, 138.000],
    ["M9", 106.064, 142.000],
    ["M9", 106.064, 146.000],
    ["M9", 146.064, 134.000],
    ["M9", 146.064, 138.000],
    ["M9", 146.064, 142.000],
    ["M9", 146.064, 146.000],
    ["M9", 186.064, 134.000],
    ["M9", 186.064, 138.000],
    ["M9", 186.064, 142.000],
    ["M9", 186.064, 146.000],
    ["M9", 226.064, 134.000],
    ["M9", 226.064, 138.000],
    ["M9", 226.064, 142.000],
    ["M9", 226.064, 146.000],
    ["M9", 266.064, 134.000],
    ["M9", 266.064, 138.000],
    ["M9", 266.064, 142.000],
    ["M9", 266.064, 146.000],
    ["M9", 306.064, 134.000],
    ["M9", 306.064, 138.000],
    ["M9", 306.064, 142.000],
    ["M9", 306.064, 146.000],
    ["M9", 346.064, 134.000],
    ["M9", 346.064, 138.000],
    ["M9", 346.064, 142.000],
    ["M9", 346.064, 146.000],
    ["M9", 386.064, 134.000],
    ["M9", 386.064, 138.000],
    ["M9", 386.064, 142.000],
    ["M9", 386.064, 146.000],
    ["M9", 426.064, 134.000],
    ["M9", 426.064, 138.000],
    ["M9", 426.064, 142.000],
    ["M9", 426.064, 146.000],
    ["M9", 466.064, 134.000],
    ["M9", 466.064, 138.000],
    ["M9", 466.064, 142.000],
    ["M9", 466.064, 146.000],
]
sources.VSS = [
    ["M9", 42.864, 34.000],
    ["M9", 42.864, 38.000],
    ["M9", 42.864, 42.000],
    ["M9", 42.864, 46.000],
    ["M9", 82.864, 34.000],
    ["M9", 82.864, 38.000],
    ["M9", 82.864, 42.000],
    ["M9", 82.864, 46.000],
    ["M9", 122.864, 34.000],
    ["M9", 122.864, 38.000],
    ["M9", 122.864, 42.000],
    ["M9", 122.864, 46.000],
    ["M9", 162.864, 34.000],
    ["M9", 162.864, 38.000],
    ["M9", 162.864, 42.000],
    ["M9", 162.864, 46.000],
    ["M9", 202.864, 34.000],
    ["M9", 202.864, 38.000],
    ["M9", 202.864, 42.000],
    ["M9", 202.864, 46.000],
    ["M9", 242.864, 34.000],
    ["M9", 242.864, 38.000],
    ["M9", 242.864, 42.000],
    ["M9", 242.864, 46.000],
    ["M9", 282.864, 34.000],
    ["M9", 282.864, 38.000],
    ["M9", 282.864, 42.000],
    ["M9", 282.864, 46.000],
    ["M9", 322.864, 34.000],
    ["M9", 322.864, 38.000],
    ["M9", 322.864, 42.000],
    ["M9", 322.864, 46.000],
    ["M9", 362.864, 34.000],
    ["M9", 362.864, 38.000],
    ["M9", 362.864, 42.000],
    ["M9", 362.864, 46.000],
    ["M9", 402.864, 34.000],
    ["M9", 402.864, 38.000],
    ["M9", 402.864, 42.000],
    ["M9", 402.864, 46.000],
    ["M9", 442.864, 34.000],
    ["M9", 442.864, 38.000],
    ["M9", 442.864, 42.000],
    ["M9", 442.864, 46.000],
    ["M9", 42.864, 74.000],
    ["M9", 42.864, 78.000],
    ["M9", 42.864, 82.000],
    ["M9", 42.864, 86.000],
    ["M9", 82.864, 74.000],
    ["M9", 82.864, 78.000],
    ["M9", 82.864, 82.000],
    ["M9", 82.864, 86.000],
    ["M9", 122.864, 74.000],
    ["M9", 122.864, 78.000],
    ["M9", 122.864, 82.000],
    ["M9", 122.864, 86.000],
    ["M9", 162.864, 74.000],
    ["M9", 162.864, 78.000],
    ["M9", 162.864, 82.000],
    ["M9", 162.864, 86.000],
    ["M9", 202.864, 74.000],
    ["M9", 202.864, 78.000],
    ["M9", 202.864, 82.000],
    ["M9", 202.864, 86.000],
    ["M9", 242.864, 74.000],
    ["M9", 242.864, 78.000],
    ["M9", 242.864, 82.000],
    ["M9", 242.864, 86.000],
    ["M9", 282.864, 74.000],
    ["M9", 282.864, 78.000],
    ["M9", 282.864, 82.000],
    ["M9", 282.864, 86.000],
    ["M9", 322.864, 74.000],
    ["M9", 322.864, 78.000],
    ["M9", 322.864, 82.000],
    ["M9", 322.864, 86.000],
    ["M9", 362.864, 74.000],
    ["M9", 362.864, 78.000],
    ["M9", 362.864, 82.000],
    ["M9", 362.864, 86.000],
    ["M9", 402.864, 74.000],
    ["M9", 402.864, 78.000],
    ["M9", 402.864, 82.000],
    ["M9", 402.864, 86.000],
    ["M9", 442.864, 74.000],
    ["M9", 442.864, 78.000],
    ["M9", 442.864, 82.000],
    ["M9", 442.864, 86.000],
    ["M9", 42.864, 114.000],
    ["M9", 42.864, 118.000],
    ["M9", 42.864, 122.000],
    ["M9", 42.864, 126.000],
    ["M9", 82.864, 114.000],
    ["M9", 82.864, 118.000],
    ["M9", 82.864, 122.000],
    ["M9", 82.864, 126.000],
    ["M9", 122.864, 114.000],
    ["M9", 122.864, 118.000],
    ["M9", 122.864, 122.000],
    ["M9", 122.864, 126.000],
    ["M9", 162.864, 114.000],
    ["M9", 162.864, 118.000],
    ["M9", 162.864, 122.000],
    ["M9", 162.864, 126.000],
    ["M9", 202.864, 114.000],
    ["M9", 202.864, 118.000],
    ["M9", 202.864, 122.000],
    ["M9", 202.864, 126.000],
    ["M9", 242.864, 114.000],
    ["M9", 242.864, 118.000],
    ["M9", 242.864, 122.000],
    ["M9", 242.864, 126.000],
    ["M9", 282.864, 114.000],
    ["M9", 282.864, 118.000],
    ["M9", 282.864, 122.000],
    ["M9", 282.864, 126.000],
    ["M9", 322.864, 114.000],
    ["M9", 322.864, 118.000],
    ["M9", 322.864, 122.000],
    ["M9", 322.864, 126.000],
    ["M9", 362.864, 114.000],
    ["M9", 362.864, 118.000],
    ["M9", 362.864, 122.000],
    ["M9", 362.864, 126.000],
    ["M9", 402.864, 114.000],
    ["M9", 402.864, 118.000],
    ["M9", 402.864, 122.000],
    ["M9", 402.864, 126.000],
    ["M9", 442.864, 114.000],
    ["M9", 442.864, 118.000],
    ["M9", 442.864, 122.000],
    ["M9", 442.864, 126.000],
]
# END bump sources
