====
Runs
====

Each run that decided something has a record beside this file. Timing is at
SS, 0.63 V, 100 C with 5% derates and the specification's setup uncertainty,
on estimated wires and ideal clocks until a clock tree exists. Synthesis
slack is its own estimate with ideal clocks. A figure that the stage does not
give is marked n/a.

1. Table of runs
================

The table lists every run with the stage that it reached.

===  ========  ==============================  =========  ===========  ==========  ===============  =====  ==========
Run  Level     Stage reached                   WNS (ps)   TNS (ps)     Hold (ps)   Overflow         DRC    Area (um2)
===  ========  ==============================  =========  ===========  ==========  ===============  =====  ==========
001  nhe_part  synthesis, KEY_LANES = 4        -280.2     -200,842     n/a         n/a              n/a    7,849.7
002  nhe_part  detailed placement              -185.6     -151,026     -5,005.4    none, 115%       n/a    8,894
003  nhe_part  floorplan check, bad inputs     n/a        n/a          n/a         n/a              n/a    n/a
004  nhe_top   detailed placement              -1,314.8   -39,606      -4,975.5    2% of die        n/a    62,940
005  nhe_part  placement, no capture fence     -163.2     -146,271     +5.6        not kept         n/a    n/a
005  nhe_part  placement, capture fence        -162.3     -138,423     +10.4       1% of die, 111%  n/a    9,083
006  nhe_top   placement, open port band       -231.9     -11,116      +21.0       2% of die        n/a    64,124
006  nhe_top   placement, fenced port band     -315.9     -15,934      +21.1       3% of die        n/a    64,137
007  nhe_part  timing repair on placement      -131.6     -112,243     n/a         n/a              n/a    9,086
008  nhe_part  detailed placement, clean       -145.6     -109,042     +10.5       none, 111%       n/a    9,074
008  nhe_top   detailed placement, clean       -1,006.6   -111,614     +21.8       3% of die        n/a    64,158
===  ========  ==============================  =========  ===========  ==========  ===============  =====  ==========

Overflow is the congestion estimate of a trial global route on the placed
design: the share of the die whose gcells ask for more than 100% of what
detailed routing fills with ease, and the worst gcell. No run has been
routed, so no DRC count exists yet. Area is the cell area that the tool
reports, SRAMs included, and the partitions' area in the top's figure;
run 001 gives synthesis area. The hold figures of runs 002 and 004 are a
clock-gating check on the test clock mux that the constraints of the time
left in (run 002). The RTL changed between most runs; each record names its
netlist, and only the pairs within runs 005 and 006 share one.

2. Records
==========

- ``001_first_synthesis.rst``: cell counts by module, the KEY_LANES choice
  and the critical paths at 666.667 ps.
- ``002_partition_placement.rst``: floorplan, placed timing and congestion
  of the partition, and the tie-cell repair.
- ``003_floorplan_check.rst``: the floorplan and scan check failing on two
  faulty DEFs.
- ``004_top_placement.rst``: the top's floorplan and its die-wide clk_bd
  paths.
- ``005_capture_fences.rst``: DFI capture registers fenced under their pins,
  and the partition pin and clock root changes.
- ``006_top_port_band.rst``: the port band reserved for port buffers, and
  what that costs.
- ``007_repair_trial.rst``: how far timing repair takes the placed partition.
- ``008_clean_build.rst``: both levels from a clean build folder, with the
  early sign-off checks.
