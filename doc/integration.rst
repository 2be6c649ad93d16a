============================
Tomato-NHE Integration Notes
============================

Tomato-NHE is a four-channel near-bank histogram engine for an HBM3 base die, which carries four such blocks for the
stack's 16 channels. Each channel has a hardened partition (nhe_part) that bins the keys of its two DFI read-data ports
and spills large counts to DRAM through the channel's near-memory sequencer. The top (nhe_top) sums the eight
pseudo-channels and writes the histogram back through a home channel. The block is built in ASAP7 and closed at SS,
0.63 V, 100 C in the full bin, the reduced bin and scan shift on one layout.

The final layouts are those of run 030, release 1.0. The die is 490.32 x 158.49 um. The partitions (109.728 x
142.56 um each) stand upright in a row on the south edge at x = 21.168, 133.92, 246.672 and 359.424 um, y = 2.16 um,
with 3.024 um channels between them, and the top's FIFO SRAMs stand in two columns at the west and east ends. The ports, registers
and protocol rules are given in Tomato-NHE Interface Specification, and the design in Tomato-NHE Specification. Run
numbers refer to runs/README.rst. Both levels pass their whole sign-off in all three modes on one layout, and every
project check passes (run 030), so the design is signed off at release 1.0. Release 1.1 adds a software abort as a
functional ECO on the released top and is signed off beside it (run 031). Section 10 lists what it changes, and the
figures of the other sections hold for both releases unless section 10 says otherwise.


1 Pins and Layers
=================

1.1 Block pins
--------------

The block's pins are listed below by interface, as the final DEF of run 030 places them. n is the channel and k the
pseudo-channel. Channel n's pins lie under partition n, each DFI and command port right below the partition pin that
it feeds.

===========================  ==============================================================  =====  ======  =====
Interface                    Ports                                                           Pins   Edge    Layer
===========================  ==============================================================  =====  ======  =====
DFI read data                dfi{n}_rddata_p{k}[127:0], dfi{n}_rddata_valid_p{k},            1,040  South   M5
                             dfi{n}_rddata_key_p{k} (260 a channel)
Sequencer command            cmd{n}_valid, cmd{n}_ready, cmd{n}_write, cmd{n}_addr[10:0],    312    South   M5
                             cmd{n}_data[63:0] (78 a channel)
Channel clock and reset      ck_ch{n}, rst_ch{n}_n                                           8      South   M5
AXI4-Lite                    cfg_aw*, cfg_w*, cfg_b*, cfg_ar*, cfg_r*, cfg_irq               107    North   M5
Base-die clocks and resets   clk_bd, clk_cfg, rst_bd_n, rst_cfg_n                            4      North   M5
Scan                         scan_clk, scan_mode, scan_en, scan_in[19:0], scan_out[19:0]     43     North   M5
Supply                       VDD (81 straps), VSS (82 straps)                                2      Die     M9
===========================  ==============================================================  =====  ======  =====

The block has 1,514 signal pins, 1,360 on the south edge and 154 on the north edge. The channel pins span x = 48.0 to
130.6 um (channel 0), 160.7 to 220.2 um (channel 1), 261.0 to 333.0 um (channel 2) and 359.4 to 445.7 um (channel 3).
The north pins span the whole edge. The supply pins are the 2.0 um M9 straps of the mesh, at 6.0 um pitch over the
whole die, on which the bumps of section 6 land. The block routes signals up to M7, so M8 and M9 carry only the
supply mesh.

Inputs are timed as driven by a BUFx4_ASAP7_75t_R and every output as driving 4 fF. scan_mode and scan_en must be held
low in both functional modes. In scan shift, scan_in bits 4n+3:4n and scan_out bits 4n+3:4n run through partition n and
bits 19:16 through the top.

1.2 Partition pins
------------------

The partition's own pins are listed below from the final DEF of run 030, for use with its hand-off views.

