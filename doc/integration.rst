============================
Tomato-NHE Integration Notes
============================

Tomato-NHE is a four-channel near-bank histogram engine, and the base die carries four of them for the stack's 16
channels. Each block connects to four channel PHYs and their near-memory sequencers on its south edge, and to the
base-die clocks, resets, AXI4-Lite bus and scan on its north edge. The ports, registers and protocol rules are given in
Tomato-NHE Interface Specification, and the design in Tomato-NHE Specification.


1 Clocks
========

The block needs the clocks below. clk_bd and clk_cfg must come from the same PLL with their rising edges aligned,
because paths between them are timed as synchronous.

=============  ============  =============  ==========================================================================
Clock          Frequency     Source         Requirement
=============  ============  =============  ==========================================================================
ck_ch0 to 3    1.5 GHz       Channel PHY    Runs for the whole of a full-bin job, and from START until READY whenever
                                            the job's bin differs from the last one. May stop otherwise
clk_bd         1.0 GHz       Base-die PLL   Always runs, through every reset
clk_cfg        500 MHz       Base-die PLL   Always runs, rising edges aligned with clk_bd
scan_clk       100 MHz       Tester         Scan shift only
=============  ============  =============  ==========================================================================

A channel reset moves that channel's clocks to clk_bd. If the channel was in the full bin, its ck_ch must keep running
during the first 16 clk_bd cycles of the reset and after the release, while its switches move.


2 Resets
========

Each reset is active low and asserted asynchronously. The minimum lengths are below.

=============  ==============================================================  =========================
Reset          Domain                                                          Minimum length
=============  ==============================================================  =========================
rst_ch{n}_n    Partition n and channel n's FIFOs and island at the top         20 clk_bd cycles (20 ns)
rst_bd_n       The top's clk_bd logic and every partition                      20 clk_bd cycles (20 ns)
rst_cfg_n      AXI4-Lite port and configuration registers                      4 clk_cfg cycles (8 ns)
=============  ==============================================================  =========================

No order is required between the resets. At power-up all of them are asserted with clk_bd and clk_cfg running, each is
held for at least its minimum length, and they are released in any order. A START within 32 clk_bd cycles of the last
release gets SLVERR, so the first job is started after that. A channel or base-die reset during a job aborts the job,
and rst_cfg_n alone leaves a running job going.


3 Sequencer Obligations
=======================

The channel's near-memory sequencer owns the activate timing and the DRAM address of each table. It must keep to the
rules below.

- Start the key reads of a job only after STATUS.READY is set. Earlier beats are ignored.
- Hold dfi{n}_rddata_key_p{k} high for the beats of the job's key column and low for the read data of its own
  read-modify-writes, which return on the same port.
- Deliver exactly KEY_COUNT keys per pseudo-channel, in ceil(KEY_COUNT / 4) beats, with the first key in lane 0
  (bits 31:0).
- In a build with KEY_LANES below 4, send at most KEY_LANES key beats in any 4 consecutive cycles.
- Take a command at a rising edge where cmd{n}_valid and cmd{n}_ready are both high. A command whose valid falls
  without ready, which only a reset causes, must not be applied.
- Apply the commands of a channel in issue order. cmd{n}_write = 0 adds cmd{n}_data to the 64-bit DRAM bin, and 1
  writes it.
- Map cmd{n}_addr to DRAM. Bit 10 selects the spill table (1,024 bins per channel) or the result table (512 bins, home
  channel only), bit 9 the pseudo-channel and bits 8:0 the bin.
- Apply every command accepted before DONE before software reads the tables.


4 PHY Assumptions
=================

The PHY's DFI budget and retiming assume the figures below, which the block's clock trees are built to.

=====================================================  ===============================================================
Item                                                   Figure
=====================================================  ===============================================================
Partition insertion from ck_ch{n} (full bin)           380 ps to the DFI and command registers
clk_bd insertion from the block pin (reduced bin)      650 ps to every leaf, partitions included
Skew                                                   60 ps within a partition, 120 ps for clk_bd across the block
DFI read data at the block pin                         Stable from 435 ps (full bin) or 650 ps (reduced bin) after the
                                                       registers' clock edge until that edge one period later
Command port                                           45% of the period outside the block, in and out
Reduced bin                                            The PHY retimes DFI read data onto clk_bd
=====================================================  ===============================================================

Inputs are assumed to be driven as by a BUFx4_ASAP7_75t_R, and every output to drive 4 fF.


5 Scan
======

The block has 20 scan chains on scan_in[19:0] and scan_out[19:0]. Bits 4n+3:4n run through partition n and bits 19:16
through the top. scan_mode is held high for the whole of scan shift and selects scan_clk at every clock root, and
scan_en enables shift and opens every bank clock gate. In the functional modes both are held low. The reset
synchronizers and the clock switches' registers are not on the chains. The SRAMs are not tested by scan, and the banks
take random writes during shift, which the next job clears. The chain lengths will be given from the first scan
insertion of each level.


6 Floorplan
===========

The die is planned at about 515 x 147 um. The four partitions sit in a row on the south edge, each with its channel's
DFI, command, clock and reset pins under it. The FIFO SRAMs stand in two columns at the west and east edges, and a
strip along the north edge carries the AXI4-Lite, clk_bd, clk_cfg, reset and scan pins. The supply is fed from VDD and
VSS bumps on a 40 um grid per rail. The size will be derived again from the first synthesis, as Tomato-NHE
Specification, section 7 describes.


7 Hand-off Views
================

The Makefile builds the views below for the block and for the partition. None has been built yet. Until every level
passes sign-off, the hand-off is made from the best routed database, and the project's README says that it is not
signed off.

===========  ========================================================================
View         Content
===========  ========================================================================
GDS          Merged layout of the block, partitions and macros included
LEF          Abstract with pins, obstructions and supply pins
Liberty      Timing views at the slow and fast corners, arcs from every clock pin
Netlist      Routed gate-level netlist
SPEF         Extracted parasitics at each corner
SDC          One per mode: full_bin, reduced_bin and scan_shift
===========  ========================================================================
