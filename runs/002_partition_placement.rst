===========================================
Run 002: placement of nhe_part at full size
===========================================

1. Setup
========

``make place-part`` took the synthesized partition (37,917 cells, 8,028
registers, KEY_LANES = 4) through the floorplan, scan flop swap, bank
placement, taps, power grid, pins, global placement with scan stitching,
repair and detailed placement, with the partition flow constraints (SS,
0.63 V, 100 C, 5% derates, 20 ps setup uncertainty on ck_ch). Timing was read
on estimated wires with ideal clocks. The whole flow takes about 40 s at 8
threads.

2. Floorplan
============

The core is 99.360 x 138.240 um inside a 101.520 x 142.560 um die. Its height
is set by the bank column (four banks at a 34.56 um pitch), and its width by
63% utilization of cells (scan flops at their scan twin's area), taps and
the eight banks. The floorplan stage reports 62.83%; the floorplan check
measures 62.7% on the finished floorplan.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Bank columns           slice 0 west (MY), slice 1 east (R0), flush
Bank keep-out          2 um, rows cut by the tap step
Grid                   M1 and M2 rails, M5 straps at 2.976 um
                       pitch, M5 and M4 ring, supply pins on M5
Taps                   771 taps, 1,024 end caps
Scan                   8,022 scan flops in 4 chains of 2,005 or
                       2,006 flops; 2 clock switch flops kept plain
Pins                   DFI under each slice's half, command, ck_ch
                       and reset in the middle of the south edge;
                       streams, control, status, scan and clk_bd
                       on the north edge
=====================  ==========================================

The partition's clk_bd pin is on the north edge, not the south edge,
because clk_bd reaches the partitions from the top's tree in the strip;
ck_ch comes from the PHY under the south edge.

3. Results
==========

The table gives the placed partition's figures.

=======================  =====================
Figure                   Value
=======================  =====================
Setup WNS                -185.6 ps
Setup TNS                -151,026 ps
Failing ends             95 registers or ports
Hold WNS                 -5,005.4 ps (see 4)
Cell area                8,894 um2 (65%)
Instances                44,118
Congestion               will route; worst
                         gcell 115%, no area
                         over 100%
=======================  =====================

Repair added 400 input and 154 output port buffers and resized or added a
few cells. The worst late paths, grouped by start and end:

================================================  ==========  =====  ======  ========
Path                                              Slack (ps)  Gates  Logic   Wire
================================================  ==========  =====  ======  ========
wb_valid to spill queue entries (64 ends)         -185.6      16     402     21
wb_valid to command port output and skid regs     -170.5      14     354     36
wb_valid to wb_ready (port to port)               -136.6      1      25      9
key lane stage2_rows to out_bin (8 lanes)         -104.9      18     531     76
bank read_data to merge entry_sum                 -65.2       20     528     80
================================================  ==========  =====  ======  ========

Every path that starts at wb_valid has 333 ps of input delay before it, so
the command port's arbitration, the queue pop and the entry shift must fit in
the other half cycle; wb_ready depends on wb_valid within the cycle. The key
lane's last multiply stage and the merge adder miss by logic depth, not
wire. These are RTL matters.

4. Causes and fixes
===================

The first placement gave every constant load to one tie cell, and repair then
built 1,780 buffers behind it (the bank write masks alone are 512 pins). The
repair step now gives each load a tie cell of its own first.

=========================  ================  ================
Figure                     One tie a value   A tie a load
=========================  ================  ================
Tie buffers                1,780             0
Tie cells                  2                 1,784
Cell area                  8,829 um2         8,829 um2
Setup TNS                  -139,767 ps       -139,262 ps
=========================  ================  ================

Both columns come from one netlist (37,784 cells, from an RTL slightly older
than that of section 1); only the repair step differs.

The hold figure is a clock-gating check that the timer infers on the test
clock mux, between scan_mode (an input on scan_clk) and the falling scan_clk
edge. It is a constraint matter, not a placement result.

5. Not checked
==============

No clock tree, routing or hold repair was run. Timing rests on estimated
wires, ideal clocks and the SRAMs' typical view.
