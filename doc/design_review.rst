========================
Tomato-NHE Design Review
========================

The plan of Tomato-NHE was reviewed before design work by working concrete cases through it, and was then fixed. Each
finding is kept below with its failing case, its severity, the fix taken and the test or run that covers it. The
bench run names are those of Tomato-NHE Specification, section 12. A covering entry names the run and seed that passed
in the two-state simulator with KEY_LANES 4 (tb/run_bench.sh, 17 of 17 runs passing), and says "to be run" for what
has not been run. Layout and timing entries name the sign-off runs and the project's own checks in runs/README.rst.

1 Review of the Architecture Plan
=================================

The findings of the review of the architecture plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - The sequencer's own read-modify-write bursts return on the DFI read port with valid high. A spilling hot-bin job counts about eight false keys per spill and ends early.
     - serious
     - Key qualifier input per pseudo-channel. A beat counts only with valid and key high.
     - workload_full seed 1 and spill_stall seed 1 passed, the latter with read bursts under a low key qualifier in a spilling hot-bin job.
   * - R2
     - Spill tables only receive adds, so a job after one that spilled bin B reads 32,768 too high in B.
     - serious
     - 1,024 spill clears at job start, ahead of every spill.
     - spill_stall seed 1 passed, two back-to-back jobs of which only the first spills.
   * - R3
     - A spill absorbed into the entry that the command port already presents under a low cmd_ready is lost, 2^15 counts.
     - serious
     - The command port takes the head entry out of the queue. A later spill of that bin opens a new entry.
     - spill_stall seed 1 passed, with cmd_ready low for 0 to 20 cycles and the bench's command stability check.
   * - R4
     - With KEY_LANES below 4, back-to-back beats lose keys silently, and per-beat combining at three lanes gives two keys a cycle.
     - serious
     - Key gearbox, a sequencer rate of KEY_LANES beats in 4 cycles, sticky OVERRUN and combining per cycle.
     - lanes, keycount and workload_full seed 1 passed in the builds with KEY_LANES 2 and 3. The unpaced stream sets OVERRUN there and leaves every bin at most its true value.
   * - R5
     - A job length in beats counts the unused lanes of the last beat.
     - minor
     - KEY_COUNT in keys per pseudo-channel, with the last beat's extra lanes masked.
     - workload_full seed 1 (23,999 keys) and keycount seed 1 (1,021 to 1,024, 3, 1 and 0 keys) passed, with a known key after the column.
   * - R6
     - With a toggle handshake, a lone channel reset makes a partition start a phantom job, or hang the job, depending on the job count.
     - serious
     - Four-phase level handshake reset to 0 on both sides. The start detector arms only after ctl_start was seen low. START is refused while a domain is in reset.
     - resets seeds 1 to 4 passed, each reset alone at its minimum length after odd and even job counts.
   * - R7
     - A channel reset during the merge hangs nhe_sum, and rst_bd_n during the merge shifts later totals onto wrong bins.
     - serious
     - Abort rule with a flush of nhe_sum and the FIFOs. Egress words carry their bin.
     - abort seeds 1 to 4 and resets seeds 1 to 4 passed, against the abort bound of Tomato-NHE Interface Specification, section 10.2, which counts the end of a running bank clear.
   * - R8
     - Bank SRAMs start undefined, keep an aborted job's counts and take writes in scan shift, so a job counts garbage.
     - serious
     - Every bank is cleared at job start before intake opens.
     - scan seed 1 passed in two states (scan shift with random data, then reset and an exact job, and jobs with scan_clk running and parked). The project's four-state check passed on the RTL and the final netlists: from unknown registers and SRAMs, no control output was unknown after the minimum resets, a channel reset mid-stream, scan shift and a second reset (run 021).
   * - R9
     - Live configuration registers drive the switches and job values, so rst_cfg_n in mid-job moves clocks in traffic and zeroes the job.
     - serious
     - Job registers copied at START in the clk_bd domain. Writes to them while busy get SLVERR. The switches follow the job copy.
     - axi_errors seed 1 and bin_change seed 1 passed. In bin_change every cover of the switch rules was hit in all eight switches and no assertion fired (checks/switch_cover.sh, seed 1). Each of the four partition and four island switches showed 3 handovers to ck_ch and 2 to clk_bd (c_handover_to_a, c_handover_to_b, c_switch_to_a, c_switch_to_b) and 23 to 25 output pulses during a switch (c_pulse_in_switch).
   * - R10
     - The spill accept inside the increment loop needs about 875 ps against 646 ps at SS.
     - serious
     - A registered spill credit per bank, read by stage 7 from a local flop.
     - spill_stall seed 1 passed, with four banks crossing 2^15 in one cycle. In the partition's whole sign-off (run 017) every path through the bank loop met setup at SS; only DFI capture ends missed.
   * - R11
     - Port budgets at the top count from the islands' mean arrival (about 170 ps) while partitions launch at about 380 ps, so cmd outputs miss by about 40 ps.
     - serious
     - Island trees padded to the partition's view latency within 60 ps.
     - In the top's whole sign-off runs 019 and 020 every command output met setup at SS in full_bin, and the clock check found each island's leaves within 27 to 31 ps of its partition's (run 021).
   * - R12
     - A top IR share of 1.5% with point bump feeds gives 2.2 to 4.5% at an estimated 2 W/mm².
     - serious
     - Bumps on a 40 um grid per rail modelled as 16 um pads on M9, set strap widths, split 0.3% and 1.7%.
     - Sign-off IR of nhe_top with pad sources read 9.6 % and 10.4 % (run 018), 5.1 % and 7.6 % (run 019) and 3.6 % and 3.6 % (run 020) against 1.7 %. Open.
   * - R13
     - In scan shift the top's roots cannot select scan_clk, and partition views written with case analysis lack scan_clk arcs.
     - serious
     - A test multiplexer after every top root. Partition views written from constraints with all clocks and no case analysis.
     - The top's sign-off constraint checks passed in scan_shift (runs 018 to 020), and the scan shift check shifted all 20 chains of the block, scan_in[19:16] included, with no mismatch (run 021).
   * - R14
     - Block ports meet partition pins directly, so the top's port buffer check fails on about 1,350 south ports.
     - serious
     - A 2 um port band with a buffer at each port. The DFI budget keeps about 30 ps for it.
     - The top's sign-off electrical check passed, a buffer at each port included (runs 018 to 020).


