==================================================
Run 031: release 1.1, the software abort as an ECO
==================================================

1. Change
=========

Release 1.1 adds the ABORT bit of CTRL (Tomato-NHE Interface Specification,
sections 3.3, 4 and 10.2). nhe_axi_lite raises a one-clk_cfg-cycle request
at an accepted ABORT while BUSY, and nhe_job_ctl takes it in its switching
and running states as it takes a channel reset. ID reads version 2. The RTL,
model and bench changes are the patch in eco/, which make applies to a copy
of the sources. The released RTL and scripts are unchanged, and ``make``
still builds release 1.0.

2. Netlist change
=================

The patched RTL was synthesized with the top's script. The layout tool's
netlist comparison, given that netlist as it stood, took every released
scan flop back to a plain flop and removed the scan enable tree:

.. code-block:: text

   ECO-0022 ... 1 come, 0 go, 6361 change their kind
   ECO-0023 Of 165465 cells 8722 go and 6398 come; 12962 nets have other pins

Synthesis knows no scan, which layout adds. flow/nhe_top_eco/eco_netlist.py
now carries the released scan cells, enables and chains onto the new
netlist by register name and stitches the new register into the released
chain beside u_axi.aborted. The comparison then found the functional change
alone:

.. code-block:: text

   ECO-0020 Of 28846 inputs of registers, blocks and output ports 5 get another signal.
            19 gates of the new netlist come, ... The solver proved 701 nets equal and gave up on 0.
   ECO-0023 Of 32407 cells 3 go and 33 come; 16 pins of cells that stay change nets; 85 nets have other pins.

A first try stopped at ECO-0017 on the hand-placed clk_bd test multiplexer,
which is dont_touch. The stage frees the hand-placed cells for the
comparison, holds them again after it, and fails if one changed (none did).
Every released cell is fixed before the change, so the 33 new cells took
free sites in the strip (x 230.2 to 240.4 um, y 146.9 to 155.3 um), far from
the port band and the DFI feeds, and no released cell moved.

3. Repair
=========

The top's repair step with the flow's margins (setup 0, hold 10 ps) found
one endpoint under the hold margin, the data pin of u_job.state[1] at
7.9 ps, and added 103 hold buffers and 17 tie-cell buffers on released nets
(153 cells added, 129 released cells rewired). The repair now keeps no hold
margin, so it mends only what the change breaks, and did nothing here.
Sign-off then read that pin at 3.8 ps at FF, where the flow read 8.9 ps in
the same mode, against 8.1 ps for the released paths. One BUFx2 before it,
listed in the ECO's settings, brought the flow's figure to 21.4 ps and
sign-off's worst hold back to the released path.

==========================  ===========================  ===========================
Mode and check              Release 1.0 (run 030)        Release 1.1 (run 031)
==========================  ===========================  ===========================
full_bin setup, SS          +1.1 ps, dfi2_rddata_p0[62]  +1.1 ps, the same path
                            to u_part2
full_bin hold, FF           +12.6 ps, island 0 pointer   +12.6 ps, the same path
                            synchronizer scan input
reduced_bin setup, SS       +73.2 ps, u_ingress_pipe1    +37.7 ps, u_axi.finish_ack
                            to u_sum.word[20]            to u_job.ctl_hash_mult[13]
reduced_bin hold, FF        +8.1 ps, island 3 rd_gray    +8.1 ps, the same path
                            to its synchronizer
scan_shift setup, SS        +110.7 ps, island 2 switch   +110.7 ps, the same path
scan_shift hold, FF         +11.2 ps, island 1 to        +11.2 ps, the same path
                            island 0 scan input
==========================  ===========================  ===========================

The new worst reduced-bin setup path runs from clk_cfg into the job
registers' load enable, which the changed state decode now feeds. It is a
1 ns path with 37.7 ps to spare.

4. Frozen layout and size
=========================

.. code-block:: text

   PASS  frozen       9 of 9 items passed
         note: placement: frozen.except allows 3 changes
         note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=34 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=97

Ports, pins, pin order, outline, placement, clock trees and the M8 and M9
layers are unchanged, but for the three released gates that the change
removes and the new register on a released clk_cfg leaf. The goals are the
figures of this change (Tomato-NHE Specification, section 15.4).

5. Bench and review
===================

