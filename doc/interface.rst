==================================
Tomato-NHE Interface Specification
==================================

Tomato-NHE histograms the key columns that four HBM3 channels stream out of DRAM. Each channel has its own partition
(nhe_part), which bins the keys of its two pseudo-channels into private counter banks and spills large counts to DRAM
through the channel's near-memory sequencer. At the end of a job the top level (nhe_top) sums the eight pseudo-channels
and writes the histogram back through one home channel. This document gives what is seen at the block's ports, at the
partition's ports and in the registers, with every rule that verification needs.

In the tables below n is the channel (0 to 3) and k the pseudo-channel (0 or 1). The partition clock of channel n is
ck_ch{n} in the full bin (mode full_bin) and clk_bd in the reduced bin (mode reduced_bin). KEY_LANES, the number of key
lanes per pseudo-channel, is 4 unless a build sets it to 2 or 3.

This edition describes release 1.3. Release 1.1 added the ABORT bit of CTRL and reads version 2 in ID, as releases
1.2 and 1.3 do. Release 1.0 has no ABORT bit: a write of CTRL with bit 1 set acts there as a write with bit 1 clear,
and ID reads version 1. Releases 1.0 to 1.2 clear LOST and OVERRUN with rst_bd_n while no job runs. Ports and every
other register are the same in all releases, and section 11 gives the clock arrival that release 1.3's layout has.


1 Block Ports
=============

1.1 Channel ports
-----------------

Each channel has the ports below. They are timed on the partition clock of the channel.

=================================  =====  =====  ===========================================================
Port                               Dir    Width  Meaning
=================================  =====  =====  ===========================================================
dfi{n}_rddata_p{k}                 in     128    DFI read data, key lane j in bits 32j+31:32j
dfi{n}_rddata_valid_p{k}           in     1      Read data valid
dfi{n}_rddata_key_p{k}             in     1      Key qualifier, high for beats of the job's key column
cmd{n}_valid                       out    1      A command is presented
cmd{n}_ready                       in     1      The sequencer takes the command presented
cmd{n}_write                       out    1      0 adds cmd{n}_data to the 64-bit DRAM bin, 1 writes it
cmd{n}_addr                        out    11     Bit 10 table (0 spill, 1 result), bit 9 pseudo-channel, bits 8:0 bin
cmd{n}_data                        out    64     Add operand or write data
ck_ch{n}                           in     1      Channel clock from the PHY, 1.5 GHz, full bin only
rst_ch{n}_n                        in     1      Channel reset, active low, asserted asynchronously
=================================  =====  =====  ===========================================================

1.2 Configuration, clock and reset ports
----------------------------------------

The AXI4-Lite port follows the AXI4-Lite protocol on clk_cfg. It has no protection or cache signals.

=================================  =====  =====  ===========================================================
Port                               Dir    Width  Meaning
=================================  =====  =====  ===========================================================
clk_bd                             in     1      Base-die clock, 1.0 GHz, always running
rst_bd_n                           in     1      Base-die reset, active low, asserted asynchronously
clk_cfg                            in     1      Configuration clock, 500 MHz, rising edges aligned with clk_bd
rst_cfg_n                          in     1      Configuration reset, active low, asserted asynchronously
cfg_awvalid                        in     1      Write address valid
cfg_awready                        out    1      Write address ready
cfg_awaddr                         in     12     Write byte address
cfg_wvalid                         in     1      Write data valid
cfg_wready                         out    1      Write data ready
cfg_wdata                          in     32     Write data
cfg_wstrb                          in     4      Write strobes, must be 4'hF
cfg_bvalid                         out    1      Write response valid
cfg_bready                         in     1      Write response ready
cfg_bresp                          out    2      2'b00 OKAY, 2'b10 SLVERR
cfg_arvalid                        in     1      Read address valid
cfg_arready                        out    1      Read address ready
cfg_araddr                         in     12     Read byte address
cfg_rvalid                         out    1      Read data valid
cfg_rready                         in     1      Read data ready
cfg_rdata                          out    32     Read data, 0 with SLVERR
cfg_rresp                          out    2      2'b00 OKAY, 2'b10 SLVERR
cfg_irq                            out    1      Level interrupt from a register, high from the clk_cfg cycle after
                                                 STATUS.DONE and IRQ_ENABLE bit 0 are both set, low from the cycle
                                                 after either clears
=================================  =====  =====  ===========================================================

1.3 Scan ports
--------------