2 Second Review of the Plan
===========================

The cases of a second review of the plan are listed below with the decision taken on each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - D1
     - Nothing tells the sequencer when a started job can take keys. A beat during the bank clear is dropped or overwritten, so the job hangs or comes out short, and the PHY cannot tell when ck_ch may stop.
     - serious
     - STATUS.READY, set when every switch is done and every bank cleared. Key beats, and a stop of ck_ch after a change to the reduced bin, only after READY. Beats before intake opens are ignored.
     - bin_change seed 1 passed, with junk beats in the window after START and ck_ch stopped after READY.
   * - D2
     - Spills queued in a partition that is not reset survive an abort and add to the next job's fresh table. A merge word sent before the abort can enter a FIFO after its flush.
     - serious
     - On abort each partition flushes its spill queues and empties its pipelines, then acknowledges. The top flushes and sets DONE only after every acknowledge and the end of every reset.
     - spill_stall seed 1 passed, with spills queued behind a held cmd1_ready when rst_ch0_n aborts, and abort seeds 1 to 4 passed.
   * - D3
     - rst_bd_n alone resets the bin select and moves running partitions to another clock, so a command can be taken twice or a partition stops.
     - serious
     - rst_bd_n resets every partition. cmd_valid falls with the reset. A partition stays in reset until its switch is done. The select resets to clk_bd.
     - resets seeds 1 to 4 passed with the switch assertions compiled in. That the case of rst_bd_n in a full-bin job with a command presented is reached was not checked separately.
   * - D4
     - A read of a word at the edge where another sub-counter of it is written returns undefined data, and forwarding by sub-counter misses it. Streaming keys hit this often.
     - serious
     - Forwarding by word address with whole words, unmasked writes, and an SRAM model that returns X on such a read.
     - workload_full seed 1 and spill_stall seed 1 passed, with bins sharing a word 1 to 3 cycles apart on one bank.
   * - D5
     - The top's DFI budget counts from the islands' arrival, which may differ from the partition's by 60 ps, so a path that fails by 38 ps can pass.
     - serious
     - The top's DFI and command ports are also timed against the fixed insertion of 380 ps and 650 ps by a project check. Both checks must pass.
     - The fixed-insertion check and sign-off timing of nhe_top. To be run.
   * - D6
     - The strip relies on SRAMs turned by 90 degrees, which the process cannot make. Standing them in the strip gives about 26% utilization against 62%.
     - serious
     - Every SRAM upright. The FIFO SRAMs stand in two columns at the west and east die edges, and the strip shrinks to what 62% gives.
     - The floorplan check (orientation, utilization) and the early sign-off check of nhe_top. To be run.


