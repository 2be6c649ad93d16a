=====================================================
Run 027: island balance, die area and the top's grid
=====================================================

1. Starting point
=================

Run 026 left the top open on its static drop (3.51% and 3.42% against
1.7%) and its die area goal (79,971 against 78,600 um²), and three
project checks failing: the island match (island 0 at 60.1 ps), flat
timing (-8.4 ps on 37 DFI inputs of channel 0) and the drop check (VSS
2.55%, VDD stopped on cut-off pin stubs). The flow also ended at -1.3 ps
on cmd0_valid. Each trial below rebuilt the top from its floorplan on the
partition of run 026 and ran the checks named; the top's flow takes about
3.5 minutes.

2. Island balance
=================

Flat timing's worst DFI path of run 026 showed the cause of both clock
misses:

.. code-block:: text

   dfi0_rddata_p0[62] -> u_part0/...u_capture.pin_data[62]   -8.4 (flat, full_bin, SS)
     clock network delay (launch reference)   392.3
     input8734/Y (BUFx4_ASAP7_75t_R)            43.5
   dfi3_rddata_p0[62] -> u_part3/...u_capture.pin_data[62]  +12.5
     input9514/Y (BUFx3_ASAP7_75t_SL)           20.0

The top's sign-off counts the DFI budget from island n's mean arrival.
Island 0 stood 32 ps ahead of partition 0's leaves (370.6 ps against
402.8 ps), so the top saw 32 ps more budget on channel 0 than the
partition's capture registers have, and repair left a slow RVT port
buffer there. The island feeds run from each channel's port along the
band and up the FIFO column, so their length, and the islands' offset
against the partitions, differs by channel: at the tree stage islands 1 to
3 stood 10 to 15 ps behind their partitions and island 0 28 ps ahead.

flow/nhe_top/island_balance.tcl now compares, after the tree is built,
each island's mean arrival with the partition's mean leaf arrival (pin
arrival plus the mean of the partition's final clock report) in each
functional mode, and puts delay buffers ahead of the earlier side until
the island lies within 6 ps of the partition plus 8 ps (specification,
section 5.4). The first version padded only the island side and put the
late islands' partitions 10 to 15 ps behind, which cost channel 2's DFI
inputs 2 ps in the flow, so the second pads the partition's clock pin
when the island is late.

3. Hold repair on global-route wires
====================================

With the balance in, the flow ended at -2.2 ps on cmd1_valid. The path
carried a hold buffer that route repair had added:

.. code-block:: text

   cmd1_data[56]  hold at FF, stage 12 (global-route estimate)   -16.4 ps
                  island 1 reference clock                       344.9 ps
   cmd1_data[56]  hold at FF, final (extracted)                  +66.7 ps
                  island 1 reference clock                       299.1 ps

The same report with one corner loaded gave the same -16.4 ps, so the
two-corner session was not the cause; the global-route estimate of the
island clock path is 46 ps slower at FF than its extraction. The top now
skips hold repair at that stage (route_hold_repair 0) and the ECO repairs
hold on extracted wires: the flow went from -2.2 to +12.9 ps setup with
+10.2 ps hold.

4. Die area
===========

The channels between the partitions hold no cells. At 3.024 um instead of
6.048 um the core is 488.592 um wide, the strip 11.61 um tall, and the
die 490.32 x 158.49 um = 77,711 um², within the goal at the same 62% of
the strip and columns (specification, section 7.2). The trials routed
with no marker and the final floorplan check read 61.91% routed.

5. The top's grid
=================

The grid of run 025's trial (M6 at 2.16 um per rail over the partitions
joined to every M5 pin and centred on their middle, M7 at 2.16 um, macro
grids over the FIFO SRAMs, thinning where the top's cells and buses run,
bumps of both rails in shared columns) was rebuilt on the narrowed die.
Three faults came to light one after the other.

- The project's check stopped on VDD (PSM-0069) at four M5 pieces at
  (121.9, 141.7) and alike, one per partition: the north ends of the VDD
  pins that the east bank column cuts short, which the thinned M6 of the
  bus band no longer crossed. An M6 strap that crosses a pin piece lying
  wholly inside the band is now kept.
- The check then ran and read 1.84% and 2.92% at the egress FIFO SRAMs,
  with PSM-9101: 15.8% of each SRAM's pin metal had no via. The macro
  grids' M5 straps stopped short of the M4 pin pieces at both ends of each
  SRAM. They are now lengthened to the outermost pieces and joined to each
  piece with a copy of the strap's tallest via. The first version placed
  these vias beside the partial vias that pdngen had left where a strap
  ended on a piece, and broke the V4 cut spacing at twelve places; a piece
  now counts as joined when any via overlaps it, and the router reports no
  marker.
- The check then read 1.78% (VDD) and 2.05% (VSS) at partition pins in
  the 36 um bus band, where M6 kept every other strap and M7 one in five.
  M7 is now dense over the whole partition; the M6 thinning, which keeps
  the buses' east-west room, stays. A trial that also kept every M6 strap
  in the band was built with the faulty FIFO vias above, and its markers
  were theirs, so it was not judged.

6. Figures
==========

The table gives the top's figures of each trial. Sign-off figures come
from ``signoff run --only`` on that trial; a dash is a figure that was not
measured.

=====================================  ===========  ==========  ==========  ==========  ===========  ===========
Trial                                  Flow setup   Flow hold   Drop,       Drop,       Clock and    Markers
                                       (ps)         (ps)        sign-off    own check   flat checks
=====================================  ===========  ==========  ==========  ==========  ===========  ===========
Run 026                                -1.3         +12.0       3.51/3.42%  stopped     both fail    0
Balance, island side only              +0.4         +12.1       -           -           both pass    0
Same, 3 um channels and trial grid     +2.4         +10.5       1.18/1.21%  stopped     both pass    0
Same, both sides, no route-stage hold  +12.9        +10.2       pass        1.84/2.92%  both pass    0
Same, band cells, FIFO pin ends        +10.8        +10.2       -           1.78/2.05%  both pass    12
Same, vias fixed, M7 dense in band     +1.3         +10.0       1.17/1.12%  1.29/1.44%  -            0
=====================================  ===========  ==========  ==========  ==========  ===========  ===========

Sign-off's slack check passed 72 of 72 items on every trial on which it
ran (the third, fourth and fifth rows), with +5.1 ps setup and +4.4 ps
hold on the third. The final floorplan check failed once, on the fourth
row, where repair had left a reset repeater in the port band 145 um from
its pins; flow/common/band_members.tcl now moves such cells out.

7. Unchecked
============

DRC of the last trial was not run on its own. Run 028 rebuilt the same
layout from a clean checkout, and its sign-off found no DRC error and +4.8
ps of setup. Flat timing was not run on the last trial; run 028 found it
missing by 11.9 ps.
