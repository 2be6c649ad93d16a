=====================================================
Run 034: release 1.2, the misses of run 033 mended
=====================================================

1. Causes
=========

Run 033 left four misses: the partition's DFI setup (-0.9 ps in the flow),
its final utilization (64.97 %), the top's DFI setup (-3.6 ps) and island
1's match (70.7 ps). Its final partition was read against release 1.1's
before any change was made.

=====================  =================  =================
Cells (um2)            Release 1.1        Run 033
=====================  =================  =================
Hold buffers           3,186 (271.3)      4,625 (390.6)
Flops                  8,807 (3,217.3)    8,807 (3,258.7)
Clock buffers          259 (66.7)         323 (81.5)
Clock gates            10 (2.6)           33 (8.7)
Spare cells            none               104 (9.8)
=====================  =================  =================

The hold buffers grew on the scan paths: 1,992 of them fed a scan input
against 741 in release 1.1. Of the shifts between two flops, 639 ran
between flops behind different clock gates (758 cells) and 8,223 within one
(1,251 cells, against 536), and 2,669 scan flops had become SLVT (319 in
release 1.1), whose faster launch needs more hold padding. The DFI window, the sum of
setup at SS and hold at FF over the 256 capture paths, fell from 23.8 to
14.4 ps on average. The reference register of the port budgets, the one
nearest the mean clock arrival in both corners, was a gated register whose
arrival lay 120.9 ps apart between SS and FF, against 113.8 ps in release
1.1, while the capture register of the worst path lay 114.4 ps apart. The gates are the
RTL's ICGx1_ASAP7_75t_R, and the gated registers are more than a quarter of
the partition's. Timed with every gate swapped to SLVT on the same
database, the window read 27.9 ps.

2. Changes
==========

The partition and the top of release 1.2 (flow/nhe_part_r12,
flow/nhe_top_r12) now give every clock gate the tree's SLVT flavour at the
scan stage, walk the scan chains gate by gate within runs of four placement
bands (10.8 um), and let hold repair use the kit's delay cells (HB1xp67 to
HB4xp67). The partition evens its DFI chains out with 10 ps of setup in
hand against 6 ps of hold (specification, section 16.6). The patch's
assertions a_gate_holds, a_wb_take_clocked and a_wb_spare_clocked now cover
review findings P1 and P2 (Tomato-NHE Design Review, section 6). The island
balance trims its last delay buffer and, where an island falls short of
its window, the last repeater of its channel feed, and aims at 9 ps behind
the partition (section 16.7). The ECO stage routes again, once, the nets
around any router marker that the incremental routes leave. Releases 1.0
and 1.1 take none of the new settings.

3. Trials
=========

Flow figures are the final stage's: setup at SS, hold at FF.

=====  ========  =========================================  ========  ========  =========================================
Trial  Level     Change                                     Setup     Hold      Result
=====  ========  =========================================  ========  ========  =========================================
a      nhe_part  SLVT gates, chains gate by gate per strip  n/a       n/a       -26.7 ps at placement: a 16 fF scan hop
                                                                                loaded cmd_addr's flop; stopped
b      nhe_part  chains gate by gate in 10.8 um runs,       +3.3      +5.8      62.76 %, 1,932 hold buffers, DFI
                 delay cells for hold                                           worst setup 3.3 ps, shortfall 2.7 ps
c      nhe_part  DFI chains with 10 ps of setup in hand     +6.0      +4.1      62.62 %, 1,555 hold buffers; kept
d      nhe_top   partition b, island lead 14 ps              -4.1      +2.5      island 0 21.4 ps behind (one step over)
e      nhe_top   partition c, last delay buffer trimmed     -4.2      +10.3     island 2 needed 8.5 ps, one buffer gave
                                                                                16; flat timing passed (DFI +1.1 ps)
f      nhe_top   last repeater tried first                  +0.2      +10.5     island 0 still 21.1 ps behind
g      nhe_top   lead 12 ps                                 -2.5      +11.7     channel 2 at 11.9 ps, -2.5 ps
h      nhe_top   lead 9 ps                                  +2.8      +11.8     DFI +12.1 to +16.1 ps, command outputs
                                                                                +2.8 ps; flat timing DFI +2.9 ps; one
                                                                                router marker (V6 cut spacing)
i      nhe_top   ECO routes the marker's net again          +2.8      +11.8     the marker stays
j      nhe_top   ECO routes the 342 nets around it again    +2.8      +11.8     no marker; kept
=====  ========  =========================================  ========  ========  =========================================

