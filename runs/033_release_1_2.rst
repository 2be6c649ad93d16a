===========================================
Run 033: release 1.2, first layout of both
===========================================

1. Change
=========

Release 1.2 applies eco/power_recovery.patch after release 1.1's patch
(specification, section 16): port clock gates on every SRAM, the spill
queues on a gated clock, the merge's data, the command slots and
write-back words, the FIFOs' output words and the stream sink buffers on
their own enables. The fixes and their expected gains are those of run 032.
Both levels were laid out anew from the patched RTL with the released
floorplan, grid and pin scripts and spare cells, at commit cc30b58 and its
successors, which change documents only.

2. Macro port gates in the clock tree
=====================================

The first partition layout left each bank macro's clock pins on their port
gate's own net. The clock tree report read:

.. code-block:: text

   clock: full_bin ck_ch pins 8884 insertion mean 331.9 max 524.9 min 321.7 spread 203.2 ps

An ICGx1 alone drove the 25.6 fF pin with 388 ps of slew (198 ps of
delay). Three steps of the clock tree stage followed, each judged on the
final clock report: a copy of the nearest leaf's buffer between gate and
pin, fed one buffer above the leaf's parent (spread 127.4 ps, the macros
now 100 ps early, because the nearest leaf was a net that fed the bank
gates); the bank macros fed from the bank gate, whose enable covers both
port enables, and only leaves that clock registers taken (84.0 ps, one
bank late, whose gate drove its leaves straight and read 159 ps of slew);
and a buffer of the leaf's cell put behind such a gate first.

.. code-block:: text

   clock tree: port_gate_trunk_14 behind g_slice\[1\].u_slice.g_bank\[3\].u_bank.u_clock_gate.u_icg
   clock: full_bin ck_ch pins 8884 insertion mean 333.1 max 360.9 min 323.7 spread 37.2 ps
   clock: reduced_bin clk_bd pins 8884 insertion mean 326.7 max 354.5 min 317.3 spread 37.2 ps

3. Hold on sign-off's extraction
================================

The last repair of both levels starts on OpenROAD's extraction of the fill
stage. On the partition it read 0.4 ps less hold than the router's own
extraction and repaired the ends under the 10 ps margin there:

.. code-block:: text

   eco: before wns -1.5 ps, hold -0.5 ps
   eco: hold -0.9 ps on sign-off's extraction
   eco: after wns 0.9 ps, hold 1.0 ps

4. Figures
==========

The table gives the first layout of each level against release 1.1
(run 031). Flow figures are the final stage's, at SS for setup and FF for
hold.

==============================  =================  =================  ===================
Figure                          Release 1.1        Release 1.2 part   Release 1.2 top
==============================  =================  =================  ===================
Power, sign-off (mW)            105.577 / 504.089  79.13 (see below)  see section 5
Setup, flow (ps)                +8.8 / +0.7        +0.9               -2.8 (u_part0 DFI)
Hold, flow (ps)                 +7.4 / +10.5       +1.0               +10.0
Router violations               0 / 0              0                  1 (V6 cut spacing)
Partition insertion, skew (ps)  341.7, 31.1        360.9, 37.2        n/a
Island match, worst (ps)        43.9               n/a                67.0 (island 2,
                                                                      reduced bin)
Spare cells                     none               8 groups, 104      20 groups, 240
                                                   cells, 0.26 %,     cells, 0.98 %,
                                                   28.4 um            31.2 um
==============================  =================  =================  ===================

The partition's power is sign-off's power check of this layout: 67.13 mW in
its instances and 12.0 mW of macro estimates, against 93.69 and 12.0 mW in
run 031. Releases 1.0 and 1.1 were rebuilt from commit cc30b58, whose
common scripts changed, and their final DEFs are byte for byte those of
run 031 (md5 f7b8b94b, 10b4fc9e and 12c119c3).

5. Open
=======

The top misses setup by 2.8 ps on four DFI inputs of u_part0 and island 2's
match by 7 ps in the reduced bin, and keeps one router violation: the first
top layout around release 1.2's partition, whose views arrive 15 ps later
than release 1.1's, was not balanced again in this run. signoff/pending
lists the flow's two misses. The top's whole sign-off, its release bars,
its project checks and the hand-off views of release 1.2 were not run.