3 Floorplan Change
==================

The move of the FIFO SRAMs out of the strip changes the architecture, so it was reviewed in the same way. The figures
below are those of Tomato-NHE Specification, section 7, which rest on an estimated 0.11 um² per instance.

==============================================  ==================================================================
Case                                            Result
==============================================  ==================================================================
Column height                                   Macros 2 x 33.6 + 2 x 28.0 = 123.2 um in a partition height of
                                                138.24 um, 15.0 um spare for halos and gaps
Longest streams (channels 1 and 2)              About 220 um on M6, some 100 ps at SS with drivers, against about
                                                500 ps left of a 666.7 ps cycle with a register at each end
Top utilization over the strip and columns      4,480 / 7,238 um² = 61.9%, the columns at 73% and the strip at 49%
Bus tracks                                      About 330 wires over an outer partition, 15% of its M6 tracks
Aspect                                          515.4 x 146.88 um, 3.5 to 1, against about 3.16 before the change
Rows beside column macros                       About 4.7 um long, under the 14 um the stock tap step needs
==============================================  ==================================================================

The finding is entered below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F1
     - The move of the FIFO SRAMs to two columns at the die edges, worked through as in the table above. The columns fit and the longer streams hold their timing. The aspect grows to about 3.5 to 1, and the short rows beside the column macros get no taps from the stock tap step.
     - minor
     - The aspect is kept, because a taller strip would only lower utilization. The floorplan script places a tap in each short row beside a column macro. All figures are derived again from the first synthesis.
     - The floorplan check, the early sign-off check of nhe_top (taps) and the first routing run of nhe_top. To be run.


4 Review of the First Full Pass
===============================