=======  =================================================================================  =====  =====
Edge     Pins                                                                               Count  Layer
=======  =================================================================================  =====  =====
South    dfi_rddata_p0, dfi_rddata_valid_p0, dfi_rddata_key_p0 (x = 26.8 to 42.8 um),       339    M5
         cmd_* and ck_ch (54.0 to 64.5 um), dfi_rddata_p1, dfi_rddata_valid_p1,
         dfi_rddata_key_p1 (66.9 to 86.3 um)
North    mg_*, wb_*, ctl_*, sts_*, clk_bd, rst_ch_n, scan_clk, scan_mode, scan_en,          220    M5
         scan_in[3:0], scan_out[3:0]
Supply   VDD (76 shapes), VSS (75 shapes)                                                   2      M5
=======  =================================================================================  =====  =====

rst_ch_n stands on the north edge, because the top forms it from rst_ch{n}_n and rst_bd_n.


2 Clocks
========

2.1 Clock sources
-----------------

The block needs the clocks below. SDC clock names equal the port names.

=============  ===========  ===========  =============  ======================================================
Clock          Period (ps)  Uncertainty  Source         Requirement
=============  ===========  ===========  =============  ======================================================
ck_ch0 to 3    666.667      20 / 8 ps    Channel PHY    Asynchronous to all others. When it must run is given
                                                        in section 5
clk_bd         1,000        30 / 8 ps    Base-die PLL   Runs always, through every reset
clk_cfg        2,000        60 / 8 ps    Base-die PLL   Runs always, rising edges aligned with clk_bd
scan_clk       10,000       300 / 8 ps   Tester         Scan shift only, held low in the functional modes
=============  ===========  ===========  =============  ======================================================

Uncertainty is given as setup / hold. Paths between clk_bd and clk_cfg are timed as synchronous, so both must come from
the same PLL with aligned rising edges.

2.2 Insertion delay and skew
----------------------------

The PHY's budget assumes the partition leaves 380 ps after the ck_ch{n} block pin in the full bin, and every clk_bd
leaf 650 ps after the block pin in the reduced bin, at every corner. Release 1.3's top builds its trees to those
figures (Tomato-NHE Specification, section 17.2). The table gives them against release 1.3's final trees at the slow
corner, as the project's clock check of run 040 reads them.

==========================================  ========  ====================================================
Item                                        Figure    Release 1.3 (run 040)
==========================================  ========  ====================================================
Partition, pin to leaves, either bin        380 ps    301.3 to 327.8 ps, mean 310.1 to 314.9 ps
Partition skew, either mode                 60 ps     21.8 ps
ck_ch{n} block pin to partition n leaves    380 ps    408.6 to 430.8 ps, mean 417.4 to 417.9 ps
clk_bd block pin to partition leaves        650 ps    657.5 to 684.8 ps, mean 666.3 to 671.8 ps
clk_bd block pin to the top's leaves        650 ps    649.8 to 701.8 ps, mean 668.9 ps
clk_bd skew across the hierarchy            120 ps    52.0 ps
Island n leaves against partition n         60 ps     21.7 to 28.8 ps full bin, 21.8 to 35.0 ps reduced
clk_cfg leaves against clk_bd leaves        120 ps    48.9 ps (clk_cfg leaves 668.1 to 677.6 ps)
==========================================  ========  ====================================================

The full bin's leaves stand about 37 ps behind the figure on purpose. The DFI inputs have 212 ps inside the block
against the command outputs' 347 ps, and the lead gives them part of the outputs' margin. In the reduced bin the
partition leaves stand 16 to 22 ps behind the figure on average, where the clk_bd trunk's last step, the routed feeds
and the levelling of the partitions' clk_bd pins at FF left them, and the top's own clk_bd leaves about 25 ps behind
on purpose, which gives the DFI inputs hold at FF in flat timing (Tomato-NHE Specification, section 17.5). The
project's fixed-insertion check times every channel port against the PHY's edge at the figure with the real trees,
and passes setup at SS (+30.1 ps full bin, +90.5 ps reduced bin) and hold at SS (+68.8 ps and +62.0 ps) in run 040.
At FF the trees run at about 0.55 of their SS insertion, so the command outputs change before a PHY edge that stays
at the figure, by up to 89.3 ps in the full bin and 237.1 ps in the reduced bin (section 9). Releases 1.0 to 1.2 left the
partition leaves at 395.5 to 496.3 ps after the ck_ch{n} pin and 437.8 to 471.4 ps after the clk_bd pin (run 030).

