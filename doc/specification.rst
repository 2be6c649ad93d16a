========================
Tomato-NHE Specification
========================

Tomato-NHE is a four-channel near-bank histogram engine for an HBM3 base die. It bins 32-bit keys by a multiply-shift
hash as they stream out of DRAM, keeps a private copy of 512 counters in every bank SRAM, and spills large counts to DRAM
through the channel's near-memory sequencer. At the end of a job the partitions merge their copies, and the top sums the
eight pseudo-channels and writes the histogram back through one home channel. The block is written in SystemVerilog
and closed in ASAP7 at SS, 0.63 V, 100 C, in the full bin (1.5 GHz channel clock), the reduced bin (1.0 GHz base-die
clock) and scan shift on one layout.

The ports, the registers and every rule needed to verify the block are given in Tomato-NHE Interface Specification.


1 Design
========

1.1 Hierarchy
-------------

The block has two levels. The partition is hardened once and placed four times, and the top holds the partitions,
the summing logic and the configuration port. The levels are listed below.

==========  ==============  =========  =======================  ================================================  ==============
Level       Module          Instances  Own size (estimate)      SRAM macros                                       Signal layers
==========  ==============  =========  =======================  ================================================  ==============
Partition   nhe_part        4          70,000 instances         8 fakeregfile_128x64 (banks)                      M1 to M5
Top         nhe_top         1          22,000 instances         4 fakeregfile_128x64 (ingress FIFOs),             M1 to M7
                                                                4 fakeregfile_64x64 (egress FIFOs)
==========  ==============  =========  =======================  ================================================  ==============

The sizes are estimates until the first synthesis of each level, whose run record will give the measured counts.

1.2 Units
---------

Each unit is one module in its own file. The units and where they sit are listed below.

======================  =========================  ============================================================
Module                  Instances                  Function
======================  =========================  ============================================================
nhe_pc_slice            2 per partition            One pseudo-channel's pipeline from DFI capture to spill queue
nhe_dfi_capture         1 per slice                DFI capture registers and intake gating (stage 0)
nhe_key_gearbox         1 per slice                Feeds KEY_LANES keys a cycle, present only with KEY_LANES below 4
nhe_key_lane            KEY_LANES per slice        Multiply-shift hash (stages 1 to 3)
nhe_combine_xbar        1 per slice                Same-bin combining and bank steering (stage 4)
nhe_bank                4 per slice                Counter bank read-modify-write (stages 5 to 8)
nhe_clock_gate          1 per bank                 Bank clock gate, ICGx1_ASAP7_75t_R
nhe_sram_128x64         1 per bank, 1 per ingress  Wrapper of fakeregfile_128x64
nhe_spill_queue         1 per slice                16-entry coalescing spill queue with bank credits
nhe_merge               1 per partition            End-of-job merge of the eight banks
nhe_cmd_port            1 per partition            Sequencer command arbiter and output register
nhe_part_ctl            1 per partition            Job start, clear, done and abort control
nhe_clock_switch        1 per partition, island    Glitch-free switch between ck_ch and clk_bd
nhe_test_clock_mux      every clock root           Selects scan_clk in scan shift
nhe_reset_sync          every reset domain         Asynchronous assertion, synchronous release, 2 stages
nhe_sync                Clock-domain crossings     Two-flop synchronizer
nhe_island              u_island0 to u_island3     Channel n's FIFO ends, stream registers and clock root at the top
nhe_async_fifo          2 per island               Two-clock FIFO around one SRAM macro
nhe_sram_64x64          1 per egress FIFO          Wrapper of fakeregfile_64x64
nhe_stream_pipe         4 ingress, 2 egress        Credit pipeline of clk_bd words between a FIFO column and nhe_sum
nhe_sum                 u_sum                      Sum of the eight pseudo-channel totals of each bin
nhe_axi_lite            u_axi                      AXI4-Lite port and configuration registers
nhe_job_ctl             u_job                      Job registers, switch sequence, handshake and abort
======================  =========================  ============================================================


2 Parameters
============

The package nhe_pkg holds the sizes below.

==================  ================  ======================================================================
Parameter           Value             Meaning
==================  ================  ======================================================================
KEY_LANES           4 (2 to 4)        Key lanes per pseudo-channel, set by the define NHE_KEY_LANES
BINS                512               Bins per job, bin index 9 bits
Bank word           bin[8:2]          128 words of four 16-bit sub-counters, sub-counter bin[1:0]
SPILL_UNIT          2^15              Count carried by one spill
SPILL_DEPTH         16                Spill queue entries per slice, entry count 16 bits, saturating
Key                 32 bits           Bin is bits 31:23 of (key x HASH_MULT) mod 2^32
Totals              below 2^18        Per pseudo-channel and bin after the merge, 2^21 after the sum
==================  ================  ======================================================================

KEY_LANES sets the throughput and most of the partition's area, since every lane has its own 32 x 32 multiplier. It is
set after the first synthesis to the value in the range 2 to 4 that brings the partition nearest 70,000 instances. That
figure and the chosen value will be filled in here from the first synthesis run of nhe_part. A partition of more than
the 110,000 synthesized cells that sign-off fits in one level would allow a value below the range, and the run record
would say so.


3 Data Flow
===========

3.1 Pipeline
------------

Each partition holds two identical pseudo-channel slices, the merge unit, the command port and its control. A slice
takes one 128-bit beat (four keys) a cycle through the stages below.

=====  ====================  =======================================================================================
Stage  Unit                  Work
=====  ====================  =======================================================================================
0      nhe_dfi_capture       Data, valid and key qualifier captured at the pins. A beat counts only with valid and key
                             high while intake is open. The last beat's lanes past the key count are masked
1-3    nhe_key_lane          Pipelined low-half 32 x 32 multiply, bin = product[31:23]
4      nhe_combine_xbar      Lane j is first if valid and no earlier valid lane has its bin. Its count is the number of
                             valid lanes from j up with that bin. Bank j gets lane j's (first, bin, count)
5      nhe_bank              Update register drives the SRAM read enable and word address bin[8:2]
6      nhe_bank              SRAM read data registered. Forwarding match flags computed and registered
7      nhe_bank              Word select (forwarded or read), sub-counter add, spill and saturation, new word
8      nhe_bank              Whole 64-bit word written with every mask bit set
=====  ====================  =======================================================================================

The SRAM captures the read at the edge that ends stage 5 and writes at the edge that ends stage 8. A beat sampled at
the pins therefore reaches its counter write nine edges later, inside the limit of ten cycles.

With KEY_LANES below 4 the gearbox between stages 0 and 1 takes four-key beats and feeds at most KEY_LANES keys a
cycle, the oldest first. Key i of a cycle takes lane i, and lane j feeds bank j (stage 4), so banks KEY_LANES to 3 take
no update. Combining then works on the keys of one cycle. The gearbox holds two beats, which a sequencer that sends at
most KEY_LANES beats in any four consecutive cycles never overfills. A beat that finds it full is dropped and sets the
sticky overrun status.

3.2 Bank read-modify-write and forwarding
-----------------------------------------

A bank is a fakeregfile_128x64 used as a single-clock 1R1W memory, with rclk and wclk both on the bank's gated clock.
Word w holds the sub-counters of bins 4w to 4w+3. An update V that follows an older update U to the same word by d
cycles reads the word before U's write has landed when d is 1 or 2, and at the same edge as U's write when d is 3. The
macro's read data is undefined in that last case. Forwarding therefore compares word addresses and takes U's whole new
word from the sources below, the youngest match winning.

=====  ===================================  ==============================================================
d      U's position at V's stage 7          Source of the word
=====  ===================================  ==============================================================
1      Stage 8 write register               Write register
2      Written one edge ago                 First holding register (last written word and its address)
3      Written two edges ago                Second holding register
4+     Written before V's read              SRAM read data
=====  ===================================  ==============================================================

The match flags are computed in stage 6 and registered, so stage 7 sees only flops. Writes are never masked, so a
forwarded word carries every sub-counter of the word. The macro's simulation model returns X for a read of a word
written at the same edge, so a missing forward shows in simulation.

The bank clears its 128 words in 128 cycles at the start of a job by writing zero words, with no reads. The merge reads
through the same read port while the update pipeline is idle. The bank clock gate is enabled while an update is in
stages 5 to 8, during the clear and during merge reads. Its test enable is scan_en.

3.3 Spill credit and queue
--------------------------

Let n be the sub-counter plus the update's count. When n reaches 2^15 and the bank's credit flop is set, the bank
writes n - 2^15, offers a spill of the bin to its slice's spill queue and clears the credit. When n reaches 2^15
without a credit, it writes n limited to 65,535 and offers again at the bin's next update that finds a credit. A
counter that would pass 65,535 saturates and sets the pseudo-channel's sticky lost status.

The accept is kept out of the one-cycle increment loop by the credit. Each bank holds one credit flop. The queue grants
a credit to a bank that has neither a credit nor a grant pending, and only while its free entries outnumber the
credits held, the grants registered or made in the same cycle, and every offer not yet applied to an entry (the queue
applies an offer two cycles after it arrives). The grant is registered. An offer made with a credit is always taken, and stage 7 reads only the bank's own flop.

