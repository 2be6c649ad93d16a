==============================
Run 012: top routed to GDS
==============================

1. Setup
========

The top was built from synthesis to GDS on the views of run 011's
partition (4 threads), and ``signoff run signoff/nhe_top.toml --only
slack,electrical`` (111 s) read it. Partitions enter as their abstract and
their SS and FF views, and the tree builder takes each partition clock pin
as a sink with the view's latency.

2. Figures
==========

The table gives the flow's final figures.

==========================  ============================================
Figure                      Value
==========================  ============================================
Setup WNS, TNS at SS        -233.6 ps, -85,490.7 ps
Hold WNS at FF              -33.8 ps
Router markers              0
Wiring faults, unrouted     0, 0
clk_bd insertion at SS      top registers max 470.0 ps, mean 452.3 ps;
                            partition pins 104.6 to 120.0 ps plus the
                            partition's own 311 to 333 ps
Island means at SS          644.3, 592.1, 547.9, 651.7 ps
Partition ck_ch pins at SS  360.3, 240.1, 215.4, 346.9 ps
==========================  ============================================

Each island's mean stands within 60 ps of its partition's registers
(pin arrival plus the partition's 321 ps mean): -36, +36, +17 and -11 ps.
The clk_bd leaves of the partitions (about 420 to 435 ps) stand within
120 ps of the top's (452 ps mean), and clk_bd insertion stays under
650 ps.

3. Cause of the misses
======================

The island registers sit in the FIFO column regions, up to 250 um from the
channel clock port under their partition, and the clock reaches them
through the port band and the channels, where no clock buffer may stand.
Their own latency is 550 to 650 ps, so the builder delays each partition
clock pin by 215 to 360 ps to balance them. The partition's registers then
stand 530 to 680 ps behind the block pin, where the PHY budget assumes
380 ps, and the DFI inputs miss at the partition pins:

.. code-block:: text

   fail setup/full_bin/SS: -0.2258 ns (at least 0), dfi0_rddata_p0[31] to u_part0/dfi_rddata_p0[31]
   fail hold/full_bin/FF: -0.039627 ns (at least 0), dfi0_rddata_p0[122] to u_part0/dfi_rddata_p0[122]
   fail slew/full_bin/SS: 4 pins over; worst u_part2/ck_ch 0.05968 ns (at most 0.032)

The flow's final stage also lists 13 unconstrained endpoints in the top's
flow constraints (the partitions' rst_ch_n and scan_mode pins and the
AXI reset synchronizer's inputs), which the flow check fails on.

4. Open
=======

The island clocks need buffers on their way from the south ports, or the
islands nearer their partitions; that is a floorplan change that was not
made here. The top's first final extraction once reported 5,138 nets
touching another net's metal and kept no parasitics; the same stage run
again on the same ECO database passed. That was not explained. No whole
sign-off run has read the top.
