===========================
Tomato-NHE Protocol Models
===========================

Two Murphi models check the spill path of a pseudo-channel slice before its RTL is relied on. The spill protocol model
follows the bank credits, the spill queue, the command port and the sequencer as messages. The bank pipeline model
follows one bank's read-modify-write pipeline cycle by cycle, with its forwarding registers and its spill credit. Both
are checked by Rumur (Debian package rumur). ``make model`` runs ``model/murphi/run.sh``, which translates each model,
compiles the verifier with ``cc -O2 -mcx16``, runs it on two threads with a limit of 300 s and fails if a case fails,
times out or cannot run. The models are not part of CI.

Every model holds one constant VARIANT. Value 0 is the design. Every other value breaks one rule of the design, and
run.sh expects each of those cases to fail with a named error. This is how each check is seen to fail on a bad input.


1 Spill Protocol Model
======================

1.1 Contents
------------

The model holds the elements below at the smallest size at which offers meet on one entry, on one bin and on the last
free entry.

=============================  ======================  ====================================================
Element                        Model                   Design
=============================  ======================  ====================================================
Banks with a credit flop       2                       4 per slice
Bins                           3                       512
Spill queue entries            2                       16
Spill units offered per job    at most 4               unbounded
Other command sources          1 (always may request)  spill queue of the other slice, write-back stream
Write-zero commands per job    3 (one per bin)         1,024
Command output register        1                       1
=============================  ======================  ====================================================

Each step of the model is one message or one action, taken in any order. The messages and the errors raised by a
message that its receiver does not expect are listed below.

===========================  ===========================  ==================================================
Message or action            From, to                     Error when unexpected
===========================  ===========================  ==================================================
Credit grant                 queue, bank                  grant to a bank that holds a credit
Spill offer                  bank, queue                  offer finds no free entry, offer arrives while idle
Pop of the head entry        command port, queue          pop of an empty queue
Command accepted             sequencer, command port      spill add reaches a bin not yet zeroed
Flush                        partition control, queue
Abort acknowledge            partition control, top
===========================  ===========================  ==================================================

A bank offers only with a credit, and an offer consumes it. The queue grants a credit to a bank that has none and no
grant pending, and only while its free entries exceed the credits held, the grants in the grant register and the offers
in flight together. An offer adds one to the queued entry of its bin, or opens an entry at the tail. The command port
issues the write-zero commands first, then chooses round robin between the spill queue and the other sources, popping
the head entry into its output register. The sequencer may leave cmd_ready low for any number of steps. An abort stops
new commands, lets the presented command finish, holds the flush until the acknowledge, and lets each bank pipeline make
up to two more offers before it is empty. The acknowledge waits until the banks are empty, no offer is in flight, the
queue is empty and no command is presented.

1.2 Properties
--------------

The properties below are checked in every reachable state. A liveness property in Rumur holds when, from every
reachable state, some path reaches a state in which it is true. That path may rely on cmd_ready rising, and the round
robin bound is what excludes a spill head that waits forever while the port stays busy.

================================================  ==========  =====================================================
Property                                          Kind        Meaning
================================================  ==========  =====================================================
free entries cover every outstanding credit       invariant   free entries >= credits held + grants in the
                                                              register + offers in flight
every offered unit is in DRAM, queued,            invariant   per bin: units offered in the job = units added in
presented or in flight                                        DRAM + queued count + presented count + offers
                                                              in flight
one queued entry per bin                          invariant   no two queued entries hold the same bin
queued entries in arrival order                   invariant   every queued entry is younger than the head
spill entries issued out of arrival order         assertion   each spill command is younger than the one before
spill table differs from the units offered        assertion   at job end every bin in DRAM equals the units offered
spill head waits behind at most one other         invariant   round robin bound for the two requesters of the
command                                                       model (two other commands for the three of the design)
every job ends                                    liveness    a job, ended or aborted, can always reach idle
spill state drains                                liveness    queue, offers and presented spill can always empty
no deadlock                                       built in    every state has a move that changes the state
================================================  ==========  =====================================================

1.3 What Is Left Out
--------------------