Each island is balanced against its partition after the tree is built (Tomato-NHE Specification, section 5.4), so that
the top's port budgets, which count from the island registers, hold for the partition's registers.

Both sign-offs of run 030 passed their clock checks in every mode. The largest clock slew at TT is 29.6 ps at the top
and 30.0 ps in the partition, against 60 ps, and the clk_cfg port registers lie within 1.1 ps of their mean.


3 Port Budgets
==============

3.1 Budgets by mode
-------------------

The share of each period that the block leaves outside is given below. Each budget counts from the mean clock arrival
at the block's port registers. For a channel in the full bin those are island n's registers on ck_ch{n}, whose tree is
balanced against partition n's leaves within 60 ps. In the reduced bin they are the clk_bd registers,
islands included, and for the AXI4-Lite port the clk_cfg registers. Every minimum delay is 0, so data must not change
before the capturing edge at those registers.

==============  ===========  ===========  ===============  ==============  ==============
Ports           Mode         Period (ps)  Outside share    Input (ps)      Output (ps)
==============  ===========  ===========  ===============  ==============  ==============
dfi{n}_*        full_bin     666.7        435 ps (65%)     0 to 435        none
dfi{n}_*        reduced_bin  1,000        650 ps (65%)     0 to 650        none
cmd{n}_*        full_bin     666.7        45%              0 to 300        0 to 300
cmd{n}_*        reduced_bin  1,000        45%              0 to 450        0 to 450
cfg_*           both         2,000        40%              0 to 800        0 to 800
data ports      scan_shift   10,000       50%              0 to 5,000      0 to 5,000
==============  ===========  ===========  ===============  ==============  ==============

The raw resets are asynchronous ports. They are bounded to 666.7 ps from the pin and carry no hold or removal relation.
In the functional modes scan_out is bounded to 1,000 ps and is not sampled.

The top's sign-off of run 030 placed the reference edges at SS as below. These are the mean arrivals of the port
registers, from which the budgets above count. The sign-off times with its own extraction, and its arrivals on the
same trees lie 21 to 42 ps below the clock check's figures of section 2.2.

=====================  ===========  ===========================
Clock                  Mode         Reference arrival at SS
=====================  ===========  ===========================
ck_ch0 to ck_ch3       full_bin     391.4, 444.9, 457.7, 388.4 ps
clk_bd                 reduced_bin  430.1 ps
clk_cfg                both         410.3 ps
=====================  ===========  ===========================

3.2 Measured margins
--------------------

The top's sign-off of run 030 timed the ports with the real trees. Its worst margins per port group are below, setup
at SS and hold at the worse of SS and FF, from the worst path of every endpoint. The DFI and command paths end or start
at a partition pin and are timed through the partition's timing view.

=====================  ===========  ===========  ==========
Ports                  Mode         Setup (ps)   Hold (ps)
=====================  ===========  ===========  ==========
dfi{n}_* inputs        full_bin     +1.1         +27.6
dfi{n}_* inputs        reduced_bin  +115.4       +33.5
cmd{n}_ready           full_bin     +16.0        +42.8
cmd{n}_ready           reduced_bin  +195.2       +48.2
cmd{n}_* outputs       full_bin     +56.0        +58.8
cmd{n}_* outputs       reduced_bin  +228.5       +53.9
cfg_* inputs           both         +545.8       +17.4
cfg_* outputs          both         +776.1       +52.4
=====================  ===========  ===========  ==========

The cfg_* inputs feed only the AXI4-Lite port's registers, and the setup figure comes from those whose worst path
starts at a port. A port path that ends at a register with a worse path from inside the block is not seen there. No
register of the port has a setup path worse than +291.0 ps (u_axi.key_count, from the job registers on clk_bd), so
every cfg_* input has at least that margin.