Scan ports are used only in scan shift. In the functional modes scan_mode and scan_en must be held low.

=================================  =====  =====  ===========================================================
Port                               Dir    Width  Meaning
=================================  =====  =====  ===========================================================
scan_clk                           in     1      Scan clock, 100 MHz
scan_mode                          in     1      Static, high in scan shift, selects scan_clk at every clock root
scan_en                            in     1      Shift enable, also opens every bank clock gate
scan_in                            in     20     Chain inputs, bits 4n+3:4n to partition n, bits 19:16 to the top
scan_out                           out    20     Chain outputs, same assignment as scan_in
=================================  =====  =====  ===========================================================


2 Partition Ports
=================

The partition is hardened once and placed four times (u_part0 to u_part3). Its ports are listed below. The partition
clock is the output of its clock switch, so it is ck_ch or clk_bd as ctl_bin_sel selects.

=====================  =====  =====  ==================  ============================================================
Port                   Dir    Width  Clock               Meaning
=====================  =====  =====  ==================  ============================================================
ck_ch                  in     1      clock               Channel clock
clk_bd                 in     1      clock               Base-die clock
scan_clk               in     1      clock               Scan clock
rst_ch_n               in     1      asynchronous        rst_ch{n}_n AND rst_bd_n, formed at the top
scan_mode              in     1      static              Selects scan_clk
scan_en                in     1      scan_clk            Shift enable
scan_in                in     4      scan_clk            Four chains
scan_out               out    4      scan_clk            Four chains
dfi_rddata_p{k}        in     128    partition clock     As dfi{n}_rddata_p{k}
dfi_rddata_valid_p{k}  in     1      partition clock     As dfi{n}_rddata_valid_p{k}
dfi_rddata_key_p{k}    in     1      partition clock     As dfi{n}_rddata_key_p{k}
cmd_valid              out    1      partition clock     As cmd{n}_valid, forced low at once by the partition's reset
cmd_ready              in     1      partition clock     As cmd{n}_ready
cmd_write              out    1      partition clock     As cmd{n}_write
cmd_addr               out    11     partition clock     As cmd{n}_addr
cmd_data               out    64     partition clock     As cmd{n}_data
mg_valid               out    1      partition clock     Merge word valid, to ingress FIFO n
mg_ready               in     1      partition clock     Ingress FIFO n takes the word
mg_data                out    64     partition clock     Bits 63:32 pseudo-channel 1 total, bits 31:0 pseudo-channel 0 total
wb_valid               in     1      partition clock     Write-back word valid, from egress FIFO n
wb_ready               out    1      partition clock     The partition takes the word
wb_data                in     64     partition clock     Bits 63:55 bin, bits 20:0 total, other bits 0
ctl_bin_sel            in     1      static              Clock select, 1 ck_ch, 0 clk_bd, changes only between jobs
ctl_start              in     1      clk_bd level        Job request, synchronized inside
ctl_abort              in     1      clk_bd level        Abort request, synchronized inside
ctl_home               in     1      static              This partition is the home channel, valid while ctl_start is high
ctl_hash_mult          in     32     static              Hash multiplier, valid while ctl_start is high
ctl_key_count          in     32     static              Keys per pseudo-channel, valid while ctl_start is high
sts_switch_done        out    1      switch              The enabled clock source equals ctl_bin_sel
sts_ready              out    1      partition clock     Banks cleared, intake open
sts_done               out    1      partition clock     Job finished or abort drained
sts_lost               out    2      partition clock     Sticky lost-count status per pseudo-channel
sts_overrun            out    2      partition clock     Sticky overrun status per pseudo-channel
=====================  =====  =====  ==================  ============================================================

The partition ports obey the rules below.

- ctl_start and sts_done form a four-phase level handshake that resets to 0 on both sides. The top raises ctl_start,
  the partition raises sts_done when its work is finished, the top lowers ctl_start after every sts_done is high, and
  the partition lowers sts_done when it sees ctl_start low. The top raises ctl_start for a new job only when every
  sts_done is low.
- A partition acts on ctl_start only after it has seen ctl_start low since its own reset ended.
- ctl_bin_sel, ctl_home, ctl_hash_mult and ctl_key_count are stable from at least one clk_bd cycle before ctl_start
  rises until ctl_start falls. ctl_bin_sel changes only while ctl_start is low and every sts_done is low.
- ctl_abort is raised only while ctl_start is high and falls together with it. sts_done then acknowledges the drained
  abort.