The queue takes an offer in one step. The RTL's offer path has three register stages (the bank's offer register, an
input register and a compare register) and applies an offer one cycle after its bin compare. The hazards of that path
(the head popped between compare and apply, and an entry opened by the offer one cycle ahead) are not in the model and
must be covered by the bench. Offers of one cycle are taken one after another in bank order, which the design's joining
of same-bin offers matches. Entry counts never saturate, because a job offers at most four units. The 1,024 write-zero
commands are three, one per bin. The second slice and the write-back stream are one source that can request at any
time. Reset is not modeled. Credits held at the end of a job are kept into the next one, where the free-entry invariant
still covers them.


2 Bank Pipeline Model
=====================

2.1 Contents
------------

The model is one clock rule that computes the next state of every register from the present state and one cycle of
inputs. The registers and the array are listed below with their size in the model.

===========================  ======================================  =============================================
Register                     Model                                   Design
===========================  ======================================  =============================================
SRAM array                   2 words of 2 sub-counters of 2 bits     128 words of 4 sub-counters of 16 bits
Spill threshold              2 (saturation at 3)                     2^15 (saturation at 65,535)
Update count                 1                                       1 to 4
Stage 5 update register      valid, bin, count                       same
Stage 6                      bin, count, SRAM read data              same
Stage 7                      bin, count, registered read data,       same
                             registered match flags
Stage 8 write register       valid, word address, whole word         same
Holding register, age 2      valid, word address, word               same
Holding register, age 3      valid, word                             same
Spill credit flop            1 bit                                   same
===========================  ======================================  =============================================

The edges of one update U, which is in stage 5 during cycle t, are given below.

==========  ===================================================================================================
Edge        Action
==========  ===================================================================================================
end of t    SRAM read of U's word. If the write register writes the same word at this edge, the read data is a
            free choice of any word value.
end of t+1  Read data registered. Match flags registered: stage 7 register, write register and age-2 holding
            register, each compared by word address with U's word.
end of t+2  Stage 7 result (forwarded or read word, add, spill or saturation) into the write register.
end of t+3  Whole word written. Holding registers advance every cycle: age 2 takes the write register, age 3
            takes age 2, and an empty write register leaves them empty.
==========  ===================================================================================================

In stage 7 the flag from the stage 7 compare selects the write register (age 1), the flag from the write register
compare selects the age-2 holding register, and the flag from the age-2 compare selects the age-3 holding register. The
youngest match wins. A grant sets the credit flop at the next edge. A spill clears it, and a grant is given only to a
bank without a credit. The clear pass (one zero word a cycle) and merge reads start only while the pipeline is idle.
There are no stalls.

2.2 Properties
--------------

The model carries a ghost balance per sub-counter: increments taken at stage 5, less the spilled units times the
threshold, less the counts dropped at saturation. The properties below are checked.

================================================  ==========  =====================================================
Property                                          Kind        Meaning
================================================  ==========  =====================================================
every increment counted exactly once              invariant   per sub-counter: balance = latest value (write
                                                              register, else array) + counts in stages 5 to 7
stage 7 operand is not the latest value of        assertion   the word used in stage 7 equals the latest value of
its word                                                      the word (OPERAND_CHECK = 1)
merge read of a word written at the same edge     error       a merge read starts while a write is pending
merge read differs from the increments counted    assertion   a merge read returns the balance of every sub-counter
================================================  ==========  =====================================================

A read of a field that an idle slot left undefined is also an error, so a forward from an empty register is caught.

2.3 What Is Left Out
--------------------

Update counts above 1 are left out. An earlier form of the model with counts 1 and 2, which also let a grant arrive
while the credit was held, explored 18.2 million states without ending in 300 s (run of 2026-12-24, stopped by its time
limit), so the count was cut to 1. Spill and saturation are both still reached, with a 2-bit counter and a threshold of
2. The sum of counts up to 4 and the 16-bit arithmetic are left to the bench. The offer register of stage 8, the lost status flop, the clock gate and the clear counter's full length are not
modeled. The merge is a single read, checked against the balance at the edge where it is taken.


3 Broken Variants
=================

Each variant below changes one rule. run.sh runs it and passes only if the verifier stops with the error given.

===========================  =================================================  ==================================
Case                         Change                                             Expected error
===========================  =================================================  ==================================
spill_grant_register         grant register not counted as outstanding          free entries cover every
                                                                                outstanding credit
spill_grant_register_raw     same, credit invariant off                         offer finds no free entry
spill_grant_at_equal         grant while free entries equal outstanding         free entries cover every
                                                                                outstanding credit