The full-bin DFI margin is small by design. The islands are balanced 14 ps behind their partitions, so the top counts
the DFI budget from a later edge than the partition's capture registers see, and repair sizes the port buffers for
that. Flat timing, which reads the partitions' netlists, gives the same paths more room (section 8).

The project's fixed-insertion check of run 030 timed the DFI and command ports again with every partition register
clocked exactly 380 ps after the ck_ch{n} pin (full bin) or 650 ps after the clk_bd pin (reduced bin). It gave setup
+35.6 ps and hold +42.3 ps in the full bin, and setup +178.9 ps and hold +42.3 ps in the reduced bin, over all 1,352
DFI and command ports.


4 Resets
========

Each reset is active low, asserted asynchronously and released through a two-stage synchronizer in its domain. The
minimum lengths below cover the switch settling on clk_bd, the synchronizers and the other domain's record of the
reset (Tomato-NHE Specification, section 6).

=============  ===================================================  ===================  ==========================
Reset          Resets                                               During a job         Minimum length
=============  ===================================================  ===================  ==========================
rst_ch{n}_n    Partition n, island n and both FIFOs of channel n    Aborts the job       20 clk_bd cycles (20 ns)
rst_bd_n       The top's clk_bd logic, the job registers and every  Aborts the job       20 clk_bd cycles (20 ns)
               partition, island and FIFO
rst_cfg_n      The AXI4-Lite port and the configuration registers   The job goes on      4 clk_cfg cycles (8 ns)
=============  ===================================================  ===================  ==========================

No order is required between the resets. At power-up every reset is asserted with clk_bd and clk_cfg running, each is
held for at least its minimum length, and they may be released in any order. START gets SLVERR while rst_bd_n or any
rst_ch{n}_n is asserted and for a hold-off of 32 clk_bd cycles after its release, and a START whose write completes 40
or more clk_bd cycles after the last release is accepted.

If channel n is in the full bin, ck_ch{n} must run during the first 16 clk_bd cycles of rst_ch{n}_n or rst_bd_n, while
the channel's switches move to clk_bd, and after the release of rst_ch{n}_n while they move back. After rst_bd_n the
select is clk_bd, so the next full-bin job starts with a bin change. While a reset is asserted, the ports behind it take
no transfer. cmd{n}_valid falls at once, DFI beats are ignored and the AXI4-Lite ready outputs stay low during
rst_cfg_n. The bench's resets and abort runs passed on the RTL and on the synthesized and final netlists in the top's
sign-off of run 030. From an unknown power-up state the simulator clears a partition's reset synchronizer only at the
first edge of the partition's clock, which its switch passes on the third clk_bd edge at the latest, so the bench
judges the power-up reset from its fourth clk_bd edge (run 029). In silicon the clear acts on the reset's level.


5 Job Sequence and Bin Change
=============================

A job runs on all four channels, and software runs it as below (Tomato-NHE Interface Specification, section 4).

1. Wait for STATUS.BUSY low, and clear DONE and ABORTED.
2. Write HASH_MULT, KEY_COUNT and JOB_CFG (BIN_SEL 1 for the full bin on ck_ch, 0 for the reduced bin on clk_bd).
3. Write CTRL.START. OKAY starts the job, SLVERR means the block was busy or a domain was in reset.
4. Wait for STATUS.READY. With a bin change, all eight clock switches move first, and READY is set only once every
   switch is done and every partition has cleared its banks.
5. Start the key reads. Each pseudo-channel's sequencer sends KEY_COUNT keys in ceil(KEY_COUNT / 4) beats with the key
   qualifier high, and applies the channel's commands in issue order.
6. Wait for STATUS.DONE or cfg_irq, then read the histogram from DRAM once the sequencers have applied every accepted
   command.

Key beats must come only after READY, because intake opens with it and earlier beats are ignored. The bank clear ends at
most 160 clk_bd cycles after the write response of START with a bin change and about 148 without one, and READY follows
within 4 more clk_bd cycles. The switches need ck_ch{n} until they are done, and software sees that point as READY, so
the rules for ck_ch{n} are as below.

