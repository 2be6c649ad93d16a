===========================================
Run 003: floorplan check against bad inputs
===========================================

1. Purpose
==========

``checks/floorplan_check.py`` holds a placed level and its flow settings to
the floorplan and scan targets. It was run on the placed partition of run 002,
where it passes, and then on two copies of that DEF, each with one fault put
in by hand, to see it fail. The top-level part was later tried the same way
on the placed top of run 008.

2. Runs
=======

Each case below gives the changed DEF, what the check printed and its exit
code.

====================================  =============================================  ====
Input                                 What the check printed                         Exit
====================================  =============================================  ====
Partition as built (run 002)          FLOORPLAN CHECK PASS                           0
Slice 0 bank 0 turned from MY to R90  the bank "stands R90, not upright"             1
SI pin of one scan flop cut           chain scan_in[2] "reaches 0 scan inputs        1
                                      after 1522 flops"; "482 scan flops are in
                                      no chain"
Top as built (run 008)                FLOORPLAN CHECK PASS                           0
Channel 0 ingress FIFO turned from    the FIFO "is R0, MY expected in the west       1
MY to R0                              column"
A u_sum register moved into the       "1 cells in the port band are no port          1
port band                             buffers"
====================================  =============================================  ====

The faulty copies were made by editing the DEF with sed and short Python
edits; they lie under the build folder and are not kept.

3. Not checked
==============

The check was not run on a DEF with pins on the wrong edge, a cell in a bank
keep-out, a partition off its row, or wires above the top layer; those parts
of it have only been seen to pass.
