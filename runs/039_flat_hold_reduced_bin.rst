=====================================================
Run 039: flat hold at FF in the reduced bin, trials
=====================================================

1. The miss
===========

Release 1.3's top (run 038, final DEF 3ba75dcb) misses flat timing's hold at FF in the reduced bin by 11.1 ps on
589 endpoints, every one a DFI capture register: 260 in each of partitions 0 and 1, 10 in partition 2 and 59 in
partition 3. Release 1.2's top met the same session with +2.9 ps (run 036). The worst path, as the session reads it:

.. code-block:: text

   Startpoint: dfi1_rddata_p0[113] (input port clocked by clk_bd)
   Endpoint: u_part1/g_slice[0].u_slice.u_capture.pin_data[113]$_DFF_P_
     336.6  336.6   clock network delay (propagated)      reference u_part3/...hold1_word[48], early
       0.0  336.6 v input external delay
       9.7  346.3 v input8366/Y (BUFx6f_ASAP7_75t_SL)     the top's port buffer
      50.3  396.6 v u_part1/g_slice[0].u_slice.u_capture.pin_data[113]$_DFF_P_/D
     392.9  392.9   clock network delay (propagated)      capture register, late
       8.0  400.9   clock uncertainty
       0.0  400.9   clock reconvergence pessimism
       6.8  407.8   library hold time
     -11.1          slack (VIOLATED)

2. Diagnosis
============

