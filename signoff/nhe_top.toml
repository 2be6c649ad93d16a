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
    ["M9", 17.864, 2.030],
    ["M9", 17.864, 6.030],
    ["M9", 17.864, 10.030],
    ["M9", 17.864, 14.030],
    ["M9", 11.864, 2.030],
    ["M9", 11.864, 6.030],
    ["M9", 11.864, 10.030],
    ["M9", 11.864, 14.030],
    ["M9", 59.864, 2.030],
    ["M9", 59.864, 6.030],
    ["M9", 59.864, 10.030],
    ["M9", 59.864, 14.030],
    ["M9", 53.864, 2.030],
    ["M9", 53.864, 6.030],
    ["M9", 53.864, 10.030],
    ["M9", 53.864, 14.030],
    ["M9", 47.864, 2.030],
    ["M9", 47.864, 6.030],
    ["M9", 47.864, 10.030],
    ["M9", 47.864, 14.030],
    ["M9", 101.864, 2.030],
    ["M9", 101.864, 6.030],
    ["M9", 101.864, 10.030],
    ["M9", 101.864, 14.030],
    ["M9", 95.864, 2.030],
    ["M9", 95.864, 6.030],
    ["M9", 95.864, 10.030],
    ["M9", 95.864, 14.030],
    ["M9", 89.864, 2.030],
    ["M9", 89.864, 6.030],
    ["M9", 89.864, 10.030],
    ["M9", 89.864, 14.030],
    ["M9", 137.864, 2.030],
    ["M9", 137.864, 6.030],
    ["M9", 137.864, 10.030],
    ["M9", 137.864, 14.030],
    ["M9", 131.864, 2.030],
    ["M9", 131.864, 6.030],
    ["M9", 131.864, 10.030],
    ["M9", 131.864, 14.030],
    ["M9", 179.864, 2.030],
    ["M9", 179.864, 6.030],
    ["M9", 179.864, 10.030],
    ["M9", 179.864, 14.030],
    ["M9", 173.864, 2.030],
    ["M9", 173.864, 6.030],
    ["M9", 173.864, 10.030],
    ["M9", 173.864, 14.030],
    ["M9", 167.864, 2.030],
    ["M9", 167.864, 6.030],
    ["M9", 167.864, 10.030],
    ["M9", 167.864, 14.030],
    ["M9", 221.864, 2.030],
    ["M9", 221.864, 6.030],
    ["M9", 221.864, 10.030],
    ["M9", 221.864, 14.030],
    ["M9", 215.864, 2.030],
    ["M9", 215.864, 6.030],
    ["M9", 215.864, 10.030],
    ["M9", 215.864, 14.030],
    ["M9", 209.864, 2.030],
    ["M9", 209.864, 6.030],
    ["M9", 209.864, 10.030],
    ["M9", 209.864, 14.030],
    ["M9", 257.864, 2.030],
    ["M9", 257.864, 6.030],
    ["M9", 257.864, 10.030],
    ["M9", 257.864, 14.030],
    ["M9", 251.864, 2.030],
    ["M9", 251.864, 6.030],
    ["M9", 251.864, 10.030],
    ["M9", 251.864, 14.030],
    ["M9", 299.864, 2.030],
    ["M9", 299.864, 6.030],
    ["M9", 299.864, 10.030],
    ["M9", 299.864, 14.030],
    ["M9", 293.864, 2.030],
    ["M9", 293.864, 6.030],
    ["M9", 293.864, 10.030],
    ["M9", 293.864, 14.030],
    ["M9", 287.864, 2.030],
    ["M9", 287.864, 6.030],
    ["M9", 287.864, 10.030],
    ["M9", 287.864, 14.030],
    ["M9", 341.864, 2.030],
    ["M9", 341.864, 6.030],
    ["M9", 341.864, 10.030],
    ["M9", 341.864, 14.030],
    ["M9", 335.864, 2.030],
    ["M9", 335.864, 6.030],
    ["M9", 335.864, 10.030],
    ["M9", 335.864, 14.030],
    ["M9", 329.864, 2.030],
    ["M9", 329.864, 6.030],
    ["M9", 329.864, 10.030],
    ["M9", 329.864, 14.030],
    ["M9", 377.864, 2.030],
    ["M9", 377.864, 6.030],
    ["M9", 377.864, 10.030],
    ["M9", 377.864, 14.030],
    ["M9", 371.864, 2.030],
    ["M9", 371.864, 6.030],
    ["M9", 371.864, 10.030],
    ["M9", 371.864, 14.030],
    ["M9", 419.864, 2.030],
    ["M9", 419.864, 6.030],
    ["M9", 419.864, 10.030],
    ["M9", 419.864, 14.030],
    ["M9", 413.864, 2.030],
    ["M9", 413.864, 6.030],
    ["M9", 413.864, 10.030],
    ["M9", 413.864, 14.030],
    ["M9", 407.864, 2.030],
    ["M9", 407.864, 6.030],
    ["M9", 407.864, 10.030],
    ["M9", 407.864, 14.030],
    ["M9", 461.864, 2.030],
    ["M9", 461.864, 6.030],
    ["M9", 461.864, 10.030],
    ["M9", 461.864, 14.030],
    ["M9", 455.864, 2.030],
    ["M9", 455.864, 6.030],
    ["M9", 455.864, 10.030],
    ["M9", 455.864, 14.030],
    ["M9", 449.864, 2.030],
    ["M9", 449.864, 6.030],
    ["M9", 449.864, 10.030],
    ["M9", 449.864, 14.030],
    ["M9", 17.864, 42.030],
    ["M9", 17.864, 46.030],
    ["M9", 17.864, 50.030],
    ["M9", 17.864, 54.030],
    ["M9", 11.864, 42.030],
    ["M9", 11.864, 46.030],
    ["M9", 11.864, 50.030],
    ["M9", 11.864, 54.030],
    ["M9", 59.864, 42.030],
    ["M9", 59.864, 46.030],
    ["M9", 59.864, 50.030],
    ["M9", 59.864, 54.030],
    ["M9", 53.864, 42.030],
    ["M9", 53.864, 46.030],
    ["M9", 53.864, 50.030],
    ["M9", 53.864, 54.030],
    ["M9", 47.864, 42.030],
    ["M9", 47.864, 46.030],
    ["M9", 47.864, 50.030],
    ["M9", 47.864, 54.030],
    ["M9", 101.864, 42.030],
    ["M9", 101.864, 46.030],
    ["M9", 101.864, 50.030],
    ["M9", 101.864, 54.030],
    ["M9", 95.864, 42.030],
    ["M9", 95.864, 46.030],
    ["M9", 95.864, 50.030],
    ["M9", 95.864, 54.030],
    ["M9", 89.864, 42.030],
    ["M9", 89.864, 46.030],
    ["M9", 89.864, 50.030],
    ["M9", 89.864, 54.030],
    ["M9", 137.864, 42.030],
    ["M9", 137.864, 46.030],
    ["M9", 137.864, 50.030],
    ["M9", 137.864, 54.030],
    ["M9", 131.864, 42.030],
    ["M9", 131.864, 46.030],
    ["M9", 131.864, 50.030],
    ["M9", 131.864, 54.030],
    ["M9", 179.864, 42.030],
    ["M9", 179.864, 46.030],
    ["M9", 179.864, 50.030],
    ["M9", 179.864, 54.030],
    ["M9", 173.864, 42.030],
    ["M9", 173.864, 46.030],
    ["M9", 173.864, 50.030],
    ["M9", 173.864, 54.030],
    ["M9", 167.864, 42.030],
    ["M9", 167.864, 46.030],
    ["M9", 167.864, 50.030],
    ["M9", 167.864, 54.030],
    ["M9", 221.864, 42.030],
    ["M9", 221.864, 46.030],
    ["M9", 221.864, 50.030],
    ["M9", 221.864, 54.030],
    ["M9", 215.864, 42.030],
    ["M9", 215.864, 46.030],
    ["M9", 215.864, 50.030],
    ["M9", 215.864, 54.030],
    ["M9", 209.864, 42.030],
    ["M9", 209.864, 46.030],
    ["M9", 209.864, 50.030],
    ["M9", 209.864, 54.030],
    ["M9", 257.864, 42.030],
    ["M9", 257.864, 46.030],
    ["M9", 257.864, 50.030],
    ["M9", 257.864, 54.030],
    ["M9", 251.864, 42.030],
    ["M9", 251.864, 46.030],
    ["M9", 251.864, 50.030],
    ["M9", 251.864, 54.030],
    ["M9", 299.864, 42.030],
    ["M9", 299.864, 46.030],
    ["M9", 299.864, 50.030],
    ["M9", 299.864, 54.030],
    ["M9", 293.864, 42.030],
    ["M9", 293.864, 46.030],
    ["M9", 293.864, 50.030],
    ["M9", 293.864, 54.030],
    ["M9", 287.864, 42.030],
    ["M9", 287.864, 46.030],
    ["M9", 287.864, 50.030],
    ["M9", 287.864, 54.030],
    ["M9", 341.864, 42.030],
    ["M9", 341.864, 46.030],
    ["M9", 341.864, 50.030],
    ["M9", 341.864, 54.030],
    ["M9", 335.864, 42.030],
    ["M9", 335.864, 46.030],
    ["M9", 335.864, 50.030],
    ["M9", 335.864, 54.030],
    ["M9", 329.864, 42.030],
    ["M9", 329.864, 46.030],
    ["M9", 329.864, 50.030],
    ["M9", 329.864, 54.030],
    ["M9", 377.864, 42.030],
    ["M9", 377.864, 46.030],
    ["M9", 377.864, 50.030],
    ["M9", 377.864, 54.030],
    ["M9", 371.864, 42.030],
    ["M9", 371.864, 46.030],
    ["M9", 371.864, 50.030],
    ["M9", 371.864, 54.030],
    ["M9", 419.864, 42.030],
    ["M9", 419.864, 46.030],
    ["M9", 419.864, 50.030],
    ["M9", 419.864, 54.030],
    ["M9", 413.864, 42.030],
    ["M9", 413.864, 46.030],
    ["M9", 413.864, 50.030],
    ["M9", 413.864, 54.030],
    ["M9", 407.864, 42.030],
    ["M9", 407.864, 46.030],
    ["M9", 407.864, 50.030],
    ["M9", 407.864, 54.030],
    ["M9", 461.864, 42.030],
    ["M9", 461.864, 46.030],
    ["M9", 461.864, 50.030],
    ["M9", 461.864, 54.030],
    ["M9", 455.864, 42.030],
    ["M9", 455.864, 46.030],
    ["M9", 455.864, 50.030],
    ["M9", 455.864, 54.030],
    ["M9", 449.864, 42.030],
    ["M9", 449.864, 46.030],
    ["M9", 449.864, 50.030],
    ["M9", 449.864, 54.030],
    ["M9", 17.864, 82.030],
    ["M9", 17.864, 86.030],
    ["M9", 17.864, 90.030],
    ["M9", 17.864, 94.030],
    ["M9", 11.864, 82.030],
    ["M9", 11.864, 86.030],
    ["M9", 11.864, 90.030],
    ["M9", 11.864, 94.030],
    ["M9", 59.864, 82.030],
    ["M9", 59.864, 86.030],
    ["M9", 59.864, 90.030],
    ["M9", 59.864, 94.030],
    ["M9", 53.864, 82.030],
    ["M9", 53.864, 86.030],
    ["M9", 53.864, 90.030],
    ["M9", 53.864, 94.030],
    ["M9", 47.864, 82.030],
    ["M9", 47.864, 86.030],
    ["M9", 47.864, 90.030],
    ["M9", 47.864, 94.030],
    ["M9", 101.864, 82.030],
    ["M9", 101.864, 86.030],
    ["M9", 101.864, 90.030],
    ["M9", 101.864, 94.030],
    ["M9", 95.864, 82.030],
    ["M9", 95.864, 86.030],
    ["M9", 95.864, 90.030],
    ["M9", 95.864, 94.030],
    ["M9", 89.864, 82.030],
    ["M9", 89.864, 86.030],
    ["M9", 89.864, 90.030],
    ["M9", 89.864, 94.030],
    ["M9", 137.864, 82.030],
    ["M9", 137.864, 86.030],
    ["M9", 137.864, 90.030],
    ["M9", 137.864, 94.030],
    ["M9", 131.864, 82.030],
    ["M9", 131.864, 86.030],
    ["M9", 131.864, 90.030],
    ["M9", 131.864, 94.030],
    ["M9", 179.864, 82.030],
    ["M9", 179.864, 86.030],
    ["M9", 179.864, 90.030],
    ["M9", 179.864, 94.030],
    ["M9", 173.864, 82.030],
    ["M9", 173.864, 86.030],
    ["M9", 173.864, 90.030],
    ["M9", 173.864, 94.030],
    ["M9", 167.864, 82.030],
    ["M9", 167.864, 86.030],
    ["M9", 167.864, 90.030],
    ["M9", 167.864, 94.030],
    ["M9", 221.864, 82.030],
    ["M9", 221.864, 86.030],
    ["M9", 221.864, 90.030],
    ["M9", 221.864, 94.030],
    ["M9", 215.864, 82.030],
    ["M9", 215.864, 86.030],
    ["M9", 215.864, 90.030],
    ["M9", 215.864, 94.030],
    ["M9", 209.864, 82.030],
    ["M9", 209.864, 86.030],
    ["M9", 209.864, 90.030],
    ["M9", 209.864, 94.030],
    ["M9", 257.864, 82.030],
    ["M9", 257.864, 86.030],
    ["M9", 257.864, 90.030],
    ["M9", 257.864, 94.030],
    ["M9", 251.864, 82.030],
    ["M9", 251.864, 86.030],
    ["M9", 251.864, 90.030],
    ["M9", 251.864, 94.030],
    ["M9", 299.864, 82.030],
    ["M9", 299.864, 86.030],
    ["M9", 299.864, 90.030],
    ["M9", 299.864, 94.030],
    ["M9", 293.864, 82.030],
    ["M9", 293.864, 86.030],
    ["M9", 293.864, 90.030],
    ["M9", 293.864, 94.030],
    ["M9", 287.864, 82.030],
    ["M9", 287.864, 86.030],
    ["M9", 287.864, 90.030],
    ["M9", 287.864, 94.030],
    ["M9", 341.864, 82.030],
    ["M9", 341.864, 86.030],
    ["M9", 341.864, 90.030],
    ["M9", 341.864, 94.030],
    ["M9", 335.864, 82.030],
    ["M9", 335.864, 86.030],
    ["M9", 335.864, 90.030],
    ["M9", 335.864, 94.030],
    ["M9", 329.864, 82.030],
    ["M9", 329.864, 86.030],
    ["M9", 329.864, 90.030],
    ["M9", 329.864, 94.030],
    ["M9", 377.864, 82.030],
    ["M9", 377.864, 86.030],
    ["M9", 377.864, 90.030],
    ["M9", 377.864, 94.030],
    ["M9", 371.864, 82.030],
    ["M9", 371.864, 86.030],
    ["M9", 371.864, 90.030],
    ["M9", 371.864, 94.030],
    ["M9", 419.864, 82.030],
    ["M9", 419.864, 86.030],
    ["M9", 419.864, 90.030],
    ["M9", 419.864, 94.030],
    ["M9", 413.864, 82.030],
    ["M9", 413.864, 86.030],
    ["M9", 413.864, 90.030],
    ["M9", 413.864, 94.030],
    ["M9", 407.864, 82.030],
    ["M9", 407.864, 86.030],
    ["M9", 407.864, 90.030],
    ["M9", 407.864, 94.030],
    ["M9", 461.864, 82.030],
    ["M9", 461.864, 86.030],
    ["M9", 461.864, 90.030],
    ["M9", 461.864, 94.030],
    ["M9", 455.864, 82.030],
    ["M9", 455.864, 86.030],
    ["M9", 455.864, 90.030],
    ["M9", 455.864, 94.030],
    ["M9", 449.864, 82.030],
    ["M9", 449.864, 86.030],
    ["M9", 449.864, 90.030],
    ["M9", 449.864, 94.030],
    ["M9", 17.864, 122.030],
    ["M9", 17.864, 126.030],
    ["M9", 17.864, 130.030],
    ["M9", 17.864, 134.030],
    ["M9", 11.864, 122.030],
    ["M9", 11.864, 126.030],
    ["M9", 11.864, 130.030],
    ["M9", 11.864, 134.030],
    ["M9", 59.864, 122.030],
    ["M9", 59.864, 126.030],
    ["M9", 59.864, 130.030],
    ["M9", 59.864, 134.030],
    ["M9", 53.864, 122.030],
    ["M9", 53.864, 126.030],
    ["M9", 53.864, 130.030],
    ["M9", 53.864, 134.030],
    ["M9", 47.864, 122.030],
    ["M9", 47.864, 126.030],
    ["M9", 47.864, 130.030],
    ["M9", 47.864, 134.030],
    ["M9", 101.864, 122.030],
    ["M9", 101.864, 126.030],
    ["M9", 101.864, 130.030],
    ["M9", 101.864, 134.030],
    ["M9", 95.864, 122.030],
    ["M9", 95.864, 126.030],
    ["M9", 95.864, 130.030],
    ["M9", 95.864, 134.030],
    ["M9", 89.864, 122.030],
    ["M9", 89.864, 126.030],
    ["M9", 89.864, 130.030],
    ["M9", 89.864, 134.030],
    ["M9", 137.864, 122.030],
    ["M9", 137.864, 126.030],
    ["M9", 137.864, 130.030],
    ["M9", 137.864, 134.030],
    ["M9", 131.864, 122.030],
    ["M9", 131.864, 126.030],
    ["M9", 131.864, 130.030],
    ["M9", 131.864, 134.030],
    ["M9", 179.864, 122.030],
    ["M9", 179.864, 126.030],
    ["M9", 179.864, 130.030],
    ["M9", 179.864, 134.030],
    ["M9", 173.864, 122.030],
    ["M9", 173.864, 126.030],
    ["M9", 173.864, 130.030],
    ["M9", 173.864, 134.030],
    ["M9", 167.864, 122.030],
    ["M9", 167.864, 126.030],
    ["M9", 167.864, 130.030],
    ["M9", 167.864, 134.030],
    ["M9", 221.864, 122.030],
    ["M9", 221.864, 126.030],
    ["M9", 221.864, 130.030],
    ["M9", 221.864, 134.030],
    ["M9", 215.864, 122.030],
    ["M9", 215.864, 126.030],
    ["M9", 215.864, 130.030],
    ["M9", 215.864, 134.030],
    ["M9", 209.864, 122.030],
    ["M9", 209.864, 126.030],
    ["M9", 209.864, 130.030],
    ["M9", 209.864, 134.030],
    ["M9", 257.864, 122.030],
    ["M9", 257.864, 126.030],
    ["M9", 257.864, 130.030],
    ["M9", 257.864, 134.030],
    ["M9", 251.864, 122.030],
    ["M9", 251.864, 126.030],
    ["M9", 251.864, 130.030],
    ["M9", 251.864, 134.030],
    ["M9", 299.864, 122.030],
    ["M9", 299.864, 126.030],
    ["M9", 299.864, 130.030],
    ["M9", 299.864, 134.030],
    ["M9", 293.864, 122.030],
    ["M9", 293.864, 126.030],
    ["M9", 293.864, 130.030],
    ["M9", 293.864, 134.030],
    ["M9", 287.864, 122.030],
    ["M9", 287.864, 126.030],
    ["M9", 287.864, 130.030],
    ["M9", 287.864, 134.030],
    ["M9", 341.864, 122.030],
    ["M9", 341.864, 126.030],
    ["M9", 341.864, 130.030],
    ["M9", 341.864, 134.030],
    ["M9", 335.864, 122.030],
    ["M9", 335.864, 126.030],
    ["M9", 335.864, 130.030],
    ["M9", 335.864, 134.030],
    ["M9", 329.864, 122.030],
    ["M9", 329.864, 126.030],
    ["M9", 329.864, 130.030],
    ["M9", 329.864, 134.030],
    ["M9", 377.864, 122.030],
    ["M9", 377.864, 126.030],
    ["M9", 377.864, 130.030],
    ["M9", 377.864, 134.030],
    ["M9", 371.864, 122.030],
    ["M9", 371.864, 126.030],
    ["M9", 371.864, 130.030],
    ["M9", 371.864, 134.030],
    ["M9", 419.864, 122.030],
    ["M9", 419.864, 126.030],
    ["M9", 419.864, 130.030],
    ["M9", 419.864, 134.030],
    ["M9", 413.864, 122.030],
    ["M9", 413.864, 126.030],
    ["M9", 413.864, 130.030],
    ["M9", 413.864, 134.030],
    ["M9", 407.864, 122.030],
    ["M9", 407.864, 126.030],
    ["M9", 407.864, 130.030],
    ["M9", 407.864, 134.030],
    ["M9", 461.864, 122.030],
    ["M9", 461.864, 126.030],
    ["M9", 461.864, 130.030],
    ["M9", 461.864, 134.030],
    ["M9", 455.864, 122.030],
    ["M9", 455.864, 126.030],
    ["M9", 455.864, 130.030],
    ["M9", 455.864, 134.030],
    ["M9", 449.864, 122.030],
    ["M9", 449.864, 126.030],
    ["M9", 449.864, 130.030],
    ["M9", 449.864, 134.030],
]
sources.VSS = [
    ["M9", 38.864, 22.030],
    ["M9", 38.864, 26.030],
    ["M9", 38.864, 30.030],
    ["M9", 38.864, 34.030],
    ["M9", 32.864, 22.030],
    ["M9", 32.864, 26.030],
    ["M9", 32.864, 30.030],
    ["M9", 32.864, 34.030],
    ["M9", 80.864, 22.030],
    ["M9", 80.864, 26.030],
    ["M9", 80.864, 30.030],
    ["M9", 80.864, 34.030],
    ["M9", 74.864, 22.030],
    ["M9", 74.864, 26.030],
    ["M9", 74.864, 30.030],
    ["M9", 74.864, 34.030],
    ["M9", 68.864, 22.030],
    ["M9", 68.864, 26.030],
    ["M9", 68.864, 30.030],
    ["M9", 68.864, 34.030],
    ["M9", 122.864, 22.030],
    ["M9", 122.864, 26.030],
    ["M9", 122.864, 30.030],
    ["M9", 122.864, 34.030],
    ["M9", 116.864, 22.030],
    ["M9", 116.864, 26.030],
    ["M9", 116.864, 30.030],
    ["M9", 116.864, 34.030],
    ["M9", 110.864, 22.030],
    ["M9", 110.864, 26.030],
    ["M9", 110.864, 30.030],
    ["M9", 110.864, 34.030],
    ["M9", 158.864, 22.030],
    ["M9", 158.864, 26.030],
    ["M9", 158.864, 30.030],
    ["M9", 158.864, 34.030],
    ["M9", 152.864, 22.030],
    ["M9", 152.864, 26.030],
    ["M9", 152.864, 30.030],
    ["M9", 152.864, 34.030],
    ["M9", 200.864, 22.030],
    ["M9", 200.864, 26.030],
    ["M9", 200.864, 30.030],
    ["M9", 200.864, 34.030],
    ["M9", 194.864, 22.030],
    ["M9", 194.864, 26.030],
    ["M9", 194.864, 30.030],
    ["M9", 194.864, 34.030],
    ["M9", 188.864, 22.030],
    ["M9", 188.864, 26.030],
    ["M9", 188.864, 30.030],
    ["M9", 188.864, 34.030],
    ["M9", 242.864, 22.030],
    ["M9", 242.864, 26.030],
    ["M9", 242.864, 30.030],
    ["M9", 242.864, 34.030],
    ["M9", 236.864, 22.030],
    ["M9", 236.864, 26.030],
    ["M9", 236.864, 30.030],
    ["M9", 236.864, 34.030],
    ["M9", 230.864, 22.030],
    ["M9", 230.864, 26.030],
    ["M9", 230.864, 30.030],
    ["M9", 230.864, 34.030],
    ["M9", 278.864, 22.030],
    ["M9", 278.864, 26.030],
    ["M9", 278.864, 30.030],
    ["M9", 278.864, 34.030],
    ["M9", 272.864, 22.030],
    ["M9", 272.864, 26.030],
    ["M9", 272.864, 30.030],
    ["M9", 272.864, 34.030],
    ["M9", 320.864, 22.030],
    ["M9", 320.864, 26.030],
    ["M9", 320.864, 30.030],
    ["M9", 320.864, 34.030],
    ["M9", 314.864, 22.030],
    ["M9", 314.864, 26.030],
    ["M9", 314.864, 30.030],
    ["M9", 314.864, 34.030],
    ["M9", 308.864, 22.030],
    ["M9", 308.864, 26.030],
    ["M9", 308.864, 30.030],
    ["M9", 308.864, 34.030],
    ["M9", 362.864, 22.030],
    ["M9", 362.864, 26.030],
    ["M9", 362.864, 30.030],
    ["M9", 362.864, 34.030],
    ["M9", 356.864, 22.030],
    ["M9", 356.864, 26.030],
    ["M9", 356.864, 30.030],
    ["M9", 356.864, 34.030],
    ["M9", 350.864, 22.030],
    ["M9", 350.864, 26.030],
    ["M9", 350.864, 30.030],
    ["M9", 350.864, 34.030],
    ["M9", 398.864, 22.030],
    ["M9", 398.864, 26.030],
    ["M9", 398.864, 30.030],
    ["M9", 398.864, 34.030],
    ["M9", 392.864, 22.030],
    ["M9", 392.864, 26.030],
    ["M9", 392.864, 30.030],
    ["M9", 392.864, 34.030],
    ["M9", 440.864, 22.030],
    ["M9", 440.864, 26.030],
    ["M9", 440.864, 30.030],
    ["M9", 440.864, 34.030],
    ["M9", 434.864, 22.030],
    ["M9", 434.864, 26.030],
    ["M9", 434.864, 30.030],
    ["M9", 434.864, 34.030],
    ["M9", 428.864, 22.030],
    ["M9", 428.864, 26.030],
    ["M9", 428.864, 30.030],
    ["M9", 428.864, 34.030],
    ["M9", 482.864, 22.030],
    ["M9", 482.864, 26.030],
    ["M9", 482.864, 30.030],
    ["M9", 482.864, 34.030],
    ["M9", 476.864, 22.030],
    ["M9", 476.864, 26.030],
    ["M9", 476.864, 30.030],
    ["M9", 476.864, 34.030],
    ["M9", 470.864, 22.030],
    ["M9", 470.864, 26.030],
    ["M9", 470.864, 30.030],
    ["M9", 470.864, 34.030],
    ["M9", 38.864, 62.030],
    ["M9", 38.864, 66.030],
    ["M9", 38.864, 70.030],
    ["M9", 38.864, 74.030],
    ["M9", 32.864, 62.030],
    ["M9", 32.864, 66.030],
    ["M9", 32.864, 70.030],
    ["M9", 32.864, 74.030],
    ["M9", 80.864, 62.030],
    ["M9", 80.864, 66.030],
    ["M9", 80.864, 70.030],
    ["M9", 80.864, 74.030],
    ["M9", 74.864, 62.030],
    ["M9", 74.864, 66.030],
    ["M9", 74.864, 70.030],
    ["M9", 74.864, 74.030],
    ["M9", 68.864, 62.030],
    ["M9", 68.864, 66.030],
    ["M9", 68.864, 70.030],
    ["M9", 68.864, 74.030],
    ["M9", 122.864, 62.030],
    ["M9", 122.864, 66.030],
    ["M9", 122.864, 70.030],
    ["M9", 122.864, 74.030],
    ["M9", 116.864, 62.030],
    ["M9", 116.864, 66.030],
    ["M9", 116.864, 70.030],
    ["M9", 116.864, 74.030],
    ["M9", 110.864, 62.030],
    ["M9", 110.864, 66.030],
    ["M9", 110.864, 70.030],
    ["M9", 110.864, 74.030],
    ["M9", 158.864, 62.030],
    ["M9", 158.864, 66.030],
    ["M9", 158.864, 70.030],
    ["M9", 158.864, 74.030],
    ["M9", 152.864, 62.030],
    ["M9", 152.864, 66.030],
    ["M9", 152.864, 70.030],
    ["M9", 152.864, 74.030],
    ["M9", 200.864, 62.030],
    ["M9", 200.864, 66.030],
    ["M9", 200.864, 70.030],
    ["M9", 200.864, 74.030],
    ["M9", 194.864, 62.030],
    ["M9", 194.864, 66.030],
    ["M9", 194.864, 70.030],
    ["M9", 194.864, 74.030],
    ["M9", 188.864, 62.030],
    ["M9", 188.864, 66.030],
    ["M9", 188.864, 70.030],
    ["M9", 188.864, 74.030],
    ["M9", 242.864, 62.030],
    ["M9", 242.864, 66.030],
    ["M9", 242.864, 70.030],
    ["M9", 242.864, 74.030],
    ["M9", 236.864, 62.030],
    ["M9", 236.864, 66.030],
    ["M9", 236.864, 70.030],
    ["M9", 236.864, 74.030],
    ["M9", 230.864, 62.030],
    ["M9", 230.864, 66.030],
    ["M9", 230.864, 70.030],
    ["M9", 230.864, 74.030],
    ["M9", 278.864, 62.030],
    ["M9", 278.864, 66.030],
    ["M9", 278.864, 70.030],
    ["M9", 278.864, 74.030],
    ["M9", 272.864, 62.030],
    ["M9", 272.864, 66.030],
    ["M9", 272.864, 70.030],
    ["M9", 272.864, 74.030],
    ["M9", 320.864, 62.030],
    ["M9", 320.864, 66.030],
    ["M9", 320.864, 70.030],
    ["M9", 320.864, 74.030],
    ["M9", 314.864, 62.030],
    ["M9", 314.864, 66.030],
    ["M9", 314.864, 70.030],
    ["M9", 314.864, 74.030],
    ["M9", 308.864, 62.030],
    ["M9", 308.864, 66.030],
    ["M9", 308.864, 70.030],
    ["M9", 308.864, 74.030],
    ["M9", 362.864, 62.030],
    ["M9", 362.864, 66.030],
    ["M9", 362.864, 70.030],
    ["M9", 362.864, 74.030],
    ["M9", 356.864, 62.030],
    ["M9", 356.864, 66.030],
    ["M9", 356.864, 70.030],
    ["M9", 356.864, 74.030],
    ["M9", 350.864, 62.030],
    ["M9", 350.864, 66.030],
    ["M9", 350.864, 70.030],
    ["M9", 350.864, 74.030],
    ["M9", 398.864, 62.030],
    ["M9", 398.864, 66.030],
    ["M9", 398.864, 70.030],
    ["M9", 398.864, 74.030],
    ["M9", 392.864, 62.030],
    ["M9", 392.864, 66.030],
    ["M9", 392.864, 70.030],
    ["M9", 392.864, 74.030],
    ["M9", 440.864, 62.030],
    ["M9", 440.864, 66.030],
    ["M9", 440.864, 70.030],
    ["M9", 440.864, 74.030],
    ["M9", 434.864, 62.030],
    ["M9", 434.864, 66.030],
    ["M9", 434.864, 70.030],
    ["M9", 434.864, 74.030],
    ["M9", 428.864, 62.030],
    ["M9", 428.864, 66.030],
    ["M9", 428.864, 70.030],
    ["M9", 428.864, 74.030],
    ["M9", 482.864, 62.030],
    ["M9", 482.864, 66.030],
    ["M9", 482.864, 70.030],
    ["M9", 482.864, 74.030],
    ["M9", 476.864, 62.030],
    ["M9", 476.864, 66.030],
    ["M9", 476.864, 70.030],
    ["M9", 476.864, 74.030],
    ["M9", 470.864, 62.030],
    ["M9", 470.864, 66.030],
    ["M9", 470.864, 70.030],
    ["M9", 470.864, 74.030],
    ["M9", 38.864, 102.030],
    ["M9", 38.864, 106.030],
    ["M9", 38.864, 110.030],
    ["M9", 38.864, 114.030],
    ["M9", 32.864, 102.030],
    ["M9", 32.864, 106.030],
    ["M9", 32.864, 110.030],
    ["M9", 32.864, 114.030],
    ["M9", 80.864, 102.030],
    ["M9", 80.864, 106.030],
    ["M9", 80.864, 110.030],
    ["M9", 80.864, 114.030],
    ["M9", 74.864, 102.030],
    ["M9", 74.864, 106.030],
    ["M9", 74.864, 110.030],
    ["M9", 74.864, 114.030],
    ["M9", 68.864, 102.030],
    ["M9", 68.864, 106.030],
    ["M9", 68.864, 110.030],
    ["M9", 68.864, 114.030],
    ["M9", 122.864, 102.030],
    ["M9", 122.864, 106.030],
    ["M9", 122.864, 110.030],
    ["M9", 122.864, 114.030],
    ["M9", 116.864, 102.030],
    ["M9", 116.864, 106.030],
    ["M9", 116.864, 110.030],
    ["M9", 116.864, 114.030],
    ["M9", 110.864, 102.030],
    ["M9", 110.864, 106.030],
    ["M9", 110.864, 110.030],
    ["M9", 110.864, 114.030],
    ["M9", 158.864, 102.030],
    ["M9", 158.864, 106.030],
    ["M9", 158.864, 110.030],
    ["M9", 158.864, 114.030],
    ["M9", 152.864, 102.030],
    ["M9", 152.864, 106.030],
    ["M9", 152.864, 110.030],
    ["M9", 152.864, 114.030],
    ["M9", 200.864, 102.030],
    ["M9", 200.864, 106.030],
    ["M9", 200.864, 110.030],
    ["M9", 200.864, 114.030],
    ["M9", 194.864, 102.030],
    ["M9", 194.864, 106.030],
    ["M9", 194.864, 110.030],
    ["M9", 194.864, 114.030],
    ["M9", 188.864, 102.030],
    ["M9", 188.864, 106.030],
    ["M9", 188.864, 110.030],
    ["M9", 188.864, 114.030],
    ["M9", 242.864, 102.030],
    ["M9", 242.864, 106.030],
    ["M9", 242.864, 110.030],
    ["M9", 242.864, 114.030],
    ["M9", 236.864, 102.030],
    ["M9", 236.864, 106.030],
    ["M9", 236.864, 110.030],
    ["M9", 236.864, 114.030],
    ["M9", 230.864, 102.030],
    ["M9", 230.864, 106.030],
    ["M9", 230.864, 110.030],
    ["M9", 230.864, 114.030],
    ["M9", 278.864, 102.030],
    ["M9", 278.864, 106.030],
    ["M9", 278.864, 110.030],
    ["M9", 278.864, 114.030],
    ["M9", 272.864, 102.030],
    ["M9", 272.864, 106.030],
    ["M9", 272.864, 110.030],
    ["M9", 272.864, 114.030],
    ["M9", 320.864, 102.030],
    ["M9", 320.864, 106.030],
    ["M9", 320.864, 110.030],
    ["M9", 320.864, 114.030],
    ["M9", 314.864, 102.030],
    ["M9", 314.864, 106.030],
    ["M9", 314.864, 110.030],
    ["M9", 314.864, 114.030],
    ["M9", 308.864, 102.030],
    ["M9", 308.864, 106.030],
    ["M9", 308.864, 110.030],
    ["M9", 308.864, 114.030],
    ["M9", 362.864, 102.030],
    ["M9", 362.864, 106.030],
    ["M9", 362.864, 110.030],
    ["M9", 362.864, 114.030],
    ["M9", 356.864, 102.030],
    ["M9", 356.864, 106.030],
    ["M9", 356.864, 110.030],
    ["M9", 356.864, 114.030],
    ["M9", 350.864, 102.030],
    ["M9", 350.864, 106.030],
    ["M9", 350.864, 110.030],
    ["M9", 350.864, 114.030],
    ["M9", 398.864, 102.030],
    ["M9", 398.864, 106.030],
    ["M9", 398.864, 110.030],
    ["M9", 398.864, 114.030],
    ["M9", 392.864, 102.030],
    ["M9", 392.864, 106.030],
    ["M9", 392.864, 110.030],
    ["M9", 392.864, 114.030],
    ["M9", 440.864, 102.030],
    ["M9", 440.864, 106.030],
    ["M9", 440.864, 110.030],
    ["M9", 440.864, 114.030],
    ["M9", 434.864, 102.030],
    ["M9", 434.864, 106.030],
    ["M9", 434.864, 110.030],
    ["M9", 434.864, 114.030],
    ["M9", 428.864, 102.030],
    ["M9", 428.864, 106.030],
    ["M9", 428.864, 110.030],
    ["M9", 428.864, 114.030],
    ["M9", 482.864, 102.030],
    ["M9", 482.864, 106.030],
    ["M9", 482.864, 110.030],
    ["M9", 482.864, 114.030],
    ["M9", 476.864, 102.030],
    ["M9", 476.864, 106.030],
    ["M9", 476.864, 110.030],
    ["M9", 476.864, 114.030],
    ["M9", 470.864, 102.030],
    ["M9", 470.864, 106.030],
    ["M9", 470.864, 110.030],
    ["M9", 470.864, 114.030],
    ["M9", 38.864, 142.030],
    ["M9", 38.864, 146.030],
    ["M9", 38.864, 150.030],
    ["M9", 32.864, 142.030],
    ["M9", 32.864, 146.030],
    ["M9", 32.864, 150.030],
    ["M9", 80.864, 142.030],
    ["M9", 80.864, 146.030],
    ["M9", 80.864, 150.030],
    ["M9", 74.864, 142.030],
    ["M9", 74.864, 146.030],
    ["M9", 74.864, 150.030],
    ["M9", 68.864, 142.030],
    ["M9", 68.864, 146.030],
    ["M9", 68.864, 150.030],
    ["M9", 122.864, 142.030],
    ["M9", 122.864, 146.030],
    ["M9", 122.864, 150.030],
    ["M9", 116.864, 142.030],
    ["M9", 116.864, 146.030],
    ["M9", 116.864, 150.030],
    ["M9", 110.864, 142.030],
    ["M9", 110.864, 146.030],
    ["M9", 110.864, 150.030],
    ["M9", 158.864, 142.030],
    ["M9", 158.864, 146.030],
    ["M9", 158.864, 150.030],
    ["M9", 152.864, 142.030],
    ["M9", 152.864, 146.030],
    ["M9", 152.864, 150.030],
    ["M9", 200.864, 142.030],
    ["M9", 200.864, 146.030],
    ["M9", 200.864, 150.030],
    ["M9", 194.864, 142.030],
    ["M9", 194.864, 146.030],
    ["M9", 194.864, 150.030],
    ["M9", 188.864, 142.030],
    ["M9", 188.864, 146.030],
    ["M9", 188.864, 150.030],
    ["M9", 242.864, 142.030],
    ["M9", 242.864, 146.030],
    ["M9", 242.864, 150.030],
    ["M9", 236.864, 142.030],
    ["M9", 236.864, 146.030],
    ["M9", 236.864, 150.030],
    ["M9", 230.864, 142.030],
    ["M9", 230.864, 146.030],
    ["M9", 230.864, 150.030],
    ["M9", 278.864, 142.030],
    ["M9", 278.864, 146.030],
    ["M9", 278.864, 150.030],
    ["M9", 272.864, 142.030],
    ["M9", 272.864, 146.030],
    ["M9", 272.864, 150.030],
    ["M9", 320.864, 142.030],
    ["M9", 320.864, 146.030],
    ["M9", 320.864, 150.030],
    ["M9", 314.864, 142.030],
    ["M9", 314.864, 146.030],
    ["M9", 314.864, 150.030],
    ["M9", 308.864, 142.030],
    ["M9", 308.864, 146.030],
    ["M9", 308.864, 150.030],
    ["M9", 362.864, 142.030],
    ["M9", 362.864, 146.030],
    ["M9", 362.864, 150.030],
    ["M9", 356.864, 142.030],
    ["M9", 356.864, 146.030],
    ["M9", 356.864, 150.030],
    ["M9", 350.864, 142.030],
    ["M9", 350.864, 146.030],
    ["M9", 350.864, 150.030],
    ["M9", 398.864, 142.030],
    ["M9", 398.864, 146.030],
    ["M9", 398.864, 150.030],
    ["M9", 392.864, 142.030],
    ["M9", 392.864, 146.030],
    ["M9", 392.864, 150.030],
    ["M9", 440.864, 142.030],
    ["M9", 440.864, 146.030],
    ["M9", 440.864, 150.030],
    ["M9", 434.864, 142.030],
    ["M9", 434.864, 146.030],
    ["M9", 434.864, 150.030],
    ["M9", 428.864, 142.030],
    ["M9", 428.864, 146.030],
    ["M9", 428.864, 150.030],
    ["M9", 482.864, 142.030],
    ["M9", 482.864, 146.030],
    ["M9", 482.864, 150.030],
    ["M9", 476.864, 142.030],
    ["M9", 476.864, 146.030],
    ["M9", 476.864, 150.030],
    ["M9", 470.864, 142.030],
    ["M9", 470.864, 146.030],
    ["M9", 470.864, 150.030],
]
# END bump sources
