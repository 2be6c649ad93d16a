=========================================
Run 019: second whole sign-off of the top
=========================================

1. Setup
========

Both levels were rebuilt with ``make build/nhe_part/final/nhe_part.gds
views-part build/nhe_top/final/nhe_top.gds`` (7.4 minutes) on the
partition's SLVT DFI capture chains (setup margin 4 ps), its SRAM clock
copies over tied rail vias and its halved strap pitch, with the top's
constraints and crossing entries of run 018. Flow final timing: partition
+0.9 ps setup at SS and +7.4 ps hold at FF, top -2.9 ps and +13.6 ps.
Both equivalence proofs passed (``make equiv``, 38 s). A whole ``signoff
run signoff/nhe_top.toml -j 6`` then read the top.

2. Result
=========

The run ended ``SIGNOFF OPEN``: 25 checks passed, and only listed items
stand open. Crossings now pass with 18 of 18 items and no unlisted
crossing. Mutants passed at 96.7% overall and 80.0% in control logic
with the spill_pairs run, and the lane-rate goal passed at 1.0.

.. code-block:: text

   fail setup/full_bin/SS: -2.1e-05 ns, dfi0_rddata_p1[120] to u_part0/dfi_rddata_p1[120]; 1 of 14972 endpoints miss
   fail hold/reduced_bin/FF: -0.005615 ns, u_island2.u_ingress.wr_gray[5] to u_island2.u_ingress.u_wr_pointer_sync.stage[5]; 8 of 14963 endpoints miss
   fail drop/VDD: 5.0673 % (at most 1.7), 35.5 mV at u_island1.u_egress.g_sram_64.u_sram.u_macro (5.044, 93.84)
   fail drop/VSS: 7.5724 % (at most 1.7), 53 mV at u_island2.u_egress.g_sram_64.u_sram.u_macro (484.834, 93.84)
   fail synth/test=workload_full: ... u_u_part3.u_clock_switch.a_one_source_a at 1.000 ns

3. Causes and what followed
===========================

The DFI setup miss is a fraction of a picosecond on one end. The reduced
bin's hold miss lies on island FIFO pointer synchronizers: the flow's
constraints hold each island switch on ck_ch, so the island's clk_bd
paths of the reduced bin got no hold repair. A hold round in the ECO
stage with the islands switched to clk_bd was tried on the next build: it
fixed that hold (-6.2 to +10.5 ps) but left the full bin's bounded status
crossing from u_part2 at -102.4 ps, and was taken back. The miss stays
listed.

The gate-level runs still stopped at 1 ns. A reset that is low from time
zero makes no edge, so the cell models of the asynchronous-reset flops act
only at the next clock edge, and until then both switch sides may pass
their random state. The switch rules and the sequencer's cmd_valid check
now start at the first reset's second edge. No gate-level run has read
that change in this record.

The IR drop map put the worst nodes at the FIFO SRAMs in the die's edge
columns. The M8 and M9 mesh was then widened and the bump lattices
centred (flow and sources changed after this run).