The first full pass (runs 020 and 021) was reviewed against every target on the routed layouts. Its findings are
listed below as P1 to P6. P7 to P9 were found in the closure runs that followed (runs 026 and 027).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - P1
     - Routed utilization of 67.0% in the partition and 74.6% in the top's strip and columns against 63% and 62%. The router's repair buffered 4,560 nets into and over the partitions against crosstalk, which no limit asks for, and the flow's hold repair padded some 2,800 scan enable pins against the spread of the scan_clk trees.
     - serious
     - Repair keeps to the kit's limits and timing. scan_en is bounded like scan_mode, with a testbench assertion that it moves only with scan_clk stopped. The hold margin fell from 15 to 10 ps. Each outline is sized from the routed area measured by class (specification, section 7).
     - Runs 022 and 026: 63.4% and 62.8% routed. The floorplan check of every make ci and make signoff.
   * - P2
     - The top's die area goal of 78,600 um² was derived from a strip and column area of 7,257 um², where run 020 measured 9,408 um². At 62% the top's routed area needs a 79,971 um² die, and within the goal its routed area would fill 71% of the strip and columns.
     - minor
     - The channels between the partitions carry no cells, so they went from 6.048 to 3.024 um. The die is 490.32 x 158.49 um (77,711 um²) at the same 62% of the strip and columns (specification, section 7.2).
     - Runs 022 and 027, and the goals check of runs 028 to 030.
   * - P3
     - The top's static drop of 3.59% and 3.64% against its 1.7% share, worst at a partition's M5 supply pin, where the sign-off feeds the partition's current; M6 and M7 over the partitions were sparse and each partition pin was joined only where a top strap crossed it.
     - serious
     - M6 over each partition at 2.16 um per rail lands on every supply pin, centred on the partition's middle, with M7 dense over the partitions and macro grids joining every pin piece of the FIFO SRAMs (specification, section 8). The first rebuild of this grid (run 025) missed timing at the command outputs through the island and route-stage hold faults of P7 and P8, which were fixed first.
     - Runs 025 and 027 to 030.
   * - P4
     - Repair saw one functional mode: the flow held every clock switch on ck_ch, so reduced-bin paths got no hold repair (-4.9 ps at FF in reduced_bin at an island pointer synchronizer), and a later reduced-bin round broke a full-bin crossing.
     - serious
     - One flow constraint file holds both bins: each source passes every switch as its own generated clock, physically exclusive between the bins. make modes times every repair step in every mode.
     - Run 023: reduced-bin hold +12.6 ps at FF in the flow, sign-off slack 72 of 72 items at the top.
   * - P5
     - Flat timing missed setup by 226.1 ps on the job levels into the partitions, whose top half was bounded by no derived figure, found five raw-reset paths with no launch, and read a key lane's path 38.9 ps worse than sign-off because the router's timer models gate inputs that switch together.
     - serious
     - The whole job-level path is bounded to 1.5 partition periods and split between the levels (specification, section 9.5), with a testbench checker that the values hold while a partition is busy. The raw resets get a launch on clk_bd, and every session times gate inputs one at a time, as sign-off does.
     - Run 023 and the flat timing check of run 026.
   * - P6
     - The partition's mutant check built the 2- and 3-lane benches around the 4-lane partition, so they failed with no mutant on; once moved, the partition's own bench caught 23 of 30 mutants against 85%.
     - serious
     - The lane-count builds run in the top's configuration only. spill_stall checks the command port's round robin and walks each spill queue's tail to chosen entries; spill_pairs adds a late join.
     - Run 024: 26 of 30 and 14 of 20, the survivors argued in its record.
   * - P7
     - Island 0's tree ended 32 ps ahead of partition 0's leaves (run 026), because each island's feed is as long as the way from its partition's clock pin to its FIFO column. The top then counted 32 ps of DFI budget that partition 0's capture registers do not have: flat timing missed by 8.4 ps at 37 DFI inputs, and the island match read 60.1 ps.
     - serious
     - After the tree build, each island is balanced against its partition's mean leaf arrival by delay buffers on the earlier side (specification, section 5.4).
     - Runs 027 and 028, and the clock and flat timing checks of run 030. Run 028 missed flat timing by 11.9 ps after routing moved island 2 ahead of its partition; the lead went from 8 to 14 ps.
   * - P8
     - The global-route estimate put the island clocks 46 ps later at FF than extraction, so route-stage hold repair added buffers to command outputs that had 66.7 ps of hold slack once routed, and the flow missed setup there by 2.2 ps.
     - minor
     - The top repairs hold on extracted wires only, in the ECO stage.
     - Run 027 and the flow figures of run 030.
   * - P9
     - The project's drop check stopped on pin pieces that no top strap joined (the north ends of the VDD pins cut short by the east bank column) and, once they were joined, read up to 2.92% at the FIFO SRAMs, whose end pin pieces pdngen left without a via.
     - serious
     - The thinned M6 of the bus band keeps every strap that crosses a pin piece inside it, and the FIFO macro straps are lengthened to the end pieces and joined to each piece.
     - Run 027 and the drop checks of runs 028 and 030.

5 Review of the Software Abort ECO
==================================

