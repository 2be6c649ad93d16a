===================================================
Run 037: fixed insertion against the PHY's edge
===================================================

1. Check
========

The fixed-insertion check used to clock every partition register exactly at the fixed figure and to launch the
port's outside delay from the same figure, so both ends moved together and no tree could fail it. It now times every
DFI and command port against a virtual clock at the figure after the block's clock pin, with the partition registers
on their real propagated trees, and judges hold at SS beside setup at SS and hold at FF. Flat timing got the same
third session. Both ran on release 1.2's final layouts of a clean build (final DEFs 6ff36792 and 1262f2d8, as in runs
034 and 036), which are the bad input that the new check must fail.

.. code-block:: text

   FIXED INSERTION
     mode         corner  check  WNS ps  TNS ps    failing  also                                       result
     full_bin     FF      hold   -100.1  -16866.3  308      leaves 204.7 to 274.3 ps against 380       FAIL
     full_bin     SS      hold   8.6     0.0       0        leaves 327.0 to 408.5 ps against 380       pass
     full_bin     SS      setup  -35.5   -2275.3   126      leaves 380.1 to 474.3 ps against 380       FAIL
     reduced_bin  FF      hold   -328.5  -94989.3  308      leaves 239.7 to 283.8 ps against 650       FAIL
     reduced_bin  SS      hold   -124.8  -27102.6  308      leaves 374.3 to 417.6 ps against 650       FAIL
     reduced_bin  SS      setup  -94.0   -88358.3  1050     leaves 435.2 to 471.8 ps against 650       FAIL

Channels 1 and 2 leave their partitions 80 ps later than channels 0 and 3, and their command outputs miss setup by
35.5 ps. The reduced bin's leaves stand some 200 ps ahead of 650 ps, so the DFI inputs miss setup and the command
outputs hold. Flat timing passes release 1.2 in all nine sessions, with +26.8 ps and +26.1 ps of hold at SS in the two
functional modes.

2. Cause of the late channels
=============================

The clock path of channel 1's partition pin at SS reads as below. The tree builder hung a root and a leaf buffer of its
own between the port and the two feeds that the island roots place at the port, placed them between the partition
and the island's column, and the long port net and the island's repeater net cost some 70 ps. The island balance then
padded nothing, because the island was as late.

.. code-block:: text

   24.5   85.3    0.0  333.3 v ck_ch1 (in)
    2.6   15.6   85.1  418.5 v clkbuf_0_ck_ch1/Y (BUFx12f_ASAP7_75t_SL)
   26.5   21.2   20.3  438.7 v clkbuf_leaf_0_ck_ch1/Y (BUFx12f_ASAP7_75t_SL)
    3.4   14.3   56.1  494.8 v ck_ch1_part9812/Y (BUFx12f_ASAP7_75t_SL)
         14.3    0.4  495.3 v u_part1/ck_ch (nhe_part)

3. Trials
=========

Release 1.3's clock tree steps (Tomato-NHE Specification, section 17.2) ran on release 1.2's placed top and its
netlist, through routing, twice. The first aimed the full bin's mean leaf at 380 ps, the second at 410 ps. Both put a
trunk of 9 delay buffers after the clk_bd pin, and removed 2 to 6 tree buffers from each channel clock port.

=================================  ===================  ===================
Check and session                  Aim 380 ps           Aim 410 ps
=================================  ===================  ===================
Full bin leaves at SS, routed      370.1 to 392.0 ps    399.3 to 421.3 ps
Fixed, full bin, setup at SS       -3.5 ps (DFI)        +34.5 ps
Fixed, full bin, hold at SS        +93.8 ps             +61.9 ps
Fixed, full bin, hold at FF        -98.4 ps             -102.2 ps
Fixed, reduced bin, setup at SS    +67.2 ps             +79.1 ps
Fixed, reduced bin, hold at SS     +56.4 ps             +29.2 ps
Fixed, reduced bin, hold at FF     -232.6 ps            -252.9 ps
Flat, full bin, setup at SS        -2.8 ps              +3.8 ps
Flat, reduced bin, hold at FF      -12.0 ps             -7.7 ps
=================================  ===================  ===================

At the figure the fixed check found the DFI inputs at -3.5 ps of setup and the command outputs at +50 to +55 ps,
which set the full bin's lead of 30 ps. The estimate on placement parasitics read the mean leaf 9 ps later than the
routed layout. Hold at FF on the command outputs fails in both trials by about the tree's own shrink at FF, where the
leaves arrive at 0.53 to 0.55 of their SS insertion while the PHY's edge stays at the figure. An output that meets
setup at SS in the full bin cannot also meet that hold, so it is listed and not repaired. Flat timing's hold at FF on
the reduced bin's DFI inputs lost some 11 ps to the 5% derates on the 200 ps trunk, which the port's reference
register and the capture register both carry with no credit for the common path. The DFI paths keep only a few ps
of setup at SS in the full bin, so no hold delay can go in.

4. Not run
==========

The trials used release 1.2's netlist, not release 1.3's. No sign-off ran on them.