====================================================  ============================================================
Situation                                             ck_ch{n}
====================================================  ============================================================
Full-bin job                                          Must run from START until DONE
Job whose bin differs from the last one               Must run from START until READY
Reduced-bin job after READY                           May stop
Channel or base-die reset while in the full bin       Must run as section 4 gives
====================================================  ============================================================

The switch rules (one source at a time, no pulse under 333 ps, done within 16 clk_bd cycles) are bench assertions. The
bench's bin_change run, which stops ck_ch after READY in the reduced bin, passed on the RTL and both netlists in the
top's sign-off of run 030.


6 Power
=======

6.1 Current per rail
--------------------

The sign-off power of run 030 is given below. It was computed at TT on the activity of the full-bin workload run, and
the currents are taken at the 0.70 V that both drop analyses use. Each partition enters the top's figure with the power
of its own sign-off run.

==================================  ==========  ================  ======================================
Part                                Power (mW)  Current per rail  Source
==================================  ==========  ================  ======================================
One partition                       105.6       151 mA            Partition sign-off, run 030
Four partitions                     422.3       603 mA            Top sign-off, run 030
Top's own cells                     18.2        26 mA             Top sign-off, run 030
Top's eight FIFO SRAMs              63.6        91 mA             Top sign-off, run 030
Block                               504.1       720 mA            Top sign-off, run 030
==================================  ==========  ================  ======================================

The FIFO SRAMs count 54.4 mW from their typical Liberty view at the workload's activity and 9.2 mW from the estimates of
1.5 mW per 128x64 and 0.8 mW per 64x64 macro. The block draws about 3.4 times the 150 mW that Tomato-NHE Specification,
section 8 estimated. Glitch power is left out, since the activity comes from a run without cell delays.

6.2 Bump lattice
----------------

VDD and VSS are fed from bumps on a 40 um lattice per rail. Each bump is a 16 um pad landing on the M9 straps under it.
Both rails share the bump columns, which are centred on the die, and the VSS rows sit 20 um above the VDD rows.
checks/bump_sources.py derives the feed points from the top's DEF by this rule, and the sign-off's feed points were
generated from the final DEF of run 030. The rule gives the sites below on this die, so each bump carries about
15.0 mA of the block's 720 mA.

=====  ===========  ==============================  ===============================  =====
Rail   Rows         Row centres y (um)              Column centres x (um)            Bumps
=====  ===========  ==============================  ===============================  =====
VDD    4            9.25, 49.25, 89.25, 129.25      25.16 to 465.16, 12 columns      48
VSS    4            29.25, 69.25, 109.25, 149.25    25.16 to 465.16, 12 columns      48
=====  ===========  ==============================  ===============================  =====

6.3 Static drop
---------------

The block's static drop limit is 2% per rail in total, counted from the bumps. Because the drops of the two levels
add, the limit is split as below. The measured figures are per cent of 0.70 V.

=========================  ======  ==================================  ==================================
Level                      Share   Sign-off (run 030)                  Project check (run 030)
=========================  ======  ==================================  ==================================
Partition                  0.3%    0.155% VDD, 0.160% VSS              0.211% VDD, 0.205% VSS
Top, bumps to partitions   1.7%    1.243% VDD, 1.137% VSS              1.294% VDD, 1.435% VSS
Sum of the two levels      2.0%    1.398% VDD, 1.297% VSS              1.505% VDD, 1.640% VSS
=========================  ======  ==================================  ==================================

Both levels keep their shares. The top's worst nodes are at the egress FIFO SRAMs of the edge columns. The sign-off
feeds each partition's current into the middle of its M5 supply pins, and the project's check spreads it over the
vias on those pins by the partition's own power map. The top's grid lands an M6 strap on every partition supply pin
every 2.16 um per rail, and joins every pin piece of the FIFO SRAMs (Tomato-NHE Specification, section 8); with the
sparser grid of run 026 the top read 3.51% and 3.42% at sign-off.