Release 1.1 adds the ABORT bit of CTRL as a functional ECO on the released top (specification, section 4.3). The plan
of the change was reviewed first, and the detailed design (the RTL change with Tomato-NHE Interface Specification,
sections 3, 4, 8 and 10) was then given to one more reviewer with the requirements and the specification alone, who
worked concrete cases through it in a simulation of the patched RTL. The findings of both are below. The runs named
are those of the patched bench, run 031.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - E1
     - START without a bin change, then ABORT 20 clk_bd cycles later: the partitions finish their bank clear before sts_done, so DONE comes about 145 cycles after ABORT's write response, where a bound counted from that response alone gives 64. With a spill add presented and cmd2_ready held low, DONE never comes and START gets SLVERR until a reset.
     - serious
     - The bound counts from the latest of ABORT's write response, the move of every presented command and the end of every bank clear. A job whose sequencer holds cmd_ready low is ended only by that channel's reset or rst_bd_n, as section 4 of the interface specification says.
     - soft_abort: ABORT during the bank clear with the bound checked, and ABORT with a presented command held behind cmd_ready, DONE only after cmd_ready rises or rst_ch_n, then within the bound.
   * - E2
     - An ABORT accepted at the clk_cfg edge that sets DONE, or in the cycles after rst_bd_n while BUSY is still high: a request level taken like START stays pending, and the next job enters its switching state and aborts with no key counted.
     - serious
     - The request is a one-clk_cfg-cycle pulse at the accepted write, and only the switching and running states act on it. An RTL assertion checks the pulse length.
     - soft_abort: ABORT in each cycle around the end of a job and around rst_bd_n's release, then a job that must end exact and not ABORTED.
   * - E3
     - An ABORT taken as the last sts_done is seen wins, so a complete and exact job reports ABORTED. Key beats of an aborted job that still stream when the next intake opens are counted in the next job.
     - minor
     - The interface specification states both: the first outcome in sections 3.3 and 8, and in section 4 that software stops the sequencers' key reads before the next START.
     - soft_abort: ABORT swept across the last sts_done, each outcome one of the two allowed, the tables exact when not ABORTED.
   * - E4
     - ABORT's write response in the same cycle as ctl_start rises, with no bin change: a partition sees ctl_start a cycle before ctl_abort and starts its bank clear, so DONE comes 150 clk_bd cycles after ABORT, while the bound as first written counted only a clear already running when the abort began.
     - minor
     - The third event of the bound is, for an abort within 160 clk_bd cycles of START's write response, the point 160 cycles after that response.
     - soft_abort: ABORT answered 6 to 18 clk_bd cycles after START's (22 with a bin change), in both bins with and without a bin change, each point checked against the bound and followed by an exact job (run 035).
   * - E5
     - A second command waiting in the command port becomes presented when the first moves just after ABORT, and cmd0_ready is then held low for 600 cycles: DONE comes 624 cycles after ABORT, beyond a bound that counts only commands presented when the abort began.
     - minor
     - The second event is the move of every command presented up to 8 clk_bd cycles after the abort began, as the rule that no new command is presented from then on gives.
     - soft_abort: cmd_ready held low on every channel from 0 to 8 cycles after the ABORT's response, so that the ports hold commands presented after a move that followed the abort; no DONE while one is held, DONE within 64 cycles of its move (run 035).
   * - E6
     - An ABORT whose write response comes as the engine finds every partition done is ignored, and STATUS reads DONE without ABORTED, while the access table said that an ABORT while BUSY aborts the job.
     - minor
     - The access table and section 10.2 give the condition: the write must come no later than the cycle in which every partition is found done.
     - soft_abort: ABORT swept across the end of the job.
   * - E7
     - An ABORT during the switches' move before READY ends the job about 15 clk_bd cycles after START is taken, while a switch may take 17, so ck_ch must run past DONE.
     - minor
     - Section 10.2 asks ck_ch{n} to run until DONE is set and SWITCH_DONE reads 4'hF.
     - soft_abort: ABORT before READY with a bin change, and the switch assertions of every run. The switch cover script on soft_abort hit every cover of all eight switches.
   * - E8
     - An RTL in which the request also acts in the release state passes every bench run, because the line between an ABORT in time and one too late lies inside the job controller, and the bench allows either outcome there.
     - minor
     - An assertion in nhe_job_ctl fails if the request sets ABORTED outside the switching and running states.
     - On a scratch copy with that fault, soft_abort stops at the assertion in its sweep across the end of a job.

