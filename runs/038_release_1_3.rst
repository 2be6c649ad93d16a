==============================================
Run 038: release 1.3 built and signed off
==============================================

1. Run
======

Release 1.3's sources (releases 1.1 and 1.2's patches and the status patch) were patched into build/r13/src, and
release 1.3's top was synthesized and laid out around release 1.2's partition, whose build gave the released final
DEF (6ff36792). The top's final DEF is 3ba75dcb, and a second build from the same sources gave the same file. Both
levels then ran their whole sign-off, one after the other on 8 threads, and the project's own checks, the switch
cover run and ``make handoff`` followed. The top was built from commit 3ed483b, and the later commits changed documents
and the unknown-output check's RTL source alone.

===============================  ========  ==============================================
Step                             Minutes   Result
===============================  ========  ==============================================
Release 1.3's top, flow to GDS   10        flow check passes, both final netlists proved
Sign-off, partition              44        SIGNOFF PASS, 29 checks
Sign-off, top                    79        SIGNOFF PASS, 30 checks
make handoff                     1.5       34 files, every SDC read back with no fault
===============================  ========  ==============================================

The top's sign-off ran beside a CI run of the same commit, which is why it took longer than run 036's.

2. Status case
==============

The resets run (four lanes) and the lanes run (two lanes) were built twice, once with the whole patch and once with
the patch's RTL part left out.

.. code-block:: text

   without the RTL change, four lanes
   168662.500 ns rst_bd_n with no job: STATUS 0f000102 before, 0f000002 after
   168662.500 ns ERROR STATUS 0f000002 after rst_bd_n with no job, expected 0f000102
   without the RTL change, two lanes
     7868.500 ns rst_bd_n with no job: STATUS 0fff0002 before, 0f000002 after
     7868.500 ns ERROR STATUS 0f000002 after rst_bd_n with no job, expected 0fff0002
   with it, two lanes
     7868.500 ns rst_bd_n with no job: STATUS 0fff0002 before, 0fff0002 after
     7928.500 ns rst_cfg_n with no job: STATUS 0fff0002 before, 0fff0000 after
    11724.500 ns every reset together: STATUS 0f000000

Both runs failed without the change (BENCH FAIL, 4 errors each) and passed with it, in 26.2 s and 2.8 s. A first
form of the case was a run of its own, which made 13 runs, and the partition's sign-off failed its design check
("13 runs (at most 12)"), so the case moved to the end of the two runs. Make stops on a status patch that changes
another file, removes a bench line or changes the partition's RTL, which three bad patches showed.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS nhe_part_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nhe_top_r13: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ===========================  ===========================
Figure                          nhe_part_r13                 nhe_top_r13
==============================  ===========================  ===========================
Power on workload_full, TT      78.320 mW (goal 95.0)        339.107 mW (goal 453.6)
Setup, worst mode and corner    +5.1 ps, full_bin SS         +3.9 ps, full_bin SS
Hold, worst mode and corner     +6.7 ps, reduced_bin FF      +9.3 ps, reduced_bin FF
Static drop                     0.150 %                      1.184 %
Mutants, all and control        26 of 30, 15 of 20           28 of 30, 16 of 20
Coverage, lines and branches    98.2 %, 96.2 %               98.4 %, 97.3 %
Gate-level runs                 24 of 24                     24 of 24
Frozen pins and outline         4 of 4                       4 of 4
Bench runs together             76 s                         97 s
==============================  ===========================  ===========================

The partition's figures equal release 1.2's (runs 034 and 036). The top's setup margin fell from +9.3 ps to +3.9 ps
in the full bin and is +12.9 ps in the reduced bin. The flow's mode report of the same constraints reads the full
bin's tightest paths as a partition status bound into its clk_bd synchronizer (+2.9 ps), the DFI inputs (+7.4 ps) and
the command outputs (+7.9 ps), and the reduced bin's as the clk_cfg to clk_bd paths into the job registers (+6.4 ps),
which the trunk's derate narrowed. The bench's runs took longer while other runs shared the machine.

4. Project checks
=================

.. code-block:: text

   CLOCK CHECK PASS        reduced_bin clk_bd skew across the hierarchy: 50.3 ps
   CELL CHECK PASS         block SLVT 19878 of 206495 cells (9.6%)
   FLOORPLAN CHECK FAIL    utilization 60.17% on the final layout, target 62.0% +- 1.0
   SCAN PASS               20 of 20 chains, 4 of 4 in the partition
   XCHECK PASS             patched RTL and final netlists
   STATIC IR DROP PASS     0.203 / 0.207 % partition, 0.878 / 1.350 % top
   SWITCH COVER PASS       8 instances, 5 covers each, every one hit
   FIXED INSERTION FAIL    hold at FF: -91.4 ps full bin, -248.9 ps reduced bin
   FLAT TIMING FAIL        reduced_bin FF hold -11.1 ps over 589 endpoints

The trees of run 038 against the fixed figures, and the fixed-insertion check against release 1.2's layouts, are
given in the table below.

==================================  =================  ===================  =================
Item                                Figure             Release 1.2          Release 1.3
==================================  =================  ===================  =================
Partition leaves from ck_ch{n}      380 ps             380.1 to 474.3 ps    399.3 to 421.4 ps
Partition leaves from clk_bd        650 ps             435.2 to 471.8 ps    631.1 to 673.5 ps
Fixed, full bin, setup at SS        0 ps               -35.5 ps             +21.6 ps
Fixed, full bin, hold at SS         0 ps               +8.6 ps              +63.1 ps
Fixed, full bin, hold at FF         0 ps               -100.1 ps            -91.4 ps
Fixed, reduced bin, setup at SS     0 ps               -94.0 ps             +76.9 ps
Fixed, reduced bin, hold at SS      0 ps               -124.8 ps            +46.1 ps
Fixed, reduced bin, hold at FF      0 ps               -328.5 ps            -248.9 ps
Flat, reduced bin, hold at SS       0 ps               +26.1 ps             +1.1 ps
Flat, reduced bin, hold at FF       0 ps               +2.9 ps              -11.1 ps
==================================  =================  ===================  =================

The leaves are the fixed check's own reading at SS on the setup side. The three failing items and the top's
utilization stand in signoff/pending with their causes (Tomato-NHE Specification, section 17.4).

5. Not run
==========

The release bars (``signoff run --release``) did not run on release 1.3. ``make bench`` ran the resets and lanes
runs at four and two lanes only, and the whole bench ran under sign-off. The unit benches of tests/unit were written
against release 1.0's RTL and did not run on release 1.3's.