Both analyses take the bump points as ideal supplies. The integrator's package and bump network is outside the block's
2%, so the integrator's grid must hold every bump site of section 6.2 at the nominal supply, with its own drop budgeted
apart from the block's. Every site must be connected, because the block's figures assume all of them.


7 Hand-off Views
================

``make handoff`` builds the views of both levels from the final layouts into build/handoff/LEVEL/, LEVEL being nhe_part
or nhe_top, and those of release 1.1's top as LEVEL nhe_top_eco (section 10). Each file is also a make target of its own
path. Make builds the final layouts first where they are missing or older than their sources. The files are below, 17
per level and 51 in all.

=====================  ==========================================================  ===============================
File                   Content                                                     Made by
=====================  ==========================================================  ===============================
LEVEL.gds              Merged final layout. The top holds the partitions' own      Copy of the final GDS
                       layouts, and the SRAM cells are empty
LEVEL.lef              Abstract with the outline, every signal pin as the layout   flow/handoff/abstract.tcl (top),
                       draws it, the supply pins (M5 partition, M9 top) and M1 to  the view stage (partition),
                       the level's top routing layer closed                        checked by abstract_check.tcl
LEVEL.v                Final netlist                                               Copy of the final netlist
LEVEL_pg.v             Final netlist with supply connections, without fill and     flow/handoff/netlist.tcl
                       taps
LEVEL.spef             Extracted parasitics                                        Copy of the final SPEF
LEVEL_MODE.sdc         Standalone constraints of full_bin, reduced_bin or          flow/handoff/sdc.tcl, read back
                       scan_shift, written from the final layout                   by sdc_check.tcl
LEVEL_MODE_CORNER.lib  Timing view of one mode at SS, TT or FF                     flow/handoff/timing_model.tcl
=====================  ==========================================================  ===============================

The flow extracts at one corner with the kit's only rules file, so one SPEF serves every view corner. The constraint
read-back stops on any gap that the constraint check finds, and a failed check leaves no hand-off copy. The timing
views leave out driving cells, uncertainty and derates, which the level above applies to the whole arc.

``make handoff`` built all 34 files from the final layouts of a clean checkout in run 030, and each of the six
standalone constraint files read back with no fault. In run 031 it built all 51, and release 1.1's abstract matched
all 1,514 signal pins and its three constraint files read back with no fault. The top's abstract check matched all 1,514 signal pins to the
layout and noted that the M9 supply pins and one obstruction shape of each layer reach past the outline, so a
neighbour placed against the block's edge must allow for them.

The job values enter each partition at its ctl_* pins. The top's constraints bound every path from a job register to
such a pin of the partition's view to 620 ps in full_bin and 1,120 ps in reduced_bin, which is one and a half partition
periods less the 380 ps insertion limit (Tomato-NHE Specification, section 9.5). A partition whose insertion stays
within 380 ps therefore keeps the whole path within one and a half periods. These paths carry no hold relation, because
the job values hold while a partition can sample them.

The SRAMs have typical-only timing views, so every figure and view that rests on them is an estimate. The partition
enters the top as its abstract and timing view, and the top's views are timed through the partition's own views of the
same mode and corner.


8 Estimates
===========

The kit's register files (fakeregfile_128x64 and fakeregfile_64x64) have one typical timing view, which every corner
uses with a 10% derate, and no layout. The top reads each partition as an abstract and a timing view. The figures below
rest on one of these and are therefore estimates.

=============================================  ============================================  =========================
Figure                                         Rests on                                      Section and run
=============================================  ============================================  =========================
Slack of every path to or from an SRAM pin     Typical-only SRAM view                        Sign-off, run 030
(bank read and write, FIFO write and read)
Port margins of the DFI and command ports      The partition's timing view                   3.2, run 030
Partition leaves from the block pins, island   The partition's tree added to the top's       2.2, run 030
match, clk_bd skew across the hierarchy        arrival at the partition pins
Power and current of both levels               SRAM power from the typical view and the      6.1, run 030
                                               macro estimates