The reviewer found no fault in the RTL. ABORT in each state of the job controller, at both clk_bd edges at which the
request is sampled, ABORT with START in one write, during each reset, its hold-off and a reset's drain, and a
bin change after an aborted job were worked through and gave the outcome that the specification states. The time
from ABORT's write response to DONE was 18 to 30 clk_bd cycles against the 32 of the derivation in section 10.2.


6 Review of the Power Recovery
==============================

Release 1.2 adds clock gates to release 1.1's RTL (specification, section 16). The patch was given to one reviewer who
had no part in it, with the requirements, the specification and the interface specification, to work concrete cases
through it: every job phase, spills and the lost-count saturation, a bin change, scan shift and capture, each reset
alone and the first cycle after it, a software and a reset abort in each phase, the FIFO macros across their two
clocks, the macro model's same-edge check, unknown values after power-up and the timing of each enable. The
reviewer ran release 1.1's bench (18 of 18 runs passed), the same runs four-state in the simulator and the project's
reset check on the patched RTL, and probes with single enable terms removed. No functional fault was found. The
findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - P1
     - The spill queue's gate with its input_valid or offer_valid term removed: the first offer into an empty queue sticks or is lost (thousands of mismatches in a unit bench), and a_gate_holds, which leaves out the offer pipeline, never fires. Removing the stage_valid term does fire it.
     - minor
     - a_gate_holds also requires each offer pipeline register (input_valid, stage_valid, opened, lost_event) to hold its next value while the gate is off.
     - The spill queue's unit bench with assertions on: the patched queue passes, and copies with the offer_valid or the input_valid term removed fail on a_gate_holds (run 034). Release 1.2's top-level bench, which is release 1.1's, runs the same assertion.
   * - P2
     - The write-back words' gate enabled by wb_accept in place of wb_enable: the spare word is never loaded and one word is issued twice, which the bench catches in all 12 runs ("result bin written twice"), while a_wb_gate, which restates the clear of wb_held and wb_spare, stays silent.
     - minor
     - The gate's enable is a signal of its own (wb_gate_enable), and two assertions require it high whenever a word is taken from the stream (a_wb_take_clocked) or moved from the spare register (a_wb_spare_clocked).
     - The command port's unit bench with assertions on: the patched port passes, and a copy whose gate is enabled by wb_accept fails on a_wb_spare_clocked (run 034). The top-level bench catches the case as before.
   * - P3
     - Each SRAM port gate is the only driver of its macro clock pin. The clock tree step found no register leaf for the pins and left them on the gates' own nets, clocked about 200 ps after their registers; hold at the tree was -164 ps against -48 ps in the released partition.
     - serious (layout)
     - The clock tree step hangs each port gate at its macro pin with a copy of the nearest register leaf's buffer behind it, fed one buffer above that leaf's parent, and gives a gate that feeds leaves straight behind it a buffer first (section 16.3).
     - Release 1.2's partition: macro pins within the 37.2 ps of skew and 360.9 ps of insertion (run 033).
   * - P4
     - The specification and the interface specification still describe one gate a bank, macro pins on the bank's gated clock, and scan_en opening only the bank gates.
     - minor
     - Section 16 of the specification describes release 1.2's gates.
     - Document review.

The reviewer also found that the queue gate's opened and lost_event terms add nothing beside head_valid, so mutants
that drop them cannot be killed, and that the least setup margin of a new enable is merge_ren into the bank read gates
(43.0 ps after the clock tree, on placement parasitics). The top's layout, the netlists' scan shift and equivalence
and the power figures were not part of the review.


7 Review of Release 1.3
=======================

