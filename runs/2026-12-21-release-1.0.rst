Release 1.0
===========

Release 1.0 is commit 5b2e373. Its figures come from one ``make signoff`` run
on a fresh clone of that commit, with ``build/`` linked to an empty folder.
The run started at 00:53:52 and took 93 minutes of wall time on the 15-core
machine, with the sign-off command's runs at four jobs each and three make
jobs side by side. It built both revisions from the RTL to GDS and hand-off
views (10 minutes), ran the sign-off command on the five configurations,
and ran the project's own checks on both revisions. The excerpt of every
level's sign-off report is in ``runs/reports/release-1.0-signoff.txt``.

The run recorded the ECO revision's figures in ``runs/signoff.csv`` for the
first time (``--record``, so its ``record`` check is not applicable), and
compared the base levels' figures with the committed ones.

Verdicts
--------

==================  ============  ==========================================  =========
Configuration       Verdict       Open or failed                              Wall time
==================  ============  ==========================================  =========
``mre_walker``      SIGNOFF PASS  none                                        938 s
``mre_slice``       SIGNOFF PASS  none                                        1,222 s
``mre_walker_eco``  SIGNOFF PASS  none                                        988 s
``mre_top``         SIGNOFF OPEN  ir, on the pending row (``tool:``)          3,197 s
``mre_top_eco``     SIGNOFF OPEN  ir, on the pending row (``tool:``)          3,230 s
==================  ============  ==========================================  =========

``make signoff`` counts a level as passed only on SIGNOFF PASS, so it ended
with 18 passed and 2 failed, the two being the tops' OPEN verdicts. Every
other check of both tops passed, DRC, LVS, the levels check on the passing
partition runs and the frozen check of the ECO top among them. The top's IR
item reads 7.16% on VDD and 6.55% on VSS in the sign-off command, against
the project's own 1.84% and 1.62% (below), for the reason given in
``runs/2026-12-20-top-ir-models.rst``.

Figures
-------

==============================  ================  ================  ================  ==============
Figure                          Walker            Slice             Top               ECO walker
==============================  ================  ================  ================  ==============
setup slack, worst              +20.1 ps          +21.8 ps          +70.4 ps          +20.4 ps
hold slack, worst (FF)          +8.9 ps           +8.4 ps           +8.5 ps           +8.9 ps
placed cells                    12,402            15,285            11,976            12,517
utilization (sign-off)          52.1%             59.8%             61.7%             52.2%
power on the workload           47.57 mW          24.20 mW          148.92 mW         47.59 mW
static IR drop                  0.33%             0.70%             7.16% (open)      0.33%
die area (goal)                 26,157 (26,400)   15,957 (16,100)   148,795           26,157
                                                                    (150,000)
mutants, all and control        100%, 100%        100%, 100%        100%, 95%         100%, 100%
==============================  ================  ================  ================  ==============

The ECO top has the same figures as the base top but for its power
(148.93 mW). Its frozen check found the ports, netlist and clock tree of the
base top unchanged, with no cell added or removed. The ECO walker added 124
cells (two flip-flops on existing clock leaves, in chain 3), moved none,
removed 9 and resized none, and the frozen check found the clock tree, pins,
outline and the placement of every kept cell unchanged.

The top's one surviving mutant (106, the bridge's busy synchronizer stuck at
0) needs a core reset shorter than the 20 ns that the interface requires.

Project's own checks
--------------------

=============================  ============================================  ==========================
Check                          Base revision                                 ECO revision
=============================  ============================================  ==========================
``make scan-shift``            23 chains pass                                walker chains pass,
                                                                             chain 3 with 634 flops
node-loop slack                +395.4 ps (30 ps required)                    +390.5 ps
flat timing, func SS / FF      setup +56.5 ps, hold +8.7 ps (FF)             setup +56.5 ps, hold
                                                                             +8.7 ps (FF)
flat timing, shift SS / FF     setup +932.5 ps, hold +8.7 ps (FF)            same
four-state reset               no unknown control output, RTL and netlist    no unknown output, netlist
floorplan and scan targets     pass at all three levels                      not run
SLVT share                     walker 18.7%, slice 2.3%, top 4.6%            not run
IR drop, spread model          1.84% VDD, 1.62% VSS (2% limit)               1.84% VDD, 1.62% VSS
top plus worst partition       2.54% VDD, 2.23% VSS (3% limit)               2.54% VDD, 2.23% VSS
=============================  ============================================  ==========================

The floorplan check and the layout figures were not run on the ECO
revision, whose top layout and grid are the base ones. Its four-state
netlist run and its spread IR model were run after the release run, on the
release build, with ``make four-state-netlist BUILD=build/eco/levels`` and
``make ir-partitions`` given the ECO runs (``IR_RUN`` and
``IR_WALKER_RUN``); the ECO walker draws 47.59 mW against the base's
47.57 mW. The reference-model match is the bench check of each sign-off
run, on the RTL (``bench``) and on the final netlist (``gatesim``), with
``+hairpin`` for the ECO revision and without it for the base.