- sts_lost and sts_overrun are cleared when the partition starts a job and are stable while sts_done is high.
- sts_ready rises at the end of the bank clear. It stays high through sts_done and falls once the partition has seen
  ctl_start low and returned to idle, when it sees ctl_abort, or when the partition is reset.
- ``mg_`` and ``wb_`` are valid/ready streams. A word moves at a rising edge of the partition clock where valid and ready
  are both high. A raised valid and its data hold until the word moves. Ready may fall at any edge. The only
  exceptions are a reset, and an abort, after which the partition may lower mg_valid and drop the word, because the top
  flushes its FIFOs before the next job.
- While the partition is in reset, cmd_valid, mg_valid, wb_ready, sts_ready and sts_done are low and no DFI beat is
  counted.


3 Registers
===========

3.1 Register map
----------------

The registers sit in the clk_cfg domain. Addresses are byte offsets on cfg_awaddr and cfg_araddr. Every access is a
whole 32-bit word. Reserved bits read as 0 and ignore writes.

======  ==========  ======  ===========  ===========================================================
Offset  Name        Access  Reset value  Fields
======  ==========  ======  ===========  ===========================================================
0x000   CTRL        W       0x0000_0000  Bit 0 START, write 1 to start a job. Bit 1 ABORT, write 1 to end the job. Read as 0
0x004   STATUS      R, W1C  see 3.2      Job status, see 3.2
0x008   HASH_MULT   RW      0x0000_0000  Bits 31:0 hash multiplier
0x00C   KEY_COUNT   RW      0x0000_0000  Bits 31:0 keys per pseudo-channel
0x010   JOB_CFG     RW      0x0000_0000  Bits 1:0 HOME channel, bit 8 BIN_SEL (1 full bin on ck_ch, 0 reduced bin on clk_bd)
0x014   IRQ_ENABLE  RW      0x0000_0000  Bit 0 enables cfg_irq on DONE
0x018   ID          R       0x4E48_0402  Bits 31:16 0x4E48, bits 15:8 KEY_LANES, bits 7:0 version 2
======  ==========  ======  ===========  ===========================================================

ID reads 0x4E48_0202 in a build with KEY_LANES = 2 and 0x4E48_0302 with KEY_LANES = 3.

3.2 STATUS fields
-----------------

STATUS holds the fields below. The Reset column gives the value after the power-up reset, with every reset asserted.
DONE and ABORTED are cleared by writing 1 to their bit, and when START is accepted. Writes to other bits are ignored.
When a DONE or ABORTED event and a clearing write meet in one cycle, the bit stays set.

======  ============  ======  =====  ===================================================================
Bits    Field         Access  Reset  Meaning
======  ============  ======  =====  ===================================================================
0       BUSY          R       0      Set when START is accepted, cleared when DONE is set. Not cleared by
                                     rst_cfg_n alone (section 10.2)
1       DONE          W1C     0      Job finished or aborted
2       ABORTED       W1C     0      The job was aborted by ABORT or a reset, set together with DONE
3       READY         R       0      Every switch is done and every partition has cleared its banks
15:8    LOST          R       0      Bit 2n+k, a count of channel n, pseudo-channel k was lost. Not cleared
                                     by rst_cfg_n or rst_ch{n}_n, nor by rst_bd_n while no job runs
23:16   OVERRUN       R       0      Bit 2n+k, a key beat of channel n, pseudo-channel k was dropped. Not
                                     cleared by rst_cfg_n or rst_ch{n}_n, nor by rst_bd_n while no job runs
27:24   SWITCH_DONE   R       live   Bit n, both clock switches of channel n select the job's source
======  ============  ======  =====  ===================================================================

READY falls as the partitions leave the job, reads 0 by the time DONE is set, and is 0 while no job runs. LOST and
OVERRUN are cleared when START is accepted, may rise during the job and are final when DONE is set. They are also
cleared when rst_cfg_n and rst_bd_n overlap, and may be cleared when rst_cfg_n is asserted within 6 clk_bd cycles
after the release of rst_bd_n, because the clk_cfg domain then cannot tell the two resets from the power-up reset.
After all resets have ended and no switch is moving, SWITCH_DONE reads 4'hF, so STATUS reads 0x0F00_0000 after the
power-up reset.

3.3 Access responses
--------------------

Every write and read gets the response below. A write that gets SLVERR changes nothing.