Release 1.3 keeps LOST and OVERRUN across a reset of one domain while no job runs, and builds the top's clock trees to
the fixed insertions (specification, section 17). The status patch, the tree steps and the reworked fixed-insertion
check were given to one reviewer who had no part in them, with the requirements and the project's documents, to work
concrete cases through them: every order and overlap of rst_cfg_n, rst_bd_n and rst_ch{n}_n around a job's end and
around START, the window between START's acceptance and the clk_bd domain's clear, bits set in the last cycles before
DONE, scan shift, the clock budgets of the trial layouts of run 037, and ways in which the check could pass a layout
that misses the PHY's budget. The reviewer ran the patched bench (23 of 23 runs, with the case still a run of its own before it
moved into the resets and lanes runs) and a run of its own that traced two resets in a row. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1
     - The fixed-insertion check keeps the PHY's edge at 380 ps and 650 ps at FF, where the trees run at about 0.53 to 0.55 of their SS insertion. An output that just meets setup at SS in the full bin reaches the pin at FF about 2 ps after the full bin's edge and 38 ps before the reduced bin's, so no layout passes hold at FF in the reduced bin, and the check cannot fail a DFI input on hold at FF.
     - serious
     - The check stays as the figures state them. Both misses are listed in signoff/pending with their figures and cause, the specification (sections 9.6 and 17.4) and the integration notes state them, and whether the PHY's edge moves with the corner is left to the PHY's owner.
     - Run 038: -91.4 ps and -248.9 ps on the command outputs.
   * - S2
     - The full bin's trees are built 30 ps past 380 ps, and no verdict judges the insertion itself. The lead moves setup margin from the command outputs to the DFI inputs.
     - serious
     - The lead is kept with its reason (specification, section 17.2). The check judges the port paths against the PHY's edge, which is the budget that the figure serves, and states the leaves' arrival in every session. The interface specification, section 11 gives the layout's arrival (408 to 430 ps) in place of the figure.
     - Run 038: the fixed check passes setup and hold at SS in both bins with the lead.
   * - S3
     - Two idle resets in a row clear LOST and OVERRUN: rst_bd_n released and rst_cfg_n asserted 1 to 3 ns later, before the release has passed the clk_cfg synchronizer, reads as both domains in reset (STATUS 0x0FFF_0002 to 0x0F00_0000 at two lanes). rst_bd_n with rst_cfg_n, every channel reset high, clears them too.
     - minor
     - The clk_cfg domain cannot tell these cases from the power-up reset. The interface specification, section 3.2 states that LOST and OVERRUN clear when rst_cfg_n overlaps rst_bd_n, and may clear when rst_cfg_n is asserted within 6 clk_bd cycles after the release of rst_bd_n.
     - The reviewer's trace only. The bench does not run overlapping resets after a job that set the fields, and the reference model does not predict them.
   * - S4
     - At four lanes the bench checks every reset together only after the fields are already clear, so the clear of LOST by every reset together is not seen.
     - minor
     - None: the LOST job takes some 123,000 cycles, and a second one would add about 17 s to the resets run. The same clear is seen on OVERRUN at two and three lanes, and START's clear of LOST at four lanes.
     - Listed in the README.
   * - S5
     - The specification's section 9.6 described the former check, which clocked the partition registers exactly at the figure.
     - minor
     - Sections 5.3, 9.6 and 17 describe release 1.3's trees and check.
     - Document review.

The reviewer found the following sound: each reset alone while idle keeps both fields; START's clear reaches the
clk_cfg copy at its accepting edge and the clk_bd fields one clk_bd edge later, which no handshake can hold off; a
bit set just before DONE reaches the copy several cycles before DONE; the power-up clear; scan shift followed by a
job; the clk_bd skew, island match and clk_cfg balance of the trial layouts at SS, with clk_cfg 72 ps from clk_bd at
FF because its chain is RVT and balanced at SS; scan timing, since the trunk stands ahead of the test muxes; and the
check's coverage of all 1,352 channel ports. Not reviewed: the layout of release 1.3's own netlist, gate-level and
four-state runs, mutants, equivalence, the scan stitching of the 16 new registers and the pulse widths through the
delay chains, which sign-off and the project checks of run 038 cover where they can.
