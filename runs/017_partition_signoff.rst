===================================================
Run 017: partition whole sign-off on the latest RTL
===================================================

1. Setup
========

The partition was rebuilt from synthesis to GDS with ``make
build/nhe_part/final/nhe_part.gds views-part`` (8 threads) on the RTL with
the bank's word insert written as constant part-selects. A whole ``signoff
run signoff/nhe_part.toml -j 6`` then read that layout (2,048 s).

2. Flow figures
===============

The flow's own final timing and layout checks are those of run 015, since
the netlist did not change.

=========================  ===============================
Figure                     Value
=========================  ===============================
Setup WNS, TNS at SS       -2.8 ps, -7.1 ps
Hold WNS at FF             +0.8 ps
Router markers             0 (after fill and after the ECO)
Design area                9,582 um2
=========================  ===============================

3. Sign-off
===========

The run ended ``SIGNOFF FAIL`` with 20 checks passed. Coverage and rtl
passed and failed only because signoff/pending still listed them. The
items that stand open:

.. code-block:: text

   fail setup/full_bin/SS: -0.00394 ns ... dfi_rddata_p0[85] to g_slice[0].u_slice.u_capture.pin_data[85]; 30 of 17113 endpoints miss
   fail hold/full_bin/FF: -0.002254 ns ... dfi_rddata_p0[64] to g_slice[0].u_slice.u_capture.pin_data[64]; 47 of 17113 endpoints miss
   fail hold/reduced_bin/FF: -0.002377 ns ... 56 of 17113 endpoints miss
   fail drop/VDD: 0.58386 % (at most 0.3), 4.09 mV at ...g_bank[0].u_bank.u_sram.u_macro_clock_buffer_4 (93.744, 34.29)
   fail drop/VSS: 0.779 % (at most 0.3), 5.45 mV at ...g_bank[1].u_bank.u_sram.u_macro_clock_buffer_1 (12.042, 68.58)
   fail unlisted/full_bin: 2 crossings with no [[crossing]] entry: u_clock_switch.enable_b[1] (clk_bd) to sts_switch_done (ck_ch)
   error run: with no mutant on, run test=lanes of nhe_tb does not pass on the RTL as Yosys reads it

The DFI capture paths are the only timing misses. The input budgets count
from a reference register near the mean clock arrival, and the port has
no common clock path with the capture register. At SS the reference
arrives late (324.6 ps) and the capture register early (275.3 ps), so 5%
OCV on the 320 ps tree takes some 47 ps of the 182 ps that the budget
leaves. At FF the same effect takes some 28 ps from the hold side. The
capture paths then hold three hold buffers (101 ps at SS, 43 ps at FF),
and no mix of the kit's buffers lands between the two bounds.

The gate-level runs from seeds 2 and 3 stopped at 1 ns on the job
controller's a_job_values_stable assertion, before any reset had acted.
The assertion now waits for a first reset. The mutant check failed with no
mutant on: it reads the design once with its own defines, so the 2-lane
bench ran against the 4-lane partition and found no OVERRUN flag. The
switch status leaves the partition as a level decoded from both sides'
enables, which the top synchronizes on clk_bd; a [[crossing]] entry now
lists it with that reason.

4. Open
=======

The DFI capture window and the IR drop at the SRAM clock copies remain the
partition's layout misses. The crossing entry and the assertion change
have not been read by a whole run yet.
