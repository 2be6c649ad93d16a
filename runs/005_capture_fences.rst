==========================================
Run 005: DFI capture registers at the pins
==========================================

1. Cause
========

After the partition's pins had moved (section 3), the worst DFI input path
ran from dfi_rddata_key_p0 to slice 0's pin_key register with -11.8 ps of
slack. Of the 200 ps that the DFI budget leaves inside the partition, the
input buffer and its 20 fF of wire to the register took 82 ps, and the slow
edge raised the register's setup time to 72 ps. The placer had pulled the
pin registers north towards the lanes that read them, up to 130 um from the
pins.

2. Fix
======

The floorplan now fences each slice's 130 pin registers
(``u_capture.pin_*``) into an 8.64 um band along the south edge, under that
slice's DFI pins. The fence is inclusive: other cells may share the band. The
floorplan check holds the registers to it.

3. Before and after
===================

Both runs placed the same netlist (38,143 cells) with the same settings but
the fence. The table gives the placed figures.

========================  ===========  ===========
Figure                    No fence     Fence
========================  ===========  ===========
Worst DFI input slack     -11.8 ps     +112.5 ps
Setup WNS                 -163.2 ps    -162.3 ps
Setup TNS                 -146,271 ps  -138,423 ps
Hold WNS                  +5.6 ps      +10.4 ps
Worst gcell               not kept     111%
========================  ===========  ===========

The fence is kept.

4. Other floorplan changes in the same period
=============================================

- The partition's clk_bd and rst_ch_n pins moved to the north edge. clk_bd
  comes from the top's tree in the strip, and the top forms rst_ch_n from the
  channel reset and rst_bd_n in the strip. Before the move the top's worst
  path ran from rst_ch0_n up to that gate and back down to u_part0's south
  pin, -397.5 ps against its 666.7 ps bound over 756 um of net; after it, no
  path to a partition's reset pin failed. The runs also differed in RTL, so
  this is no clean comparison.
- The partition's clock root (the switch's gates and join and the test clock
  mux) is fixed at the core's centre. Before, the test clock mux sat on the
  north edge beside the scan_clk pin. With ideal clocks this changes no
  slack; it matters for the tree to come, which has not been built.
- Only the cells that the RTL wrappers place by hand are kept from repair;
  the clock switches' flops are left free, so that their long status nets can
  get buffers in timing repair.
