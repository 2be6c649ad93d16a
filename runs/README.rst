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
009  nhe_part  GDS, first route                -141.3     -145,829     +0.6        none             0      n/a
010  nhe_part  GDS, whole sign-off             -8.4       -53.8        -3.8        none             0      n/a
011  nhe_part  final files, latest RTL         +1.1       0            -5.1        none             0      9,467
012  nhe_top   GDS, slack sign-off             -233.6     -85,491      -33.8       none             0      67,410
013  both      flow check, equivalence         n/a        n/a          n/a         n/a              n/a    n/a
014  nhe_part  make ci-flow, final files       +0.4       0            +0.8        none             0      n/a
014  nhe_top   make ci-flow, final files       -238.6     -109,156     +2.9        none             0      n/a
015  nhe_part  make ci, clean build            -2.8       -7.1         +0.8        n/a              0      9,582
015  nhe_top   make ci, clean build            -228.5     -74,496      +0.7        n/a              0      67,683
016  nhe_top   final files, island roots       +0.2       0            +10.6       none             0      67,597
017  nhe_part  GDS, whole sign-off             -2.8       -7.1         +0.8        none             0      9,582
018  nhe_top   GDS, whole sign-off             +0.1       0            +11.4       none             0      n/a
019  nhe_top   GDS, whole sign-off             -2.9       -19.6        +13.6       none             0      n/a
020  nhe_part  GDS, whole sign-off             +3.7       0            +6.7        none             0      n/a
020  nhe_top   GDS, whole sign-off             +5.0       0            +15.3       none             0      n/a
021  both      project checks                  n/a        n/a          n/a         n/a              n/a    n/a
022  nhe_part  GDS, outline from routed area   +1.7       0            +8.8        none             0      9,540
022  nhe_top   GDS, outline from routed area   +0.5       0            +12.1       none             0      69,898
023  nhe_part  GDS, repair in every mode        +8.8       0            +7.4        none             0      n/a
023  nhe_top   GDS, repair in every mode        -1.3       -1.3         +12.0       none             0      n/a
024  nhe_part  whole sign-off                  +9.5       0            +6.5        none             0      n/a
025  nhe_top   GDS, denser grid trial          -70.7      -4,193.0     +10.5       none             0      n/a
026  nhe_part  make signoff, whole sign-off    +9.5       0            +6.5        none             0      n/a
026  nhe_top   make signoff, whole sign-off    +13.8      0            +12.2       none             0      n/a
027  nhe_top   GDS, island balance only        +0.4       0            +12.1       none             0      n/a
027  nhe_top   GDS, 3 um channels, trial grid  +2.4       0            +10.5       none             0      n/a
027  nhe_top   GDS, no route-stage hold        +12.9      0            +10.2       none             0      n/a
027  nhe_top   GDS, FIFO pin ends              +10.8      0            +10.2       none             12     n/a
027  nhe_top   GDS, M7 dense in the bus band   +1.3       0            +10.0       none             0      n/a
028  nhe_part  make signoff, clean checkout    +9.5       0            +6.5        none             0      n/a
028  nhe_top   make signoff, clean checkout    +4.8       0            +10.3       none             0      n/a
029  nhe_part  make signoff, lead 14 ps        +9.5       0            +6.5        none             0      n/a
029  nhe_top   make signoff, gate-level fail   +1.1       0            +8.1        none             0      n/a
030  nhe_part  release 1.0, whole sign-off      +9.5       0            +6.5        none             0      n/a
030  nhe_top   release 1.0, whole sign-off      +1.1       0            +8.1        none             0      n/a
031  nhe_part  both releases, sign-off         +9.5       0            +6.5        none             0      n/a
031  nhe_top   release 1.0 top, sign-off       +1.1       0            +8.1        none             0      n/a
031  nhe_top   release 1.1 ECO top, sign-off   +1.1       0            +8.1        none             0      n/a
033  nhe_part  release 1.2, flow to GDS        -0.9       -1.0         +2.6        none             0      n/a
033  nhe_top   release 1.2, flow to GDS        -3.6       -47.6        +10.2       none             0      n/a
034  nhe_part  release 1.2, whole sign-off     +5.1       0            +6.7        none             0      n/a
034  nhe_top   release 1.2, whole sign-off     +9.3       0            +11.3       none             0      n/a
035  nhe_top   release 1.1 bench, mutants      n/a        n/a          n/a         n/a              n/a    n/a
036  nhe_part  three releases, sign-off        +5.1       0            +6.7        none             0      n/a
036  nhe_top   three releases, sign-off        +9.3       0            +11.3       none             0      n/a
037  nhe_top   trees at the figures, trial     +1.7       0            +1.6        none             0      n/a
037  nhe_top   trees with 30 ps lead, trial    +3.8       0            -7.6        none             0      n/a
038  nhe_part  release 1.3, whole sign-off     +5.1       0            +6.7        none             0      n/a
038  nhe_top   release 1.3, whole sign-off     +3.9       0            +9.3        none             0      n/a
039  nhe_top   flat hold trial A, clocks       -6.7       n/a          -12.2       none             0      n/a
039  nhe_top   flat hold trial B, sizing       +0.2       0            -2.6        none             0      n/a
040  nhe_part  release 1.3, second layout      +5.6       0            +10.1       none             0      n/a
040  nhe_top   release 1.3, second layout      +4.4       0            +9.4        none             0      n/a
===  ========  ==============================  =========  ===========  ==========  ===============  =====  ==========

