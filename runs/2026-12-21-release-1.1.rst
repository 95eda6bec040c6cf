Release 1.1
===========

Release 1.1 is commit af2465a. Its figures come from one ``make signoff`` run
on a fresh clone of that commit, with ``build/`` linked to an empty folder.
The run started at 06:54:25 and ended at 08:20:26, 86 minutes of wall time on
the 15-core machine, with the sign-off command's runs at four jobs each and
three make jobs side by side. It built both revisions from the RTL to GDS and
hand-off views, ran the sign-off command on the five configurations, and ran
the project's own checks on both revisions. ``make signoff`` ended with
"20 passed, 2 failed", the two being the tops' OPEN verdicts. The excerpt of
every level's sign-off report is in ``runs/reports/release-1.1-signoff.txt``.

Against release 1.0 (commit 5b2e373, ``runs/2026-12-21-release-1.0.rst``)
the top's grid has M8 over the walker (``runs/2026-12-21-top-grid-walker.rst``,
Floorplan, Grid over the walker), the two ``tool:`` rows give the figures on
that grid, ``scripts/ir_partitions.tcl`` also judges the top and the worst
partition together, and ``make signoff`` runs the floorplan check and the
layout figures on the ECO walker. The partitions' RTL and flow are those of
release 1.0, and the walker, slice and ECO walker came out with the same
placed cells and sign-off slack as there.

Verdicts
--------

==================  ============  ==========================================  =========
Configuration       Verdict       Open or failed                              Wall time
==================  ============  ==========================================  =========
``mre_walker``      SIGNOFF PASS  none (29 passed)                            638 s
``mre_slice``       SIGNOFF PASS  none (29 passed)                            865 s
``mre_walker_eco``  SIGNOFF PASS  none (30 passed)                            628 s
``mre_top``         SIGNOFF OPEN  ir, on the pending row (``tool:``);         3,086 s
                                  29 passed
``mre_top_eco``     SIGNOFF OPEN  ir, on the pending row (``tool:``);         3,043 s
                                  30 passed
==================  ============  ==========================================  =========

Every other check of both tops passed: DRC (0 violations beyond the stock
rules, on 302 of 1,508 windows), LVS, grid, routing, slack, the levels check
on the passing partition runs, the frozen check of the ECO top, and the
record check of every configuration against ``runs/signoff.csv``.

The tops' IR items, on the pending rows:

::

   mre_top      fail drop/VDD: 2.2757 % (at most 2), 15.9 mV at u_walker (438.912, 195.297)
                fail drop/VSS: 3.17 % (at most 2), 22.2 mV at u_walker (438.912, 194.913)
   mre_top_eco  fail drop/VDD: 2.2764 % (at most 2), 15.9 mV at u_walker (438.912, 195.297)
                fail drop/VSS: 3.1709 % (at most 2), 22.2 mV at u_walker (438.912, 194.913)

Release 1.0 read 7.16% and 6.55% there.

Figures
-------

==============================  ================  ================  ================  ==============
Figure                          Walker            Slice             Top               ECO walker
==============================  ================  ================  ================  ==============
setup slack, worst              +20.1 ps          +21.8 ps          +70.8 ps          +20.4 ps
hold slack, worst (FF)          +8.9 ps           +8.4 ps           +8.4 ps           +8.9 ps
placed cells                    12,402            15,285            11,998            12,517
utilization (sign-off)          52.1%             59.8%             61.7%             52.2%
power on the workload           47.57 mW          24.20 mW          148.92 mW         47.59 mW
static IR drop (command)        0.33%             0.70%             2.28% VDD,        0.33%
                                                                    3.17% VSS
                                                                    (open)
die area (goal)                 26,157 (26,400)   15,957 (16,100)   148,795           26,157
                                                                    (150,000)
mutants, all and control        100%, 100%        100%, 100%        100%, 95%         100%, 100%
==============================  ================  ================  ================  ==============

The ECO top has the same figures as the base top but for its power
(148.94 mW) and IR (2.28% and 3.17%). The top's wire length is 167,723 um
(167,689 in release 1.0) and its placed cells 11,998 (11,976). The top built
in the release run equals the one built during the grid work (same cell
count, wire length and slack), so the flow repeats, and the small change from
release 1.0 follows from the grid.

Project's own checks
--------------------

=============================  ============================================  ==========================
Check                          Base revision                                 ECO revision
=============================  ============================================  ==========================
``make scan-shift``            23 chains pass                                walker chains pass
node-loop slack                +395.4 ps (30 ps required)                    +390.5 ps
flat timing, func SS / FF      setup +56.2 ps, hold +8.6 ps (FF)             setup +57.2 ps, hold
                                                                             +8.6 ps (FF)
flat timing, shift SS / FF     setup +932.5 ps, hold +8.6 ps (FF)            same
four-state reset               no unknown control output, RTL and netlist    netlist: none (below)
floorplan and scan targets     pass at all three levels                      walker passes
SLVT share                     walker 18.7%, slice 2.3%, top 4.6%            walker 18.6%
utilization (own figures)      walker 51.5%, slice 59.2%, top 61.5%          walker 51.5%
IR drop, spread model          0.55% VDD, 0.77% VSS (2% limit)               0.55%, 0.77% (below)
top plus worst partition       1.25% VDD, 1.38% VSS (3% limit)               1.25%, 1.38% (below)
=============================  ============================================  ==========================

The spread IR model's worst points are top clock buffers, at
(142.94, 78.57) um on VDD and (424.76, 251.64) um on VSS, and the worst
partition on both rails is the slice (0.70% and 0.61% in its own run).

After the release run, on the release build, ``make ir-partitions`` with the
ECO runs (``IR_RUN=build/signoff/mre_top_eco``,
``IR_WALKER_RUN=build/signoff/mre_walker_eco``) and ``make
four-state-netlist BUILD=build/eco/levels`` were run for the ECO revision:
the ECO walker draws 47.59 mW against the base's 47.57 mW, and the spread
model reads 0.55% on VDD and 0.77% on VSS (1.25% and 1.38% with the slice's
own drop), both passed; the four-state netlist run of the ECO revision found
no unknown control output in 2,066 core and 971 fabric samples, and passed.
The reference-model match is the bench check of each sign-off run, on the
RTL (``bench``) and on the final netlist (``gatesim``), with ``+hairpin``
for the ECO revision and without it for the base.

Commands
--------

::

   git clone <repository> release && cd release
   ln -s /var/cache/kasungu-mre/release-build build     # an empty folder
   make signoff

``runs/mre_top_final.png``, the README's picture, was drawn with ``make
run-picture`` on the release build. The excerpt was taken from ``build/signoff-all`` by printing each
``signoff-LEVEL.log``'s status lines, failed items and verdict, then the
``.result`` file of each own check, then the IR script's worst-drop and
sum lines.