=========================================================================  ========  ==========================
Access                                                                     Response  Effect
=========================================================================  ========  ==========================
Write with cfg_wstrb other than 4'hF                                       SLVERR    none
Write or read at an unmapped or unaligned offset                           SLVERR    read data 0
Write to ID                                                                SLVERR    none
Write to HASH_MULT, KEY_COUNT or JOB_CFG while BUSY                        SLVERR    none
Write to HASH_MULT, KEY_COUNT, JOB_CFG or IRQ_ENABLE otherwise             OKAY      register written
Write to CTRL with bits 1:0 clear                                          OKAY      none
Write to CTRL with bit 0 set while BUSY                                    SLVERR    no job starts, no abort
Write to CTRL with bit 0 set during a reset or its hold-off (section 10)   SLVERR    no job starts, no abort
Write to CTRL with bit 0 set otherwise                                     OKAY      job starts, BUSY set
Write to CTRL with bit 1 set and bit 0 clear while BUSY, in time (below)   OKAY      job aborted (section 10.2)
Write to CTRL with bit 1 set and bit 0 clear while BUSY, too late          OKAY      none, DONE without ABORTED
Write to CTRL with bit 1 set and bit 0 clear while not BUSY                OKAY      none
Write to STATUS                                                            OKAY      DONE and ABORTED cleared by 1s
Read of CTRL                                                               OKAY      data 0
Read of any other mapped register                                          OKAY      register value
=========================================================================  ========  ==========================

Bit 1 of CTRL acts only on the job that is running when the write is accepted, and nothing of it is kept for a later
job. A write with bits 0 and 1 set therefore gets the response of a START and never aborts: while BUSY it gets
SLVERR, and while not BUSY there is no job to abort, so it starts one. While a reset aborts the job, or while its
hold-off runs with BUSY still high, an ABORT gets OKAY and changes nothing that the reset does not, as section 10.2
gives. An ABORT is in time when its write response comes no later than the clk_bd cycle in which the engine finds
every partition done. It then aborts the job, even if the tables are complete. An ABORT that comes later has no
effect, and the job ends with DONE and without ABORTED. Seen at the ports, an ABORT answered no later than the job's
last command move is in time, and one answered as DONE is set is too late. Between the two either outcome can occur,
and ABORTED then tells which of them happened.

The port takes one write and one read at a time and answers each in order. The write address and write data may
arrive in either order or together. A read and a write of the same register that are in flight together may be
ordered either way. A read issued after a write response sees that write.


4 Job Sequence
==============

Software runs a job in the steps below. Every channel takes part in every job.

1. Wait until STATUS.BUSY is 0, and clear DONE and ABORTED if they are set.
2. Write HASH_MULT, KEY_COUNT and JOB_CFG.
3. Write CTRL with START set. OKAY means the job has started. SLVERR means it has not (the engine was busy or a
   domain was in reset).
4. Wait until STATUS.READY is 1. If JOB_CFG.BIN_SEL differs from the last job's, the clock switches move first, and
   ck_ch0 to ck_ch3 must run until READY.
5. Start the key reads on the four channels. The sequencer of each pseudo-channel delivers KEY_COUNT keys in
   ceil(KEY_COUNT / 4) beats with the key qualifier high, and applies the commands of section 6 in issue order.
6. Wait for STATUS.DONE (or cfg_irq with IRQ_ENABLE bit 0 set). ABORTED, LOST and OVERRUN then tell whether the
   histogram is exact.
7. Read the histogram from DRAM as section 7 gives it, once the sequencers have applied every command they accepted
   before DONE was set.

The job ends only when every pseudo-channel has received its KEY_COUNT keys, or when it is aborted. Software ends a job
whose keys do not arrive by writing CTRL with ABORT set, and then waits for DONE as in step 6, which comes with
ABORTED set within the bound of section 10.2. A sequencer that holds cmd{n}_ready low on a presented command holds
the abort too, and such a job is ended only by rst_ch{n}_n or rst_bd_n. Before the next START software stops the
sequencers' key reads of the aborted job: intake opens again at the next job's READY, and key beats that still arrive
then are counted in that job.

A job with KEY_COUNT = 0 is legal. It clears the spill tables and writes a result table of zeros.


5 DFI Read Data
===============

A beat is counted when dfi{n}_rddata_valid_p{k} and dfi{n}_rddata_key_p{k} are both high at a rising edge of the
partition clock while the pseudo-channel's intake is open. A beat with valid high and key low is the sequencer's own
read data and is never counted. Key lane j of a beat is bits 32j+31:32j, and lane 0 comes first in key order.

