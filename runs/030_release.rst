==============================================
Run 030: release 1.0, make signoff and handoff
==============================================

1. Setup
========

A clean clone of commit 3813228 (release 1.0), with an empty build folder,
ran ``make signoff`` and then ``make handoff`` in 69 minutes. Both levels
were rebuilt; the partition is again that of run 026 (same DEF, netlist
and SPEF), and the top's layout is that of run 029, whose scripts are
unchanged. The pending list was empty. A second clean clone of the same
commit passed ``.ci/run`` with an empty HOME in 27 minutes beside it.
Afterwards ``signoff run --release`` ran at each level on the released
layouts, and ``checks/switch_cover.sh`` at the release commit.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS nhe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nhe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the main figures, which both runs wrote to
runs/signoff.csv.

==============================  ==================  ==================
Figure                          nhe_part            nhe_top
==============================  ==================  ==================
Setup, worst mode and corner    +9.5 ps             +1.1 ps
Hold, worst mode and corner     +6.5 ps             +8.1 ps
Static drop                     0.160 %             1.243 % and 1.137 %
Mutants, all and control        26 of 30, 14 of 20  29 of 30, 16 of 20
Coverage, lines and branches    97.9 %, 95.8 %      98.0 %, 96.7 %
Gate-level runs                 22 of 22            22 of 22
Power at TT, workload           105.6 mW            504.1 mW, block
Die area at sign-off            15,643 um²          77,711 um²
==============================  ==================  ==================

The top's worst setup is on the DFI inputs in the full bin, where the
island balance's 14 ps lead makes the top count the budget from a later
edge than the partition's capture registers see.

3. Project checks
=================

==========================  ======  ==========================================================
Check                       Result  Figure
==========================  ======  ==========================================================
Clock trees                 pass    island match 31.1 to 34.6 ps full bin, 31.0 to 43.9 ps
                                    reduced; partition insertion 341.7 ps, clk_bd 471.4 ps,
                                    skew across levels 44.9 ps
SLVT share                  pass    9.8 % partition, 8.3 % top, 9.6 % block
Final floorplan             pass    63.41 % and 61.86 % routed
Scan shift                  pass    20 of 20 chains
Unknown outputs             pass    RTL and final netlists
Flat timing                 pass    +7.2 ps setup full_bin, +5.7 ps hold, nothing
                                    unconstrained
Fixed insertion             pass    +35.6 ps setup, +42.3 ps hold in the full bin
Static drop                 pass    top 1.294 % and 1.435 %, partition 0.211 % and 0.205 %
Clock-switch covers         pass    8 switches, 5 covers each, every one hit
==========================  ======  ==========================================================

4. Hand-off views
=================

``make handoff`` built all 34 files into build/handoff. Each of the six
standalone constraint files read back with no fault, and the top's
abstract matched all 1,514 signal pins to the layout.

5. Release bars
===============

.. code-block:: text

   SIGNOFF PASS nhe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nhe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` no item may stand open. The release runs also compare
their figures with runs/signoff.csv (the record check), which the
recording runs of section 2 leave out; every other check is the same.