The patched bench adds the soft_abort run (Tomato-NHE Specification,
section 12.1). Measured from ABORT's write response, DONE came after 10 ns
while the switches moved, 24 ns in the merge and in write-back, 30 ns in
key intake, and 74 ns in the full-bin bank clear, 112 ns after START's
response against the 224-cycle bound. A spill add held behind cmd_ready
held DONE until it moved (15 ns after), and a spill clear held until
rst_ch3_n until 20 ns after the release. The design review (Tomato-NHE
Design Review, section 5) adds E4 to E8. An RTL copy in which the request
also acts in the release state passed every bench run, so nhe_job_ctl now
asserts that the request sets ABORTED only while switching or running, and
soft_abort stops at that assertion on such a copy. The switch cover script
on soft_abort (``make switch-cover-eco``, commit cd587aa) hit all five
covers of all eight clock switches, with no switch assertion firing.

The partition's mutants 94 and 98 act only at slice 0's spill queue
entries 15 and 3 with a bin-0 spill. spill_stall now walks the tail with
single bin-0 openings to entries 2 and 3 and to entries 13 to 15, and
catches both.

6. Make signoff of both releases
================================

A clean clone of commit cd587aa, with an empty build folder, ran ``make
signoff`` in 112 minutes and then ``make handoff``. It rebuilt the
partition, release 1.0's top and the ECO, signed off all three and ran the
project's checks on both top databases. A second clean clone of the same
commit passed ``.ci/run`` with an empty HOME in 34 minutes beside it.

.. code-block:: text

   SIGNOFF PASS nhe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nhe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nhe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition and release 1.0's top left runs/signoff.csv as run 030 wrote
it, and the ECO wrote its first rows. ``signoff run --release`` on the ECO's
configuration then passed, with its figures within those rows:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS nhe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

==============================  ==================  ==================  ==================
Figure                          nhe_part            nhe_top, 1.0        nhe_top_eco, 1.1
==============================  ==================  ==================  ==================
Setup, worst mode and corner    +9.5 ps             +1.1 ps             +1.1 ps
Hold, worst mode and corner     +6.5 ps             +8.1 ps             +8.1 ps
Static drop                     0.160 %             1.243 %, 1.137 %    1.243 %, 1.137 %
Mutants, all and control        26 of 30, 16 of 20  29 of 30, 16 of 20  29 of 30, 17 of 20
Coverage, lines and branches    97.9 %, 95.8 %      98.0 %, 96.7 %      98.2 %, 97.0 %
Gate-level runs                 22 of 22            22 of 22            24 of 24
Frozen layout                   n/a                 n/a                 9 of 9
ECO goals                       n/a                 n/a                 34, 3, 0, 0, 97
==============================  ==================  ==================  ==================

The project's checks passed on both tops. The figures are equal but for
flat timing, where the new clk_cfg path into the job registers takes the
reduced bin's setup from +62.4 ps to +21.3 ps.

==========================  ==========================  ==========================
Check                       Release 1.0 top             Release 1.1 top
==========================  ==========================  ==========================
Clock trees                 pass                        pass, clk_cfg tree 182
                                                        sinks
SLVT share                  8.3 % top, 9.6 % block      8.3 % top, 9.6 % block
Final floorplan             61.86 % routed              61.89 % routed
Scan shift                  20 of 20 chains             20 of 20 chains, scan_in[17]
                                                        1,591 flops
Unknown outputs             none                        none
Flat timing setup           +7.2 ps full, +62.4 ps      +7.2 ps full, +21.3 ps
                            reduced                     reduced
Flat timing hold            +5.7 ps                     +5.7 ps
Fixed insertion             +35.6 ps setup, +42.3 ps    +35.6 ps setup, +42.3 ps
                            hold                        hold
Static drop, own check      1.294 %, 1.435 %            1.294 %, 1.435 %
==========================  ==========================  ==========================

``make handoff`` then built all 51 views, those of release 1.1's top
beside release 1.0's. Release 1.1's abstract matched all 1,514 signal pins
to its layout, and its three standalone constraint files read back with no
fault.

7. Not checked
==============

The soft_abort run does not sweep the ABORT over the first cycles after
START, and does not present a second command after the abort (findings E4
and E5 of the review rest on the reviewer's simulation). A command held
behind cmd_ready and ended by rst_bd_n, rather than rst_ch{n}_n, was not
run. The KEY_LANES 2 and 3 benches do not run soft_abort. The bench's runs
take about 40 s together, at the sign-off command's guideline, and were
over it by up to 3 s on a loaded machine.