Intake opens when the partition has cleared its banks (sts_ready) and closes when KEY_COUNT keys have been taken. The
last beat of a job takes only the lanes below the remaining count, so with KEY_COUNT = 4m + r (0 < r < 4) beat m takes
lanes 0 to r-1. Beats after the count is reached, beats while no job runs and beats before intake opens are ignored.
Intake never opens earlier than 128 partition clock cycles after the write response of START, so every beat in that
window is ignored. The sequencer must send key beats only after STATUS.READY is 1.

Each counted key is binned by a multiply-shift hash. The bin is bits 31:23 of (key x HASH_MULT) mod 2^32, so a job has
512 bins.

With KEY_LANES = 4 a pseudo-channel takes one beat in every cycle. With KEY_LANES below 4 the sequencer must send at
most KEY_LANES counted beats in any 4 consecutive partition clock cycles. A beat beyond that rate can find the key
gearbox full. Such a beat is dropped, its keys count towards KEY_COUNT but are not binned, and the pseudo-channel's
OVERRUN bit is set. The histogram is then short by the keys of the dropped beats, every bin being at most its true
value. Within the rate no beat is ever dropped.

The key gearbox passes the oldest keys first, at most KEY_LANES a cycle, and key i of a cycle updates bank i unless it
joins an older key of its bin in that cycle (section 8). Banks KEY_LANES to 3 are therefore not used.


6 Sequencer Commands
====================

6.1 Handshake
-------------

A command moves at a rising edge of the partition clock where cmd{n}_valid and cmd{n}_ready are both high. Once
cmd{n}_valid is high, it and cmd{n}_write, cmd{n}_addr and cmd{n}_data hold until the command moves. The one exception is
a reset of the channel (rst_ch{n}_n or rst_bd_n), which forces cmd{n}_valid low at once, before the next edge. A command
withdrawn this way has not moved and must not be applied. cmd{n}_ready may stay low for any number of cycles and may be
high while no command is presented. At most one command moves in a cycle.

6.2 Command kinds
-----------------

A partition issues the three kinds of command below. The sequencer adds cmd{n}_data to the addressed 64-bit DRAM bin
when cmd{n}_write is 0 and writes it when cmd{n}_write is 1, and it applies the commands of a channel in the order they
moved.

==============  =========  ==============  ==================================  ===============================================
Kind            cmd_write  cmd_addr        cmd_data                            Issued
==============  =========  ==============  ==================================  ===============================================
Spill clear     1          {0, pc, bin}    0                                   1,024 at job start, addresses 0 to 1,023 ascending
Spill add       0          {0, pc, bin}    count x 2^15, count 1 to 65,535     After the last spill clear
Result write    1          {1, 0, bin}     bin total, below 2^21               Home channel only, 512, bins ascending
==============  =========  ==============  ==================================  ===============================================

All 1,024 spill clears move before any other command of the job. After them the partition picks round robin among
spill queue 0, spill queue 1 and the write-back stream. The interleaving of the three sources is free within that round
robin: a waiting spill add leaves after at most two commands of the other sources, which the bench checks while
cmd_ready stays high. The spill adds of one pseudo-channel leave in the order their entries were opened.

A partition presents no command while no job runs.


7 Histogram in DRAM
===================

Each channel has a spill table of 1,024 bins (cmd_addr bit 10 = 0), one 512-bin half per pseudo-channel. The home
channel also has a result table of 512 bins (cmd_addr bit 10 = 1, bit 9 = 0). After DONE, and once the sequencers have
applied every accepted command, the histogram of the job is

  H[b] = R_home[b] + sum over n = 0..3 and k = 0..1 of S_n[k][b]

where R_home[b] is the home channel's result bin b and S_n[k][b] is the spill bin {0, k, b} of channel n. Every spill add
carries its count times 2^15, so the spill bins already hold key counts and every S_n[k][b] is a multiple of 2^15.
H[b] equals the number of keys of the job, over all eight pseudo-channels, whose hash gives bin b. It is exact whenever
ABORTED, LOST and OVERRUN are all 0.

The result tables of the other channels are not written. After an abort the tables hold undefined partial values, and
the next job clears and rewrites what it uses.


8 Where Requests Meet
=====================