Up to four banks can offer in one cycle. An offer whose bin matches a queued entry adds one to that entry's count, and
offers of one bin in one cycle join one entry. Other bins open new entries in bank order. Entries leave in the order
they were opened. The command port pops the head entry into its own output register, after which the entry no longer
exists, so a later spill of that bin opens a new entry. An entry's count saturates at 65,535, and a spill absorbed
beyond that sets the lost status.

3.4 Command port
----------------

The command port issues one command per transfer from an output register that holds cmd_valid, cmd_write, cmd_addr and
cmd_data until cmd_ready. At the start of a job it issues the 1,024 spill-table clears (write, data 0, addresses 0 to
1,023 in order) ahead of every other command. It then chooses round robin among spill queue 0, spill queue 1 and the
write-back stream. A spill command adds count x 2^15 to {0, pc, bin}. A write-back command writes the bin total to
{1, 0, bin}. cmd_valid at the pin is the output register's valid ANDed with the synchronized reset, so it falls at once
when the partition's reset is asserted.

3.5 Merge, sum and write-back
-----------------------------

When both slices have taken their key count and their pipelines are empty, nhe_merge reads every word of the eight
banks in lockstep. For each bin it adds the four bank copies of each pseudo-channel and sends one 64-bit word on
``mg_`` (pseudo-channel 1 total in bits 63:32, pseudo-channel 0 total in bits 31:0), 512 words in bin order, to ingress
FIFO n at the top.

nhe_sum runs on clk_bd. It pops the four ingress FIFOs together, adds the eight totals of each bin and pushes 512 words
into the home channel's egress FIFO. Each word holds the bin in bits 63:55 and the total in bits 20:0. The home
partition turns each ``wb_`` word into a result write whose address comes from the word's bin field, so a lost or extra
word can never shift a total onto another bin.

The ingress FIFOs (128 words) absorb the skew between partitions whose merges start apart, and back-pressure on
mg_ready stalls a merge that runs ahead. The egress FIFO (64 words) absorbs the home channel's command back-pressure.

The FIFOs' clk_bd ends stand in the two columns at the die edges and nhe_sum in the middle of the strip, so the words
between them travel through credit pipelines (nhe_stream_pipe). Each ingress FIFO has its own pipeline to nhe_sum, and
each column has one egress pipeline from nhe_sum, which carries the home channel's words. At the column end ctl_home
steers each word into the home channel's egress FIFO. A pipeline has the parts below.

=====================  ==============================================================================================
Part                   Function
=====================  ==============================================================================================
Credit counter         At the source end. Starts at the buffer depth, falls by one for each word sent and rises by one
                       for each credit that returns. The source sends only while a credit is held
Forward stages         Two registers of valid and data from the source end to the far end
Buffer                 Six words at the far end, read in arrival order by the sink's own valid/ready handshake
Return stages          Two registers that carry a credit back for each word that the sink takes
=====================  ==============================================================================================

A credit is away for two cycles out, one in the buffer, two back and one in the counter, so a buffer of 2 x 2 + 2 = 6
words keeps the stream at one word a cycle. Every word arrives at a free buffer place, because the source holds at most
as many words in flight as the buffer has free places. No ready crosses the die in one cycle, since the source reads
only its own counter. A word reaches the sink three cycles after it is sent. The job's flush and the clk_bd reset clear
every stage, the buffer and the counter together with nhe_sum. Simulation assertions check that no word arrives at a
full buffer and that the counter never exceeds the buffer depth.


4 Job Control
=============

4.1 Start and handshake
-----------------------

The configuration registers sit in the clk_cfg domain on rst_cfg_n. START copies HASH_MULT, KEY_COUNT and JOB_CFG into
job registers in the clk_bd domain (nhe_job_ctl), which change only while no job runs. clk_cfg and clk_bd are
synchronous with aligned rising edges, so paths between them are timed and have no synchronizer. Their resets differ,
so every request between them is a level that the receiving side ignores while the sending side is in reset. DONE and
ABORTED live in the clk_cfg domain, because rst_bd_n sets them when it aborts a job.

If the job's bin select differs from the switches' current select, nhe_job_ctl moves all eight switches and waits for
every switch-done status. It then drives the job values to the partitions as static levels and raises ctl_start. The
handshake is four-phase on levels that reset to 0 on both sides. ctl_start is held until every sts_done is high, and
then DONE is set and ctl_start lowered. A partition lowers sts_done when it sees ctl_start low, and arms its start
detector only after it has seen ctl_start low since its own reset, so neither side can take a stale level after a reset.

At ctl_start a partition clears its banks (128 cycles) while its command port issues the 1,024 spill clears. sts_ready
rises when the clear ends and opens intake. STATUS.READY is every switch done and every sts_ready high. A partition
raises sts_done when its merge has been sent, its spill queues are empty, its command register is empty and, in the
home channel, its 512 result writes have been issued.

4.2 Abort
---------

A reset of rst_bd_n or of any rst_ch{n}_n during a job aborts it. nhe_job_ctl sees each reset through a synchronizer and
raises ctl_abort to every partition. A partition that sees ctl_abort stops intake, merge and write-back, lets the
command port finish the command it presents, and holds its spill queues in flush from the abort until the
acknowledge, so that an offer made late with a fresh credit is dropped too. It raises sts_done as the acknowledge once
its pipelines are empty, no offer is in flight, the queues are empty, no command is presented and any bank clear under
way has ended. A clear is never cut short, so an abort during the clear is acknowledged only at its end. nhe_job_ctl waits for the acknowledge of every partition not in reset and for the end of
every reset. It then flushes nhe_sum and all eight FIFOs, sets ABORTED and DONE, and lowers ctl_start and ctl_abort.
Because the flush waits for the acknowledges, a merge word sent before the abort can no longer enter a FIFO after it.
The bounds that verification checks are in Tomato-NHE Interface Specification, section 10.

4.3 Software abort (release 1.1)
--------------------------------

Release 1.1 ends a job on a write of CTRL with ABORT set, through the drain above and without a reset. The change is
made in nhe_axi_lite and nhe_job_ctl alone. The partitions, their layout and the FIFOs are as in release 1.0.

nhe_axi_lite registers an abort request for one clk_cfg cycle when it accepts such a write with OKAY while BUSY. clk_cfg
is synchronous to clk_bd, so the request enters nhe_job_ctl with no synchronizer and is sampled at two clk_bd edges.
In the switching and running states nhe_job_ctl takes it as it takes a channel reset, and goes to its abort state.
Every later step is the reset abort's, so ctl_abort rises only with ctl_start high and falls with it, and ABORTED and
DONE are set together. In every other state the request is ignored, and because it is a pulse and not a level, an
ABORT that meets the end of a job, a reset or a reset's abort leaves nothing for the next job to take. In the running
state the request is tested ahead of the partitions' done status, so an ABORT that meets the last sts_done wins.

A write with START and ABORT set needs no term of its own. While BUSY it gets SLVERR as a START, and a write with
SLVERR changes nothing. While not BUSY there is no job, so the request is not raised and the START proceeds.
The new register is a scan register in an existing chain of the top.


5 Clocks
========

5.1 Clocks and modes
--------------------

The block has four channel clocks, the base-die clock, the configuration clock and a scan clock. SDC clock names equal
their port names, as listed below.

=============  ============  ============  =================================  ================================================
Clock          Period (ps)   Uncertainty   Source                             Clocks
=============  ============  ============  =================================  ================================================
ck_ch0 to 3    666.7         20 / 8 ps     Channel PHY, asynchronous          Partition n and island n, full bin only
clk_bd         1,000         30 / 8 ps     Base-die PLL                       The top always, partitions and islands in the reduced bin
clk_cfg        2,000         60 / 8 ps     Base-die PLL, aligned with clk_bd  AXI4-Lite port and configuration registers
scan_clk       10,000        300 / 8 ps    Tester                             Every scan register in scan shift
=============  ============  ============  =================================  ================================================

Uncertainty is given as setup / hold. OCV is 5% early and late on cells and nets, and 10% on the SRAMs, which have a
typical view only, so every SRAM timing figure is an estimate. The three modes are named as below in every SDC, limits
file and report.

=============  ======================  =========  =======
Mode           Partition clock         scan_mode  scan_en
=============  ======================  =========  =======
full_bin       ck_ch (1.5 GHz)         0          0
reduced_bin    clk_bd (1.0 GHz)        0          0
scan_shift     scan_clk (100 MHz)      1          1
=============  ======================  =========  =======

Each mode's SDC holds every switch by case analysis on the clock gate of the source that the mode leaves out. The top
times a partition through its Liberty view, which has arcs from both clock pins, so each functional mode's SDC also
disables the arcs of the unselected pin on each partition instance. The partition's views are written from a constraint
file that defines ck_ch, clk_bd and scan_clk with no case analysis, so that they hold arcs for all three.

5.2 Clock switching
-------------------

Each partition clock root is an nhe_clock_switch that selects ck_ch or clk_bd, followed by an nhe_test_clock_mux that
selects scan_clk when scan_mode is high, the root buffer and one tree for both functional modes. Island n at the top has
the same two cells fed by ck_ch{n} and clk_bd. All eight switches follow the job's bin select and move only between
jobs.

