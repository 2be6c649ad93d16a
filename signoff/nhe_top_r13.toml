# ==============================================================================
# nhe_top_r13.toml : sign-off configuration of release 1.3's top
# ==============================================================================

# Release 1.3's top is release 1.2's with the status patch, laid out anew in
# the released floorplan around release 1.3's partition, with its clock
# trees built to the fixed insertions. The limits are the top's own.
include = "signoff/nhe_top.limits.toml"
design  = "build/r13/nhe_top.json"

# clk_cfg rises with every second clk_bd edge, and paths between them are
# timed.
related_clocks = [["clk_bd", "clk_cfg"]]

[files]
synth = "build/nhe_top_r13/synth/nhe_top_r13.v"
def   = "build/nhe_top_r13/final/nhe_top.def"
gds   = "build/nhe_top_r13/final/nhe_top.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# Compared with release 1.0's pin stage, whose pins and outline every
# release keeps. Kept: the ports and their pins, edges and order, and the
# outline, so that the block drops into the base die unchanged.
[frozen]
start  = "build/nhe_top/6_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the status patch's netlist in the released floorplan: cells, clock trees and wires are laid out anew, the pins and outline are the released ones"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Release 1.2's goal, at most 0.90 of release 1.1's top on the same
# workload and corner (504.089 mW, rounded down), partitions included.
[[goal]]
figure = "power_mw"
max = 453.6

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
lef  = "build/nhe_part_r13/views/nhe_part.lef"
gds  = "build/nhe_part_r13/final/nhe_part.gds"
report = "build/signoff/nhe_part_r13/report.json"
lib  = { slow = "build/nhe_part_r13/views/nhe_part_SS.lib", typical = "build/nhe_part_r13/views/nhe_part_TT.lib", fast = "build/nhe_part_r13/views/nhe_part_FF.lib" }

# ------------------------------------------------------------------------------
# Benches at KEY_LANES 2 and 3
# ------------------------------------------------------------------------------
# The top-level bench built at the two smaller lane counts that the
# specification accepts, with the runs whose outcome depends on the count:
# the paced and unpaced streams, the last-beat masking and the workload.

[[extra_bench]]
top       = "nhe_tb"
files     = ["build/r13/src/tb/cells/AND2x2_ASAP7_75t_R.sv",
             "build/r13/src/tb/cells/AO22x2_ASAP7_75t_R.sv",
             "build/r13/src/tb/cells/ICGx1_ASAP7_75t_R.sv",
             "build/r13/src/tb/cells/INVx2_ASAP7_75t_R.sv",
             "build/r13/src/tb/cells/OR2x2_ASAP7_75t_R.sv",
             "build/r13/src/model/nhe_ref_pkg.sv",
             "build/r13/src/tb/nhe_tb_pkg.sv",
             "build/r13/src/tb/nhe_tb_sequencer.sv",
             "build/r13/src/tb/nhe_tb_phy.sv",
             "build/r13/src/tb/nhe_tb_axi_master.sv",
             "build/r13/src/tb/nhe_tb_switch_check.sv",
             "build/r13/src/tb/nhe_tb.sv"]
timescale = "1ns/1ps"
defines   = ["NHE_KEY_LANES=2"]
plusargs  = ["+test=lanes", "+test=keycount", "+test=workload_full"]