The table below gives the outcome wherever two requests can meet on one address or resource. "Free" means the order is
not specified and the bench must not check it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Keys of one bin in one cycle (one beat when KEY_LANES is 4)
     - Combined into one update of the bank of the first such lane. Exact.
   * - Keys of one bin, or of bins sharing a bank word, on one bank 1 to 3 cycles apart
     - The newer update takes the older one's written word by forwarding. No SRAM output from a read of a word being written is ever used. Exact.
   * - Keys of one bin on different banks
     - Separate copies, added in the merge. Exact.
   * - Counter reaches 2^15 with a spill credit
     - Counter reduced by 2^15 and one spill offered. Exact.
   * - Counter reaches 2^15 with no credit (queue full or its entries all promised)
     - Counter keeps counting and offers again at its next update that finds a credit. Exact unless it would pass 65,535.
   * - Counter would pass 65,535
     - Saturates at 65,535 and sets the LOST bit. The histogram is short.
   * - Several banks spill one bin in one cycle
     - One queue entry, whose count rises by the number of offers.
   * - Spill meets a queued entry of its bin
     - Absorbed, the entry's count rises by 1.
   * - Spill meets the entry already taken by the command port
     - A new entry is opened. The presented command does not change.
   * - Spill meets an entry whose count is 65,535
     - The spill is lost and the LOST bit set.
   * - cmd{n}_ready held low
     - The command is held stable. Spills queue up to 16 bins, then counters count on as above. Counts are lost only where a counter passes 65,535, which LOST shows.
   * - Spill clears against spill adds of the same job
     - All 1,024 clears move first. The sequencer applies commands in issue order.
   * - Result writes against spill adds (home channel)
     - Different tables. The order is free.
   * - Commands of one job against those of the next
     - Every command of a job has moved before DONE is set.
   * - AXI write to HASH_MULT, KEY_COUNT or JOB_CFG during a job
     - SLVERR. The job runs on its own copies.
   * - START during a job
     - SLVERR.
   * - START during a reset or its hold-off
     - SLVERR once rst_bd_n or any rst_ch{n}_n has been asserted for more than 6 clk_bd cycles, and during the hold-off. A START answered sooner may be accepted, and the reset then aborts its job.
   * - ABORT while no job runs, or ABORT and START in one write
     - As section 3.3 gives. Nothing is kept for a later job.
   * - ABORT during a reset, its hold-off or a reset's abort
     - OKAY. The reset's abort goes on unchanged.
   * - ABORT in the cycle in which the last partition's done is taken
     - The abort wins. ABORTED is set, although the tables may be complete.
   * - ABORT against a presented command that cmd{n}_ready holds
     - The command is held and completes when accepted. DONE waits for it.
   * - ABORT against key beats that still arrive
     - Ignored from the abort on, and counted in the next job if they arrive after its READY.
   * - AXI read and write of one register in flight together
     - The order is free.
   * - DONE or ABORTED event and a W1C write in one cycle
     - The bit stays set.
   * - Key beat before intake opens or after KEY_COUNT keys
     - Ignored.
   * - Key beat with valid high and key low
     - Ignored, being the sequencer's own read data.
   * - Lanes past KEY_COUNT in the last beat
     - Ignored.
   * - More than KEY_LANES beats in any four consecutive cycles (KEY_LANES below 4)
     - A beat may be dropped with OVERRUN set, as section 5 gives.


9 Bin Change and Clock Switching
================================

Each partition and each island at the top has a glitch-free clock switch that selects ck_ch{n} or clk_bd. All eight
follow the job's copy of JOB_CFG.BIN_SEL, which resets to clk_bd with rst_bd_n.

When START is accepted with a BIN_SEL that differs from the current select, the top moves all eight switches and waits
for every switch to report done before it starts the partitions. A partition is held in reset while its switch moves.
READY is set only after every switch is done and every partition has cleared its banks. ck_ch{n} must run from START
until READY whenever a switch moves to or from it. After a change to the reduced bin, ck_ch{n} may stop once READY is
set. In the full bin ck_ch{n} must run for the whole job.

Every switch obeys the three rules below, which the bench checks as assertions.

- Only one source is enabled at a time.
- The switch output has no high or low phase shorter than 333 ps.
- A switch is done within 16 clk_bd cycles of a change of its select or of the assertion of its reset.


10 Resets and Abort
===================

10.1 Resets
-----------

Each clock domain has its own reset, asserted asynchronously and released through a two-stage synchronizer in the
domain. The table below gives what each reset does alone and its minimum length.

