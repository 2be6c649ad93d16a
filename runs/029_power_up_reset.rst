========================================================
Run 029: island lead of 14 ps and a power-up reset fault
========================================================

1. Setup
========

A clean clone of commit 4b42b53, which raises the island balance's lead
from 8 to 14 ps after the flat miss of run 028, ran ``make signoff``. The
partition is again that of run 026. The top's islands ended 31.1 to 34.6 ps
from their partitions in the full bin.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS nhe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  gatesim      11 of 22 items passed, 741 s
         fail final/test=workload_full: fails from seed1: BENCH FAIL, after: 1.551 ns ERROR channel 1
         command write=1 addr=73b data=d106126113bc0f31: command outside a job
   SIGNOFF FAIL nhe_top (not signed off): 28 passed; failed: gatesim

Every other check of the top passed, with +1.1 ps setup, +8.1 ps hold and
a drop of 1.24% and 1.14%. ``make signoff`` stopped at the failed top, so
the project's checks did not run.

3. Diagnosis
============

Every failing run of the final netlist failed the same way, from the
first of its three random starts only: channel 1 offered a command at the
second clk_bd edge of the power-up reset. The same failure came from the
RTL at random starts 8 and 14, from the synthesized netlist at 8 and 11,
and from run 028's final netlist at 8, 9 and 11, so it is not a fault of
the layout. The partition's reset synchronizer is cleared through an AND of
rst_ch_n with its switch's done status. From a random start that status
can be low at time zero, so the clear has no falling edge, and the
simulator clears the synchronizer only at the first edge of the
partition's clock. That clock ticks once the switch has passed clk_bd, on
the third clk_bd edge at the latest. In silicon the clear acts on its
level. The bench judged the first reset from its second edge and took a
transfer from the still unknown output.

A first attempt, a reset pulse 1 ps after time zero, did not help, because
the done status holds the clear low. The bench now judges the first reset
from its fourth edge and takes no transfer before it (commit 3813228).
The RTL bench and run 029's gate-level bench then passed from random starts
1 to 3, 8, 9, 11 and 14 to 17. Every later reset is still judged at once.
