=================================================
Run 036: make signoff of all three releases
=================================================

1. Run
======

A clean clone of commit 442e9f1, with an empty build folder, ran ``make
signoff`` on 8 threads, which is ``make signoff-r11`` and then ``make
signoff-r12``. Beside the second half, ``signoff run --release`` ran on both
configurations of release 1.2 with 6 threads, on the layouts that ``make
signoff`` had built, and ``make handoff`` followed at the end. All figures
in this record come from that clone.

===============================  ==========  ========  ==============================
Step                             Start       Minutes   Result
===============================  ==========  ========  ==============================
Releases 1.0 and 1.1 rebuilt     08:32       8         final DEFs as released
Sign-off, partition (1.0, 1.1)   08:40       19        SIGNOFF PASS, 28 checks
Sign-off, release 1.0 top        08:59       32        SIGNOFF PASS, 29 checks
Sign-off, release 1.1 top        09:31       49        SIGNOFF PASS, 30 checks
Project checks, both tops        10:20       9         pass
Release 1.2 rebuilt              10:29       8         final DEFs as in run 034
Sign-off, release 1.2 partition  10:37       39        SIGNOFF PASS, 29 checks
Sign-off, release 1.2 top        11:16       54        SIGNOFF PASS, 30 checks
Project checks, release 1.2      12:10       4         pass but for final utilization
Release bars, 1.2 partition      10:41       49        SIGNOFF PASS, 30 checks
Release bars, 1.2 top            11:30       56        SIGNOFF PASS, 31 checks
make handoff                     12:20       4         85 files, every SDC read back
===============================  ==========  ========  ==============================

``make signoff`` took 222 minutes in all: 117 for release 1.0 and 1.1 and
105 for release 1.2. The release 1.2 sign-offs ran beside the release bars,
which is why they took longer than in run 034.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS nhe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nhe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nhe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS nhe_part_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nhe_top_r12: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS nhe_part_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nhe_top_r12: 31 passed; not applicable: antenna, rebuilt, faults

Each of the five recording runs left runs/signoff.csv unchanged, so every
figure of the three releases equals the figure recorded before (runs 030,
031 and 034). The final DEFs have the released checksums (partition
f7b8b94b, release 1.0 top 10b4fc9e, release 1.1 top 12c119c3) and those of
run 034 for release 1.2 (partition 6ff36792, top 1262f2d8).

The table gives the sign-off figures of release 1.2 from this run.

==============================  ===========================  ===========================
Figure                          nhe_part_r12                 nhe_top_r12
==============================  ===========================  ===========================
Power on workload_full, TT      78.320 mW (goal 95.0)        339.558 mW (goal 453.6)
Setup, worst mode and corner    +5.1 ps, full_bin SS         +9.3 ps, full_bin SS
Hold, worst mode and corner     +6.7 ps, reduced_bin FF      +11.3 ps, reduced_bin FF
Static drop                     0.150 %                      0.868 %
Mutants, all and control        26 of 30, 15 of 20           28 of 30, 16 of 20
Coverage, lines and branches    97.9 %, 95.8 %               98.2 %, 97.0 %
Gate-level runs                 24 of 24                     24 of 24
Frozen pins and outline         4 of 4                       4 of 4
==============================  ===========================  ===========================

3. Project checks
=================

Every project check passed on releases 1.0 and 1.1 with run 031's figures
(flat timing +7.2 ps setup and +5.7 ps hold, fixed insertion +35.6 ps and
+42.3 ps, drop 1.294 % and 1.435 % at the top). On release 1.2 all passed
but one item of the floorplan check:

.. code-block:: text

   pass utilization 62.62% on the final layout, target 63.0% +- 1.0
   FAIL utilization 60.50% on the final layout, target 62.0% +- 1.0
   FLOORPLAN CHECK FAIL (1)

==========================  ==============================================
Check on release 1.2        Result
==========================  ==============================================
Clock trees                 pass, partition skew 21.6 ps, island match up
                            to 38.8 ps, clk_bd across levels 54.9 ps
SLVT share                  9.7 % partition, 9.8 % top, 9.7 % block
Final floorplan             partition pass (62.62 %), top 60.50 % (listed)
Scan shift                  4 of 4 and 20 of 20 chains
Unknown outputs             none, on the RTL and the final netlists
Flat timing                 +2.9 ps setup (full_bin SS), +2.9 ps hold
                            (reduced_bin FF)
Fixed insertion             +37.6 ps setup, +42.8 ps hold in the full bin
Static drop, own check      0.203 % and 0.207 % partition, 0.798 % and
                            1.063 % top
==========================  ==============================================

signoff/pending lists the top's utilization. Release 1.2 keeps release
1.1's die for drop-in, and its top holds 1,993 fewer hold buffers, so the
strip and columns hold less cell area than in release 1.1. The only way
back into the band would be cells that serve no function, which the
project does not add. The issue's own bar, at or below the released
61.89 %, holds. Because of that row, ``make signoff`` ends with the
floorplan check's error after every other check has run (``make -k``).

4. Not covered
==============

- The bench's runs took 40 s together on release 1.0's sources and 54 s on
  release 1.1's, whose patch adds the soft_abort cases of run 035 (both
  with the machine to themselves), and 58 s and 62 s on release 1.2's two
  levels beside the release bars. Sign-off notes each figure over its
  guideline of 40 s, which makes gatesim and mutants slower, and fails
  none. The KEY_LANES 2 and 3 benches that sign-off runs still leave out
  soft_abort for that reason. ``make bench`` runs it at both lane counts.
- The partition's two survivors in the spill queue's gate enable (flush
  inverted, enable stuck at 1), described in run 035, show at no output
  and remain survivors.