=============  ==============================================  ===============================  ========================
Reset          Resets                                          During a job                     Minimum length
=============  ==============================================  ===============================  ========================
rst_ch{n}_n    Partition n, island n and both FIFOs of         Aborts the job                   20 clk_bd cycles (20 ns)
               channel n at both ends. The channel's two
               switches go to clk_bd, then back to the job's
               select after release
rst_bd_n       The top's clk_bd logic, the job registers       Aborts the job                   20 clk_bd cycles (20 ns)
               (select reset to clk_bd), every partition,
               island and FIFO
rst_cfg_n      The AXI4-Lite port, cfg_irq, HASH_MULT,         The job goes on from its job     4 clk_cfg cycles (8 ns)
               KEY_COUNT, JOB_CFG, IRQ_ENABLE, DONE and        registers
               ABORTED
=============  ==============================================  ===============================  ========================

clk_bd and clk_cfg must run during every reset. If channel n was in the full bin, ck_ch{n} must run during the first
16 clk_bd cycles of rst_ch{n}_n or rst_bd_n, and after the release of rst_ch{n}_n while the switches return to it.

While a reset is asserted, the ports behind it take no transfer. cmd{n}_valid is low, DFI beats are ignored and the
AXI4-Lite ready outputs are low during rst_cfg_n. Apart from the registers that rst_cfg_n resets, a reset while no job
runs changes nothing that software can see except SWITCH_DONE. A channel's bit reads 0 while its switches move, and
every bit reads 0 from the assertion of rst_bd_n until its release has passed the top's synchronizers. After rst_bd_n
the select is clk_bd, so the next full-bin job starts with a bin change. If rst_cfg_n is asserted at the moment a job
ends, DONE can be missed, and BUSY falling shows the end.

10.2 Abort
----------

A write of CTRL with ABORT set while BUSY and in time (section 3.3), or a reset of rst_bd_n or of any rst_ch{n}_n
during a job (BUSY high), aborts the job. The abort begins at the reset's assertion or at the write response of
ABORT. The outcome is as below.

- A reset partition drops cmd{n}_valid at once. Every other partition presents no new command from 8 clk_bd cycles
  after the reset is asserted, or after the write response of ABORT. It may complete the command it was presenting,
  which holds until cmd{n}_ready.
- STATUS.ABORTED and DONE are set together, and BUSY cleared, at most 64 clk_bd cycles after the latest of three
  events. These are the release of the last reset (for an ABORT, its write response), the move of every command
  presented up to 8 clk_bd cycles after the abort began, and, for an abort that begins within 160 clk_bd cycles of
  the write response of START, the point 160 cycles after that response, by which every bank clear of the job has
  ended.
- After ABORTED is set, no command is presented until the next START is accepted.
- DFI beats are ignored from the abort on. No merge word or write-back word of the aborted job reaches a later job.
- The DRAM tables hold undefined values. The next job is exact.

An abort by rst_bd_n resets every partition, so no acknowledge is awaited and ABORTED and DONE follow its release.
The job ends without DONE and ABORTED if rst_cfg_n and rst_bd_n overlap during it, or if rst_cfg_n is asserted after
the release of rst_bd_n but before the abort's DONE. BUSY then reads 0 once rst_cfg_n is released and rst_bd_n has
been asserted, because no register that survives both resets records the job. If rst_bd_n is asserted within 6 clk_bd
cycles after the release of rst_cfg_n, the job may end either way.

An ABORT resets nothing, so the switches keep the job's select and the next job with the same BIN_SEL needs no move.
An ABORT before READY while the switches move lets them finish, and ck_ch{n} must then run until DONE is set and
SWITCH_DONE reads 4'hF, since a switch can take longer than the drain.
A sequencer that holds cmd{n}_ready low on a presented command holds DONE as long, so such a job is ended only by
rst_ch{n}_n or rst_bd_n.

A partition that is not in reset finishes its bank clear before it acknowledges the abort, and one that sees
ctl_start before ctl_abort starts the clear even so. The clear ends at most 160 clk_bd cycles after the write
response of START, as derived below. A partition clock cycle is never longer
than a clk_bd cycle, so partition cycles are counted as clk_bd cycles.

====================================================================================  ======
Term                                                                                  Cycles
====================================================================================  ======
START request reaches the clk_bd domain and is taken                                  2
Every switch done (16), its status synchronizer (2) and register (1), state change    20
ctl_start register                                                                    1
Partition's synchronizer of ctl_start (2), clock phase (1) and start decode (1)       4
Bank clear: settling (3), 128 writes, last write (1) and sts_done register (1)        133
End of the clear after the write response of START                                    160
====================================================================================  ======