The input delay counts from the register nearest the mean clk_bd arrival over the 41,744 clk_bd registers of the
block, 35,512 of them in the partitions, so the reference sits among the partitions' own registers. Its mean of early
and late arrival is 362.1 ps at FF and the capture register's is 367.9 ps, so 5.8 ps of the gap is skew. The other
49.6 ps is the early and late spread of the two clock paths, which run some 360 ps at FF and carry no credit for
their common path. The clk_bd trunk is 14.6 ps of that spread. Before the trunk the partitions' mean leaf was 435 ps
at SS (release 1.3's clock tree stage, ahead of the trunk), so the spread was smaller in the same proportion.

On run 038's layout, flat timing reads every DFI input's hold at FF in the reduced bin 20.2 ps (within 0.2 ps) below
the top's own timing through the partition's view, which counts from the top's own registers. The session of the
full bin reads flat setup at SS 1.3, 13.7, 10.7 and 3.0 ps below the top's own on channels 0 to 3, within 0.5 ps.

Two levers are left at the top. Hold delay between a port buffer and its partition pin costs full-bin setup at SS,
where a failing DFI input keeps 5.1 to 15.6 ps in flat timing and at least 7.4 ps at the top. The trial stage below
read the delay of each choice on the routed layout:

=============================  ===========  ===========
Choice                         At FF        At SS
=============================  ===========  ===========
Weaker port buffer             0.3-4.7 ps   0.4-9.0 ps
HB1xp67, SLVT                  12.6 ps      25.5 ps
HB2xp67, SLVT                  17.8 ps      39.1 ps
HB3xp67, SLVT                  23.8 ps      54.6 ps
HB4xp67, SLVT                  30.4 ps      71.5 ps
=============================  ===========  ===========

The delay thus costs some 1.8 to 2.3 ps of setup at SS for each ps of hold at FF. At a cost of 2, 305 of the 586
failing DFI inputs have less setup room, the least of flat timing's, the fixed-insertion check's and the top's own,
than twice their shortfall. The other lever is the reference. The top's own registers and the islands, 14.9 % of the
clk_bd registers, move it by 0.149 ps for each ps that they go later at FF, and a partition that goes later gains the
others 0.21 ps for each ps that it loses itself. The top's clk_bd leaves cannot go far: the reduced bin's command
outputs count from the top's own clk_bd registers, and the flow's constraints keep 11.9 to 16.1 ps of hold at FF
there, since the register that they take as reference sits 13.5 ps later at FF than the one that the reduced
bin's own constraints take in a session of the layout tool. Each ps of shift at SS takes some 0.55 ps of that hold.

3. Trials
=========

The trial stages start from the hold and slew repair of release 1.3's flow and feed no release file. The first moves
the top's own clk_bd leaves, the islands in the reduced bin and clk_cfg later by a set shift, measured on the
extracted routed wires at SS, and brings partitions 2 and 3 5 ps past partition 1, which keeps its tree with partition
0. Flat timing, the fixed-insertion check and the top's own timing then write each DFI input's slack, and the second
stage gives each input that is short of 1 ps of flat hold the weaker port buffer or delay cell that meets it within
its setup room less 1 ps, or the one that comes nearest. ``make flat-hold-trial-r13`` builds both and runs every flat
and fixed session on the result.

=================================  ===================  ===================  ===================
Session                            Run 038              Trial A, shift 40    Trial B, shift 22
=================================  ===================  ===================  ===================
Flat, reduced bin, hold at FF      -11.1 ps, 589 ends   -4.0 ps, 457 ends    -2.2 ps, 51 ends
Flat, reduced bin, hold at SS      +1.1 ps              +5.4 ps              +6.9 ps
Flat, reduced bin, setup at SS     +6.4 ps              -4.9 ps              +3.9 ps
Flat, full bin, setup at SS        +5.1 ps              -4.9 ps              -0.6 ps, 14 ends
Flat, full bin, hold at FF         +8.8 ps              not run              +9.2 ps
Flat, scan shift, hold at FF       0.0 ps               not run              +3.8 ps
Fixed, full bin, setup at SS       +21.6 ps             not run              +21.6 ps
Fixed, reduced bin, hold at SS     +46.1 ps             not run              +55.1 ps
Fixed, reduced bin, hold at FF     -248.9 ps            not run              -243.5 ps
Flow's constraints, hold at FF     +11.1 ps             -12.2 ps             -2.6 ps
=================================  ===================  ===================  ===================

Trial A is an earlier form of the first stage, with no DFI sizing. It moved the top's own leaves by 40 ps and clk_cfg
by 46.5 ps, and the 6.5 ps between them is the setup miss on clk_cfg to clk_bd in both modes. The form in the tree
trims every buffer of each chain and aims clk_cfg at the shift that the clk_bd leaves reach, and it placed both within
1.2 ps of their aims in trial B. In both trials the flow's hold misses on partition 0's command outputs
(cmd0_data[55]), which count from the later top. Trial B changed 951 port buffers and added no delay cell, since none
fit the setup room, and left 312 inputs short of the aim of 1 ps by up to 3.5 ps. Its 14 setup misses show that the
room, read before the route, was spent to within 1 ps and that the routed buffers came out slower.

A third trial ran on paper. A model of every DFI input's flat hold and setup room, with the shifts' effect on the
reference and the measured costs, took every top shift from 0 to 40 ps and partition leads up to 27 ps at SS under
the flow's hold on the command outputs. Its best margin is +0.6 ps, and for trial B it gave +0.1 ps where the layout
read -2.2 ps of hold and -0.6 ps of setup, so no layout was built from it.

4. Result
=========

Flat hold at FF in the reduced bin stays listed at -11.1 ps on release 1.3's layout, which is unchanged. The DFI
input paths cannot carry the hold that the trunk's spread takes, because the partition's part of each path, 50 ps
at FF and 115 ps at SS, leaves the top too little full-bin setup for delay, and the only clock lever at the top
moves the reference by 15 % of its own shift while it takes the command outputs' hold at FF one for one. Meeting it
needs DFI input paths in the partition that keep more setup at SS for the same delay at FF, or a shorter clk_bd
trunk, which the fixed insertion rules out. Neither is a change of the top, and neither was tried.

The table reader of the sizing stage stopped on a table that the session's figures file had overwritten ("unparsed
line ... check flat"), and the tables now have a name of their own.

5. Not run
==========

No sign-off ran on either trial, and the trials' GDS and views were not made. Trial A's stage script is not in the
tree in the form that ran. The figures of trial B come from ``make flat-hold-trial-r13`` on commit 7d679c6.
