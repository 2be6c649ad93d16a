==================================================
Run 035: release 1.1's bench, the abort cases added
==================================================

1. Change
=========

Release 1.1's soft_abort run left out four cases that its review worked
through (Tomato-NHE Design Review, section 5): ABORT over the first cycles
after START (E4), a command presented after an abort and then held (E5), a
second CTRL write after an abort, and a held command ended by rst_bd_n.
The builds with KEY_LANES 2 and 3 did not run soft_abort. Release 1.1's
patch (eco/software_abort.patch) now adds these checks to the bench and
changes nothing else: its RTL, model and design list are byte for byte the
released patch's.

=============================  =====================================================================
Case                           Checks
=============================  =====================================================================
ABORT after START              START and ABORT as a pair, the ABORT answered 6 to 18 clk_bd cycles
                               after START (22 with a bin change), in both bins with and without a
                               bin change: no command 8 cycles after the ABORT, DONE and ABORTED
                               together within the bound, then an exact job
Second write after an ABORT    START or ABORT written early and late in the drain, at the DONE edge
                               and after it: each response from the reference model's rules, DONE at
                               its edge, the START after DONE starting an exact job
Command held after an ABORT    cmd_ready low on all channels from 0 to 8 cycles after the ABORT's
                               response for 200 cycles: no DONE while a command is held, DONE within
                               64 cycles of the move, no command after ABORTED
Held command and rst_bd_n      a spill add and a spill clear held 128 cycles after ABORT, START
                               answered SLVERR, rst_bd_n at its minimum length, DONE and ABORTED
                               within 64 cycles of the release, then an exact job
KEY_LANES 2 and 3              tb/run_bench.sh runs soft_abort in both builds
=============================  =====================================================================

A first version of these checks, written as direct calls of the case
tasks from the run's own process, passed every run but took the bench's
Verilator build from about 4.5 to 14 minutes. Verilator copies each task
call into its caller, so the run's process became one C++ function of
211,000 lines that the compiler cannot split (133,560 before). The cases now
go as requests to one process of their own, in the way that the bench
already runs jobs and AXI transactions: each case task has a single call
site, and the build takes 265 s again. The soft_abort logs, times
included, are line for line those of the first version at 2, 3 and 4 lanes.

2. Results
==========

tb/run_bench.sh passed 20 of 20 runs (all 12 at 4 lanes, and lanes,
keycount, workload_full and soft_abort at 2 and 3 lanes) in 876 s:

.. code-block:: text

   PASS lanes4   soft_abort          14.52 s
   PASS lanes2   soft_abort          17.72 s
   PASS lanes3   soft_abort          17.09 s
   20 passed, 0 failed

Release 1.1's sign-off configuration (signoff/nhe_top_eco.toml) was run
with the new patch on its bench, coverage, gate-level and mutant checks, all
of which pass; its figures are those of runs/signoff.csv:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 1678 s
   PASS  coverage     3 of 3 items passed, 2106 s
   PASS  gatesim      24 of 24 items passed, 2415 s
   PASS  mutants      2 of 2 items passed, 2997 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   figures: bench_keys_per_pc_cycle=4 bench_key_lanes=4

The mutant verdicts, five survivors included, are those of the released
patch. Release 1.2's bench is the locked bench with this patch, so both of
its configurations were run again on the same checks, with their layouts
of run 034 unchanged:

=================  ==================  ==================
Check              nhe_part_r12        nhe_top_r12
=================  ==================  ==================
bench              17 of 17 pass       21 of 21 pass
coverage           pass                pass
gatesim            24 of 24 pass       24 of 24 pass
mutants            pass, 9 survivors   pass, 93.3 % all,
                                       80.0 % control
=================  ==================  ==================

The partition's survivors include two in the spill queue's gate enable
(flush inverted in it, and the enable stuck at 1). The first leaves the gate
shut during a flush only when no offer, entry or loss holds it open, so the
queue has nothing to clear, and the second only clocks the queue more often,
so no output shows either. The locked bench cannot take a test for them, and
sign-off's mutant runs read the RTL without its assertions. The top kept 6
survivors.

3. Not run
==========

Only seed 1 was run. Sign-off's benches at KEY_LANES 2 and 3
([[extra_bench]]) still run lanes, keycount and workload_full alone, since
the bench's runs already take 45 s against the 40 s that sign-off's
gate-level and mutant checks are paced for; soft_abort at 2 and 3 lanes
runs in make bench.
