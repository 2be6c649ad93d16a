# ==============================================================================
# nhe_part_r13.toml : sign-off configuration of release 1.3's partition
# ==============================================================================

# Release 1.3's partition keeps release 1.2's netlist, floorplan, pins and
# placement, with its own clock tree and DFI capture paths, and is signed off
# with release 1.3's bench and model. The status patch changes no RTL of the
# partition, which make confirms before it applies the patch. The limits
# are the partition's own.
include = "signoff/nhe_part.limits.toml"
design  = "build/r13/nhe_part.json"

[files]
synth = "build/nhe_part_r13/synth/nhe_part_r13.v"
def   = "build/nhe_part_r13/final/nhe_part.def"
gds   = "build/nhe_part_r13/final/nhe_part.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# Compared with release 1.0's partition, whose pins and outline every
# release keeps, so that the partition drops into the top unchanged.
[frozen]
start  = "build/nhe_part/final/nhe_part.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2's placement of the power patch's netlist in the released floorplan, with a clock tree, DFI capture paths and wires laid out anew: the pins and outline are the released ones"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Release 1.2's goal, at most 0.90 of release 1.1's partition on the same
# workload and corner (105.577 mW, rounded down).
[[goal]]
figure = "power_mw"
max = 95.0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "full_bin"
sdc  = ["constraints/nhe_part_full_bin.sdc"]

[[mode]]
name = "reduced_bin"
sdc  = ["constraints/nhe_part_reduced_bin.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/nhe_part_scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Clocks outside the specification's modes
# ------------------------------------------------------------------------------
# ck_ch runs the clock switch's own A side in the reduced bin until the
# switch is done, and both sources run the switch's registers during scan
# shift. They keep their functional periods and uncertainties there.
[[timing.clock]]
name           = "ck_ch"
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
# Every port is driven by a BUFx4 and loaded with 4 fF, as at the block.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# DFI read data: the block's 435 ps (650 ps reduced) plus 30 ps for the top's
# port buffer and wire to the partition pin.
[[timing.port]]
name     = "dfi*"
modes    = ["full_bin"]
input_ns = [0.0, 0.465]

[[timing.port]]
name     = "dfi*"
modes    = ["reduced_bin"]
input_ns = [0.0, 0.680]

# Sequencer command: 45% of the period plus the same 30 ps.
[[timing.port]]
name      = "cmd*"
modes     = ["full_bin"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "cmd*"
modes     = ["reduced_bin"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Merge and write-back streams: the top registers them next to the partition
# and again at the island, so each side of the partition pin takes half the
# period.
[[timing.port]]
name       = "mg_*"
modes      = ["full_bin", "reduced_bin"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "wb_*"
modes      = ["full_bin", "reduced_bin"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan shift: every register around the partition shifts on scan_clk, so the
# data and scan ports take half the scan period on each side.
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The job controls (ctl_*), the statuses (sts_*) and rst_ch_n are
# asynchronous to the partition clock. Each mode bounds them by set_max_delay
# to half the partition clock period (333 ps full bin, 500 ps reduced bin,
# 5 ns scan shift), which leaves the other half to the top's register and
# wire on the far side of the pin.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's register file has one typical Liberty view, which every corner
# uses with the 10% derate in each mode's constraints.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# The partition is tested where it stands, in the top's bench, whose egress
# FIFOs hold the 64x64 register file.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains during layout, and scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Channel reset: asserted asynchronously, released through the two-flop
# reset synchronizer. The switch status joins it there, so a bin change
# resets the partition once the new source runs.
[[crossing]]
scheme = "reset"
from   = ["rst_ch_n", "u_clock_switch.enable_*"]
to     = ["u_reset_sync.*"]
modes  = ["full_bin", "reduced_bin"]
reason = "the raw channel reset and the switch status reach only the reset synchronizer's asynchronous pins"

# In shift the reset synchronizer runs on scan_clk and stays out of the
# chains, with no bypass, so the functional scheme holds there too.
[[crossing]]
scheme = "reset"
from   = ["rst_ch_n", "u_clock_switch.enable_*"]
to     = ["u_reset_sync.*"]
modes  = ["scan_shift"]
reason = "the reset synchronizer has no test bypass and is not a scan register"

# Clock switch: each side samples the other side's two enable stages,
# which step in Gray order, with a two-flop chain on its own source. The
# first stage of each side also tells the other side that it is active and
# feeds the done status, which a plain synchronizer does not allow, so the
# handshake is listed on its reason and checked by the switch's own
# simulation assertions and the bench's switch check.
[[crossing]]
scheme = "other"
from   = ["u_clock_switch.enable_*"]
to     = ["u_clock_switch.enable_*"]
reason = "glitch-free switch handshake between ck_ch and clk_bd: each side's Gray-stepped enables are sampled by a two-flop chain on the other source, and their OR is the active flag that holds the other side's request off"

# The raw reset clears the ck_ch side asynchronously, since ck_ch may be
# stopped, and requests clk_bd through the clk_bd side's first stage. The
# ck_ch side's clear is released while the clk_bd side is active, so its
# first stage samples a steady zero.
[[crossing]]
scheme = "other"
from   = ["rst_ch_n"]
to     = ["u_clock_switch.enable_*"]
modes  = ["full_bin", "reduced_bin"]
reason = "asynchronous clear of the switch's ck_ch side, released while the clk_bd side holds its request off, and a reset request sampled by the clk_bd side's two-flop chain"

# The switch status is decoded from both sides' enable flops and leaves the
# partition as a level. The top reads it only through a two-flop chain on
# clk_bd in its job control.
[[crossing]]
scheme = "other"
from   = ["u_clock_switch.enable_*"]
to     = ["sts_switch_done"]
reason = "switch-done level decoded from both sides' Gray-stepped enables, which rises only once the other side is fully off and is synchronized on clk_bd at the top before it is read"

# The bin select is written only between jobs and is held for the whole job.
[[crossing]]
scheme = "static"
from   = ["ctl_bin_sel"]
reason = "the top changes the bin select only while every partition is idle, before it waits for the switch-done status"

# Job start and abort: clk_bd levels of the four-phase job handshake.
[[crossing]]
scheme = "synchroniser"
from   = ["ctl_start", "ctl_abort"]
reason = "four-phase job handshake levels from the top's clk_bd domain"

# Job values: static while ctl_start is high, sampled once the synchronized
# start is seen.
[[crossing]]
scheme = "qualified"
from   = ["ctl_home", "ctl_hash_mult", "ctl_key_count"]
reason = "job registers load only in the idle state on the synchronized ctl_start, and the top holds the values from before ctl_start rises until every sts_done is high"

# ------------------------------------------------------------------------------
# Benches at KEY_LANES 2 and 3
# ------------------------------------------------------------------------------
# The 2- and 3-lane builds are the RTL at other accepted lane counts around
# a partition of that count, not this 4-lane layout, so they run in the
# top's configuration, which builds the whole design with their define.
# The hardened partition is judged by the bench runs of its own build.
