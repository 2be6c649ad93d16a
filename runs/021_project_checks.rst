===========================================
Run 021: the project's own checks, run 020
===========================================

1. Setup
========

``make -k checks scan-shift xcheck flat-timing fixed-insertion`` read the
final layouts of run 020 (4.6 minutes), and ``make ir-check`` read them
with the power tables of run 020's sign-off runs. Each check was seen to
fail on a bad input when it was written (a report edited out of range, a
chain's scan input tied, an X forced into a control register, a period
cut, a limit lowered); those inputs are described in the commit messages
that added the checks. The floorplan check's chain tracer was mended in
this run (commit 14ec46d): repair had put inverter pairs on two partition
chains, which the tracer did not pass, while the scan shift simulation
shifted all four chains.

2. Results
==========

The table gives each check's verdict and its main figures.

=====================  =======  ===================================================================
Check                  Verdict  Figures
=====================  =======  ===================================================================
Clock trees            pass     partition 347.3 ps insertion, 26.9 ps skew; clk_bd 468.1 ps; across
                                levels 41.1 ps; islands within 26.9 to 30.7 ps; clk_cfg 48.5 ps
SLVT share             pass     8.6 % partition, 14.1 % top, 9.4 % block (221,081 cells)
Floorplan, final       fail     utilization 67.0 % partition (63 % +- 1), 74.6 % top (62 % +- 1);
                                every other item passes, at the floorplan too (62.6 %, 61.9 %)
Scan shift             pass     4 of 4 partition chains, 20 of 20 block chains
Unknown outputs        pass     RTL and final netlists, no control output unknown after reset
Flat timing            fail     full_bin setup -226.1 ps (70 ends), reduced_bin setup -98.2 ps
                                and hold -5.3 ps, scan_shift setup -98.3 ps, 5 unconstrained ends
Fixed insertion        pass     full_bin setup +39.7 ps, hold +42.7 ps; reduced_bin +171.3 ps,
                                +42.7 ps
Static drop            fail     partition 0.21 % VDD, 0.20 % VSS (0.3 %); top 2.71 % VDD, 2.87 %
                                VSS (1.7 %), at the egress FIFO SRAMs of the edge columns
=====================  =======  ===================================================================

3. Open
=======

Final utilization rises four points in the partition and thirteen in the
top strip, mostly hold and slew buffers of repair. The flat misses are the
job values and the bin select reaching the partitions' registers through
the whole top: the partition's constraints bound their own half of these
static, qualified crossings, and the top's view-based timing cannot see the
partition's internal half. The reduced bin's island FIFO pointer hold miss
is the one that the top's sign-off lists too. The flat session also reads
partition-internal paths (stage 1 to stage 2 of a key lane) about 10 ps
worse than the partition's own sign-off, which passes; that difference is
not explained. The five unconstrained ends are the AXI reset synchronizer
inputs, fed straight from a raw reset port.
