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
floorplan, grid and pin scripts and spare cells. The first layout (commit
cc30b58) sized the partition from its own netlist, one die grid step wider
than release 1.1 (110.16 against 109.728 um), which sign-off's frozen table
found (545 pins moved, outline changed). The second layout, with the
released die width, still failed frozen on 548 pins: the pin placer orders
pins by the netlist. Both levels now move every signal pin to its place in
release 1.1's pin stage (flow/common/released_pins.tcl), and sign-off's
frozen table passes at both levels. The figures below are of that third
layout.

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

The table gives the third layout of each level against release 1.1
(run 031). Flow figures are the final stage's, at SS for setup and FF for
hold.

==============================  =================  =================  ===================
Figure                          Release 1.1        Release 1.2 part   Release 1.2 top
==============================  =================  =================  ===================
Power, sign-off (mW)            105.577 / 504.089  81.64              353.34
Frozen (ports, pins, outline)   n/a                pass               pass
Setup, flow (ps)                +8.8 / +0.7        -0.9 (DFI)         -3.6 (u_part3 DFI)
Hold, flow (ps)                 +7.4 / +10.5       +2.6               +10.2
Router violations               0 / 0              0                  0
Island match, worst (ps)        43.9               n/a                70.7 (island 1,
                                                                      reduced bin)
Utilization, final layout       63.41 %            64.97 %            n/a
Spare cells                     none               8 groups, 104      19 groups, 228
                                                   cells, 0.26 %,     cells, 0.97 %,
                                                   28.1 um            35.0 um
==============================  =================  =================  ===================

The partition's whole sign-off of the third layout ended SIGNOFF PASS with
29 checks (frozen, slack, gate-level runs, mutants, DRC, LVS and IR drop
among them), and its figures are recorded in runs/signoff.csv:

.. code-block:: text

   figures: ... cell_area_um2=7454.1 ... power_mw=81.637 period_ns=0.66667 setup_slack_ns=0.000199 hold_slack_ns=0.005152 ...
   SIGNOFF PASS nhe_part_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power falls from 105.577 to 81.637 mW (-22.7 %). Sign-off's power check run
alone on the top (each partition counted at 81.64 mW, its own run's figure)
gives 353.34 mW against 504.089 mW (-29.9 %, goal 453.6 mW); the FIFO
macros fall from 54.38 to 3.87 mW in its instance table, most of the top's
own share of the fall. Sign-off reads setup at
+0.2 ps and hold at +5.2 ps, where the flow reads setup at -0.9 ps.
The first layout's partition read 79.13 mW. Releases 1.0 and 1.1 were
rebuilt from commit cc30b58, whose common scripts changed, and their final
DEFs are byte for byte those of run 031 (md5 f7b8b94b, 10b4fc9e and
12c119c3). A clean CI run of commit 215f4c9 passed in 53 minutes.

5. Open
=======

Both levels miss setup at the DFI inputs in the flow: the partition by
0.9 ps at two captures (sign-off reads +0.2 ps), the top by 3.6 ps on two
inputs of u_part3. With
release 1.1's pins the partition's DFI captures keep less than release
1.1's 8.8 ps, and the top's share of the DFI budget lacks the difference.
The partition's final utilization is 64.97 % in release 1.1's outline,
over the 63 % +- 1 target and release 1.1's 63.41 %, and island 1 matches
its partition to 70.7 ps in the reduced bin. signoff/pending lists each.
The top's spare groups reach 35.0 um, not 30, to stay within 1% of its
cells. The top's whole sign-off (its power check alone was run), the partition's
release bars, the project's
checks on release 1.2 beyond those named here and its hand-off views were
not run.
