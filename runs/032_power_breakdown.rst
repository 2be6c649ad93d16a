=====================================================
Run 032: release 1.1's power, by class, unit and group
=====================================================

1. Source
=========

The figures below are sign-off's power check of run 031 (release 1.1,
commit cd587aa): the bench's workload_full run on the final netlists with
extracted parasitics, at the typical corner, over the whole run (4,869.5 ns,
7,304 cycles of ck_ch). The tables were written by
``runs/power_table.py`` from each run's ``report.json``,
``power/instances.tsv`` and ``activity/activity.tcl``. Synthesis flattens
the logic, so gates, buffers and repair cells count at the level and only
registers and hand-placed cells keep their unit's name.

2. Partition
============

The partition draws 105.577 mW, of which the eight bank SRAMs take 69.884 mW
(macro class): 1.5 mW each is the specification's fixed estimate, and
7.1 to 7.3 mW each is the macro view's energy of 1.345 pJ on every edge of
each clock pin, enabled or not.

======================  =======
figure                  mW
======================  =======
power_mw                105.577
macro_power_mw          69.884
clock_power_mw          7.506
sequential_power_mw     18.926
combinational_power_mw  9.261
internal_power_mw       81.136
switching_power_mw      11.326
leakage_power_mw        1.115
======================  =======

By cell class, over the instances (the fixed estimates left out):

=============  =====  ======  ======
cell class     cells  mW      share
=============  =====  ======  ======
macros         8      57.884  61.9 %
flops          8872   18.926  20.2 %
clock buffers  267    7.473   8.0 %
datapath       29338  6.582   7.0 %
repeaters      2176   1.381   1.5 %
hold buffers   3186   1.113   1.2 %
port buffers   470    0.191   0.2 %
clock gates    10     0.028   0.0 %
tie cells      1791   0.000   0.0 %
=============  =====  ======  ======

By unit and cell class (the twelve largest units):

=====================  ======  =====  =============  ===========  ========  ============  =========  ============  ======
unit                   macros  flops  clock buffers  clock gates  datapath  hold buffers  repeaters  port buffers  all
=====================  ======  =====  =============  ===========  ========  ============  =========  ============  ======
u_slice.u_bank         57.884  5.179  0.336          0.026        0.000     0.000         0.000      0.000         63.424
(level)                0.000   0.002  7.137          0.000        6.576     1.113         1.381      0.191         16.399
u_slice.u_lane         0.000   7.575  0.000          0.000        0.000     0.000         0.000      0.000         7.575
u_slice.u_spill_queue  0.000   2.706  0.000          0.000        0.000     0.000         0.000      0.000         2.706
u_merge                0.000   1.340  0.000          0.000        0.000     0.000         0.000      0.000         1.340
u_slice.u_capture      0.000   1.082  0.000          0.000        0.000     0.000         0.000      0.000         1.082
u_cmd_port             0.000   0.559  0.000          0.000        0.000     0.000         0.000      0.000         0.559
u_slice.u_xbar         0.000   0.265  0.000          0.000        0.000     0.000         0.000      0.000         0.265
u_ctl                  0.000   0.192  0.000          0.000        0.000     0.000         0.000      0.000         0.192
u_clock_switch         0.000   0.006  0.000          0.002        0.002     0.000         0.000      0.000         0.011
u_slice                0.000   0.007  0.000          0.000        0.000     0.000         0.000      0.000         0.007
u_ctl.u_sync           0.000   0.007  0.000          0.000        0.000     0.000         0.000      0.000         0.007
=====================  ======  =====  =============  ===========  ========  ============  =========  ============  ======

The registers by group, with the share of cycles in which their clock runs
and in which their busiest bit changes (a lower bound on the share of
cycles in which the group takes a new value):

=================================  ====  =====  =======  =======
register group                     bits  mW     clocked  changes
=================================  ====  =====  =======  =======
u_slice.u_lane.stage1_rows         2560  5.986  99 %     47.8 %
u_slice.u_lane.stage2_rows         512   1.299  99 %     46.9 %
u_slice.u_bank.read_data           512   0.980  88 %     39.8 %
u_slice.u_capture.pin_data         256   0.950  99 %     48.2 %
u_slice.u_spill_queue.entry_count  512   0.923  99 %     0.0 %
u_slice.u_bank.hold1_word          512   0.911  88 %     43.6 %
u_slice.u_bank.write_word          512   0.907  88 %     43.6 %
u_slice.u_bank.hold2_word          512   0.901  88 %     43.6 %
u_slice.u_spill_queue.entry_bin    288   0.516  99 %     0.0 %
u_merge.entry_sum                  288   0.514  99 %     0.5 %
u_merge.copy_sum                   144   0.262  99 %     1.0 %
u_merge.copy_carry                 144   0.261  99 %     1.0 %
u_slice.u_lane.out_bin             72    0.249  99 %     46.1 %
u_cmd_port.slot_data               128   0.239  99 %     0.0 %
u_merge.slot_data                  128   0.237  99 %     1.9 %
u_slice.u_spill_queue.opened_slot  128   0.234  99 %     0.0 %
=================================  ====  =====  =======  =======

The bank clocks run in 88% of the cycles, but the read and write enables of
banks 1 to 3 are high in 46 to 50% of them (bank 0 in 84%), because the
workload's hot keys leave most of each beat's pairs on bank 0. Each bank
macro's two clock pins follow the bank gate, so a clock gate on each port,
enabled by the port's own enable, stops about 40% of the edges of six of
the eight macros. The spill queues (1,290 registers), the merge data
(700) and the command slots and write-back words (287) are clocked in
every cycle and change in none of this workload's: 4.1 mW. The key lanes
run in 99% of the cycles and change in about half, so gating them on
valid would recover their idle 14% only.

