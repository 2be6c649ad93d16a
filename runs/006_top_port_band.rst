=====================================
Run 006: a port band for port buffers
=====================================

1. Cause
========

In run 004 the placer used the port band under the partitions as a free
lane along the die: nhe_sum's registers and other strip logic sat there,
between the two FIFO columns. The floorplan reserves the band for the
buffers of the 1,356 south ports.

2. Fix
======

The band is now an exclusive region. Only the buffers of south ports, and
repeaters that carry such a port's net further, join its group once repair
has put them in. The floorplan check holds the band to that.

3. Before and after
===================

Both runs placed the same top netlist (13,398 cells) with the same partition
views; only the band's region differs. The table gives the placed figures.

========================  ===========  ===========
Figure                    Open band    Band fenced
========================  ===========  ===========
Setup WNS                 -231.9 ps    -315.9 ps
Setup TNS                 -11,116 ps   -15,934 ps
Hold WNS                  +21.0 ps     +21.1 ps
Die over 100% routing     2%           3%
Tracks over 115%          21           178
========================  ===========  ===========

Reserving the band costs 84 ps of WNS at placement and more congestion in
the strip, because the logic between the two FIFO columns now has only an 18
row strip to lie in. The band is kept, since the floorplan reserves it. The
cost is one more sign that the die-wide clk_bd paths of run 004 need a
register stage in the RTL.
