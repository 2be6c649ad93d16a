====================================
Run 001: first synthesis of nhe_part
====================================

1. Setup
========

The partition was synthesized at full size as soon as its RTL elaborated,
with ``make synth-part`` (script ``tools/synth.tcl``, constraints from the
partition flow SDC, 8 threads, slow corner Liberty of RVT, LVT and SLVT with
RVT first, registers kept by name, no inverted registers). The file list is
the partition design JSON; the SRAMs are black boxes with their Liberty
views. KEY_LANES was then set to 2 and 3 by the package define, with the same
script and constraints, only to compare sizes.

2. Size and the key-lane count
==============================

The table gives the cells that synthesis reported at each KEY_LANES value.

==========  =======  =========  ==============  ==================
KEY_LANES   Cells    Registers  Area (um2)      Estimated miss (ps)
==========  =======  =========  ==============  ==================
2           31,853   6,844      6,895.0         270
3           35,571   7,700      7,549.0         342
4           37,412   8,020      7,849.7         280
==========  =======  =========  ==============  ==================

The area includes the eight bank SRAMs (2,247.2 um2). The partition is
planned at about 70,000 instances, and KEY_LANES may not exceed 4, so the
planned value of 4 comes nearest and is kept. The partition stands at about
half of its planned size; no logic was added to reach the estimate.

The SLVT share of the KEY_LANES = 4 netlist is 10.9% of cells (RVT 64.6%,
LVT 24.5%), well inside the 32% limit.

3. Cells by module
==================

A second synthesis of the same RTL with every module kept (``keep_hierarchy=1``,
37,296 cells, used only for this count) gives the cells of each module below.
Repeated modules have the same size in every place.

==========================  ===========  ======  ============
Module                      Instances    Cells   Area (um2)
==========================  ===========  ======  ============
nhe_key_lane                8            1,940   318.2
nhe_bank                    8            1,107   171.0
nhe_spill_queue             2            4,181   511.8
nhe_dfi_capture             2            458     68.8
nhe_combine_xbar            2            267     32.5
nhe_merge                   1            1,849   291.0
nhe_cmd_port                1            724     98.3
nhe_part_ctl                1            334     45.9
nhe_clock_switch            1            24      3.6
==========================  ===========  ======  ============

The key lanes (15,520 cells in all) and the spill queues (8,362) make up
two thirds of the partition.

4. Critical paths at 666.667 ps
===============================

Synthesis reported the clock out of reach (FLOW-042) and built the whole
netlist for about 840 ps, so the logic is not yet sized for the channel clock.
The worst paths that it reported, with ideal clocks:

====================================  ==========  ======  ==========================================
Path                                  Slack (ps)  Levels  Cause
====================================  ==========  ======  ==========================================
wb_valid to spill queue entry_count   -280.2      18      input budget of half a period, then the
                                                          command port's arbitration, the queue pop
                                                          and the entry shift in the same cycle
ctl_bin_sel to sts_switch_done        -50.3       3       port to port through the switch status;
                                                          both ports carry a half-period bound
====================================  ==========  ======  ==========================================

All of the 20 worst ends that synthesis listed start at wb_valid. The worst
paths between registers are given at placement in run 002.

The first path sets the relaxed period: while wb_valid reaches the spill
queues in the same cycle, no netlist can meet 666.667 ps. These are RTL and
constraint matters; the layout flow was run on this netlist as it stands.

5. Not checked
==============

Equivalence of the netlist with the RTL was not run. The key-lane counts at
2 and 3 rest on synthesis alone; they were not placed.