Without a bin change the switch wait is 8 cycles instead of 20, so the clear then ends about 148 cycles after START.
In a job that is not aborted, the end of the clear sets READY within 4 more clk_bd cycles, through the status
synchronizer and a register.
With an abort during the bank clear, ABORTED and DONE can therefore come up to 224 clk_bd cycles after the write
response of START.

The 64 cycles after the last event hold the drain below, counted for an ABORT, whose request reaches nhe_job_ctl in the
clk_bd cycle after its write response. A reset's abort takes the same path after the job controller's synchronizer.

==========================================================================================  ======
Term                                                                                        Cycles
==========================================================================================  ======
Request taken by nhe_job_ctl and ctl_abort register                                         2
Partition's synchronizer of ctl_abort (2), clock phase (1) and pipelines emptied (8)        11
sts_done register, its synchronizer in nhe_job_ctl (2) and the state change                 4
FIFO flush                                                                                  5
ctl_start low, the partition's synchronizer (2), clock phase (1) and sts_done low (1)       5
sts_done low seen (2), FINISH, job_finished and its register in the clk_cfg domain          5
Total, against the bound of 64                                                              32
==========================================================================================  ======

10.3 After a reset ends
-----------------------

START gets SLVERR once rst_bd_n or any rst_ch{n}_n has been asserted for more than 6 clk_bd cycles, and during the
hold-off. The configuration port sees these resets through a two-stage clk_cfg synchronizer, so a START answered sooner
may be accepted, and the reset then aborts its job. The hold-off covers a switch move and the synchronizers. A START
whose write response comes 40 or more clk_bd cycles after the last release is accepted if BUSY is 0, and one whose
response comes within 32 cycles gets SLVERR. Between 32 and 40 cycles either response may come.

An AXI4-Lite access presented in the first cycle after rst_cfg_n is released waits for ready, which stays low for the
two synchronizer cycles, and then completes normally. A command ready or DFI beat in the first cycle after a channel
reset ends has no effect, because no job runs.


11 Port Timing
==============

The PHY and the base die count each port's budget from the partition leaves at a fixed insertion after the block's
clock pin, 380 ps after ck_ch{n} in the full bin and 650 ps after clk_bd in the reduced bin, at every corner. The
external share of each period is given in the table below, with the leaves' arrival after the block's clock pin in
release 1.3's layout at SS (run 040). A minimum input delay of 0 means that the data changes no earlier than that
edge.

==========================  ===========  ===========  ==============  ==============  ===============================
Ports                       Mode         Period (ps)  Input delay     Output delay    Leaves after the clock pin
==========================  ===========  ===========  ==============  ==============  ===============================
dfi{n}_*                    full_bin     666.7        0 to 435 ps     none            ck_ch{n} + 409 to 431 ps
dfi{n}_*                    reduced_bin  1,000        0 to 650 ps     none            clk_bd + 658 to 685 ps
cmd{n}_*                    full_bin     666.7        0 to 300 ps     0 to 300 ps     ck_ch{n} + 409 to 431 ps
cmd{n}_*                    reduced_bin  1,000        0 to 450 ps     0 to 450 ps     clk_bd + 658 to 685 ps
cfg_*                       both         2,000        0 to 800 ps     0 to 800 ps     clk_cfg + 668 to 678 ps
==========================  ===========  ===========  ==============  ==============  ===============================

At FF the leaves arrive at about 0.55 of these figures, 213 to 237 ps after ck_ch{n} and 336 to 374 ps after clk_bd,
so a PHY that keeps its edge at the fixed insertion at every corner sees the command outputs change up to 89 ps (full
bin) and 237 ps (reduced bin) before its edge. Inputs are driven as by a BUFx4_ASAP7_75t_R, and every output drives
4 fF.


12 Latency and Throughput
=========================

The figures below hold for KEY_LANES = 4 without contention. Cycles are partition clock cycles unless stated.

=========================================================  ==========================================================
Item                                                       Figure
=========================================================  ==========================================================
Throughput                                                 KEY_LANES keys per pseudo-channel per cycle, hot bins included
Key beat sampled to its counter write                      9 cycles (at most 10)
Bank clear after the partition sees ctl_start              128 cycles
Spill clears                                               1,024 commands, at least 1,024 cycles
Merge                                                      512 words on ``mg_``, at least 512 cycles
Write-back                                                 512 result writes from the home channel
=========================================================  ==========================================================