The switch has, per source, a two-flop synchronizer of its select ANDed with the other side being off, clocked on that
source and driving a kit ICG on that source. The two gated clocks are ORed. switch_done is high when the enabled source
equals the select. While its raw reset is asserted the switch selects clk_bd, because clk_bd always runs. Its ck_ch side
is turned off at once by an asynchronous reset, and clk_bd comes on through its own synchronizer two to three clk_bd
cycles later, so that the partition's registers see clock edges during the reset. A partition is held in reset while its
switch is not done (section 6). An island is not, because its FIFOs are empty between jobs and their two ends must be
reset together.

The rules below are testbench assertions and hold at all times, through resets included.

- One source at a time. The two ICG enables are never high together.
- No output pulse shorter than 333 ps, half the faster period, in either phase.
- A switch is done within 16 cycles of the slower clock (clk_bd) after its select changes or its reset is asserted.

A move takes at most three ck_ch cycles to turn the old source off and three clk_bd cycles to turn the new one on,
about 5 ns, against the 16 ns of the rule. ck_ch must run whenever a switch moves to or from it.

5.3 Clock tree plan
-------------------

The insertion delays below are fixed, because the PHY's and the base die's budgets assume them. The table gives the
plan of each tree and, since release 1.3, how the top builds it.

=============================  ==========================================================================
Tree                           Plan
=============================  ==========================================================================
Partition                      380 ps at most from the ck_ch or clk_bd pin through the switch to the
                               leaves, skew 60 ps in either functional mode. The switch sits at the
                               partition's centre, so the south ck_ch pin and the north clk_bd pin each
                               run about 69 um to it
ck_ch{n} at the top            The partition's leaves 380 ps after the block pin. The port drives the
                               partition's feed buffer and the island's feed directly, and delay buffers
                               ahead of the partition pin bring the partition's mean leaf to the figure
                               plus a lead of 30 ps (section 17.2)
clk_bd at the top              650 ps from the block pin to the partition leaves. A trunk of delay
                               buffers right after the pin carries every clk_bd load, and brings each
                               partition's clk_bd pin to about 340 ps, so partition leaves land at
                               650 ps, within 120 ps of the top's own leaves, which stand about 25 ps
                               later (section 17.5)
clk_cfg                        Balanced with the top's clk_bd leaves within 120 ps, because paths between
                               the two are timed as synchronous
Island n                       Balanced against partition n's mean leaf arrival within 60 ps in each
                               functional mode (section 5.4)
=============================  ==========================================================================

The top's port budgets count from the islands' mean arrival, so the balance makes them hold for the partitions'
registers. The DFI and command ports at the top are also timed against the fixed figures by a project check (section
9.6). The figures hold at every corner in the PHY's budget, while the trees run at about 0.55 of their SS insertion
at FF.

5.4 Island balance
------------------

Each island's feed runs from its channel's clock port along the port band and up its FIFO column, while the
partition's clock pin is driven from the port directly. The feed's length differs by channel, so the islands come out
of the tree builder up to some 30 ps ahead of or behind their partitions. An early island gives the top more DFI budget
than the partition's capture registers get, which flat timing then misses (run 026), and a late one takes command
output budget away. Once the trees are built, the island's mean register arrival in each mode is compared with the
partition's mean leaf arrival, which is the arrival at the partition's clock pin plus the mean insertion of the
partition's own final clock report. Delay buffers go in one at a time ahead of the earlier side, the island switch's
input for the mode's source or the partition's clock pin, until the island's mean lies within 6 ps of the partition's
plus 14 ps, measured on placement parasitics at SS. Routing moved the islands by -12.5 to +2.6 ps against the partition
pins (run 028), and the lead keeps them at or behind their partitions once routed. A late island costs the command
outputs, which have about 55 ps to spare, and an early one gave the top DFI budget that flat timing then missed by
11.9 ps (run 028, with a lead of 8 ps).


6 Resets
========

Each domain's raw reset is asserted asynchronously and released through an nhe_reset_sync of two stages in the domain.
Every other functional register has a synchronous reset or none, so that every one can be a scan register. At the top,
partition n's rst_ch_n and island n's raw reset are rst_ch{n}_n AND rst_bd_n, so rst_bd_n resets every partition.
Inside the partition the synchronizer's input is rst_ch_n AND switch_done, so the partition stays in reset until its
switch has settled. What each reset does, as seen at the ports, is given in Tomato-NHE Interface Specification,
section 10.

A reset must last long enough for every clock, pipeline and handshake that it clears. The terms are listed below in
cycles of the domain's slowest running clock.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Term
     - rst_ch{n}_n
     - rst_bd_n
     - rst_cfg_n
   * - Switches settle on clk_bd, so that the registers are reset on edges of a settled clock
     - 16 clk_bd
     - 16 clk_bd
     - none
   * - Two-stage synchronizers sample the reset (abort detection in nhe_job_ctl, FIFO ends in clk_bd, request gating in clk_bd)
     - 2 clk_bd
     - 2 clk_bd
     - 2 clk_cfg
   * - The other domain records it (START refusal and ABORTED in clk_cfg, one clk_cfg cycle, or the cleared START request in clk_bd)
     - 2 clk_bd
     - 2 clk_bd
     - 1 clk_cfg
   * - Pipelines, queues, FIFO pointers and the ctl_start and sts_done levels clear on an edge under reset
     - inside the terms above
     - inside the terms above
     - 1 clk_cfg
   * - Minimum length
     - 20 clk_bd (20 ns)
     - 20 clk_bd (20 ns)
     - 4 clk_cfg (8 ns)

Every pipeline register, queue entry valid, FIFO pointer and handshake level clears at the first edge under reset.
These clears therefore need no time of their own once the clock has settled. After release, START is refused for a
hold-off of 32 clk_bd cycles. The hold-off covers a switch's move back to the job's bin (16 cycles), the partition's
synchronizer release and the top's synchronizers, so that no partition is still in reset when ctl_start rises.


7 Floorplan
===========

7.1 Partition
-------------

The partition's outline follows from its routed area at 63% utilization. The routed area is the netlist's cell area,
with scan flops counted at their scan twin's area, plus the share that placement repair, the clock tree, hold repair
and routing repair add, plus taps and macros. That share is measured on the routed partition and written into the
floorplan settings. The height is set by the bank column, and the width is rounded down to the 0.432 um die grid, on
which the partitions sit on the M5 tracks and placement sites of the top. The derivation is below, with the growth
measured on run 022 and the netlist of run 023, which the final layout uses.

=====================================  =====================================================  ==============
Item                                   Derivation                                             Value
=====================================  =====================================================  ==============
Netlist cells                          Synthesis, KEY_LANES = 4                               6,605.7 um²
Routed cells                           6,605.7 x 1.088 (growth on the routed partition)       7,187 um²
Taps                                   Two end caps a row, staggered taps at 25 um            56 um²
Bank macros                            8 x 8.36 x 33.6 um                                     2,247 um²
Routed area                            7,187 + 56 + 2,247                                     9,490 um²
Core height                            4 x 34.56 um bank pitch                                138.24 um
Core width                             9,490 / 0.63 / 138.24                                  108.97 um
Die width                              108.97 + 2 x 0.54 um margin, rounded down to 0.432 um  109.728 um
Die height                             138.24 + 2 x 2.16 um margin                            142.56 um
Die area                               Goal at most 15,800 um²                                15,643 um²
Routed utilization                     Run 026, core 108.648 x 138.24 um                      63.4%
=====================================  =====================================================  ==============

The growth of 8.8% is mostly hold buffers at the bank SRAMs' write data pins, which ask for about 50 ps of hold at
every corner (2,777 buffers, 241 um²), setup repair (154 um²), port buffers (48 um²) and the clock tree (63 um²). The
vertical margin stays at 2.16 um, because a bank stands on both the row grid (0.27 um) and the M4 track grid
(0.048 um) only at multiples of 2.16 um from the die edge.

Slice 0 fills the west half and slice 1 the east half. Each slice's four banks stand in a column on the partition's
outer edge, slice 0's mirrored (MY) and slice 1's upright (R0), so that all SRAM pins face the slice's logic. The DFI
capture registers of each slice sit on the south edge under their pins. Lanes and crossbar lie between the capture
registers and the banks. The spill queues, command port, merge and control lie in the middle, with the command port
near its south-edge pins. The rows beside a bank column are about 47 um wide.

The partition's pins are on M5 as listed below. With 339 pins the south edge has an average pitch of 0.33 um, seven
M5 tracks.

===========  =====================================================================================  ======
Edge         Pins                                                                                   Count
===========  =====================================================================================  ======
South        dfi_rddata_p{k}, dfi_rddata_valid_p{k}, dfi_rddata_key_p{k} (slice 0 west, slice 1     339
             east), cmd_* in the middle, ck_ch
North        mg_*, wb_*, ctl_*, sts_*, clk_bd, rst_ch_n, scan_clk, scan_mode, scan_en, scan_in,      220
             scan_out
===========  =====================================================================================  ======

7.2 Die and top
---------------

The die holds, from south to north, a 2.16 um port band (8 rows), the row of partitions with the FIFO columns at its
two ends, and the top's strip. The port band holds a BUFx4_ASAP7_75t_R at each of the 1,356 south ports (339 a
channel, ck_ch{n} going to its clock root), some 35 um² in 247 um² under each partition. Channels of 3.024 um (seven
steps of the 0.432 um die grid) lie between the partitions and between each outer partition and its column. They hold
no cells, and only the top's grid and buses pass over them.