Overflow is the congestion estimate of a trial global route on the placed
design: the share of the die whose gcells ask for more than 100% of what
detailed routing fills with ease, and the worst gcell. From run 009 on,
the figures are the flow's final timing on extracted parasitics: WNS and
TNS at SS, hold at FF, and overflow the global route's (none: no gcell
over its capacity), and DRC is the router's own marker count on the final
layout; runs 024, 026, 028 to 030, 034, 036, 038 and 040 give the sign-off's worst setup and hold over every mode and corner. Area is the cell area that the tool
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
- ``009_partition_clock_tree.rst``: the partition's clock tree, the SRAM
  clock pins and the router markers at the east bank column.
- ``010_partition_signoff.rst``: the routed partition and its whole
  sign-off run.
- ``011_partition_latest_rtl.rst``: the partition rebuilt on the latest
  RTL, flow figures only.
- ``012_top_routed.rst``: the routed top, its clock trees and its slack
  sign-off.
- ``013_flow_check.rst``: the flow check on bad inputs, the equivalence
  attempt and what CI takes.
- ``015_ci_clean_build.rst``: the whole CI from a clean build folder, its
  time by step, the pending rows it needed and both equivalence attempts.
- ``016_island_roots.rst``: island clock roots beside the FIFO columns and
  the channel clock split at its port.
- ``017_partition_signoff.rst``: the partition's whole sign-off on the
  latest RTL, and why the DFI capture window stays shut.
- ``018_top_signoff.rst``: the top's first whole sign-off, its crossings,
  scan output bound, gate-level start and IR drop.
- ``019_top_signoff.rst``: the top's second whole sign-off, open only on
  listed items.
- ``020_final_signoff.rst``: both levels rebuilt and signed off in every
  mode.
- ``021_project_checks.rst``: the project's own checks on the layouts of
  run 020.
- ``022_routed_outline.rst``: growth by class on the routed layouts, the
  repair that had no cause, and both outlines sized from routed area.
- ``023_every_mode.rst``: repair on constraints that hold both bins, gates
  timed as sign-off times them, and the job-level bounds.
- ``024_partition_signoff.rst``: the partition's mutant survivors, the
  better tests, and its whole sign-off.
- ``025_top_grid_trial.rst``: the drop split by layer and a denser top grid
  that passed the drop but not timing.
- ``026_make_signoff.rst``: make signoff on both levels and the project's
  checks.
- ``027_top_closure.rst``: island balance, hold repair on extracted wires,
  the narrowed channels and the top's grid, trial by trial.
- ``028_clean_signoff.rst``: make signoff from a clean checkout, both
  levels signed off and flat timing missed at channel 2.
- ``029_power_up_reset.rst``: the island lead of 14 ps, and a gate-level
  run that failed from a random power-up state.
- ``030_release.rst``: release 1.0, make signoff and make handoff from a
  clean checkout, and the release bars of both levels.
- ``031_release_1_1.rst``: release 1.1, the software abort as an ECO on the
  released top, its netlist change, repair and frozen figures, and make
  signoff of both releases from a clean checkout.
- ``032_power_breakdown.rst``: release 1.1's power by class, unit, cell
  class and register group, and what each power fix of release 1.2 aims at.
- ``033_release_1_2.rst``: release 1.2's layouts of both levels, the macro
  port gates in the clock tree, hold on sign-off's extraction, the released
  outline and pins, and the partition's power.
- ``034_release_1_2_closure.rst``: release 1.2's misses mended: SLVT clock
  gates, scan chains by gate, delay cells for hold, the island balance's
  trim and lead, and the whole sign-off of both levels.
- ``035_release_1_1_bench.rst``: release 1.1's soft_abort cases from its
  review, the bench's build time, and the bench, gate-level and mutant
  checks of releases 1.1 and 1.2 with them.
- ``036_make_signoff_three_releases.rst``: make signoff of releases 1.0,
  1.1 and 1.2 from a clean checkout, release 1.2's release bars and make
  handoff, with the time of each step.
- ``037_fixed_insertion_trees.rst``: the fixed-insertion check against the
  PHY's edge with real trees, failing on release 1.2's layouts, and two
  trials of release 1.3's clock trees on release 1.2's netlist.
- ``038_release_1_3.rst``: release 1.3's status case, its top built and
  both levels signed off, the project checks and the open rows.
- ``039_flat_hold_reduced_bin.rst``: flat hold at FF in the reduced bin,
  its cause, and trials of clock offsets and DFI input delay on release
  1.3's routed top, none of which meets it.
- ``040_release_1_3_second_layout.rst``: release 1.3's second layout, with
  the partition's DFI chains and the top's clock offsets and port stage
  that meet flat hold at FF in the reduced bin, the trials on the way, and
  the sign-off of both levels.
