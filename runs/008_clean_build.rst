==============================================
Run 008: both levels from a clean build folder
==============================================

1. Setup
========

``make clean`` followed by
``make place-part views-part picture-part place-top check-floorplan`` built
both levels from the RTL, the design JSON files and the flow constraints as
they stood, in 60 s of wall time (8 threads for the partition, 4 for the
top). Both floorplan checks passed. ``make early`` then ran the sign-off
command's early checks on both placed DEFs (section 4).

2. Partition
============

The table gives the partition's figures.

==========================  ============================================
Figure                      Value
==========================  ============================================
Synthesis                   38,070 cells, 8,596 registers, 8,062.1 um2
                            with the SRAMs; estimate WNS -270.4 ps
Die and core                103.680 x 142.560 um; 101.520 x 138.240 um
Utilization                 62.64% at the floorplan, 64.69% placed
Instances placed            44,099
Scan                        8,590 scan flops in 4 chains
Setup WNS and TNS           -145.6 ps, -109,042 ps (119 failing ends)
Hold WNS                    +10.5 ps
Congestion                  will route; worst gcell 111%
SLVT share                  8.6% of cells synthesized, 9.5% placed
==========================  ============================================

Every failing path but the key lanes' last multiply stage starts at
wb_valid, as in run 002: the worst reaches the spill queue counts through 15
gates after 333 ps of input delay (-145.6 ps), and wb_valid reaches wb_ready
through one gate (-143.8 ps). The key lane stage misses by 95.7 ps with 19
gates and 582 ps of logic against 40 ps of wire.

3. Top
======

The table gives the top's figures.

==========================  ============================================
Figure                      Value
==========================  ============================================
Synthesis                   13,368 cells with the partitions and SRAMs,
                            3,917 registers
Die                         481.248 x 151.740 um, aspect 3.17
Utilization                 61.59% at the floorplan over the strip and
                            the columns, 69.39% placed
Instances placed            22,235, with 1,368 port buffers in the band
Setup WNS and TNS           -1,006.6 ps, -111,614 ps (73 failing ends)
Hold WNS                    +21.8 ps
Congestion                  will route; 3% of the die over 100%
SLVT share                  5.7% of cells synthesized, 15.5% placed
==========================  ============================================

The worst paths run in clk_bd from the egress FIFOs' write and read pointers
to the ingress FIFOs' head and tail registers in the other column, 360 to
515 um apart: nhe_sum's joint pop of the four ingress FIFOs waits on the home
egress FIFO's room, and the FIFOs stand at both die edges. The worst has 9
gates, 193 ps of logic and 1,718 ps of wire and buffers. The top's slack
moves by hundreds of ps from run to run (runs 004, 006) because of these
paths. The port buffers at the top are SLVT because the port buffering takes
the strongest of the smallest buffers.

4. Early sign-off
=================

``make early`` ran ``signoff run --early`` on both placed DEFs. Both levels
ended ``SIGNOFF PARTIAL`` with five checks passed (lock, placement, sdc,
constrained, exceptions) and the rest not run, as an early run does:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 7 s
   PASS  constrained  26 of 26 items passed, 123 s
   SIGNOFF PARTIAL nhe_part (not signed off): 5 passed; ...
   PASS  constrained  26 of 26 items passed, 62 s
   PASS  sdc          35 of 35 items passed, 62 s
   SIGNOFF PARTIAL nhe_top (not signed off): 5 passed; ...

The early run judges taps only by rows and cells; it does not judge slack.

A second build of both levels, after a change to the rule for the last flop
of a scan chain that moved no flop, gave the same figures to the last digit
at the same thread counts.

5. Not checked
==============

No clock tree, timing repair or routing was run, and no equivalence check.
Timing rests on estimated wires, ideal clocks and the SRAMs' typical view.