Every SRAM stands upright (R0 or MY), because the process's gates and fins run in one direction, so a macro turned by
90 degrees could not be manufactured. The eight FIFO SRAMs stand in two columns at the west and east edges of the die.
The west column holds channels 0 and 1 (mirrored, MY) and the east column channels 2 and 3 (R0), so that the pins face
the logic. Channel 1's and 2's pairs stand in the upper half of their columns, nearer the strip edge where their
streams arrive. Island n sits beside its FIFOs. The top's utilization is measured over the strip and the two columns,
the port band and the channels being reserved for port buffers and the grid. The strip's height follows from 62% of
the top's routed area over the strip and columns, counted as for the partition. The derivation is below, with the
growth measured on run 022 and the netlist of run 023, which the final layout uses.

=====================================  =====================================================  ==============
Item                                   Derivation                                             Value
=====================================  =====================================================  ==============
Netlist cells                          Synthesis of nhe_top, partitions as views              3,692 um²
Routed cells                           3,692 x 1.205 (growth in the strip and columns)        4,449 um²
Taps                                   Strip rows, port band rows and column row pieces       83 um²
FIFO macros                            4 x 8.36 x 33.6 + 4 x 8.36 x 28.0 um                   2,060 um²
Routed area                            4,449 + 83 + 2,060                                     6,592 um²
Area at 62%                            6,592 / 0.62                                           10,632 um²
Columns                                2 x 17.28 x 142.56 um                                  4,927 um²
Core width                             2 x 17.28 + 4 x 109.728 + 5 x 3.024 um                 488.592 um
Strip height                           (10,632 - 4,927) / 488.592, in whole rows              11.61 um
Die width                              488.592 + 2 x 0.864 um margin                          490.32 um
Die height                             2.16 + 142.56 + 11.61 + 2.16 um                        158.49 um
Die area                               490.32 x 158.49, goal at most 78,600 um²               77,711 um²
Routed utilization                     Strip and columns, run 030                             61.9%
=====================================  =====================================================  ==============

The die comes to an aspect of 3.09 to 1. The top's growth of 20.5% is setup repair (238 um²), hold repair (325 um²),
mostly at the ingress SRAMs' write data, the island stream registers and the scan inputs, the clock trees (80 um²) and
logic rebuilt by repair. Until run 027 the channels were 6.048 um wide, which gave a die of 505.44 x 158.22 um
(79,971 um²), above the goal. The channels carry no cells, so narrowing them meets the goal at the same utilization.

The rows beside a column macro are about 4.7 um long. The stock tap step leaves rows under 14 um beside a macro without
well taps, so the floorplan script places a tap cell in each of them itself.

The strip holds nhe_sum, nhe_job_ctl, nhe_axi_lite, the clk_bd and clk_cfg roots and the north block pins. Its 11.61 um
gives too few M6 tracks for the wide buses, so the buses run on M6 and M7 over the partitions, which route only to M5.
Over partition 0 (and likewise partition 3) they come to about 330 wires: channel 1's ``mg_`` and ``wb_`` streams (132),
the ingress read data of two channels (128) and the egress write data with its enables (66). These use about 15% of the
2,160 M6 tracks across the partition's height.

7.3 Streams between partitions and islands
------------------------------------------

Island n is fed from partition n's north-edge pins over M6 and M7. The ``mg_`` and ``wb_`` streams have a register at
each end, the partition's own port register and the island's input register, and the island's ready is registered too.
Channel 1's and 2's wires are the longest, about 185 um from the middle of the partition's north edge to its column
plus up to 35 um down the column. With the flow's RC settings for M6 (11.9 Ω/um, 0.176 fF/um) 220 um is about 2.6 kΩ
and 39 fF, some 40 ps of wire delay, and about 100 ps at SS with drivers and one repeater. Against 666.7 ps less 20 ps
uncertainty, 60 ps of allowed skew between the partition's and the island's leaves, about 50 ps clock-to-output and 20
ps setup, that leaves roughly 400 ps of margin.

The clk_bd buses between the columns and nhe_sum run up to about 260 um, from a die edge to the middle of the strip.
Each goes through a credit pipeline of section 3.5, with two register stages forward and two back, so the placer can
split its wire into three segments of about 90 um, each with a full 1 ns cycle. The ready of a plain register slice would
cross the whole distance in one cycle, which the returning credit avoids.

7.4 Block pins and layers
-------------------------

The block's pins are placed as below, all on M5. Partitions route on M1 to M5 and the top on M1 to M7.

=======  ================================================================================  ===================
Edge     Pins                                                                              Layer
=======  ================================================================================  ===================
South    dfi{n}_*, cmd{n}_*, ck_ch{n}, rst_ch{n}_n, each channel's under its partition     M5
North    cfg_*, clk_bd, clk_cfg, rst_bd_n, rst_cfg_n, scan_clk, scan_mode, scan_en,        M5
         scan_in, scan_out
=======  ================================================================================  ===================


8 Power Grid
============

The grid uses M1 and M2 rails and M5 straps inside the partitions, whose supply pins are on M5. The top's own rows in
the strip and the columns take the same rails and M5 straps. The top adds M6 to M9 as below. The sign-off feeds a
partition's whole current into its M5 supply pins at mid-height, and with one M6 join every 5.4 um most of the drop
sat in the 0.12 um pins themselves (run 025). Over each partition the M6 straps therefore land on every supply pin at
2.16 um per rail, with a VDD and a VSS strap astride the partition's middle. Over each FIFO SRAM, M5 straps cross the
macro's M4 supply pins and reach the pin pieces at both of its ends, and M6 takes them to M7. The top's cells and buses
keep the routing room that they had with the sparse grid. In the strip, the port band and the column rows M7 keeps one
strap in five, and in a band 36 um deep below the partitions' north edges, where the buses run east and west, the
partitions' M6 keeps every other strap. An M6 strap that crosses a partition pin piece inside that band stays, so that
every piece is joined.

======  ==========================================  ===================================================
Layer   Width and pitch per rail                    Use
======  ==========================================  ===================================================
M1, M2  Rails                                       Standard-cell rows, partitions and top
M5      0.12 um at 2.7 um; 0.216 um at 2.16 um      Partition straps and supply pins, top rows; FIFO
                                                    SRAM joins
M6      0.288 um at 2.16 um over partitions,        Joins M5 to M7
        5.4 um elsewhere, 2.7 um over FIFO SRAMs
M7      0.544 um at 2.16 um, 10.8 um over the       Top straps over the whole die
        strip, port band and column rows
M8      2.0 um at 6.0 um pitch                      Top mesh, no signals
M9      2.0 um at 6.0 um pitch                      Top mesh, bump landing
======  ==========================================  ===================================================

VDD and VSS are fed from bumps on a 40 um grid per rail, each modelled as the points of a 16 um pad on the M9 straps.
Both rails share the bump columns, which are centred on the die, and the VSS rows sit 20 um above the VDD rows, so that
each rail has four rows of twelve bumps. M8 and M9 carry no signals, so they are a dense mesh of the widest straps that
the kit allows.
The 2% static drop per rail (12.6 mV at 0.63 V) is split 0.3% (1.9 mV) inside a partition and 1.7% (10.7 mV) from the
bumps to the partition pins, because the drops of the two levels add. The block is estimated to draw 2 W/mm², about
155 mW on 0.078 mm², or 250 mA per rail shared by 48 bumps. The SRAM estimates are as below.

==================  ======  =============  =========
Macro               Count   Each           Total
==================  ======  =============  =========
fakeregfile_128x64  36      1.5 mW         54.0 mW
fakeregfile_64x64   4       0.8 mW         3.2 mW
==================  ======  =============  =========

The 36 larger macros are the 32 banks and the four ingress FIFOs. Inside the partition, the M5 straps run at a
1.488 um pitch with the outer pairs inside both rail ends, and each SRAM clock buffer stands over rail vias tied to
straps on both sides. The measured drops are in runs/README.rst (runs 017 to 030).


9 Timing Budgets
================

The budgets below are derived from the requirements and set the pipeline and the floorplan. Delays of cells and wires
in them are planning estimates, which the first placed timing run of each level will replace.

9.1 DFI capture
---------------

A DFI input may use the period less its input delay and setup uncertainty. In the full bin that is 666.7 - 435 - 20 =
212 ps, and in the reduced bin 1,000 - 650 - 30 = 320 ps. The 212 ps cover the top's port buffer (about 30 ps), the
wire across the port band, the partition's input buffer, the wire to the capture register under the pin and its setup,
all with the 5% derate. The capture registers must sit within sign-off's bar of the mean clock arrival, because the
budget counts from that mean.

9.2 SRAM read and increment loop
--------------------------------

The macro's read takes 218 ps from rclk in its typical view, 240 ps with the 10% derate. With a short wire to the
stage-6 register and its setup the read needs about 290 ps of the 646.7 ps that a full-bin cycle leaves after
uncertainty. The address path from the stage-5 register needs about 130 ps, with the macro's 50 ps setup derated to 55
ps.

