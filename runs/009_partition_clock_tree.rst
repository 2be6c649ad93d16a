=========================================
Run 009: partition clock tree and routing
=========================================

1. Cause
========

The first clock tree on the placed partition (RVT BUFx12 cells, clusters of
30 sinks within 40 um, estimate of M5 for clock wires) reached the
registers 432 to 442 ps after ck_ch by the builder's own count and 457 ps by
the timer with the late derate, over the specification's 380 ps. The root
alone takes 173 ps: two buffers from the south-edge pin to the core's
centre, the switch's gate and join, and the test clock mux. Below it the
builder balanced the free registers against the bank clock gates' branches
with up to 15 levels. The bank SRAMs' clock pins (25 fF each) hung on a
shared leaf then arrived 40 ps after the registers.

2. Fix
======

The tree is built of SLVT BUFx12 cells (about 450 cells, 1% of the
partition) with clusters of 50 sinks within 60 um. The SRAM clock pins are
lifted before the tree is built, and each SRAM is then driven by a copy of
its nearest leaf buffer on that leaf's parent net, so that its pins stand at
leaf depth without loading a register leaf.

The table gives insertion and spread at SS with estimated wires, from
``flow/nhe_part/clock_report.tcl`` (full_bin on ck_ch; reduced_bin reads
4.5 ps less).

============================  ==========  ==========  ===========
Tree                          Mean (ps)   Max (ps)    Spread (ps)
============================  ==========  ==========  ===========
RVT, 30 sinks, shared leaf    n/a         457         n/a
SLVT, 50 sinks, shared leaf   318.8       361.1       46.1
SLVT, 50 sinks, SRAM copies   318.9       336.6       21.6
============================  ==========  ==========  ===========

3. Router violations at the east bank column
=============================================

The first detailed routes left 2 to 6 markers, all at the east (R0) bank
column: shorts and spacing between an SRAM read-data pin's net and the
macro's own M4 supply bar 24 nm inside the pin. The routed DEF showed the
cause on rdata_out[0]: the router left the 24 nm pin by a via to M5 and
then grew the pin to M4's minimum area towards the bar. Moving the column by
part of an M3 or M5 pitch, an M4 blockage over the macro, and rerouting the
nets after destroying their wires did not cure it (2, 3, 6 and 28 markers).
An M5 signal blockage 0.12 um wide along each bank's pin edge did: the
same netlist routed with 0 markers, and every build since has.

4. Result
=========

The first routed partition (netlist from the RTL before the stream-port
changes) went to GDS with 0 router markers, 0 wiring faults and no
unrouted net. ``signoff run --only slack,electrical`` on it read:

.. code-block:: text

   fail setup/full_bin/SS: -0.1381 ns ... wb_valid to ...u_spill_queue.entry_count[0][1]
   fail output_setup/scan_shift/SS: -0.37096 ns ... wb_valid to wb_ready
   fail hold/full_bin/FF: -0.001604 ns ... dfi_rddata_p1[90] to ...u_capture.pin_data[90]
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ch_n

The setup misses are the RTL paths of runs 002 to 008. rst_ch_n feeds the
hand-placed reset gate and clock switch, which buffer_ports leaves out;
the repair stage now puts a port buffer on every such input (rst_ch_n and
scan_mode in the partition).

5. Not checked
==============

Skew was measured as the spread of register and SRAM clock-pin arrivals,
not by register pairs. The router cure was not tried on the west column
alone, which routed clean without it.
