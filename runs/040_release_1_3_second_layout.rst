=================================================================
Run 040: release 1.3's second layout, flat hold at FF met
=================================================================

1. Run
======

Release 1.3's first layout (run 038, partition DEF 6ff36792 from release 1.2's build, top DEF 3ba75dcb) misses flat
timing's hold at FF in the reduced bin by 11.1 ps on 589 DFI capture registers. Run 039 found the cause in the
trunk's derate against DFI input paths whose delay costs about twice its hold at FF in full-bin setup at SS, and
three trials on the top alone reached -2.2 ps at best. This run lays out both levels again with the partition's DFI
input paths open to change (Tomato-NHE Specification, section 17.5). The RTL, the netlists' function, the outlines,
the pins and the fixed insertions stay.

The partition and the top were built with ``make`` from commit ac1dd96, each level from its synthesis, and both
levels then ran their whole sign-off. The partition's final DEF is 9bdb6d6f and the top's de87d057. A clean CI run of
the same commit with an empty HOME (``make ci``, 88 minutes, beside the sign-offs) built the same two files.

2. The partition's DFI chains
=============================

Release 1.3's partition now builds in a folder of its own. Its synthesis, floorplan, placement, clock tree and global
route equal release 1.2's, which the stage figures show (10_cts: setup -4.4 ps, hold -50.0 ps; 12_global_route:
setup -5.2 ps, hold -9.4 ps in both builds). Before routing, the 262 delay cells that hold repair put on the 260 DFI
chains go, SLVT buffers pad the chains again, and the chains are evened out by size with 9 ps of hold and 7 ps of
setup in hand, every cell and the capture register SLVT, the capture register SDFHx1 or SDFHx2. The table reads every
DFI input of the final partition in its sign-off constraints, hold at FF in the reduced bin and setup at SS in the
full bin. The window is the hold plus the setup over 2.09, the cost of hold delay in setup on these chains.

==================================  ====================  ====================
Figure, 260 DFI inputs              Release 1.2's chains  Release 1.3's chains
==================================  ====================  ====================
Hold at FF, least                   +8.3 ps               +11.9 ps
Setup at SS, least                  +5.4 ps               +5.1 ps
Window, least and mean              13.1 ps, 16.9 ps      17.8 ps, 20.3 ps
Chain delay, FF and SS, mean        52.7 ps, 110.1 ps     54.8 ps, 110.8 ps
SS over FF, chain delay             2.09                  2.02
Cells a chain, mean                 3.1                   4.9
Capture registers SDFHx2            5                     232
Cell area, whole partition          9,401 um²             9,437 um²
==================================  ====================  ====================

