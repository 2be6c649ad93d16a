=================================
Run 016: island clock roots
=================================

1. Cause
========

In run 012 each island's clock switch and test clock mux were placed by
the global placer wherever their nets pulled them: the ck_ch gate and its
synchronizer flops joined the port band (they load a south port), the
clk_bd gate, join and mux went to the middle of the strip, and the island
registers sat in the FIFO column region up to 250 um away. No clock cell
may stand in the channels or the partitions, so the island trees were long
and unbuffered, and the tree builder delayed each partition's ck_ch pin by
215 to 360 ps to balance them.

2. Fix
======

Before the trees are built, each channel clock is split at its port. A
BUFx12f under the partition drives the partition's ck_ch pin alone, and a
chain of BUFx12f repeaters (at most 80 um apart, in the port band and then
up the column region) carries the clock to the island's switch and test
mux. These are moved beside the island's FIFO pair, at the mean height of
the island's registers, kept below the partition's north edge. The port
band buffers join the band's region, and all of them are kept from
resizing. The tree builder then builds each island tree from its mux and
balances it against the partition pin's view latency.

3. Figures
==========

The table compares run 015's top (``make ci`` from a clean build) with this
run, both from synthesis to the final stage, at SS for setup and at FF for
hold. This run rebuilt both levels with ``make build/nhe_top/17_final.odb
clocks`` on the RTL of run 015 with the bank's word insert written as a
loop of constant part-selects (the same function, and the same partition
figures). Clock figures are the flow's clock report in full_bin on the
final parasitics.

============================  =====================  =====================
Figure                        Run 015                Run 016
============================  =====================  =====================
Setup WNS, TNS (flow, final)  -228.5 ps, -74,496     +0.2 ps, 0
Hold WNS at FF (flow, final)  +0.7 ps                +10.6 ps
Setup WNS after CTS repair    n/a                    -25.8 ps
Partition ck_ch pin arrival   215 to 360 ps          84.9 to 124.6 ps
Island register means         n/a                    410.7 to 445.0 ps
Router markers                0                      0
Design area                   67,683 um2             67,597 um2
============================  =====================  =====================

Island means against the partition pin arrival plus the partition's own
322 ps mean: +4, -8, -1 and +8 ps for channels 0 to 3. The ECO stage took
setup from -23.1 to +0.2 ps. At the final stage no setup path fails in the
flow's own timing.

.. code-block:: text

   island roots: u_island1 root at (13.2, 143.7), 11 cells moved, 4 repeaters from ck_ch1 at x 189.0
   clock: full_bin ck_ch1 pins 721 insertion mean 438.2 max 444.6 min 434.0 spread 10.5 ps
   clock: full_bin ck_ch1 block pin u_part1/ck_ch arrival 124.0 ps
   clock: full_bin clk_bd pins 3348 insertion mean 414.9 max 427.3 min 405.6 spread 21.7 ps
   clock: full_bin clk_cfg pins 181 insertion mean 134.8 max 136.6 min 133.1 spread 3.5 ps
   timing: slow wns 0.2 ps, tns 0.0 ps, hold 35.2 ps
   timing: fast wns 96.6 ps, tns 0.0 ps, hold 10.6 ps

4. Open
=======

The partition's registers stand 407 to 446 ps behind the top's channel
clock port (pin arrival plus 322 ps), against the 380 ps that the
specification's insertion plan gives. The tree builder places its own root
and leaf buffer on each port net ahead of the partition pin buffer. The
clk_cfg leaves arrive at 135 ps against 415 ps for clk_bd, outside the
120 ps balance of the clock tree plan. No sign-off run has read this
layout in this record, and the fixed-insertion check of the DFI and
command ports was not run.