Static drop of both levels                     SRAM power, and for the top the partition     6.3, run 030
                                               abstract's supply pins
LVS and DRC at the SRAM sites                  The SRAMs' LEF pins, with no layout           Sign-off, run 030
Timing views of both levels                    Typical-only SRAM view, and for the top the   7, run 030
                                               partition's views
=============================================  ============================================  =========================

The project's flat timing is the one check that reads the partitions' netlists inside the top. In run 030 it gives
+7.2 ps of setup at SS in the full bin, where the top's own sign-off reads +1.1 ps at the DFI inputs through the
partitions' timing views, and at least +5.7 ps of hold at FF. The views' setup arcs take no derate at the top, while flat
timing derates the partition's capture clock and its input buffers, so the two do not agree exactly.


9 Known Limits and Open Items
=============================

signoff/pending is empty at release 1.0 and at release 1.1: both levels and release 1.1's top pass their whole
sign-off and every project check passes (runs 030 and 031). Both levels passed the release bars (``signoff run
--release``) at release 1.0 (run 030), and release 1.1's configuration passed them in run 031. The partition's mutant check catches 26 of 30 mutants and 16 of 20 in the control logic (run 031), and
the top's 29 of 30 and 16 of 20 in both releases.

The integrator should also note the limits below.

- Release 1.3 builds the trees to the fixed insertions, with the full bin's leaves 408 to 431 ps after the ck_ch{n}
  block pin and the reduced bin's 657 to 685 ps after the clk_bd pin (section 2.2). At FF they arrive at about 0.55
  of that, and a PHY that keeps its edge 380 ps or 650 ps after the block pin at every corner sees the command outputs
  change up to 89.3 ps (full bin) and 237.1 ps (reduced bin) before its edge. Release 1.3 lists both in
  signoff/pending. Releases 1.0 to 1.2 leave the partition registers' edge 395.5 to 496.3 ps after the ck_ch{n} pin
  and 437.8 to 471.4 ps after the clk_bd pin.
- Flat timing of release 1.3 passes every session, with 0.3 ps of hold at FF on the reduced bin's DFI inputs and
  0.1 ps of setup at SS on the full bin's (run 040). The margins rest on the top's DFI port stage, which reads each
  input's flat timing on the routed top (Tomato-NHE Specification, section 17.5).
- The GDS holds the SRAM cells empty, so the SRAM layouts must be merged at integration. The kit has no LVS deck, and
  sign-off LVS traced the metal and vias to the cells' pins without extracting devices (run 030).
- The top's setup margin is +4.4 ps at SS, on the DFI inputs in the full bin, which the island lead of section 2.2
  makes the top's worst paths on purpose (run 040).
- From an unknown power-up state the simulator clears the partitions' reset synchronizers only at their clock's first
  edge (section 4). The benches judge the power-up reset from its fourth clk_bd edge; an integrator's own
  simulation from random initial values should allow the same.


10 Release 1.1
==============

Release 1.1 adds a software abort to release 1.0 as a functional ECO on the released top. The partition, its views and
its layout are release 1.0's. What an integrator meets is listed below.

========================  ============================================================================================
Item                      Release 1.1 against release 1.0
========================  ============================================================================================
CTRL                      Bit 1 ABORT ends the running job through the drain of a reset abort, with ABORTED and DONE
                          (Tomato-NHE Interface Specification, sections 3.3, 4 and 10.2). Bit 0 START is unchanged
ID                        Version field (bits 7:0) reads 2, so 0x4E48_0402 with four key lanes
Other registers           Unchanged
Pins                      Unchanged in name, place, layer and shape, at both levels
Outline, grid, bumps      Unchanged. The ECO adds 34 cells in the strip and removes 3
Port budgets and clocks   Unchanged. The top's worst setup is +1.1 ps and worst hold +8.1 ps, as in release 1.0
Scan                      The new register is a scan flop in the chain of scan_in[17], which grows from 1,590 to
                          1,591 flops and now inverts