Stage 7 closes in one cycle of 646.7 ps. Its path runs from the write register or the read data register through the
forwarding select, the sub-counter select, the 16-bit add of a 3-bit count, the compare with 2^15 and the credit flop,
the subtract or saturate, and the word merge into the write register. That is about 14 levels of logic, some 420 ps
with clock-to-output and setup adding about 70 ps, which leaves about 150 ps. The credit is read from the bank's own
flop, because the queue's accept would add about nine levels and 90 um of wire each way.

9.3 Command port
----------------

The command port has 45% of the period outside the block. Inside, the outputs and cmd_ready each have 666.7 - 300 - 20
= 347 ps in the full bin and 1,000 - 450 - 30 = 520 ps in the reduced bin. The outputs come straight from the output
register next to the south pins, through the top's port buffer. cmd_ready drives only the output register's load
enable, the pop of the selected source and the round-robin pointer.

9.4 AXI4-Lite
-------------

The AXI4-Lite port has 40% of 2,000 ps outside, so 2,000 - 800 - 60 = 1,140 ps inside, which no path of the port nears.

9.5 Ports between the levels
----------------------------

The partition's constraints give ``mg_`` and ``wb_`` 50% of the period outside in each direction, which holds the 220 um
wire of section 7.3 with its skew. Outputs come from registers next to the north pins, and inputs enter registers
through at most the valid and ready gating.

The ``ctl_`` and ``sts_`` levels do not move while they are read. The ``sts_`` levels enter two-flop synchronizers in
nhe_job_ctl, and ctl_start and ctl_abort enter two-flop synchronizers in the partition. The job values (ctl_home,
ctl_hash_mult and ctl_key_count) enter the partition's job registers directly, qualified by the synchronized ctl_start,
and the bin select enters the clock switch's synchronizers. Every such path is bounded by set_max_delay
-ignore_clock_latency with set_false_path -hold in both bins, because in the full bin its ends are on unrelated clocks
and in the reduced bin its data is static while it is sampled. Inside the partition each path is bounded to half a
partition period, from the port to the register.

The bound of a whole ``ctl_`` path follows from the start detector. If the first synchronizer stage takes ctl_start at
partition edge E, the second stage shows it from E + T, and the start detector loads the job values at E + 2T, T being
the partition period. Edge E comes no earlier than the clk_bd edge that launches ctl_start, and nhe_job_ctl launches the
job values at least one clk_bd cycle before that edge (section 12.3). A value must therefore reach its register within
2T of its launch, less the setup uncertainty, the skew between two partition registers (60 ps at most) and the skew
between two job registers at the top (at most the 120 ps that clk_bd may spread). The whole path is bounded to 1.5T, the
register's setup included, which leaves 333.3 - 20 - 60 - 120 = 133 ps of the 2T in the full bin and 290 ps in the
reduced bin. ctl_start and ctl_abort take the same bound, since a late start only delays the load. The bin select has
more room, because nhe_job_ctl raises ctl_start no sooner than six clk_bd cycles after moving it and only once every
switch-done status is seen.

The partition's constraints take T/2 of the whole path, and the top takes the rest, at least T. The top times each
partition through its timing view, whose setup arc at a control pin is the partition's own path less its clock
insertion. The top's bound at the pin therefore covers the whole path less that insertion, and is 1.5T less the
insertion limit of 380 ps (section 5.3), so that a partition within the limit keeps the whole path within 1.5T. The
project's flat timing check bounds the whole path to 1.5T through the partition pins. The table below gives the bounds
of each mode in ps.

=============  ================  ====================  ===================  ==========================
Mode           Partition period  Whole path (1.5T)     Partition (T/2)      Top, at the view pin
=============  ================  ====================  ===================  ==========================
full_bin       666.7             1,000.0               333.3                620.0
reduced_bin    1,000             1,500                 500                  1,120
scan_shift     10,000            15,000                5,000                one scan_clk cycle
=============  ================  ====================  ===================  ==========================

In the reduced bin the job registers and the partitions both run on clk_bd, so these bounds are multicycle paths inside
one clock. A checker that tb/run_bench.sh binds to nhe_job_ctl asserts that the job values hold while ctl_start is high
or any partition holds sts_ready or sts_done (section 12.3). In scan shift no job runs. The job registers and the view's
scan_clk arcs then time each control pin in one scan_clk cycle with no exception, and flat timing bounds only the bin
select into the switches' synchronizers, which keep their own clocks, to the whole path.

9.6 Fixed-insertion check at the top
------------------------------------

Sign-off counts the top's port budgets from the islands' mean arrival. The PHY counts them from its own edge, the fixed
insertion after the block's clock pin (380 ps after ck_ch{n} in the full bin, 650 ps after clk_bd in the reduced
bin), at every corner. A project check therefore times every DFI and command port of the flat block against a virtual
clock at that edge, with the budgets above as outside delays, while the partition registers keep their real
propagated trees. Setup is judged at SS, and hold at SS and FF, in both functional modes, so a tree that is early or
late against the figure moves the slack of the port paths. The check judges the port paths, not the insertion itself,
and states the partition leaves' arrival beside each verdict.

At FF the trees run at about 0.55 of their SS insertion while the PHY's edge stays at the figure. The command outputs
then change about 100 ps (full bin) and 250 ps (reduced bin) before the PHY's edge, more than the outputs' setup at SS
can give up to delay, so release 1.3 lists both misses (section 17.4). For the same reason the check cannot fail a DFI
input on hold at FF.


10 Cell Use
===========

Cells are RVT where timing allows. LVT and SLVT cells are used only where timing repair needs them, and SLVT stays at
most 32% of the cells of each level. A project check measures the share on each routed layout, and the run table will
give it from the first routed run of each level.


11 Scan
=======

Every functional register is a scan register (SDFHx1_ASAP7_75t_R and its sizes) except those listed below. The
partition has 4 chains and the top 4, so the block has 20 (scan_in bits 4n+3:4n for partition n and 19:16 for the
top). Chains are balanced by register count and stitched by location after the first global placement. The lengths
below were traced and shifted in the final netlists of runs 016 and 017 by the project's scan shift check.

==========================  ===========================  ==========================================================
Chains                      Registers per chain          Inversions
==========================  ===========================  ==========================================================
Partition, scan_in[3:0]     2,216, 2,217, 2,216, 2,217   Chains 1 and 3 invert, since the scan register has QN only
Top, scan_in[19:16]         1,590, 1,590, 1,590, 1,591   Chain 19 inverts
==========================  ===========================  ==========================================================

The block holds 41,825 scan registers in its 20 chains.

==========================  ===================  ===================================================================
Registers                   Where                Reason
==========================  ===================  ===================================================================
nhe_reset_sync stages       Every reset domain   They need an asynchronous reset, and the kit has no scan register
                                                 with one. Their reset must not move during shift
nhe_clock_switch flops      Partitions, islands  They are clocked by ck_ch and clk_bd ahead of the test
                                                 multiplexer, so scan_clk never reaches them
==========================  ===================  ===================================================================

In scan shift every clock root selects scan_clk and scan_en opens every bank clock gate, so the banks take random writes.
The clear at START keeps them from reaching a count. The SRAMs are not tested by scan.


12 Verification Plan
====================

12.1 Testbench
--------------

The self-checking bench instantiates nhe_top and drives only its ports. It is written to run in the simulator in
two-state and in four-state, picks a run by +test and +seed, and ends each run with BENCH PASS or BENCH FAIL under a
watchdog. Its runs are listed below. The two-state runs are made by tb/run_bench.sh, which builds the bench at
KEY_LANES 4, 3 and 2. The scan and spill_pairs runs have also passed in the four-state simulator. The other runs have
not been made in four-state, and the project's own four-state check of unknown outputs after reset stands apart from the
bench.

=================  ====================================================================================================
Run                Content
=================  ====================================================================================================
workload_full      Full bin, sustained random and hot-bin keys on all eight pseudo-channels, read bursts with the key
                   qualifier low in mid-job, a key count of 4m - 1 with a known key after the column. Prints the
                   throughput figure and gives the activity for power
workload_reduced   The same in the reduced bin
bin_change         Jobs alternating between the bins, switch assertions, ck_ch stopped after READY in the reduced bin,
                   junk beats inside the 128-cycle window after START
spill_stall        Hot bins with cmd_ready held low 0 to 20 cycles and long enough to fill the queues, four banks
                   crossing 2^15 in one cycle with the queue full and with one entry free, bins sharing a word 1 to 3
                   cycles apart, two back-to-back jobs of which only the first spills, the round-robin order of the
                   adds once cmd_ready stays high, a job that walks each queue's tail to a chosen entry (slice 1
                   to entry 7, slice 0 to entry 12) before opening two entries in one cycle and absorbing into an
                   entry while the command port holds another, and two jobs that spill bin 0 in slice 0 with single
                   openings at entries 2 and 3 and at entries 13 to 15
resets             Each reset alone and together at its minimum length, in mid-traffic, from a random start state,
                   with its start swept across the cycles of a merge and a write-back transfer, after odd and even job
                   counts, and an access in the first cycle after each reset ends. From release 1.3, at four lanes,
                   a job that sets LOST, then each reset alone while idle, START and every reset together
                   (section 17.1)
