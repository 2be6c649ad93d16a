=======================================
Run 007: timing repair on the placement
=======================================

1. Purpose
==========

The flow stops at detailed placement with electrical repair only. To see how
much of the partition's miss timing repair can take, the placed database of
run 005's first column (38,143 cells, no capture fence) was loaded in a
scratch session, given ``repair_timing -setup`` and legalized again. The
script was a scratch file under the build folder and is not part of the
flow.

2. Results
==========

The table gives the figures before and after the repair.

=====================  ===========  ===========
Figure                 Placed       Repaired
=====================  ===========  ===========
Setup WNS              -163.2 ps    -131.6 ps
Setup TNS              -146,271 ps  -112,243 ps
=====================  ===========  ===========

Repair resized 17,799 cells (15,404 of them to another threshold flavour),
added 510 buffers and took out 541, leaving 9,086 um2 of cells. It could not
meet the clock. After it, the paths from wb_valid into the spill queues still
miss by up to 131.6 ps (12 to 13 gates after 333 ps of input delay), wb_valid
to wb_ready by 123.5 ps, and the key lane's last multiply stage by 94.3 ps
with 20 gates, 602 ps of logic and 18 ps of wire. Timing repair alone will not
close these; they need RTL changes.

3. Not checked
==============

The threshold share after repair was not counted.
