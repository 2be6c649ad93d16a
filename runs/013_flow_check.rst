==============================================
Run 013: flow check, equivalence and CI timing
==============================================

1. Flow check against bad inputs
================================

``checks/flow_check.py`` reads each level's final figures
(``reports/17_figures.txt``), the final stage's ``check_setup`` report and
log, and signoff/pending. It was run on a copy of run 011's partition
reports with one fault put in each time by ``sed``; the copies lay in a
scratch folder and are not kept.

The table gives each input, what the check printed and its exit code.

=====================================  ==================================================  ====
Input                                  What the check printed                              Exit
=====================================  ==================================================  ====
Run 011 copy, hold miss listed         FLOW CHECK PASS                                     0
3 router violations                    router_violations is 3, and signoff/pending has     1
                                       no row nhe_part_flow_route_drc
2 unrouted nets                        2 unrouted nets                                     1
Hold -9.0 ps against a row of -5.1     hold_wns_fast_ps is -9, worse than the -5.1 that    1
                                       nhe_part_flow_hold_fast lists
A figure that is no number             could not convert string to float: 'zero'           1
An SDC warning "port ... not found"    constraint matches nothing                          1
check_setup report removed             17_check_setup.rpt is missing                       1
=====================================  ==================================================  ====

On the real results of runs 011 and 012 the check fails on the top's 13
unconstrained endpoints, which no pending row can excuse.

2. Equivalence
==============

``tools/equiv.sh`` on run 009's partition netlist (45,000 cells, three
clocks, scan enable held low, no reset named) ended after 709 s with no
answer (exit 2): the checker found no relation between the registers and
asked for the reset. The run with the reset named did not start, because
the script wrote the reset map wrongly; that is mended, and it has not
been run since. The top's equivalence was not run. No netlist of the flow
has been proved equal to the RTL.

3. CI timing
============

``make ci-flow`` ran once after an RTL change (run 014 in the table):
partition and top from synthesis to their final files and views took
604 s of wall time, and the flow check then stopped it on the top's 13
unconstrained endpoints and a setup figure 5 ps worse than its pending
row, so the equivalence step did not run. The partition's equivalence
attempt alone took 709 s without an answer. Sign-off's lock, design and
bench checks and the early runs come on top (run 008 gives about 3 minutes
for the early runs). The whole CI was not timed and likely exceeds the
30 minutes it aims at once the equivalence proofs run.

Run 014's partition met the flow's own timing (setup +0.4 ps at SS, hold
+0.8 ps at FF, 0 router markers); its top read -238.6 ps at SS and +2.9 ps
hold at FF. No sign-off run has read run 014's layouts.