axi_errors         Every SLVERR case, writes to job registers in mid-job, rst_cfg_n in mid-job in each bin
abort              Each reset in each job phase, with partition 1 holding spills behind a slow cmd_ready. Checks the
                   abort bounds, no command after ABORTED, and an exact next job
keycount           Key counts around a beat boundary (1,021 to 1,024, 3, 1 and 0) with known keys after the column
lanes              A paced stream is exact, an unpaced one sets OVERRUN below four lanes with every bin at most its true
                   value. From release 1.3, below four lanes, the same resets after the unpaced job (section 17.1)
spill_pairs        A spill held in the command port by a low cmd_ready, then bin 0 opening the queue's head entry while
                   bank 1 or bank 3 offers it before it leaves, so that one add of two units goes out per pseudo-channel,
                   and on odd pseudo-channels of channels 0 and 2 bank 3 opening the entry that bank 0 joins a beat later
scan               Scan shift with random data, then a reset and an exact job, and jobs in both bins with scan_clk
                   running and parked high
soft_abort         Release 1.1 only. ABORT while idle, with START in one write, while the switches move in a bin
                   change, in the bank clear with the bound checked, in key intake on all eight pseudo-channels, in
                   the merge and in write-back, against a spill add held by cmd_ready and a spill clear held until
                   rst_ch_n, at every clk_cfg cycle from a job's last command move to DONE, during a channel reset,
                   its abort and hold-off, around the release of rst_bd_n and after rst_cfg_n. Each aborted job is
                   followed by an exact one, START is tried at the DONE edge and one cycle later, and no command may
                   be presented from ABORTED until the next START
=================  ====================================================================================================

The builds with KEY_LANES of 2 and 3 run lanes, keycount and workload_full. Every run that streams keys prints the
throughput as keys per pseudo-channel and cycle, from the keys that the partitions counted over the beats from a job's
first beat to its last beat whose lanes all hold counted keys. A partly filled last beat and the beats after the column
are left out, because they carry what the sequencer leaves out, not what the partition takes.

The gate-level runs start from random register values. The simulator clears a register whose asynchronous reset is low
from time zero only at the register's first clock edge, and a partition's reset synchronizer is cleared through its
switch's done status, so from such a start the partition's clock, which its switch passes on the third clk_bd edge at
the latest, must tick first. The bench therefore judges the command outputs during the power-up reset from its fourth
clk_bd edge on, and takes no transfer before it. Every later reset is judged at once (run 029).

12.2 Reference model and bench models
-------------------------------------

The reference model is a SystemVerilog package that the scoreboard calls. It hashes every key that a run sends, counts
each job's histogram, and gives the expected DRAM tables and status. The bench's sequencer model feeds DFI beats with
the key qualifier, paced to KEY_LANES, returns its own read bursts on the same port, takes commands with a programmable
cmd_ready pattern and applies them in order to a model of the 64-bit DRAM bins. An AXI4-Lite master runs the register
sequence, and a PHY clock model can stop ck_ch. After each job the scoreboard forms the histogram as Tomato-NHE
Interface Specification, section 7 gives it, and compares it with the reference.

12.3 Assertions
---------------

The bench and the RTL check the rules below. The bench drives and reads only the ports, so rules on internal signals
are concurrent assertions in the RTL, compiled for simulation only. One more checker is bound to nhe_job_ctl by that
module's ports. Sign-off's bench may reach nothing inside the design, so this checker is left out of the bench that
sign-off runs and is built only by tb/run_bench.sh, on the RTL.

- The switch rules of section 5.2, by assertions with a cover property each inside nhe_clock_switch. The script
  checks/switch_cover.sh builds the bench with assertion coverage, runs bin_change and fails unless every cover of
  every partition and island switch is hit and no assertion fires. The bench also checks at the ports that command
  outputs change only on edges of the selected source while a command is presented.
- Command outputs stable while cmd_valid is high and cmd_ready low, cmd_valid low while the channel is in reset, no
  command while no job runs, and no new command from 8 clk_bd cycles after an abort begins.
- AXI4-Lite ready low in reset and a response to every access, and cfg_irq consistent with STATUS.DONE and IRQ_ENABLE.
- ctl_bin_sel, ctl_home, ctl_hash_mult and ctl_key_count stable from one clk_bd cycle before ctl_start rises until it
  falls, by an assertion in nhe_job_ctl, and stable while ctl_start is high or any partition holds sts_ready or
  sts_done, by the checker in tb/nhe_tb_job_check.sv (tb/run_bench.sh runs only). Together they back the bounded
  paths of section 9.5 and its multicycle paths in the reduced bin.
- No spill add or result write before the spill clears of a job, spill clears in address order, and no command after
  ABORTED, in the reference model's DRAM checks.
- No word at a full buffer and no more credits than buffer places in nhe_stream_pipe, and no spill queue overflow.
- In release 1.1, ctl_abort high only while ctl_start is high and falling only with it, by assertions in nhe_job_ctl,
  and the abort request high for one clk_cfg cycle at most, by an assertion in nhe_axi_lite.

Besides the bench, the project's own checks run a scan shift simulation through every chain and a short four-state run
in which no control output is unknown after reset, with SRAM models that start at X. Sign-off runs the bench on the RTL
and the netlists, coverage and mutants, equivalence, crossings, timing, layout and power checks on each level.


13 Decisions from the Protocol Models
=====================================

The protocol models and their runs are described in Tomato-NHE Protocol Models. Neither model found a
counterexample on the design as modelled. They settled the rules below, which the RTL follows.

- A credit counts as outstanding from its grant until its offer is applied to an entry. The models showed that a
  rule which left out the grant register lets two banks take credits for one free entry.
- A flush that lasts one cycle leaves a late offer queued, and the abort acknowledge never comes. The flush is
  therefore held as a level until the acknowledge.
- The entry popped in a cycle takes no offer in that cycle, and at most one queued entry holds a bin.
- Every write-zero command precedes every spill add. With three sources in round robin a spill head waits behind at
  most two other commands.
- Stage 6 compares the update's word address with the stage 7 register, the write register and the first holding
  register. The registered flags select the write register, the first or the second holding register in stage 7,
  youngest first. The holding registers advance every cycle, and bank busy includes the write register.


14 RTL Freeze
=============