spill_grant_at_equal_raw     same, credit invariant off                         offer finds no free entry
spill_popped_head_absorbs    popped head takes an offer of its bin in the       every offered unit is in DRAM,
                             pop cycle                                          queued, presented or in flight
spill_flush_pulse            flush is one pulse at the abort                    deadlock
spill_fixed_priority         other sources always win over the spill queue      spill head waits behind at most
                                                                                one other command
spill_flush_pulse_live       flush pulse, one drain offer per bank, built-in    a liveness property violated
                             deadlock check off
bank_no_age1                 no forward from the write register                 stage 7 operand is not the latest
bank_no_age2                 no forward from the age-2 holding register         stage 7 operand is not the latest
bank_no_age3                 no forward from the age-3 holding register         stage 7 operand is not the latest
bank_oldest_wins             oldest match wins                                  stage 7 operand is not the latest
bank_hold_on_write           holding registers advance only on a write          stage 7 operand is not the latest
bank_busy_without_stage8     busy leaves out the write register                 merge read of a word written at
                                                                                the same edge
bank_*_count (five cases)    the first five bank variants, OPERAND_CHECK = 0    every increment counted exactly
                                                                                once (hold_on_write may instead
                                                                                stop on a read of an undefined
                                                                                operand)
===========================  =================================================  ==================================


4 Decisions
===========

The rules below were settled while writing the models, and the RTL must follow them.

.. list-table::
   :header-rows: 1
   :widths: 45 30

   * - Rule
     - Shown by
   * - Credits outstanding are the credit flops held, the grants in the grant register, the grants made in the same
       cycle and every offer not yet applied to an entry. A grant is made only while free entries exceed that sum.
     - spill_grant_register, spill_grant_at_equal
   * - A grant goes only to a bank with neither a credit nor a grant pending.
     - assertion grant to a bank that holds a credit (holds in the design)
   * - The entry popped in a cycle takes no offer in that cycle. An offer of its bin opens a new entry.
     - spill_popped_head_absorbs
   * - The queue holds at most one entry per bin, so a bin match is one-hot.
     - one queued entry per bin
   * - The flush is held from the abort until the acknowledge, and offers that arrive during it are dropped. The
       acknowledge waits for empty pipelines, no offer in flight, an empty queue and no presented command.
     - spill_flush_pulse
   * - Round robin lets the spill head wait behind at most two other commands (three sources).
     - spill_fixed_priority
   * - The stage 6 compare set is exactly: the stage 7 register, the write register and the age-2 holding register,
       each by word address and valid. The flags are registered and select, in stage 7, the write register, the age-2
       register and the age-3 register, youngest first.
     - bank_no_age1, bank_no_age2, bank_no_age3, bank_oldest_wins
   * - The holding registers advance every cycle, taking the write register's valid, so an empty cycle empties them.
       The age-3 register needs no address.
     - bank_hold_on_write
   * - The bank's busy includes the stage 8 write register, so a merge read never meets a pending write.
     - bank_busy_without_stage8

The specification's wording of the credit rule (free entries outnumber the credits held plus the offers in flight)
omits the grant register, and its abort sequence (flush the queues, then wait for the pipelines) allows a flush that
ends before the last offer arrives (Tomato-NHE Specification, sections 3.3 and 4.2). Both are counterexamples to the
specification as worded, and section 6 gives their bench cases. The RTL as written counts the grant register and
holds the flush for the whole abort state. That was read in the RTL source and has not been simulated.


5 Run Results
=============

The figures below come from one run of ``model/murphi/run.sh`` on 2026-12-24 at 07:55 UTC, with Rumur v2025.02.02-1,
GCC 12.4.0, two threads and a limit of 300 s. The run printed ``21 passed, 0 failed`` and took 234 s. The state counts
of the broken variants depend on the search order of the two threads and change from run to run.

