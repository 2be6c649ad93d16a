==========================================
Run 004: placement of nhe_top at full size
==========================================

1. Setup
========

``make place-top`` took the top's own logic (13,613 cells with the four
partitions and the eight FIFO SRAMs) through the same stages as the
partition, at 4 threads. Each partition entered as the abstract and slow
timing view written from its placed database in run 002
(``make views-part``, one session a corner). Timing was read at SS on
estimated wires with ideal clocks, with the top flow constraints.

2. Floorplan
============

From south to north the die holds a port band of seven rows, the four
partitions in a row with 6.048 um channels and a FIFO column region of
17.28 um at each end, and the strip. The strip's height comes from 62%
utilization over the strip and the two column regions.

=========================  ================================================
Item                       Value
=========================  ================================================
Die                        472.608 x 151.740 um, aspect 3.11
Strip                      4.86 um (18 rows)
Utilization                62.0% at the floorplan (stage and check)
FIFO columns               west: channel 1 then 0 from the north, MY;
                           east: channel 2 then 3, R0; ingress above egress
Channel ports              1,356 dropped right under their partition pins
North pins                 154: AXI4-Lite, clk_bd, clk_cfg, resets, scan
Grid                       M1/M2 rails, M5 and M6 straps at 5.4 um, M7
                           0.544 um, M8 and M9 1.6 um, supply pins on M9
Scan                       3,865 flops in 4 chains of 966 or 967
=========================  ================================================

3. Results
==========

The table gives the placed top's figures.

=======================  =====================================
Figure                   Value
=======================  =====================================
Setup WNS                -1,314.8 ps (clk_bd)
Setup TNS                -39,606 ps
Hold WNS                 -4,975.5 ps (clock-gating check on
                         the clk_cfg test clock mux, as in
                         run 002)
Cell area                62,940 um2 with the partitions
Instances                22,259
Congestion               will route; worst gcell 115%, 2% of
                         the die over 100%
=======================  =====================================

Of the 29 failing ends, 25 are clk_bd paths across the die; the rest are
three reset inputs and one ck_ch0 path into island 0. The worst
runs from an ingress FIFO's head register to nhe_sum's word register: 13
gates, 700 ps of logic and 1,372 ps of wire over 930 um of nets. nhe_sum
pops the four ingress FIFOs together, and they now stand at the west and
east die edges, 470 um apart, so the joint valid and pop cross the die and
come back in one clk_bd cycle. Repair at this stage only fixes slew and
load, so part of that wire delay will go with timing repair, but not the
round trip. The next failures (ingress read reset synchronizers to nhe_sum,
egress write pointer to ingress head, nhe_sum word to the egress SRAM data
pins) have the same cause.

4. Open
=======

The clk_bd crossing of the die needs a register stage between each column's
FIFO read side and nhe_sum, which is an RTL change. The strip is only 18 rows
tall at 62%, so the top's control logic is spread along 470 um.