[[extra_bench]]
top       = "nhe_tb"
files     = ["build/r13/src/tb/cells/AND2x2_ASAP7_75t_R.sv",
             "build/r13/src/tb/cells/AO22x2_ASAP7_75t_R.sv",
             "build/r13/src/tb/cells/ICGx1_ASAP7_75t_R.sv",
             "build/r13/src/tb/cells/INVx2_ASAP7_75t_R.sv",
             "build/r13/src/tb/cells/OR2x2_ASAP7_75t_R.sv",
             "build/r13/src/model/nhe_ref_pkg.sv",
             "build/r13/src/tb/nhe_tb_pkg.sv",
             "build/r13/src/tb/nhe_tb_sequencer.sv",
             "build/r13/src/tb/nhe_tb_phy.sv",
             "build/r13/src/tb/nhe_tb_axi_master.sv",
             "build/r13/src/tb/nhe_tb_switch_check.sv",
             "build/r13/src/tb/nhe_tb.sv"]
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
# top's DEF: python3 checks/bump_sources.py DEF --write signoff/nhe_top_r13.toml
# BEGIN bump sources: generated by checks/bump_sources.py, do not edit
[power]
sources.VDD = [
    ["M9", 29.864, 3.245],
    ["M9", 29.864, 7.245],
    ["M9", 29.864, 11.245],
    ["M9", 29.864, 15.245],
    ["M9", 23.864, 3.245],
    ["M9", 23.864, 7.245],
    ["M9", 23.864, 11.245],
    ["M9", 23.864, 15.245],
    ["M9", 17.864, 3.245],
    ["M9", 17.864, 7.245],
    ["M9", 17.864, 11.245],
    ["M9", 17.864, 15.245],
    ["M9", 71.864, 3.245],
    ["M9", 71.864, 7.245],
    ["M9", 71.864, 11.245],
    ["M9", 71.864, 15.245],
    ["M9", 65.864, 3.245],
    ["M9", 65.864, 7.245],
    ["M9", 65.864, 11.245],
    ["M9", 65.864, 15.245],
    ["M9", 59.864, 3.245],
    ["M9", 59.864, 7.245],
    ["M9", 59.864, 11.245],
    ["M9", 59.864, 15.245],
    ["M9", 107.864, 3.245],
    ["M9", 107.864, 7.245],
    ["M9", 107.864, 11.245],
    ["M9", 107.864, 15.245],
    ["M9", 101.864, 3.245],
    ["M9", 101.864, 7.245],
    ["M9", 101.864, 11.245],
    ["M9", 101.864, 15.245],
    ["M9", 149.864, 3.245],
    ["M9", 149.864, 7.245],
    ["M9", 149.864, 11.245],
    ["M9", 149.864, 15.245],
    ["M9", 143.864, 3.245],
    ["M9", 143.864, 7.245],
    ["M9", 143.864, 11.245],
    ["M9", 143.864, 15.245],
    ["M9", 137.864, 3.245],
    ["M9", 137.864, 7.245],
    ["M9", 137.864, 11.245],
    ["M9", 137.864, 15.245],
    ["M9", 191.864, 3.245],
    ["M9", 191.864, 7.245],
    ["M9", 191.864, 11.245],
    ["M9", 191.864, 15.245],
    ["M9", 185.864, 3.245],
    ["M9", 185.864, 7.245],
    ["M9", 185.864, 11.245],
    ["M9", 185.864, 15.245],
    ["M9", 179.864, 3.245],
    ["M9", 179.864, 7.245],
    ["M9", 179.864, 11.245],
    ["M9", 179.864, 15.245],
    ["M9", 227.864, 3.245],
    ["M9", 227.864, 7.245],
    ["M9", 227.864, 11.245],
    ["M9", 227.864, 15.245],
    ["M9", 221.864, 3.245],
    ["M9", 221.864, 7.245],
    ["M9", 221.864, 11.245],
    ["M9", 221.864, 15.245],
    ["M9", 269.864, 3.245],
    ["M9", 269.864, 7.245],
    ["M9", 269.864, 11.245],
    ["M9", 269.864, 15.245],
    ["M9", 263.864, 3.245],
    ["M9", 263.864, 7.245],
    ["M9", 263.864, 11.245],
    ["M9", 263.864, 15.245],
    ["M9", 257.864, 3.245],
    ["M9", 257.864, 7.245],
    ["M9", 257.864, 11.245],
    ["M9", 257.864, 15.245],
    ["M9", 311.864, 3.245],
    ["M9", 311.864, 7.245],
    ["M9", 311.864, 11.245],
    ["M9", 311.864, 15.245],
    ["M9", 305.864, 3.245],
    ["M9", 305.864, 7.245],
    ["M9", 305.864, 11.245],
    ["M9", 305.864, 15.245],
    ["M9", 299.864, 3.245],
    ["M9", 299.864, 7.245],
    ["M9", 299.864, 11.245],
    ["M9", 299.864, 15.245],
    ["M9", 347.864, 3.245],
    ["M9", 347.864, 7.245],
    ["M9", 347.864, 11.245],
    ["M9", 347.864, 15.245],
    ["M9", 341.864, 3.245],
    ["M9", 341.864, 7.245],
    ["M9", 341.864, 11.245],
    ["M9", 341.864, 15.245],
    ["M9", 389.864, 3.245],
    ["M9", 389.864, 7.245],
    ["M9", 389.864, 11.245],
    ["M9", 389.864, 15.245],
    ["M9", 383.864, 3.245],
    ["M9", 383.864, 7.245],
    ["M9", 383.864, 11.245],
    ["M9", 383.864, 15.245],
    ["M9", 377.864, 3.245],
    ["M9", 377.864, 7.245],
    ["M9", 377.864, 11.245],
    ["M9", 377.864, 15.245],
    ["M9", 431.864, 3.245],
    ["M9", 431.864, 7.245],
    ["M9", 431.864, 11.245],
    ["M9", 431.864, 15.245],
    ["M9", 425.864, 3.245],
    ["M9", 425.864, 7.245],
    ["M9", 425.864, 11.245],
    ["M9", 425.864, 15.245],
    ["M9", 419.864, 3.245],
    ["M9", 419.864, 7.245],
    ["M9", 419.864, 11.245],
    ["M9", 419.864, 15.245],
    ["M9", 467.864, 3.245],
    ["M9", 467.864, 7.245],
    ["M9", 467.864, 11.245],
    ["M9", 467.864, 15.245],
    ["M9", 461.864, 3.245],
    ["M9", 461.864, 7.245],
    ["M9", 461.864, 11.245],
    ["M9", 461.864, 15.245],
    ["M9", 29.864, 43.245],
    ["M9", 29.864, 47.245],
    ["M9", 29.864, 51.245],
    ["M9", 29.864, 55.245],
    ["M9", 23.864, 43.245],
    ["M9", 23.864, 47.245],
    ["M9", 23.864, 51.245],
    ["M9", 23.864, 55.245],
    ["M9", 17.864, 43.245],
    ["M9", 17.864, 47.245],
    ["M9", 17.864, 51.245],
    ["M9", 17.864, 55.245],
    ["M9", 71.864, 43.245],
    ["M9", 71.864, 47.245],
    ["M9", 71.864, 51.245],
    ["M9", 71.864, 55.245],
    ["M9", 65.864, 43.245],
    ["M9", 65.864, 47.245],
    ["M9", 65.864, 51.245],
    ["M9", 65.864, 55.245],
    ["M9", 59.864, 43.245],
    ["M9", 59.864, 47.245],
    ["M9", 59.864, 51.245],
    ["M9", 59.864, 55.245],
    ["M9", 107.864, 43.245],
    ["M9", 107.864, 47.245],
    ["M9", 107.864, 51.245],
    ["M9", 107.864, 55.245],
    ["M9", 101.864, 43.245],
    ["M9", 101.864, 47.245],
    ["M9", 101.864, 51.245],
    ["M9", 101.864, 55.245],
    ["M9", 149.864, 43.245],
    ["M9", 149.864, 47.245],
    ["M9", 149.864, 51.245],
    ["M9", 149.864, 55.245],
    ["M9", 143.864, 43.245],
    ["M9", 143.864, 47.245],
    ["M9", 143.864, 51.245],
    ["M9", 143.864, 55.245],
    ["M9", 137.864, 43.245],
    ["M9", 137.864, 47.245],
    ["M9", 137.864, 51.245],
    ["M9", 137.864, 55.245],
    ["M9", 191.864, 43.245],
    ["M9", 191.864, 47.245],
    ["M9", 191.864, 51.245],
    ["M9", 191.864, 55.245],
    ["M9", 185.864, 43.245],
    ["M9", 185.864, 47.245],
    ["M9", 185.864, 51.245],
    ["M9", 185.864, 55.245],
    ["M9", 179.864, 43.245],
    ["M9", 179.864, 47.245],
    ["M9", 179.864, 51.245],
    ["M9", 179.864, 55.245],
    ["M9", 227.864, 43.245],
    ["M9", 227.864, 47.245],
    ["M9", 227.864, 51.245],
    ["M9", 227.864, 55.245],
    ["M9", 221.864, 43.245],
    ["M9", 221.864, 47.245],
    ["M9", 221.864, 51.245],
    ["M9", 221.864, 55.245],
    ["M9", 269.864, 43.245],
    ["M9", 269.864, 47.245],
    ["M9", 269.864, 51.245],
    ["M9", 269.864, 55.245],
    ["M9", 263.864, 43.245],
    ["M9", 263.864, 47.245],
    ["M9", 263.864, 51.245],
    ["M9", 263.864, 55.245],
    ["M9", 257.864, 43.245],
    ["M9", 257.864, 47.245],
    ["M9", 257.864, 51.245],
    ["M9", 257.864, 55.245],
    ["M9", 311.864, 43.245],
    ["M9", 311.864, 47.245],
    ["M9", 311.864, 51.245],
    ["M9", 311.864, 55.245],
    ["M9", 305.864, 43.245],
    ["M9", 305.864, 47.245],
    ["M9", 305.864, 51.245],
    ["M9", 305.864, 55.245],
    ["M9", 299.864, 43.245],
    ["M9", 299.864, 47.245],
    ["M9", 299.864, 51.245],
    ["M9", 299.864, 55.245],
    ["M9", 347.864, 43.245],
    ["M9", 347.864, 47.245],
    ["M9", 347.864, 51.245],
    ["M9", 347.864, 55.245],
    ["M9", 341.864, 43.245],
    ["M9", 341.864, 47.245],
    ["M9", 341.864, 51.245],
    ["M9", 341.864, 55.245],
    ["M9", 389.864, 43.245],
    ["M9", 389.864, 47.245],
    ["M9", 389.864, 51.245],
    ["M9", 389.864, 55.245],
    ["M9", 383.864, 43.245],
    ["M9", 383.864, 47.245],
    ["M9", 383.864, 51.245],
    ["M9", 383.864, 55.245],
    ["M9", 377.864, 43.245],
    ["M9", 377.864, 47.245],
    ["M9", 377.864, 51.245],
    ["M9", 377.864, 55.245],
    ["M9", 431.864, 43.245],
    ["M9", 431.864, 47.245],
    ["M9", 431.864, 51.245],
    ["M9", 431.864, 55.245],
    ["M9", 425.864, 43.245],
    ["M9", 425.864, 47.245],
    ["M9", 425.864, 51.245],
    ["M9", 425.864, 55.245],
    ["M9", 419.864, 43.245],
    ["M9", 419.864, 47.245],
    ["M9", 419.864, 51.245],
    ["M9", 419.864, 55.245],
    ["M9", 467.864, 43.245],
    ["M9", 467.864, 47.245],
    ["M9", 467.864, 51.245],
    ["M9", 467.864, 55.245],
    ["M9", 461.864, 43.245],
    ["M9", 461.864, 47.245],
    ["M9", 461.864, 51.245],
    ["M9", 461.864, 55.245],
    ["M9", 29.864, 83.245],
    ["M9", 29.864, 87.245],
    ["M9", 29.864, 91.245],
    ["M9", 29.864, 95.245],
    ["M9", 23.864, 83.245],
    ["M9", 23.864, 87.245],
    ["M9", 23.864, 91.245],
    ["M9", 23.864, 95.245],
    ["M9", 17.864, 83.245],
    ["M9", 17.864, 87.245],
    ["M9", 17.864, 91.245],
    ["M9", 17.864, 95.245],
    ["M9", 71.864, 83.245],
    ["M9", 71.864, 87.245],
    ["M9", 71.864, 91.245],
    ["M9", 71.864, 95.245],
    ["M9", 65.864, 83.245],
    ["M9", 65.864, 87.245],
    ["M9", 65.864, 91.245],
    ["M9", 65.864, 95.245],
    ["M9", 59.864, 83.245],
    ["M9", 59.864, 87.245],
    ["M9", 59.864, 91.245],
    ["M9", 59.864, 95.245],
    ["M9", 107.864, 83.245],
    ["M9", 107.864, 87.245],
    ["M9", 107.864, 91.245],
    ["M9", 107.864, 95.245],
    ["M9", 101.864, 83.245],
    ["M9", 101.864, 87.245],
    ["M9", 101.864, 91.245],
    ["M9", 101.864, 95.245],
    ["M9", 149.864, 83.245],
    ["M9", 149.864, 87.245],
    ["M9", 149.864, 91.245],
    ["M9", 149.864, 95.245],
    ["M9", 143.864, 83.245],
    ["M9", 143.864, 87.245],
    ["M9", 143.864, 91.245],
    ["M9", 143.864, 95.245],
    ["M9", 137.864, 83.245],
    ["M9", 137.864, 87.245],
    ["M9", 137.864, 91.245],
    ["M9", 137.864, 95.245],
    ["M9", 191.864, 83.245],
    ["M9", 191.864, 87.245],
    ["M9", 191.864, 91.245],
    ["M9", 191.864, 95.245],
    ["M9", 185.864, 83.245],
    ["M9", 185.864, 87.245],
    ["M9", 185.864, 91.245],
    ["M9", 185.864, 95.245],
    ["M9", 179.864, 83.245],
    ["M9", 179.864, 87.245],
    ["M9", 179.864, 91.245],
    ["M9", 179.864, 95.245],
    ["M9", 227.864, 83.245],
    ["M9", 227.864, 87.245],
    ["M9", 227.864, 91.245],
    ["M9", 227.864, 95.245],
    ["M9", 221.864, 83.245],
    ["M9", 221.864, 87.245],
    ["M9", 221.864, 91.245],
    ["M9", 221.864, 95.245],
    ["M9", 269.864, 83.245],
    ["M9", 269.864, 87.245],
    ["M9", 269.864, 91.245],
    ["M9", 269.864, 95.245],
    ["M9", 263.864, 83.245],
    ["M9", 263.864, 87.245],
    ["M9", 263.864, 91.245],
    ["M9", 263.864, 95.245],
    ["M9", 257.864, 83.245],
    ["M9", 257.864, 87.245],
    ["M9", 257.864, 91.245],
    ["M9", 257.864, 95.245],
    ["M9", 311.864, 83.245],
    ["M9", 311.864, 87.245],
    ["M9", 311.864, 91.245],
    ["M9", 311.864, 95.245],
    ["M9", 305.864, 83.245],
    ["M9", 305.864, 87.245],
    ["M9", 305.864, 91.245],
    ["M9", 305.864, 95.245],
    ["M9", 299.864, 83.245],
    ["M9", 299.864, 87.245],
    ["M9", 299.864, 91.245],
    ["M9", 299.864, 95.245],
    ["M9", 347.864, 83.245],
    ["M9", 347.864, 87.245],
    ["M9", 347.864, 91.245],
    ["M9", 347.864, 95.245],
    ["M9", 341.864, 83.245],
    ["M9", 341.864, 87.245],
    ["M9", 341.864, 91.245],
    ["M9", 341.864, 95.245],
    ["M9", 389.864, 83.245],
    ["M9", 389.864, 87.245],
    ["M9", 389.864, 91.245],
    ["M9", 389.864, 95.245],
    ["M9", 383.864, 83.245],
    ["M9", 383.864, 87.245],
    ["M9", 383.864, 91.245],
    ["M9", 383.864, 95.245],
    ["M9", 377.864, 83.245],
    ["M9", 377.864, 87.245],
    ["M9", 377.864, 91.245],
    ["M9", 377.864, 95.245],
    ["M9", 431.864, 83.245],
    ["M9", 431.864, 87.245],
    ["M9", 431.864, 91.245],
    ["M9", 431.864, 95.245],
    ["M9", 425.864, 83.245],
    ["M9", 425.864, 87.245],
    ["M9", 425.864, 91.245],
    ["M9", 425.864, 95.245],
    ["M9", 419.864, 83.245],
    ["M9", 419.864, 87.245],
    ["M9", 419.864, 91.245],
    ["M9", 419.864, 95.245],
    ["M9", 467.864, 83.245],
    ["M9", 467.864, 87.245],
    ["M9", 467.864, 91.245],
    ["M9", 467.864, 95.245],
    ["M9", 461.864, 83.245],
    ["M9", 461.864, 87.245],
    ["M9", 461.864, 91.245],
    ["M9", 461.864, 95.245],
    ["M9", 29.864, 123.245],
    ["M9", 29.864, 127.245],
    ["M9", 29.864, 131.245],
    ["M9", 29.864, 135.245],
    ["M9", 23.864, 123.245],
    ["M9", 23.864, 127.245],
    ["M9", 23.864, 131.245],
    ["M9", 23.864, 135.245],
    ["M9", 17.864, 123.245],
    ["M9", 17.864, 127.245],
    ["M9", 17.864, 131.245],
    ["M9", 17.864, 135.245],
    ["M9", 71.864, 123.245],
    ["M9", 71.864, 127.245],
    ["M9", 71.864, 131.245],
    ["M9", 71.864, 135.245],
    ["M9", 65.864, 123.245],
    ["M9", 65.864, 127.245],
    ["M9", 65.864, 131.245],
    ["M9", 65.864, 135.245],
    ["M9", 59.864, 123.245],
    ["M9", 59.864, 127.245],
    ["M9", 59.864, 131.245],
    ["M9", 59.864, 135.245],
    ["M9", 107.864, 123.245],
    ["M9", 107.864, 127.245],
    ["M9", 107.864, 131.245],
    ["M9", 107.864, 135.245],
    ["M9", 101.864, 123.245],
    ["M9", 101.864, 127.245],
    ["M9", 101.864, 131.245],
    ["M9", 101.864, 135.245],
    ["M9", 149.864, 123.245],
    ["M9", 149.864, 127.245],
    ["M9", 149.864, 131.245],
    ["M9", 149.864, 135.245],
    ["M9", 143.864, 123.245],
    ["M9", 143.864, 127.245],
    ["M9", 143.864, 131.245],
    ["M9", 143.864, 135.245],
    ["M9", 137.864, 123.245],
    ["M9", 137.864, 127.245],
    ["M9", 137.864, 131.245],
    ["M9", 137.864, 135.245],
    ["M9", 191.864, 123.245],
    ["M9", 191.864, 127.245],
    ["M9", 191.864, 131.245],
    ["M9", 191.864, 135.245],
    ["M9", 185.864, 123.245],
    ["M9", 185.864, 127.245],
    ["M9", 185.864, 131.245],
    ["M9", 185.864, 135.245],
    ["M9", 179.864, 123.245],
    ["M9", 179.864, 127.245],
    ["M9", 179.864, 131.245],
    ["M9", 179.864, 135.245],
    ["M9", 227.864, 123.245],
    ["M9", 227.864, 127.245],
    ["M9", 227.864, 131.245],
    ["M9", 227.864, 135.245],
    ["M9", 221.864, 123.245],
    ["M9", 221.864, 127.245],
    ["M9", 221.864, 131.245],
    ["M9", 221.864, 135.245],
    ["M9", 269.864, 123.245],
    ["M9", 269.864, 127.245],
    ["M9", 269.864, 131.245],
    ["M9", 269.864, 135.245],
    ["M9", 263.864, 123.245],
    ["M9", 263.864, 127.245],
    ["M9", 263.864, 131.245],
    ["M9", 263.864, 135.245],
    ["M9", 257.864, 123.245],
    ["M9", 257.864, 127.245],
    ["M9", 257.864, 131.245],
    ["M9", 257.864, 135.245],
    ["M9", 311.864, 123.245],
    ["M9", 311.864, 127.245],
    ["M9", 311.864, 131.245],
    ["M9", 311.864, 135.245],
    ["M9", 305.864, 123.245],
    ["M9", 305.864, 127.245],
    ["M9", 305.864, 131.245],
    ["M9", 305.864, 135.245],
    ["M9", 299.864, 123.245],
    ["M9", 299.864, 127.245],
    ["M9", 299.864, 131.245],
    ["M9", 299.864, 135.245],
    ["M9", 347.864, 123.245],
    ["M9", 347.864, 127.245],
    ["M9", 347.864, 131.245],
    ["M9", 347.864, 135.245],
    ["M9", 341.864, 123.245],
    ["M9", 341.864, 127.245],
    ["M9", 341.864, 131.245],
    ["M9", 341.864, 135.245],
    ["M9", 389.864, 123.245],
    ["M9", 389.864, 127.245],
    ["M9", 389.864, 131.245],
    ["M9", 389.864, 135.245],
    ["M9", 383.864, 123.245],
    ["M9", 383.864, 127.245],
    ["M9", 383.864, 131.245],
    ["M9", 383.864, 135.245],
    ["M9", 377.864, 123.245],
    ["M9", 377.864, 127.245],
    ["M9", 377.864, 131.245],
    ["M9", 377.864, 135.245],
    ["M9", 431.864, 123.245],
    ["M9", 431.864, 127.245],
    ["M9", 431.864, 131.245],
    ["M9", 431.864, 135.245],
    ["M9", 425.864, 123.245],
    ["M9", 425.864, 127.245],
    ["M9", 425.864, 131.245],
    ["M9", 425.864, 135.245],
    ["M9", 419.864, 123.245],
    ["M9", 419.864, 127.245],
    ["M9", 419.864, 131.245],
    ["M9", 419.864, 135.245],
    ["M9", 467.864, 123.245],
    ["M9", 467.864, 127.245],
    ["M9", 467.864, 131.245],
    ["M9", 467.864, 135.245],
    ["M9", 461.864, 123.245],
    ["M9", 461.864, 127.245],
    ["M9", 461.864, 131.245],
    ["M9", 461.864, 135.245],
]
sources.VSS = [
    ["M9", 32.864, 23.245],
    ["M9", 32.864, 27.245],
    ["M9", 32.864, 31.245],
    ["M9", 32.864, 35.245],
    ["M9", 26.864, 23.245],
    ["M9", 26.864, 27.245],
    ["M9", 26.864, 31.245],
    ["M9", 26.864, 35.245],
    ["M9", 20.864, 23.245],
    ["M9", 20.864, 27.245],
    ["M9", 20.864, 31.245],
    ["M9", 20.864, 35.245],
    ["M9", 68.864, 23.245],
    ["M9", 68.864, 27.245],
    ["M9", 68.864, 31.245],
    ["M9", 68.864, 35.245],
    ["M9", 62.864, 23.245],
    ["M9", 62.864, 27.245],
    ["M9", 62.864, 31.245],
    ["M9", 62.864, 35.245],
    ["M9", 110.864, 23.245],
    ["M9", 110.864, 27.245],
    ["M9", 110.864, 31.245],
    ["M9", 110.864, 35.245],
    ["M9", 104.864, 23.245],
    ["M9", 104.864, 27.245],
    ["M9", 104.864, 31.245],
    ["M9", 104.864, 35.245],
    ["M9", 98.864, 23.245],
    ["M9", 98.864, 27.245],
    ["M9", 98.864, 31.245],
    ["M9", 98.864, 35.245],
    ["M9", 152.864, 23.245],
    ["M9", 152.864, 27.245],
    ["M9", 152.864, 31.245],
    ["M9", 152.864, 35.245],
    ["M9", 146.864, 23.245],
    ["M9", 146.864, 27.245],
    ["M9", 146.864, 31.245],
    ["M9", 146.864, 35.245],
    ["M9", 140.864, 23.245],
    ["M9", 140.864, 27.245],
    ["M9", 140.864, 31.245],
    ["M9", 140.864, 35.245],
    ["M9", 188.864, 23.245],
    ["M9", 188.864, 27.245],
    ["M9", 188.864, 31.245],
    ["M9", 188.864, 35.245],
    ["M9", 182.864, 23.245],
    ["M9", 182.864, 27.245],
    ["M9", 182.864, 31.245],
    ["M9", 182.864, 35.245],
    ["M9", 230.864, 23.245],
    ["M9", 230.864, 27.245],
    ["M9", 230.864, 31.245],
    ["M9", 230.864, 35.245],
    ["M9", 224.864, 23.245],
    ["M9", 224.864, 27.245],
    ["M9", 224.864, 31.245],
    ["M9", 224.864, 35.245],
    ["M9", 218.864, 23.245],
    ["M9", 218.864, 27.245],
    ["M9", 218.864, 31.245],
    ["M9", 218.864, 35.245],
    ["M9", 272.864, 23.245],
    ["M9", 272.864, 27.245],
    ["M9", 272.864, 31.245],
    ["M9", 272.864, 35.245],
    ["M9", 266.864, 23.245],
    ["M9", 266.864, 27.245],
    ["M9", 266.864, 31.245],
    ["M9", 266.864, 35.245],
    ["M9", 260.864, 23.245],
    ["M9", 260.864, 27.245],
    ["M9", 260.864, 31.245],
    ["M9", 260.864, 35.245],
    ["M9", 308.864, 23.245],
    ["M9", 308.864, 27.245],
    ["M9", 308.864, 31.245],
    ["M9", 308.864, 35.245],
    ["M9", 302.864, 23.245],
    ["M9", 302.864, 27.245],
    ["M9", 302.864, 31.245],
    ["M9", 302.864, 35.245],
    ["M9", 350.864, 23.245],
    ["M9", 350.864, 27.245],
    ["M9", 350.864, 31.245],
    ["M9", 350.864, 35.245],
    ["M9", 344.864, 23.245],
    ["M9", 344.864, 27.245],
    ["M9", 344.864, 31.245],
    ["M9", 344.864, 35.245],
    ["M9", 338.864, 23.245],
    ["M9", 338.864, 27.245],
    ["M9", 338.864, 31.245],
    ["M9", 338.864, 35.245],
    ["M9", 392.864, 23.245],
    ["M9", 392.864, 27.245],
    ["M9", 392.864, 31.245],
    ["M9", 392.864, 35.245],
    ["M9", 386.864, 23.245],
    ["M9", 386.864, 27.245],
    ["M9", 386.864, 31.245],
    ["M9", 386.864, 35.245],
    ["M9", 380.864, 23.245],
    ["M9", 380.864, 27.245],
    ["M9", 380.864, 31.245],
    ["M9", 380.864, 35.245],
    ["M9", 428.864, 23.245],
    ["M9", 428.864, 27.245],
    ["M9", 428.864, 31.245],
    ["M9", 428.864, 35.245],
    ["M9", 422.864, 23.245],
    ["M9", 422.864, 27.245],
    ["M9", 422.864, 31.245],
    ["M9", 422.864, 35.245],
    ["M9", 470.864, 23.245],
    ["M9", 470.864, 27.245],
    ["M9", 470.864, 31.245],
    ["M9", 470.864, 35.245],
    ["M9", 464.864, 23.245],
    ["M9", 464.864, 27.245],
    ["M9", 464.864, 31.245],
    ["M9", 464.864, 35.245],
    ["M9", 458.864, 23.245],
    ["M9", 458.864, 27.245],
    ["M9", 458.864, 31.245],
    ["M9", 458.864, 35.245],
    ["M9", 32.864, 63.245],
    ["M9", 32.864, 67.245],
    ["M9", 32.864, 71.245],
    ["M9", 32.864, 75.245],
    ["M9", 26.864, 63.245],
    ["M9", 26.864, 67.245],
    ["M9", 26.864, 71.245],
    ["M9", 26.864, 75.245],
    ["M9", 20.864, 63.245],
    ["M9", 20.864, 67.245],
    ["M9", 20.864, 71.245],
    ["M9", 20.864, 75.245],
    ["M9", 68.864, 63.245],
    ["M9", 68.864, 67.245],
    ["M9", 68.864, 71.245],
    ["M9", 68.864, 75.245],
    ["M9", 62.864, 63.245],
    ["M9", 62.864, 67.245],
    ["M9", 62.864, 71.245],
    ["M9", 62.864, 75.245],
    ["M9", 110.864, 63.245],
    ["M9", 110.864, 67.245],
    ["M9", 110.864, 71.245],
    ["M9", 110.864, 75.245],
    ["M9", 104.864, 63.245],
    ["M9", 104.864, 67.245],
    ["M9", 104.864, 71.245],
    ["M9", 104.864, 75.245],
    ["M9", 98.864, 63.245],
    ["M9", 98.864, 67.245],
    ["M9", 98.864, 71.245],
    ["M9", 98.864, 75.245],
    ["M9", 152.864, 63.245],
    ["M9", 152.864, 67.245],
    ["M9", 152.864, 71.245],
    ["M9", 152.864, 75.245],
    ["M9", 146.864, 63.245],
    ["M9", 146.864, 67.245],
    ["M9", 146.864, 71.245],
    ["M9", 146.864, 75.245],
    ["M9", 140.864, 63.245],
    ["M9", 140.864, 67.245],
    ["M9", 140.864, 71.245],
    ["M9", 140.864, 75.245],
    ["M9", 188.864, 63.245],
    ["M9", 188.864, 67.245],
    ["M9", 188.864, 71.245],
    ["M9", 188.864, 75.245],
    ["M9", 182.864, 63.245],
    ["M9", 182.864, 67.245],
    ["M9", 182.864, 71.245],
    ["M9", 182.864, 75.245],
    ["M9", 230.864, 63.245],
    ["M9", 230.864, 67.245],
    ["M9", 230.864, 71.245],
    ["M9", 230.864, 75.245],
    ["M9", 224.864, 63.245],
    ["M9", 224.864, 67.245],
    ["M9", 224.864, 71.245],
    ["M9", 224.864, 75.245],
    ["M9", 218.864, 63.245],
    ["M9", 218.864, 67.245],
    ["M9", 218.864, 71.245],
    ["M9", 218.864, 75.245],
    ["M9", 272.864, 63.245],
    ["M9", 272.864, 67.245],
    ["M9", 272.864, 71.245],
    ["M9", 272.864, 75.245],
    ["M9", 266.864, 63.245],
    ["M9", 266.864, 67.245],
    ["M9", 266.864, 71.245],
    ["M9", 266.864, 75.245],
    ["M9", 260.864, 63.245],
    ["M9", 260.864, 67.245],
    ["M9", 260.864, 71.245],
    ["M9", 260.864, 75.245],
    ["M9", 308.864, 63.245],
    ["M9", 308.864, 67.245],
    ["M9", 308.864, 71.245],
    ["M9", 308.864, 75.245],
    ["M9", 302.864, 63.245],
    ["M9", 302.864, 67.245],
    ["M9", 302.864, 71.245],
    ["M9", 302.864, 75.245],
    ["M9", 350.864, 63.245],
    ["M9", 350.864, 67.245],
    ["M9", 350.864, 71.245],
    ["M9", 350.864, 75.245],
    ["M9", 344.864, 63.245],
    ["M9", 344.864, 67.245],
    ["M9", 344.864, 71.245],
    ["M9", 344.864, 75.245],
    ["M9", 338.864, 63.245],
    ["M9", 338.864, 67.245],
    ["M9", 338.864, 71.245],
    ["M9", 338.864, 75.245],
    ["M9", 392.864, 63.245],
    ["M9", 392.864, 67.245],
    ["M9", 392.864, 71.245],
    ["M9", 392.864, 75.245],
    ["M9", 386.864, 63.245],
    ["M9", 386.864, 67.245],
    ["M9", 386.864, 71.245],
    ["M9", 386.864, 75.245],
    ["M9", 380.864, 63.245],
    ["M9", 380.864, 67.245],
    ["M9", 380.864, 71.245],
    ["M9", 380.864, 75.245],
    ["M9", 428.864, 63.245],
    ["M9", 428.864, 67.245],
    ["M9", 428.864, 71.245],
    ["M9", 428.864, 75.245],
    ["M9", 422.864, 63.245],
    ["M9", 422.864, 67.245],
    ["M9", 422.864, 71.245],
    ["M9", 422.864, 75.245],
    ["M9", 470.864, 63.245],
    ["M9", 470.864, 67.245],
    ["M9", 470.864, 71.245],
    ["M9", 470.864, 75.245],
    ["M9", 464.864, 63.245],
    ["M9", 464.864, 67.245],
    ["M9", 464.864, 71.245],
    ["M9", 464.864, 75.245],
    ["M9", 458.864, 63.245],
    ["M9", 458.864, 67.245],
    ["M9", 458.864, 71.245],
    ["M9", 458.864, 75.245],
    ["M9", 32.864, 103.245],
    ["M9", 32.864, 107.245],
    ["M9", 32.864, 111.245],
    ["M9", 32.864, 115.245],
    ["M9", 26.864, 103.245],
    ["M9", 26.864, 107.245],
    ["M9", 26.864, 111.245],
    ["M9", 26.864, 115.245],
    ["M9", 20.864, 103.245],
    ["M9", 20.864, 107.245],
    ["M9", 20.864, 111.245],
    ["M9", 20.864, 115.245],
    ["M9", 68.864, 103.245],
    ["M9", 68.864, 107.245],
    ["M9", 68.864, 111.245],
    ["M9", 68.864, 115.245],
    ["M9", 62.864, 103.245],
    ["M9", 62.864, 107.245],
    ["M9", 62.864, 111.245],
    ["M9", 62.864, 115.245],
    ["M9", 110.864, 103.245],
    ["M9", 110.864, 107.245],
    ["M9", 110.864, 111.245],
    ["M9", 110.864, 115.245],
    ["M9", 104.864, 103.245],
    ["M9", 104.864, 107.245],
    ["M9", 104.864, 111.245],
    ["M9", 104.864, 115.245],
    ["M9", 98.864, 103.245],
    ["M9", 98.864, 107.245],
    ["M9", 98.864, 111.245],
    ["M9", 98.864, 115.245],
    ["M9", 152.864, 103.245],
    ["M9", 152.864, 107.245],
    ["M9", 152.864, 111.245],
    ["M9", 152.864, 115.245],
    ["M9", 146.864, 103.245],
    ["M9", 146.864, 107.245],
    ["M9", 146.864, 111.245],
    ["M9", 146.864, 115.245],
    ["M9", 140.864, 103.245],
    ["M9", 140.864, 107.245],
    ["M9", 140.864, 111.245],
    ["M9", 140.864, 115.245],
    ["M9", 188.864, 103.245],
    ["M9", 188.864, 107.245],
    ["M9", 188.864, 111.245],
    ["M9", 188.864, 115.245],
    ["M9", 182.864, 103.245],
    ["M9", 182.864, 107.245],
    ["M9", 182.864, 111.245],
    ["M9", 182.864, 115.245],
    ["M9", 230.864, 103.245],
    ["M9", 230.864, 107.245],
    ["M9", 230.864, 111.245],
    ["M9", 230.864, 115.245],
    ["M9", 224.864, 103.245],
    ["M9", 224.864, 107.245],
    ["M9", 224.864, 111.245],
    ["M9", 224.864, 115.245],
    ["M9", 218.864, 103.245],
    ["M9", 218.864, 107.245],
    ["M9", 218.864, 111.245],
    ["M9", 218.864, 115.245],
    ["M9", 272.864, 103.245],
    ["M9", 272.864, 107.245],
    ["M9", 272.864, 111.245],
    ["M9", 272.864, 115.245],
    ["M9", 266.864, 103.245],
    ["M9", 266.864, 107.245],
    ["M9", 266.864, 111.245],
    ["M9", 266.864, 115.245],
    ["M9", 260.864, 103.245],
    ["M9", 260.864, 107.245],
    ["M9", 260.864, 111.245],
    ["M9", 260.864, 115.245],
    ["M9", 308.864, 103.245],
    ["M9", 308.864, 107.245],
    ["M9", 308.864, 111.245],
    ["M9", 308.864, 115.245],
    ["M9", 302.864, 103.245],
    ["M9", 302.864, 107.245],
    ["M9", 302.864, 111.245],
    ["M9", 302.864, 115.245],
    ["M9", 350.864, 103.245],
    ["M9", 350.864, 107.245],
    ["M9", 350.864, 111.245],
    ["M9", 350.864, 115.245],
    ["M9", 344.864, 103.245],
    ["M9", 344.864, 107.245],
    ["M9", 344.864, 111.245],
    ["M9", 344.864, 115.245],
    ["M9", 338.864, 103.245],
    ["M9", 338.864, 107.245],
    ["M9", 338.864, 111.245],
    ["M9", 338.864, 115.245],
    ["M9", 392.864, 103.245],
    ["M9", 392.864, 107.245],
    ["M9", 392.864, 111.245],
    ["M9", 392.864, 115.245],
    ["M9", 386.864, 103.245],
    ["M9", 386.864, 107.245],
    ["M9", 386.864, 111.245],
    ["M9", 386.864, 115.245],
    ["M9", 380.864, 103.245],
    ["M9", 380.864, 107.245],
    ["M9", 380.864, 111.245],
    ["M9", 380.864, 115.245],
    ["M9", 428.864, 103.245],
    ["M9", 428.864, 107.245],
    ["M9", 428.864, 111.245],
    ["M9", 428.864, 115.245],
    ["M9", 422.864, 103.245],
    ["M9", 422.864, 107.245],
    ["M9", 422.864, 111.245],
    ["M9", 422.864, 115.245],
    ["M9", 470.864, 103.245],
    ["M9", 470.864, 107.245],
    ["M9", 470.864, 111.245],
    ["M9", 470.864, 115.245],
    ["M9", 464.864, 103.245],
    ["M9", 464.864, 107.245],
    ["M9", 464.864, 111.245],
    ["M9", 464.864, 115.245],
    ["M9", 458.864, 103.245],
    ["M9", 458.864, 107.245],
    ["M9", 458.864, 111.245],
    ["M9", 458.864, 115.245],
    ["M9", 32.864, 143.245],
    ["M9", 32.864, 147.245],
    ["M9", 32.864, 151.245],
    ["M9", 32.864, 155.245],
    ["M9", 26.864, 143.245],
    ["M9", 26.864, 147.245],
    ["M9", 26.864, 151.245],
    ["M9", 26.864, 155.245],
    ["M9", 20.864, 143.245],
    ["M9", 20.864, 147.245],
    ["M9", 20.864, 151.245],
    ["M9", 20.864, 155.245],
    ["M9", 68.864, 143.245],
    ["M9", 68.864, 147.245],
    ["M9", 68.864, 151.245],
    ["M9", 68.864, 155.245],
    ["M9", 62.864, 143.245],
    ["M9", 62.864, 147.245],
    ["M9", 62.864, 151.245],
    ["M9", 62.864, 155.245],
    ["M9", 110.864, 143.245],
    ["M9", 110.864, 147.245],
    ["M9", 110.864, 151.245],
    ["M9", 110.864, 155.245],
    ["M9", 104.864, 143.245],
    ["M9", 104.864, 147.245],
    ["M9", 104.864, 151.245],
    ["M9", 104.864, 155.245],
    ["M9", 98.864, 143.245],
    ["M9", 98.864, 147.245],
    ["M9", 98.864, 151.245],
    ["M9", 98.864, 155.245],
    ["M9", 152.864, 143.245],
    ["M9", 152.864, 147.245],
    ["M9", 152.864, 151.245],
    ["M9", 152.864, 155.245],
    ["M9", 146.864, 143.245],
    ["M9", 146.864, 147.245],
    ["M9", 146.864, 151.245],
    ["M9", 146.864, 155.245],
    ["M9", 140.864, 143.245],
    ["M9", 140.864, 147.245],
    ["M9", 140.864, 151.245],
    ["M9", 140.864, 155.245],
    ["M9", 188.864, 143.245],
    ["M9", 188.864, 147.245],
    ["M9", 188.864, 151.245],
    ["M9", 188.864, 155.245],
    ["M9", 182.864, 143.245],
    ["M9", 182.864, 147.245],
    ["M9", 182.864, 151.245],
    ["M9", 182.864, 155.245],
    ["M9", 230.864, 143.245],
    ["M9", 230.864, 147.245],
    ["M9", 230.864, 151.245],
    ["M9", 230.864, 155.245],
    ["M9", 224.864, 143.245],
    ["M9", 224.864, 147.245],
    ["M9", 224.864, 151.245],
    ["M9", 224.864, 155.245],
    ["M9", 218.864, 143.245],
    ["M9", 218.864, 147.245],
    ["M9", 218.864, 151.245],
    ["M9", 218.864, 155.245],
    ["M9", 272.864, 143.245],
    ["M9", 272.864, 147.245],
    ["M9", 272.864, 151.245],
    ["M9", 272.864, 155.245],
    ["M9", 266.864, 143.245],
    ["M9", 266.864, 147.245],
    ["M9", 266.864, 151.245],
    ["M9", 266.864, 155.245],
    ["M9", 260.864, 143.245],
    ["M9", 260.864, 147.245],
    ["M9", 260.864, 151.245],
    ["M9", 260.864, 155.245],
    ["M9", 308.864, 143.245],
    ["M9", 308.864, 147.245],
    ["M9", 308.864, 151.245],
    ["M9", 308.864, 155.245],
    ["M9", 302.864, 143.245],
    ["M9", 302.864, 147.245],
    ["M9", 302.864, 151.245],
    ["M9", 302.864, 155.245],
    ["M9", 350.864, 143.245],
    ["M9", 350.864, 147.245],
    ["M9", 350.864, 151.245],
    ["M9", 350.864, 155.245],
    ["M9", 344.864, 143.245],
    ["M9", 344.864, 147.245],
    ["M9", 344.864, 151.245],
    ["M9", 344.864, 155.245],
    ["M9", 338.864, 143.245],
    ["M9", 338.864, 147.245],
    ["M9", 338.864, 151.245],
    ["M9", 338.864, 155.245],
    ["M9", 392.864, 143.245],
    ["M9", 392.864, 147.245],
    ["M9", 392.864, 151.245],
    ["M9", 392.864, 155.245],
    ["M9", 386.864, 143.245],
    ["M9", 386.864, 147.245],
    ["M9", 386.864, 151.245],
    ["M9", 386.864, 155.245],
    ["M9", 380.864, 143.245],
    ["M9", 380.864, 147.245],
    ["M9", 380.864, 151.245],
    ["M9", 380.864, 155.245],
    ["M9", 428.864, 143.245],
    ["M9", 428.864, 147.245],
    ["M9", 428.864, 151.245],
    ["M9", 428.864, 155.245],
    ["M9", 422.864, 143.245],
    ["M9", 422.864, 147.245],
    ["M9", 422.864, 151.245],
    ["M9", 422.864, 155.245],
    ["M9", 470.864, 143.245],
    ["M9", 470.864, 147.245],
    ["M9", 470.864, 151.245],
    ["M9", 470.864, 155.245],
    ["M9", 464.864, 143.245],
    ["M9", 464.864, 147.245],
    ["M9", 464.864, 151.245],
    ["M9", 464.864, 155.245],
    ["M9", 458.864, 143.245],
    ["M9", 458.864, 147.245],
    ["M9", 458.864, 151.245],
    ["M9", 458.864, 155.245],
]
# END bump sources