============================  ============  ============  ========  =========================================
Case                          States        Rules fired   Time (s)  Result
============================  ============  ============  ========  =========================================
spill_design                  2,187,543     8,821,239     22        no error, both liveness properties hold
spill_grant_register          236           516           0         fails as expected
spill_grant_register_raw      7,195         19,314        0         fails as expected
spill_grant_at_equal          236           516           0         fails as expected
spill_grant_at_equal_raw      10,901        32,742        0         fails as expected
spill_popped_head_absorbs     6,467         17,086        0         fails as expected
spill_flush_pulse             1,621         3,899         0         fails as expected (deadlock)
spill_fixed_priority          6,111         18,229        0         fails as expected
spill_flush_pulse_live        707,580       2,129,169     15        fails as expected (every job ends)
bank_design                   5,356,536     42,835,312    150       no error
bank_no_age1                  1,539         1,872         0         fails as expected
bank_no_age2                  499           757           0         fails as expected
bank_no_age3                  14,607        17,109        1         fails as expected
bank_oldest_wins              1,424         2,152         0         fails as expected
bank_hold_on_write            68,192        100,397       1         fails as expected
bank_busy_without_stage8      224           334           0         fails as expected
bank_no_age1_count            1,184         1,798         0         fails as expected
bank_no_age2_count            1,469         1,738         0         fails as expected
bank_no_age3_count            34,880        40,560        0         fails as expected
bank_oldest_wins_count        4,919         5,788         0         fails as expected
bank_hold_on_write_count      6,270         9,234         0         fails as expected
============================  ============  ============  ========  =========================================

A state of the spill model takes 97 bits and one of the bank model 102 bits.


6 Counterexamples and Bench Cases
=================================

The design (VARIANT 0) gave no counterexample in either model. The two counterexamples to the specification's wording,
and the trace of every broken variant, are given below with the bench case that should cover each. None of these bench
cases has been written or run yet.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Trace
     - Bench case
   * - Credit rule without the grant register (specification wording)
     - Two banks offer one bin, which fills one of two entries. The queue grants both banks a credit in consecutive
       steps, counting neither grant while it is in the register. Both banks offer new bins, and the second offer
       finds no free entry.
     - spill_stall: cmd_ready low until one entry is free, then two banks without credits cross 2^15 on two new bins
       in consecutive cycles. A checker bound to nhe_spill_queue asserts free entries >= credits held + grants +
       offers in flight.
   * - Grant at equality
     - As above, with the second grant given when free entries equal the outstanding credits.
     - The same case and checker.
   * - Popped head absorbs
     - Bin 0 is at the head. A bank offers bin 0 in the cycle the command port pops the head. The count is added to
       the popped entry after the command register has taken its count, so one unit is lost.
     - spill_stall: two banks alternate crossing 2^15 on one bin with cmd_ready high, so that offers meet the pop of
       that bin's entry in the same cycle and in the cycle after. DRAM spill table against the reference.
   * - Flush as a pulse (specification wording)
     - A job is aborted and the flush empties the queue. A bank whose pipeline still holds an update then uses a fresh
       credit to offer. The entry stays queued, the command port takes no new command under abort, and the
       acknowledge never comes.
     - abort: ctl_abort while four banks of a slice cross 2^15 in their last in-flight updates. sts_done must rise and
       the next job's spill table must be exact.
   * - Fixed priority
     - The other source requests again after every command, so the spill head waits behind a second other command.
     - workload_full in the home channel: write-back with cmd_ready high while the spill queues hold entries. Each
       spill must issue within two other commands of reaching the head.
   * - No age-1 forward
     - Updates to two sub-counters of one word in consecutive cycles. The second reads the word before the first
       write and loses the first count.
     - spill_stall (bins sharing a word 1 to 3 cycles apart): bins 4w and 4w+1 at distances 1, 2, 3 and 4 on one
       bank, each distance checked against the reference.
   * - No age-2 forward
     - Two updates of one word two cycles apart. The second uses stale read data.
     - The same case, distance 2.
   * - No age-3 forward
     - Two updates of one word three cycles apart. The read meets the write at the same edge and returns any value.
     - The same case, distance 3, in the four-state run, where the SRAM model returns X.
   * - Oldest match wins
     - Three updates of one word in consecutive cycles. The third matches ages 1 and 2 and takes the older word.
     - Three and four consecutive updates of one word.
   * - Holding registers advance on writes only
     - Two updates of one word three cycles apart with empty cycles between them. The age-3 flag selects a holding
       register that has not moved.
     - Distance 3 with no other update between, and distance 3 with one update to another word between.
   * - Busy without stage 8
     - A merge read starts in the cycle after the last update leaves stage 7 and meets its write at the same edge.
     - A job whose last key lands on the first word that the merge reads, in the four-state run.