The final utilization is 62.86 % (target 63 % +- 1, release 1.2's 62.62 %).

3. Trials of the partition
==========================

Each trial below ran the partition from its clock tree or its route repair with the same netlist, and was judged
by the window above and by a model that adds each DFI input's difference between flat timing and the partition's
own timing, measured on run 038's layouts, to the trial's partition figures.

- Capture registers on leaves of their own, fed one level above their leaves' parents: the capture clock came 12 ps
  earlier at SS but only 4 ps earlier late at FF, because the new leaves' input wires, from the parent level to the
  capture registers under the pins, took the same delay at both corners. The least window fell from 13.1 to 6.9 ps.
- The same leaves split to 16 registers each on their own parents' nets: 6 ps earlier at SS, 1 ps at FF, window
  7.7 ps. Larger leaf buffers on the shared leaves: window 11.0 ps. The clock tree stays release 1.2's.
- SDFHx2 capture registers on release 1.2's chains: hold +1.6 ps, setup -0.3 ps at the least.
- Delay cells out of the chains and SDFHx2 allowed, with every flavour and 8 ps of hold and setup in hand: window
  16.3 ps; with SLVT alone and 9 ps and 7 ps in hand, the release's settings: 17.8 ps.
- Padding with BUFx12_SL or BUFx8_SL alone, whose chain ratio is lower: the hold repair overshot by whole cells,
  which sizing cannot take back, and setup came out at -3.1 to +1.6 ps at the least.

4. The top
==========

The top is laid out anew around the new partition's views. Its synthesis follows the views, and its netlist came out
larger than run 038's, so the floorplan's sizing grew the strip by a row and moved the outline; the frozen check of a
first sign-off stopped on that (die 158.76 um high against 158.49 um). The top's floorplan now keeps the released
die height whatever the netlist's area. After the trunk, the top's own clk_bd leaves went 26.5 ps later at SS on
placement parasitics (aim 25 ps). On the filled routed top, partition 0's clk_bd pin, 10.5 ps before the latest at FF,
took one delay buffer and came level within 0.5 ps, and the others stood within 5 ps. The DFI port stage then changed
889 port paths; 87 stayed short of its aim of 1.5 ps by up to 1.6 ps. The ECO started on sign-off's extraction of that
stage and ended with setup +5.1 ps and hold +10.2 ps in the flow's constraints.

Two top trials came first. With fixed leads at SS for partitions 0, 2 and 3, measured on run 038's routed top, the new
top's feeds came out in another order and a lead put partition 3 11 ps past the others. With the clock offsets after
the ECO, the ECO repaired the top's own DFI hold to its 10 ps margin before the offsets could give it, and flat
full-bin setup fell to -15.4 ps. Both stages now run between the fill and the ECO, and the partitions are levelled at
FF.

5. Flat timing and the fixed-insertion check
============================================

=================================  ====================  ====================
Session                            Run 038               Run 040
=================================  ====================  ====================
Flat, full bin, setup at SS        +5.1 ps               +0.1 ps
Flat, full bin, hold at SS         +26.8 ps              +26.9 ps
Flat, full bin, hold at FF         +8.8 ps               +10.2 ps
Flat, reduced bin, setup at SS     +6.4 ps               +7.9 ps
Flat, reduced bin, hold at SS      +1.1 ps               +6.2 ps
Flat, reduced bin, hold at FF      -11.1 ps, 589 ends    +0.3 ps
Flat, scan shift, setup at SS      +68.0 ps              +98.6 ps
Flat, scan shift, hold at SS       +26.8 ps              +26.9 ps
Flat, scan shift, hold at FF       0.0 ps                +10.2 ps
Fixed, full bin, setup at SS       +21.6 ps              +30.1 ps
Fixed, full bin, hold at SS        +63.1 ps              +68.8 ps
Fixed, full bin, hold at FF        -91.4 ps              -89.3 ps
Fixed, reduced bin, setup at SS    +76.9 ps              +90.5 ps
Fixed, reduced bin, hold at SS     +46.1 ps              +62.0 ps
Fixed, reduced bin, hold at FF     -248.9 ps             -237.1 ps
=================================  ====================  ====================

.. code-block:: text

   FLAT TIMING FAIL        run 038: reduced_bin FF hold -11.1 ps over 589 endpoints
   FLAT TIMING PASS        run 040: every session of every mode
   FIXED INSERTION FAIL    run 040: hold at FF, -89.3 ps full bin, -237.1 ps reduced bin

Run 038's column is that run's own reading of the first layout. Flat timing's reduced-bin hold at FF and full-bin
setup at SS now keep 0.3 ps and 0.1 ps.

6. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS nhe_part_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nhe_top_r13: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ===========================  ===========================
Figure                          nhe_part_r13                 nhe_top_r13
==============================  ===========================  ===========================
Power on workload_full, TT      78.817 mW (goal 95.0)        341.387 mW (goal 453.6)
Setup, worst mode and corner    +5.6 ps, full_bin SS         +4.4 ps, full_bin SS
Hold, worst mode and corner     +10.1 ps, full_bin FF        +9.4 ps, scan_shift FF
Static drop                     0.150 %                      0.954 %
Mutants, all and control        26 of 30, 15 of 20           28 of 30, 16 of 20
Coverage, lines and branches    98.2 %, 96.2 %               98.4 %, 97.3 %
Frozen pins and outline         4 of 4                       4 of 4
Bench runs together             102 s                        83 s
==============================  ===========================  ===========================

Against run 038, the partition's power rose by 0.50 mW with the longer DFI chains, its setup margin by 0.5 ps and
its hold margin by 3.4 ps, and the top's setup margin rose by 0.5 ps on the DFI inputs in the full bin. The top's
hold margin is now on a scan shift path into an island, and its power rose by 2.28 mW. The top's worst setup paths
are the DFI inputs of partition 3 at the top's own timing through the partition's view. make handoff then built 34
files into build/handoff, and every SDC read back with no fault.

7. Project checks
=================

.. code-block:: text

   FLOW CHECK PASS         both levels' routed figures
   EQUIV PASS              nhe_part_r13 and nhe_top_r13, final netlists against the patched RTL
   CLOCK CHECK PASS        reduced_bin clk_bd skew across the hierarchy: 52.0 ps
   CELL CHECK PASS         block SLVT 22581 of 208528 cells (10.8%)
   FLOORPLAN CHECK PASS    partition 62.86 % on the final layout
   FLOORPLAN CHECK FAIL    top 60.84 % on the final layout, target 62.0 % +- 1.0
   SCAN PASS               20 of 20 chains, 4 of 4 in the partition
   XCHECK PASS             patched RTL and final netlists
   STATIC IR DROP PASS     0.199 / 0.194 % partition, 0.732 / 1.137 % top

The trees against the fixed figures at SS, from the clock check:

==================================  =============  ===================================  ==================================
Tree                                Figure         Run 038                              Run 040
==================================  =============  ===================================  ==================================
Partitions from ck_ch{n}            380 ps         408.4 to 430.4 ps, mean 417.3-417.7  408.6 to 430.8 ps, mean 417.4-417.9
Partitions from clk_bd              650 ps         638.1 to 670.3 ps, mean 647.0-657.5  657.5 to 684.8 ps, mean 666.3-671.8
Top's own clk_bd leaves             650 ps         627.6 to 677.9 ps                    649.8 to 701.8 ps
Islands against partitions          60 ps          22.6 to 32.2 ps                      21.7 to 35.0 ps
clk_bd skew across the hierarchy    120 ps         50.3 ps                              52.0 ps
==================================  =============  ===================================  ==================================

The partitions' clk_bd leaves stand 16 to 22 ps past the figure on average: the trunk's last step left their mean
9.7 ps past it on placement parasitics, the routed feeds added to that, and partition 0 took its levelling buffer.
The fixed-insertion check, which times the ports against the PHY's edge at the figure, passes at SS in both bins.

8. Not run
==========

The release bars (``signoff run --release``) did not run on the second layout. ``make bench`` and the switch cover
run did not run again, since the RTL and the bench are release 1.3's of run 038, and the sign-off benches ran on both
levels. The unit benches of tests/unit were written against release 1.0's RTL and did not run. The trials of sections
3 and 4 ran from settings and a clock-tree script that the tree does not hold, so their figures cannot be rebuilt
from it; the release's own build is the one recorded above.