The hold buffers (3,186 cells, 1.1 mW) are mostly on scan paths: 1,900 of
them end at a scan input or at the inverter before one, 545 at a data
input. They draw little because their nets switch with function data only.

3. Top
======

The top draws 504.089 mW, of which 422.3 mW are the four partitions (each
counted at its own run's figure) and 63.6 mW the eight FIFO SRAMs. The
FIFOs carry data only in the merge and write-back at the end of a job, yet
their clock pins run at 1.0 and 1.5 GHz throughout: 53.3 mW of macro
clock energy with no access.

======================  =======
figure                  mW
======================  =======
power_mw                504.089
macro_power_mw          485.886
clock_power_mw          6.939
sequential_power_mw     9.433
combinational_power_mw  1.830
internal_power_mw       67.141
switching_power_mw      4.346
leakage_power_mw        1.094
======================  =======

=============  =====  ======  ======
cell class     cells  mW      share
=============  =====  ======  ======
macros         12     54.379  74.9 %
flops          6414   9.433   13.0 %
clock buffers  352    6.534   9.0 %
port buffers   1503   1.579   2.2 %
datapath       13689  0.518   0.7 %
repeaters      3505   0.111   0.2 %
hold buffers   3652   0.017   0.0 %
clock gates    8      0.010   0.0 %
tie cells      582    0.000   0.0 %
=============  =====  ======  ======

===================  ======  =====  =============  ===========  ========  ============  =========  ============  =====
unit                 macros  flops  clock buffers  clock gates  datapath  hold buffers  repeaters  port buffers  all
===================  ======  =====  =============  ===========  ========  ============  =========  ============  =====
(level)              0.000   0.000  6.135          0.000        0.489     0.017         0.111      1.579         8.332
u_island0.u_egress   6.802   0.327  0.050          0.000        0.000     0.000         0.000      0.000         7.178
u_island3.u_egress   6.801   0.326  0.049          0.000        0.000     0.000         0.000      0.000         7.177
u_island2.u_egress   6.794   0.330  0.050          0.000        0.000     0.000         0.000      0.000         7.174
u_island1.u_egress   6.790   0.324  0.051          0.000        0.000     0.000         0.000      0.000         7.165
u_island0.u_ingress  6.803   0.210  0.049          0.000        0.000     0.000         0.000      0.000         7.063
u_island3.u_ingress  6.803   0.209  0.049          0.000        0.000     0.000         0.000      0.000         7.061
u_island1.u_ingress  6.793   0.209  0.051          0.000        0.000     0.000         0.000      0.000         7.053
u_island2.u_ingress  6.793   0.209  0.050          0.000        0.000     0.000         0.000      0.000         7.052
u_island3            0.000   0.954  0.000          0.000        0.000     0.000         0.000      0.000         0.954
u_island0            0.000   0.953  0.000          0.000        0.000     0.000         0.000      0.000         0.953
u_island1            0.000   0.953  0.000          0.000        0.000     0.000         0.000      0.000         0.953
===================  ======  =====  =============  ===========  ========  ============  =========  ============  =====

The top's registers change in almost no cycle of the workload:

=========================  ====  =====  =======  =======
register group             bits  mW     clocked  changes
=========================  ====  =====  =======  =======
u_egress_pipe_west.buffer  384   0.465  100 %    0.0 %
u_egress_pipe_east.buffer  384   0.463  100 %    1.7 %
u_ingress_pipe2.buffer     252   0.304  100 %    1.1 %
u_ingress_pipe1.buffer     252   0.304  100 %    1.1 %
u_ingress_pipe0.buffer     252   0.304  100 %    1.0 %
u_ingress_pipe3.buffer     252   0.304  100 %    1.2 %
u_island3.back_main_data   128   0.240  100 %    0.0 %
u_island1.back_main_data   128   0.238  100 %    0.0 %
u_island0.back_main_data   128   0.238  100 %    0.0 %
u_island2.back_main_data   128   0.236  100 %    7.1 %
u_island0.merge_main_data  128   0.232  100 %    3.7 %
u_island2.merge_main_data  128   0.232  100 %    3.8 %
=========================  ====  =====  =======  =======

Against its scan netlist (19,903 cells at synthesis) the routed top holds
3,652 hold buffers, 3,505 repeaters, 1,503 port buffers and 352 clock
buffers more. The port buffers are the port band's, one for each south
port. The hold buffers and repeaters draw 0.13 mW together, because their
nets switch only in the merge and write-back, so their count recovers no
power worth a change of the flow.

4. What each fix aims at
========================

The fixes are chosen by the tables above. The gains are estimates from the
same activity, before any layout.

===============================================  =========  ==========================
Fix                                              Level      Expected gain
===============================================  =========  ==========================
Port clock gates on the bank SRAMs               partition  about 20 mW
Queue clock gate in each spill queue             partition  about 2.3 mW
Merge copy, entry and slot data on their enable  partition  about 1.1 mW
Command slots and write-back words               partition  about 0.5 mW
Port clock gates on the FIFO SRAMs               top        about 50 mW
FIFO output words and stream sink buffers        top        about 2.8 mW
===============================================  =========  ==========================

Not taken: the key lanes (about 1.4 mW, their enables high 86% of the
time), the job registers of each partition (0.19 mW), the islands' stream
registers (3.7 mW), whose clock arrival sets the top's port budgets, and
the threshold mix (leakage is 1.1 mW at each level at the typical corner).
The SRAM figures of 1.5 and 0.8 mW per macro are fixed estimates and
recover nothing.
