=====================================================
Run 011: partition on the latest RTL, flow figures only
=====================================================

1. Setup
========

The key-lane, merge and command-port RTL changed again during run 010's
sign-off, and ``make`` rebuilt the partition from synthesis to its final
files and views, with the port-buffer repair of run 009. No sign-off run
has read this layout, and its GDS was not streamed again.

2. Figures
==========

The table compares the flow's final figures of runs 010 and 011.

==========================  ============  ============
Figure                      Run 010       Run 011
==========================  ============  ============
Setup WNS at SS             -8.4 ps       +1.1 ps
Setup TNS at SS             -53.8 ps      0
Hold WNS at FF              -3.8 ps       -5.1 ps
Router markers              0             0
Insertion max at SS         340.1 ps      342.6 ps
Spread, full_bin            31.2 ps       27.5 ps
Spread, reduced_bin         31.2 ps       27.5 ps
Cell area                   n/a           9,467 um2
==========================  ============  ============

The hold miss is again the DFI capture registers at FF.
