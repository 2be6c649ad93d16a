=================================================
Run 010: routed partition and its whole sign-off
=================================================

1. Setup
========

The partition was built from synthesis to GDS with ``make
build/nhe_part/final/nhe_part.gds views-part`` on the RTL with the stream
and key-lane changes, 8 threads. ``signoff run signoff/nhe_part.toml --only
slack,electrical`` (129 s) and then a whole ``signoff run`` (1,081 s) read
that layout.

2. Flow figures
===============

The table gives the flow's own final timing (SS and FF, extracted
parasitics, the flow constraints) and the layout checks.

=========================  ===============================
Figure                     Value
=========================  ===============================
Setup WNS, TNS at SS       -8.4 ps, -53.8 ps
Hold WNS at FF             -3.8 ps
Router markers             0 (after fill and after the ECO)
Wiring faults, unrouted    0, 0
Antenna violations         0 (the kit has no rules)
Insertion at SS            max 340.1 ps, mean 316.4 ps
Clock-pin spread at SS     31.2 ps in either mode
=========================  ===============================

The ECO stage took hold at FF from -7.3 to -3.8 ps and setup from -6.4 to
-8.4 ps. Its hold repair stops short of the margin on the DFI capture
registers (RSZ-0064): their setup slack at SS is 3 to 12 ps and their hold
slack at FF 2 to 5 ps, so the window for delay on these paths is about
7 ps wide.

3. Sign-off
===========

The whole run ended ``SIGNOFF FAIL``. Every layout check passed
(placement, macros, grid, routing, antenna, drc, lvs, parasitics, corners,
clocks, electrical, sdc, constrained, exceptions, power, equiv and
structure), and failed only because signoff/pending still listed them.
The misses that stand:

.. code-block:: text

   fail setup/full_bin/SS: -0.007431 ns ... dfi_rddata_p0[2] to ...u_capture.pin_data[2]
   fail hold/full_bin/FF: -0.006908 ns ... dfi_rddata_p1[83] to ...u_capture.pin_data[83]; 131 of 16901
   fail drop/VDD: 0.39186 % (at most 0.3) ... u_macro_clock_buffer_4 (93.312, 34.29)
   fail drop/VSS: 0.81843 % (at most 0.3) ... u_macro_clock_buffer_0 (11.988, 34.02)
   fail run/test=abort: BENCH FAIL, after: 1696.500 ns

gatesim failed on the stream pipe's credit assertion, rtl on a netlist
older than the RTL, crossings on three unlisted rst_ch_n crossings into
the clock switch, and coverage and mutants could not run while the bench
fails. signoff/pending now lists these, and no longer the checks that pass.

4. Open
=======

The DFI capture window and the IR drop at the SRAM clock copies (strong
SLVT buffers beside the bank columns, where the M2 rails stop at the bank
keep-out) are the partition's layout misses. Neither was attempted here.