The RTL is frozen at commit 3399b68. The last changes before the freeze came from sign-off: the bank's word insert
written with constant part-selects (the mutant check's reading of the RTL) and the simulation-only assertions that
now start at the first reset (gate-level runs from random starts). After the freeze an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

Release 1.1 changes the RTL only through the patch in eco/, which make applies to a copy of the RTL, model and bench
(section 15). The released files stay as frozen, so that make still builds release 1.0.


15 Release 1.1 ECO
==================

15.1 Netlist change
-------------------

Release 1.1 is built from release 1.0's final top database. The patched RTL is synthesized with the top's own script
and constraints, and this netlist is what equivalence proves the ECO's layout against. The netlist that the layout
takes on is the same netlist with the released scan flops, scan enables and chains carried over by register name,
so that a comparison finds only the functional change. The one new register, the abort request in nhe_axi_lite, is a
scan flop stitched into the released chain next to the register of its unit whose name sorts nearest
(flow/nhe_top_eco/eco_netlist.py). The chain through scan_in[19] gains one flop.

The layout then takes on this netlist. Cells and wires that still serve stay, and the router's netlist comparison
adds what the change needs and removes released gates that are left without a load. The hand-placed clock cells are
compared as well, and the stage fails if one of them changed.

15.2 Placement, routing and repair
----------------------------------

Every released cell is fixed in place before the change, so new cells find free sites among them and no released
cell moves. Fillers are removed and placed again once the design is routed. Only the nets whose pins changed are
routed again, in detail. The repair step then runs as in the top's flow, on the constraints that hold every mode,
with the flow's setup margin and no hold margin: it mends what the change breaks, and the released paths keep the
margins that release 1.0 was signed off with. With the flow's hold margin of 10 ps, one new endpoint at 7.9 ps drew
103 hold buffers onto released nets. That endpoint, the data pin of the job controller's state register 1, read
8.9 ps at FF in the flow but 3.8 ps in sign-off, where the released paths keep 8.1 ps, so it gets one delay buffer
(BUFx2) and then reads 21.4 ps in the flow. The final stage writes the files of release 1.1's top as for release 1.0.

15.3 Sign-off of the ECO
------------------------

Release 1.1's top has its own sign-off configuration, which includes the top's limits and times all three modes. Its
frozen table compares the final layout with release 1.0's: ports, pins, pin order, outline, the place of every
released cell, the clock trees and the upper grid layers M8 and M9 must be unchanged, except for the three released
gates that the change removes and the new register, which is a new sink on a released clk_cfg leaf. Its goals bound
the size of the change (section 15.4). The project's own checks run on both top databases.

15.4 Size of the change
-----------------------

The change that the netlist comparison finds, with the one hold buffer of section 15.2, and the goals that the ECO's
sign-off holds it to are below (run 031).

==========================  =======  =================================================================================
Figure                      Goal     Source
==========================  =======  =================================================================================
Cells added                 34       The abort request register (1), its write decode (2), the job controller's next
                                     state in the switching and running states (23), the ID read data (7) and the
                                     hold buffer (1)
Cells removed               3        Released gates of the same logic that the new gates replace
Cells resized or moved      0        Released cells are fixed, and the repair finds nothing to mend
Nets rerouted               97       The 85 nets whose pins change in the netlist, the 2 of the hold buffer, and 10
                                     neighbours that the router moved
==========================  =======  =================================================================================


16 Release 1.2 Power Recovery
=============================

Release 1.2 has release 1.1's function, outlines, ports and pins at both levels, and draws less power on the same
workload. Its RTL is release 1.1's with a second patch in eco/ (eco/power_recovery.patch), applied after release 1.1's
patch to a copy of the sources. The patch may change RTL files alone: the bench, the reference model and the bench
lists are release 1.1's, and make stops on a patch that names any other file. Both levels are laid out anew in the
released floorplans, with spare cells.

16.1 Targets
------------

Power is sign-off's power check on the bench's workload_full run, over the whole run, at the typical corner, with the
SRAM estimates of section 8. Each level's goal is 0.90 of release 1.1's figure (run 031), rounded down. Every other
target of release 1.1 holds unchanged in all three modes, and no margin of the constraints is given up.

==========  ===================  ==========
Level       Release 1.1 (mW)     Goal (mW)
==========  ===================  ==========
nhe_part    105.577              95.0
nhe_top     504.089              453.6
==========  ===================  ==========

The top's figure holds the four partitions at their own runs' figures, the eight FIFO SRAMs and its own cells. The
SRAM estimates (1.5 mW for each 128x64 macro and 0.8 mW for each 64x64 macro) are fixed for each instance and recover
nothing. The macro views' own energy, 1.345 pJ on each edge of each clock pin whether or not the port is enabled, is
the part that follows the clock.

16.2 Clock gates
----------------

Each gate is an nhe_clock_gate (ICGx1 with a test enable). Every test enable is scan_en, so that scan shift clocks
every register and every macro port. A gate's enable covers every cycle in which a register behind it takes a value
that differs from the one it holds, and the registers keep their own load conditions behind the gate, except where
the table says otherwise.

================  =====================================  =========================================================
Unit              Clock behind the gate                  Enable
================  =====================================  =========================================================
nhe_sram_128x64   read and write clock pins              the port's read or write enable; in a bank both are fed
nhe_sram_64x64                                           from the bank gate, whose enable covers both
nhe_spill_queue   every register but the credit logic    reset, flush, an offer at the port or in the offer
                                                         pipeline, an opening in the last cycle, a held entry, or
                                                         the lost-count event
nhe_merge         copy sums, buffered entry sums,        their own load enables (read_stage2, read_stage3, load)
                  output slots
nhe_cmd_port      command slots                          take
nhe_cmd_port      write-back words                       wb_enable; outside write-back both words are empty, so
                                                         the words that the registers would take are never used
nhe_async_fifo    output buffer words                    a word arriving from the SRAM or leaving
nhe_stream_pipe   sink buffer                            a word arriving
================  =====================================  =========================================================

Assertions guard the gates whose enable is not a register's own load condition. nhe_spill_queue checks that whenever
its gate is off the queue has no hit, opening, pop, write or loss to come, its compare and open registers are at zero,
and each offer pipeline register already holds its next value (a_gate_holds). nhe_cmd_port checks that no write-back
word is held once wb_enable is low (a_wb_gate), and that the gate's own enable is high in every cycle in which a word
is taken from the stream or moved from the spare register (a_wb_take_clocked, a_wb_spare_clocked).

The key lanes, the partition's job registers, the islands' stream registers and the top's control registers keep
free clocks. The lanes take a value in 86% of the workload's cycles, the job registers draw 0.19 mW, and the islands'
stream registers are the port registers whose mean clock arrival sets the top's port budgets (section 9.5).

16.3 Macro port gates in the clock tree
---------------------------------------

A macro port gate drives one clock pin of 25 fF, which an ICGx1 alone reaches in some 200 ps at SS. The clock tree
stage therefore takes each port gate off the tree before the build, as it takes off the macro clock pins, and hangs it
afterwards near the register leaf that stands nearest its macro: the gate stands at the macro pin, fed one buffer
above the leaf's parent, with a buffer of the leaf's cell between the gate and the pin. Where the net that would feed
the gate is driven by another gate (a bank gate with its leaves straight behind it), that gate first gets a buffer of
the leaf's cell behind it. The macro pins then arrive with the registers of their bank within the partition's skew.

16.4 Hold repair on sign-off's extraction
-----------------------------------------

The router's extractor reads some hold paths between two clock trees up to 5 ps more optimistic than sign-off's
(OpenROAD's), while within one tree the two agree to about 1 ps. Release 1.1's new hold path read 7.9 ps in the flow and
3.0 ps on sign-off's extraction of the same database, which is why release 1.1 lists one hold buffer by hand. Release
1.2's last repair therefore starts on sign-off's extraction of the fill stage's DEF: hold is repaired there on the ends
under the flow's hold margin alone, the new cells are routed, and the routed repair follows as before. No cell is
listed by hand.

16.5 Spare cells
----------------

The partition keeps release 1.1's die width, which its settings give, since a die sized from the new netlist
comes out one die grid step wider, and both levels move every signal pin to its place in release 1.1's pin stage
(flow/common/released_pins.tcl), since the pin placer orders pins by the netlist. Each level carries groups of spare cells for metal-only changes, placed after the scan chains are stitched, so that
no spare joins a chain, and fixed. A group holds the cells below, every input tied low through its own tie cell and
every output unloaded. The kit has no 2:1 multiplexer, so an AO22 with one of the group's inverters on its select
serves as one.

=========  ==========================  =====
Role       Cell                        Count
=========  ==========================  =====
NAND2      NAND2x1_ASAP7_75t_R         2
NOR2       NOR2x1_ASAP7_75t_R          2
Inverter   INVx1_ASAP7_75t_R           2
Buffer     BUFx2_ASAP7_75t_R           2
AO22       AO22x1_ASAP7_75t_R          2
Flop       DFFHQNx1_ASAP7_75t_R        1 (partition only)
Tie        TIELOx1_ASAP7_75t_R,        1 each
           TIEHIx1_ASAP7_75t_R
=========  ==========================  =====

Groups stand on a grid over each level's own rows (less macros and partitions), so that every point of those rows
has a group within 30 um (Euclidean) where the groups stay within 1% of the level's cells. At the top the flop is left
out and the reach widened in steps of 0.5 um until the groups fit that share (32.5 um in run 034). The top's port band holds groups beside its
port buffers. The places are in each level's build report (reports/spare_cells.rpt) and in the release record.

16.6 Clock gate flavour, scan order and hold cells
--------------------------------------------------

The RTL's clock gates are ICGx1_ASAP7_75t_R cells, and the scan stage of release 1.2 gives every one of them the SLVT
flavour of the clock tree's buffers. With RVT gates, the registers behind them (more than a quarter of the
partition's) drew the mean clock arrival, from which the port budgets count, 120 ps apart between SS and FF, against
115 ps at the DFI capture registers, and the DFI window between hold at FF and setup at SS narrowed from 24 to 14 ps on
average (run 033's partition). The same layout timed with SLVT gates read a window of 28 ps.

The scan chains walk, within runs of four placement bands (10.8 um), the registers of each clock gate in turn, so that
few shift paths run between two gates, whose skew costs hold buffers. Hold repair may use the kit's delay cells
(HB1xp67 to HB4xp67), which give more delay for their area than the BUFx2 and BUFx4 cells that it otherwise takes.
The DFI capture chains are evened out with 10 ps of setup in hand against 6 ps of hold, since at the top a port buffer
and its wire ahead of the partition pin add to hold and take from setup.

16.7 Island balance
-------------------

Each island tree is padded against its partition's leaves one delay buffer at a time (section 9.5). A delay buffer is
a step of some 15 ps, so release 1.2 gives the last delay buffer the size and flavour that brings the island nearest
its aim, and where an island falls short of the window without one, first tries the last repeater of its channel clock
feed on slower cells of its own size class. Release 1.2 aims the islands 9 ps behind their partitions, not 14. Timed
with the partition's views, a channel's DFI inputs read the island's late arrival against the partition pin's early
one, so every ps of lead costs them setup, and release 1.2's partition keeps 6 ps of DFI setup where release 1.1's
kept 8.8 ps. The views read the DFI inputs 5 ps worse than flat timing at a lead of 14 ps and 9.5 ps better at 8.5 ps,
and flat timing passes on the routed layout, where the islands stand up to 8.7 ps ahead of their partitions
(run 034).


17 Release 1.3 Status and Clock Repair
======================================

Release 1.3 has release 1.2's function, outlines, ports and pins at both levels. It keeps LOST and OVERRUN across a
reset of one domain while no job runs, and its top builds the clock trees to the fixed insertions of section 5.3. Its
RTL is release 1.2's with a third patch in eco/ (eco/status_keep.patch), applied after the other two to a copy of the
sources. The patch changes the top's RTL and adds to the bench and the reference model. make stops on a patch that
changes any other file, removes a line from a bench source or changes an RTL file of the partition. The partition
keeps release 1.2's netlist, floorplan, placement and clock tree, with DFI capture paths laid out anew (section 17.5),
and the top is laid out anew in the released floorplan.

17.1 LOST and OVERRUN across resets
-----------------------------------

The job controller's LOST and OVERRUN fields are in the clk_bd domain, which rst_bd_n resets with every partition's
sticky bits. nhe_axi_lite keeps a copy of both fields in the clk_cfg domain. The copy takes in the clk_bd fields in
every cycle, clears when START is accepted, and clears in reset only while the clk_bd domain is also seen in reset.
STATUS reads the OR of the copy and the clk_bd fields. clk_cfg is synchronous to clk_bd, so the clk_bd fields clear at
the clk_bd edge after the accepting clk_cfg edge and before the next one, and the copy never takes the last job's bits
back. The assertion a_fields_cleared checks that order. The table gives the outcome of each reset while no job runs.

=======================================================  =======================================================
Reset while no job runs                                  LOST and OVERRUN
=======================================================  =======================================================
rst_bd_n alone                                           Kept by the clk_cfg copy
rst_cfg_n alone                                          Kept by the clk_bd fields, which the copy takes in again
rst_ch{n}_n alone                                        Kept
rst_cfg_n overlapping rst_bd_n, or every reset           Cleared, as at power-up
=======================================================  =======================================================

rst_cfg_n asserted soon after the release of rst_bd_n may clear them or keep them (Tomato-NHE Interface
Specification, section 3.2). A job that rst_bd_n aborts reports the LOST and OVERRUN bits seen before the reset, where
releases 1.0 to 1.2 report none. The bench has twelve runs at most, so the case ends two existing runs. The resets run
with four lanes ends with a job in which channel 0's sequencer holds cmd_ready low while pseudo-channel 0 streams 13 bins of
8,192 beats and a 14th of 16,392, which sets LOST bit 0 alone. The lanes run with two and three lanes ends with an
unpaced job that sets every OVERRUN bit. Each then applies rst_bd_n, rst_cfg_n and a channel reset alone, START, and
every reset together, and compares STATUS with the reference model before and after each. Without the RTL change both
runs fail with the STATUS values that the change mends (run 038).

17.2 Clock trees at the fixed insertions
----------------------------------------

After the tree builder, the clock tree stage brings each partition's mean leaf arrival, its pin arrival plus the mean
insertion of its own final clock report, to the fixed figure, measured on placement parasitics at SS. The island and
clk_cfg balance of sections 5.4 and 16.7 then follow the new leaves.

1. The builder hangs a root and a leaf buffer of its own between each ck_ch port and the two feeds that the island
   roots place at the port. They cost the partition pin some 70 ps and sat between the two feeds, so the port drives
   both feeds directly.
2. Delay buffers go in ahead of each partition's ck_ch pin, in the port band, until the mean leaf reaches 380 ps plus
   a lead of 30 ps. The last one takes the cell that brings the mean nearest the aim without falling short.
3. A trunk of delay buffers right after the clk_bd pin carries every clk_bd load, the top's own tree, the islands'
   clk_bd sides and the partitions' clk_bd pins, until the partitions' mean leaf reaches 650 ps.

The full bin's lead follows from the port budgets. With the leaves at the figure, the fixed-insertion check read the
DFI inputs at -3.5 ps of setup and the command outputs at +50 ps (run 037), since the DFI capture has 212 ps where the
outputs have 347 (sections 9.1 and 9.3). Each ps of lead moves a ps of setup from the outputs to the inputs and adds
to the outputs' hold. The table gives the trees of release 1.3's second layout from the block's pins at SS (run 040).

==================================  =============  ============================================================
Tree                                Figure         Run 040
==================================  =============  ============================================================
Partitions from ck_ch{n}            380 ps         408.6 to 430.8 ps, mean 417.4 to 417.9 ps (5 delay buffers)
Partitions from clk_bd              650 ps         657.5 to 684.8 ps, mean 666.3 to 671.8 ps (trunk of 11)
Top's own clk_bd leaves             650 ps         649.8 to 701.8 ps, about 25 ps later on purpose (section 17.5)
clk_cfg leaves                      clk_bd         668.1 to 677.6 ps
Islands against partitions          60 ps          21.7 to 28.8 ps full bin, 21.8 to 35.0 ps reduced bin
clk_bd skew across the hierarchy    120 ps         52.0 ps
==================================  =============  ============================================================

The trunk's last step left the partitions' mean clk_bd leaf 9.7 ps past 650 ps on placement parasitics, and the
routed feeds and the levelling of section 17.5 add to that. The fixed-insertion check, which judges the ports against
the PHY's edge at the figure, passes at SS in both bins.

The longer trees carry more of the 5% derate. The reduced bin's port paths and the paths between clk_cfg and clk_bd,
whose launch and capture share no clock path or are timed from a port's reference register, lose about 10% of the
200 ps that the trunk adds, at SS and in part at FF.

17.3 Timing checks
------------------

The fixed-insertion check of section 9.6 times the ports against the PHY's edge with the partition registers on their
real trees, and judges hold at SS beside setup at SS and hold at FF. Flat timing judges the same three sessions in
every mode. The verdict of both requires every session of every mode. On release 1.2's layouts, whose partition
leaves stood at 380 to 474 ps and 435 to 472 ps, the reworked fixed-insertion check fails in five of its six
sessions, down to -94.0 ps of setup at SS in the reduced bin (run 037).

17.4 Results and open items
---------------------------

The table gives the two project timing checks on release 1.3's final layouts (run 040).

==========================  ==========  ==========  ==========  ====================================================
Check and mode              Setup, SS   Hold, SS    Hold, FF    Worst paths
==========================  ==========  ==========  ==========  ====================================================
Fixed insertion, full bin   +30.1 ps    +68.8 ps    -89.3 ps    DFI inputs at SS, command outputs for hold at FF
Fixed insertion, reduced    +90.5 ps    +62.0 ps    -237.1 ps   DFI inputs for setup, command outputs for hold
Flat timing, full bin       +0.1 ps     +26.9 ps    +10.2 ps    DFI inputs for setup
Flat timing, reduced bin    +7.9 ps     +6.2 ps     +0.3 ps     clk_cfg to clk_bd for setup, DFI inputs for hold
Flat timing, scan shift     +98.6 ps    +26.9 ps    +10.2 ps    the top's own registers for hold at FF
==========================  ==========  ==========  ==========  ====================================================

Two rows of signoff/pending follow from these figures. Hold at FF against the fixed edge cannot be met on the command
outputs, because an output that meets setup at SS in the full bin reaches the pin at FF well before the edge that the
PHY keeps at every corner, and the reduced bin's edge is 270 ps later than the full bin's on the same paths. Whether
the PHY's edge moves with the corner is a question for the PHY's owner. Flat timing passes every session with the DFI
input paths of section 17.5. The third row is the top's final utilization, 60.84 % against 62 % +- 1, for the same
reason as release 1.2's.

17.5 DFI input paths across the hierarchy
-----------------------------------------

Flat timing times a DFI input's hold at FF in the reduced bin from a reference register near the mean clk_bd arrival
over every register of the block, through some 360 ps of clock path at FF, to the capture register's late arrival,
with no credit for the clock paths' common part. The trunk that brings the leaves to 650 ps widens that spread, and
the input's hold delay, wherever it stands, costs about twice its hold at FF in full-bin setup at SS, where the same
path is timed. Release 1.3's second layout meets that hold with four steps, one in the partition and three at the
top, and keeps the released outlines, pins and fixed insertions.

1. The partition's DFI chains. Each DFI input reaches its capture register through buffers alone. Before routing,
   the delay cells that hold repair put on the chains go, since their slow-to-fast ratio is the highest of the
   buffers, and SLVT buffers pad the chains again. Every cell of a chain and the capture register stay SLVT, and the
   capture register may take SDFHx2, which on release 1.2's chains read 1.6 ps more hold at FF for 0.3 ps less setup
   at SS than SDFHx1. The chains are then evened out by size with 9 ps of hold and 7 ps of setup in hand, as the
   flow's constraints read them. The partition keeps release 1.2's netlist, floorplan, pins, placement and clock
   tree.
2. The top's own clk_bd leaves. After the trunk, delay buffers ahead of the top's own clk_bd tree move its leaves
   about 25 ps later, which moves the flat reference later, and the reference of the top's own DFI budgets too, so
   that the repair stages find the DFI inputs' hold at the top in hand and give them no delay that full-bin setup
   would pay for. clk_cfg follows these leaves, and the command outputs, which count from them, take the hold repair.
3. Partition clock pins level at FF. The routed feeds leave the partitions' clk_bd pins some 10 ps apart, and a
   later partition's DFI inputs lose that much hold at FF. On the filled routed top, a delay buffer ahead of each
   partition's clk_bd pin that stands more than 5 ps, about half a delay buffer, before the latest brings it level at
   FF, measured on the extracted routed wires and trimmed once routed.
4. The top's DFI port stage. Flat timing, the fixed-insertion check and the top's own timing of the clock-offset stage
   write each DFI input's worst slack. Each input that flat timing reads short of 1.5 ps of hold at FF in the reduced
   bin takes a weaker port buffer, a delay cell or both, within each of its full-bin setup figures less 2 ps. The
   stage adds delay only, so the partition's chains keep setup in hand for it. The ECO then starts from this stage,
   and repairs hold first on sign-off's extraction of it.