Timed with the partition's views, a channel's DFI inputs read the island's
late arrival against the partition pin's early one, and at a lead of 14 ps
the views read channel 0 5 ps worse than flat timing did, while at 8.5 ps
(channel 1 of trial e) they read it 9.5 ps better. The lead of 9 ps leaves
both positive. Routing then moved the islands 11 to 17 ps earlier against
their partitions, so that all four stand 2.5 to 8.7 ps ahead once routed
(midpoints of the clock check's ranges); the island match, flat timing and
the command outputs all pass there.

4. Figures
==========

The table gives trial c for the partition and trial j for the top against
release 1.1 (run 031) and run 033.

==============================  =================  =================  =================
Figure                          Release 1.1        Run 033            Run 034
==============================  =================  =================  =================
Partition power, sign-off (mW)  105.577            81.637             78.320
Partition setup / hold,         +9.5 / +6.5        +0.2 / +5.2        +5.1 / +6.7
sign-off (ps)
Partition setup / hold,         +8.8 / +7.4        -0.9 / +2.6        +6.0 / +4.1
flow (ps)
Partition cell area (um2)       7,220.3            7,454.1            7,101.5
Partition final utilization     63.41 %            64.97 %            62.62 %
Partition hold buffers          3,186              4,625              1,555
Partition clock tree spread     31.1 ps            33.7 ps            21.7 ps
Top setup / hold, flow (ps)     +0.7 / +10.5       -3.6 / +10.2       +2.8 / +11.8
Top setup / hold,               +1.1 / +8.1        n/a                +9.3 / +11.3
sign-off (ps)
Block power, sign-off (mW)      504.089            353.34 (power      339.558
                                                   check alone)
Top hold buffers                3,652              n/a                1,659
Top final utilization           61.89 %            n/a                60.50 %
Island match, worst             43.9 ps            70.7 ps            38.8 ps
==============================  =================  =================  =================

The partition's whole sign-off of trial c ended SIGNOFF PASS with 29
checks, recorded in runs/signoff.csv:

.. code-block:: text

   figures: ... cell_area_um2=7101.5 wire_length_um=2.4332e+05 power_mw=78.32 period_ns=0.66667 setup_slack_ns=0.005089 hold_slack_ns=0.006669 ...
   SIGNOFF PASS nhe_part_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its release bars (``signoff run --release``) passed with 30 checks on the
same layout, and the top's whole sign-off ended SIGNOFF PASS with 30
checks, its partitions judged by that run:

.. code-block:: text

   figures: ... cell_area_um2=4440.5 wire_length_um=3.7505e+05 power_mw=339.56 period_ns=0.66667 setup_slack_ns=0.009319 hold_slack_ns=0.01126 ... lane_rate=1
   SIGNOFF PASS nhe_top_r12: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's release bars then passed with 31 checks, the record among them.

A first whole run of the top failed one check, levels: the partition's GDS
had been written again by the ECO stage's change, with the same layout and
a new time stamp, after the partition's own run. Its power figure (26.28
mW) then left the partitions out. The partition's release run, made on the
new GDS, served the second run.

The partition's power by class and cell class against release 1.1 (run
032), from runs/power_table.py on the sign-off run:

======================  ============  ============
Figure (mW)             Release 1.1   Run 034
======================  ============  ============
power_mw                105.577       78.320
macro_power_mw          69.884        49.992
clock_power_mw          7.506         5.755
sequential_power_mw     18.926        14.583
combinational_power_mw  9.261         7.991
internal_power_mw       81.136        55.673
switching_power_mw      11.326        9.527
leakage_power_mw        1.115         1.121
hold buffers            1.113         0.546
clock buffers           7.473         5.344
repeaters               1.381         1.172
======================  ============  ============

The top's by class (the partitions counted at 78.32 mW each in the macro
figure):

======================  ============  ============
Figure (mW)             Release 1.1   Run 034
======================  ============  ============
power_mw                504.089       339.558
macro_power_mw          485.886       326.356
clock_power_mw          6.939         5.392
sequential_power_mw     9.433         6.227
combinational_power_mw  1.830         1.584
internal_power_mw       67.141        12.795
switching_power_mw      4.346         3.181
leakage_power_mw        1.094         1.100
======================  ============  ============

The project's checks on release 1.2 passed: clock trees, SLVT share (9.7 %
of the block's cells), scan shift through all 20 chains, unknown outputs
after reset, flat timing (worst setup +2.9 ps, hold +2.9 ps), fixed
insertion and static drop (partition 0.207 %, top 0.798 % and 1.063 % per
rail). The hand-off views of both levels were built, and the routed top
is drawn in doc/images/nhe_top_r12_routed.png (make picture-top-r12). Releases 1.0 and 1.1
were built again from the changed scripts, and their final DEFs are byte
for byte those of run 031 (md5 f7b8b94b, 10b4fc9e and 12c119c3).

5. Open
=======

The top's final utilization, 60.50 %, lies under the 62 % +- 1 target of
the project's floorplan check: the die is release 1.1's, and the top's hold
buffers fell by 1,993 cells. signoff/pending lists it.