Views                     ``make handoff`` builds release 1.1's top into build/handoff/nhe_top_eco/, named
                          nhe_top_eco.* and nhe_top_eco_MODE[_CORNER].*, each holding the cell nhe_top, beside
                          release 1.0's in build/handoff/nhe_top/ and the partition's in build/handoff/nhe_part/
========================  ============================================================================================

A job whose sequencer holds cmd{n}_ready low on a presented command cannot be aborted by software, and is ended only by
rst_ch{n}_n or rst_bd_n. Software stops the sequencers' key reads of an aborted job before the next START. An abort
before READY during a bin change needs ck_ch{n} until DONE is set and SWITCH_DONE reads 4'hF.



11 Release 1.2
==============

Release 1.2 is release 1.1 with clock gates added for power and both levels laid out anew in the released floorplans
(Tomato-NHE Specification, section 16). What an integrator meets is listed below.

========================  ============================================================================================
Item                      Release 1.2 against release 1.1
========================  ============================================================================================
Function and registers    Unchanged, ID included
Pins                      Unchanged in name, place, layer and shape at both levels, held by each level's frozen table
Outline, grid, bumps      Unchanged; the floorplan, grid and FIFO places come from the released scripts
Power                     Lower on the workload: the macros' clock pins run only in cycles that use their port, and
                          idle register groups stop their clocks. The Liberty views' internal power of a partition
                          follows its own run's activity
Spare cells               Groups of tied-off gates for metal-only changes at both levels, fixed and outside the
                          chains (specification, section 16.5), with their places in the release record
Scan                      Every new clock gate opens on scan_en, so scan shift reaches every register and macro port
Views                     ``make handoff`` builds release 1.2's views into build/handoff/nhe_part_r12/ and
                          build/handoff/nhe_top_r12/, each file holding the cells nhe_part and nhe_top
========================  ============================================================================================

Release 1.2's partition draws 78.32 mW and the block 339.56 mW on the workload, against 105.577 mW and 504.089 mW for
release 1.1 (sign-off's power check, typical corner, with the SRAM estimates of section 8). Its clock gates are SLVT
cells, and its hold repair uses the kit's delay cells (HB1xp67 to HB4xp67), which a netlist simulation must model. The
status of release 1.2 and its figures are in the README and in the records of runs 033, 034 and 036, the last of
which ran the sign-off of all three releases from one clean checkout.


12 Release 1.3
==============

Release 1.3 is release 1.2 with LOST and OVERRUN kept across a reset of one domain while no job runs, and with the
top's clock trees built to the fixed insertions (Tomato-NHE Specification, section 17). The partition is release
1.2's. What an integrator meets is listed below.

========================  ============================================================================================
Item                      Release 1.3 against release 1.2
========================  ============================================================================================
STATUS                    LOST and OVERRUN survive rst_bd_n alone and rst_cfg_n alone while no job runs, and clear
                          when START is accepted or rst_cfg_n overlaps rst_bd_n (Tomato-NHE Interface
                          Specification, section 3.2)
Other registers and ID    Unchanged
Pins, outline, grid       Unchanged at both levels, held by each level's frozen table against release 1.0's
Clocks                    The partition leaves stand 408 to 431 ps after the ck_ch{n} pin and 657 to 685 ps after
                          the clk_bd pin, every clk_bd and clk_cfg leaf 650 to 702 ps after its pin (section 2.2)
DFI capture paths         The partition's DFI chains are laid out anew and may take SDFHx2 capture registers, and the
                          top's port stage gives DFI inputs delay within their setup (Tomato-NHE Specification,
                          section 17.5)
Views                     ``make handoff`` builds release 1.3's views into build/handoff/nhe_part_r13/ and
                          build/handoff/nhe_top_r13/, each file holding the cells nhe_part and nhe_top
========================  ============================================================================================

Releases 1.0 to 1.2 build, sign off and hand off from commit bb289dc of the repository, whose ``make signoff`` and
``make handoff`` take all three (run 036). From release 1.3 on, both take release 1.3 alone, and the earlier releases'
scripts, patches and configurations stay in the repository for reference.
