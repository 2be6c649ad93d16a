========================================
Run 018: first whole sign-off of the top
========================================

1. Setup
========

The top was rebuilt from synthesis to GDS on the partition of run 017,
with the island roots of run 016 and the clk_cfg tree padded ahead of its
test mux (flow final: setup +0.1 ps at SS, hold +11.4 ps at FF, 0 router
markers). A whole ``signoff run signoff/nhe_top.toml -j 6`` read it in
about 45 minutes.

2. Result
=========

The run ended ``SIGNOFF FAIL``. Most checks that failed did so only
because signoff/pending still listed them from before any whole run:
antenna, structure, placement, equiv, grid, routing, parasitics,
electrical, corners, rtl, lvs, power, macros, clocks, exceptions,
constrained, sdc and drc passed on the layout. Bench (20 of 20), coverage
and mutants (26 of 30 overall, 14 of 20 in control logic, from the bench
before the spill_pairs run) passed. The misses that stand:

.. code-block:: text

   fail unlisted/full_bin: 1600 crossings with no [[crossing]] entry: rst_bd_n (asynchronous) to u_part0.rst_ch_n (ck_ch0+clk_bd) ...
   fail output_setup/full_bin/SS: -0.029471 ns, u_part1/scan_out[2] to scan_out[6]; 6 of 370 endpoints miss
   fail setup/full_bin/SS: -0.004438 ns, dfi1_rddata_p0[3] to u_part1/dfi_rddata_p0[3]; 176 of 14972 endpoints miss
   fail drop/VDD: 9.6364 % (at most 1.7), 67.5 mV at u_part3 (413.196, 73.44)
   fail drop/VSS: 10.383 % (at most 1.7), 72.7 mV at u_part3 (413.014, 73.44)
   fail synth/test=workload_full: ... nhe_spill_queue.sv:404: Assertion failed ... a_no_overflow
   fail lane_rate: 0.9775 (at least 1)

3. Causes and what followed
===========================

The partition's view relates its stream and reset pins to both of its
clock pins, so the crossing search saw every stream word between an
island and its partition as a crossing. In each mode both ends run on one
source through their own switches and the paths are timed as one-cycle
paths; the entries now say so by mode, and the crossings check passes
with none unlisted.

The scan outputs carry the hold buffers of shift and had a functional
bound of one ck_ch period, although nothing samples them outside shift.
They are now bounded by one clk_bd period.

The gate-level runs stopped at 0 and 1 ns, before any reset, on the spill
queue's occupancy assertion and on the clock switch's one-source
assertion: side B of a switch has no reset, and a random queue count
means nothing before reset. Both checks now start at the first reset.

The lane-rate goal read 0.9775 because the keycount run's throughput
window took in partly filled last beats and the beats after the column.
The bench now counts only full beats, and every run prints 4.000.

The IR drop of 9.6% and 10.4% is the top's largest miss. Its worst node
is inside partition 3's outline, and the 0.50 W on VDD at TT gives about
6.5 W/mm2 over the die. It is under study and not fixed here.

4. Open
=======

The DFI setup miss into the partitions (-4.4 ps) and the IR drop stand.
No gate-level run has read the assertion changes yet.
