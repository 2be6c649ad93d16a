====================================================
Run 028: make signoff from a clean checkout, a9f619a
====================================================

1. Setup
========

A clean clone of commit a9f619a, with an empty build folder, ran
``make signoff`` (59 minutes). It rebuilt both levels, ran the whole
sign-off of the partition and then of the top, each with ``--record``, and
then the project's checks. The pending list was empty. A second clean clone
of the same commit passed ``.ci/run`` with an empty HOME in 26 minutes
beside it.

The rebuilt partition is the one of run 026: its final DEF and netlist
have the same checksums. The partition's ``signoff run --release``, run
on that layout, is recorded with the release (run 030).

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS nhe_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nhe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to judge in the clone, whose parent folder
holds no locked copy; ``signoff lock`` passed there once the copy was
reachable. The table gives the main figures.

==============================  ==================  ==================
Figure                          nhe_part            nhe_top
==============================  ==================  ==================
Setup, worst mode and corner    +9.5 ps             +4.8 ps
Hold, worst mode and corner     +6.5 ps             +10.3 ps
Static drop                     0.160 %             1.24 % and 1.14 %
Die area                        15,643 um²          77,711 um²
==============================  ==================  ==================

3. Project checks
=================

Every project check passed but flat timing:

.. code-block:: text

   full_bin     SS      setup  -11.9   -196.3  22       0 unconstrained  FAIL
   dfi2_rddata_p1[109] -> u_part2/g_slice[1].u_slice.u_capture.pin_data[109]
     clock network delay (launch reference)  480.9
     input9132/Y (BUFx2_ASAP7_75t_R)          36.3

The top's own sign-off read +8.9 ps on the same inputs. The clock check
showed island 2's leaves at 474.2 to 487.4 ps against partition 2's 481.9
to 513.0 ps: the island had been balanced 3.3 ps behind its partition at
the tree stage and routing moved it 12.5 ps ahead, so the top counted the
DFI budget from a mean some 9 ps earlier than the partition's and left a
slow RVT port buffer in place. Routing moved the four islands by -12.5 to
+2.6 ps against their partitions. The island balance's lead went from 8 to
14 ps, so that the islands stay at or behind their partitions once routed.
On the same grid and floorplan that trial passed flat timing (+7.2 ps),
the island match (31.1 to 34.6 ps) and sign-off slack (72 of 72 items).

==========================  ======  ==========================================================
Check                       Result  Figure
==========================  ======  ==========================================================
Clock trees                 pass    island match 31.0 to 38.8 ps
SLVT share                  pass    9.8 % partition, 8.1 % top, 9.6 % block
Final floorplan             pass    63.41 % and 62.12 % routed
Scan shift                  pass    20 of 20 chains
Unknown outputs             pass    RTL and final netlists
Flat timing                 fail    full_bin setup -11.9 ps, 22 DFI ends of partition 2
Fixed insertion             pass    +52.7 ps setup, +42.4 ps hold in the full bin
Static drop                 pass    top 1.293 % and 1.435 %, partition 0.211 % and 0.205 %
==========================  ======  ==========================================================

4. Unchecked
============

The top's ``signoff run --release`` on this layout was stopped once the
flat miss was found, and the hand-off views were not built from it.
