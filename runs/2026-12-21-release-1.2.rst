Release 1.2
===========

Release 1.2 is commit 8a7596f. Its figures come from one ``make signoff`` run
on a fresh clone of that commit, with ``build/`` linked to an empty folder.
The run started at 10:54:20 and ended at 12:29:43, 95 minutes of wall time on
the 15-core machine, with the sign-off command's runs at four jobs each and
three make jobs side by side. It built both revisions from the RTL to GDS and
hand-off views, ran the sign-off command on the five configurations, and ran
the project's own checks on both revisions. ``make signoff`` ended with
"21 passed, 2 failed", the two being the tops' OPEN verdicts. The excerpt of
every level's sign-off report, the own checks' results, the IR script's
figures and the hold-buffer count are in ``runs/reports/release-1.2-signoff.txt``.

Against release 1.1 (commit af2465a, ``runs/2026-12-21-release-1.1.rst``) the
route stage's hold repair pads only the top's ends under its 5 ps margin
(``runs/2026-12-21-top-hold-recovery.rst``), ``make signoff`` also counts the
top's hold buffers against their budgets, and ``runs/signoff.csv`` holds the
new top's figures. The walker, slice and ECO walker are byte-identical to
release 1.1's (MD5 of ``6_final.def``: ``149f332e``, ``c5a2652b`` and
``415ded59``); the top's ``6_final.def`` is ``f26afec2``, the same as the one
built during the hold work.

Verdicts
--------

==================  ============  ==========================================  =========
Configuration       Verdict       Open or failed                              Wall time
==================  ============  ==========================================  =========
``mre_walker``      SIGNOFF PASS  none (29 passed)                            799 s
``mre_slice``       SIGNOFF PASS  none (29 passed)                            1,075 s
``mre_walker_eco``  SIGNOFF PASS  none (30 passed)                            871 s
``mre_top``         SIGNOFF OPEN  ir, on the pending row (``tool:``);         3,529 s
                                  29 passed
``mre_top_eco``     SIGNOFF OPEN  ir, on the pending row (``tool:``);         3,514 s
                                  30 passed
==================  ============  ==========================================  =========

Every other check of both tops passed: DRC (0 violations beyond the stock
rules, on 302 of 1,508 windows), LVS, grid, routing, slack, clocks, the
levels check on the passing partition runs, the frozen check of the ECO top,
and the record check of every configuration against ``runs/signoff.csv``.

The tops' IR items, on the pending rows, as in release 1.1:

::

   mre_top      fail drop/VDD: 2.2759 % (at most 2), 15.9 mV at u_walker (438.912, 195.297)
                fail drop/VSS: 3.17 % (at most 2), 22.2 mV at u_walker (438.912, 194.913)
   mre_top_eco  fail drop/VDD: 2.2766 % (at most 2), 15.9 mV at u_walker (438.912, 195.297)
                fail drop/VSS: 3.1709 % (at most 2), 22.2 mV at u_walker (438.912, 194.913)

Figures
-------

==============================  ================  ================  ================  ================
Figure                          Walker            Slice             Top               ECO walker
==============================  ================  ================  ================  ================
setup slack, worst              +20.1 ps          +21.8 ps          +91.4 ps          +20.4 ps
hold slack, worst (FF)          +8.9 ps           +8.4 ps           +2.7 ps           +8.9 ps
placed cells                    12,402            15,285            9,685             12,517
utilization (sign-off)          52.1%             59.8%             61.6%             52.2%
power on the workload           47.57 mW          24.20 mW          148.84 mW         47.59 mW
static IR drop (command)        0.33%             0.70%             2.28% VDD,        0.33%
                                                                    3.17% VSS
                                                                    (open)
die area (goal)                 26,157 (26,400)   15,957 (16,100)   148,795           26,157
                                                                    (150,000)
mutants, all and control        100%, 100%        100%, 100%        100%, 95%         100%, 100%
==============================  ================  ================  ================  ================

The ECO top has the same figures as the base top but for its power
(148.86 mW) and IR (2.28% and 3.17%).

The top before and after
------------------------

From the sign-off reports of release 1.1 and 1.2 (``report.json``), with the
hold buffers from ``make hold-buffers`` on each release's netlist and power:

====================================  ======================  ======================
Figure                                Release 1.1             Release 1.2
====================================  ======================  ======================
hold buffers, all                     2,621 (12.54% of area)  308 (1.84%)
hold buffers on partition paths       2,240 (10.50%)          104 (0.47%)
hold buffers, power                   85.8 uW                 7.6 uW
placed cells                          11,998                  9,685
standard-cell area                    1,496.6 um2             1,333.6 um2
power of the top's own cells          4.54 mW                 4.46 mW
power, top with partitions            148.92 mW               148.84 mW
setup slack func SS / TT / FF         +70.8 / +164.5 /        +91.4 / +178.6 /
                                      +213.0 ps               +223.3 ps
hold slack func SS / TT / FF          +29.1 / +15.0 / +8.4    +26.7 / +12.2 / +2.7
setup slack shift SS / TT / FF        +942.6 / +1,017.2 /     +942.7 / +1,017.3 /
                                      +1,057.4 ps             +1,057.4 ps
hold slack shift SS / TT / FF         +29.1 / +15.0 / +8.4    +26.7 / +12.2 / +2.7
flat timing func SS setup / FF hold   +56.2 / +8.6 ps         +77.9 / +5.1 ps
flat timing shift SS setup / FF hold  +932.5 / +8.6 ps        +932.7 / +4.3 ps
port registers about their mean       18.0 ps (limit 30)      18.0 ps
clock skew, clk_core registers        30.0 ps                 30.0 ps
wire length                           167,723 um              166,061 um
routing overflow, router violations   0, 0                    0, 0
DRC beyond stock rules                0                       0
====================================  ======================  ======================

The top's worst hold path at the fast corner is the input path from
``desc_data[0]`` into the descriptor pin slice, whose port budget sets it;
every partition path keeps more. The ECO revision's flat timing read
+78.8 ps setup at SS and +5.1 ps hold (func) and +4.4 ps (shift) at FF.

Project's own checks
--------------------

All 18 passed, among them the new ``hold-buffers``:

=============================  ============================================  ==========================
Check                          Base revision                                 ECO revision
=============================  ============================================  ==========================
``make scan-shift``            23 chains pass                                walker chains pass
node-loop slack                +395.4 ps (30 ps required)                    +390.5 ps
flat timing, func SS / FF      setup +77.9 ps, hold +5.1 ps (FF)             setup +78.8 ps, hold
                                                                             +5.1 ps (FF)
flat timing, shift SS / FF     setup +932.7 ps, hold +4.3 ps (FF)            setup +932.7 ps, hold
                                                                             +4.4 ps (FF)
four-state reset               no unknown control output, RTL and netlist    netlist: none (below)
floorplan and scan targets     pass at all three levels                      walker passes
SLVT share                     walker 18.7%, slice 2.3%, top 5.7%            walker 18.6%
utilization (own figures)      walker 51.5%, slice 59.2%, top 61.4%          walker 51.5%
IR drop, spread model          0.55% VDD, 0.77% VSS (2% limit)               0.55%, 0.77% (below)
top plus worst partition       1.25% VDD, 1.38% VSS (3% limit)               1.25%, 1.38% (below)
hold buffers of the top        308, 104 on partition paths (500), 1.84%      the base top's
                               of the area (4%)
=============================  ============================================  ==========================

The top's SLVT share rose from 4.6% to 5.7% because the hold buffers that
went were LVT. The spread IR model's worst points are top clock buffers, at
(142.94, 78.57) um on VDD and (424.76, 251.64) um on VSS, and the worst
partition on both rails is the slice (0.70% and 0.61% in its own run).

The ECO revision's four-state netlist run and spread IR run are not part of
``make signoff``. After the release run, on the release build, ``make
ir-partitions IR_RUN=build/signoff/mre_top_eco`` with
``IR_WALKER_RUN=build/signoff/mre_walker_eco`` and ``make
four-state-netlist BUILD=build/eco/levels`` were run: with the ECO walker's
47.59 mW the spread model reads 0.55% on VDD and 0.77% on VSS (1.25% and
1.38% with the slice's own drop), both passed, and the four-state netlist
run of the ECO revision found no unknown control output in 2,066 core and
971 fabric samples, and passed.

Commands
--------

::

   git clone <repository> release && cd release
   ln -s /var/cache/kasungu-mre/release12-build build     # an empty folder
   make signoff

``runs/mre_top_final.png``, the README's picture, was drawn with ``make
run-picture`` on the release build. The excerpt was taken from
``build/signoff-all`` by printing each ``signoff-LEVEL.log``'s status lines,
failed items and verdict, then the ``.result`` file of each own check, then
the IR script's worst-drop and sum lines and the hold-buffer count.

Run again on a new machine
--------------------------

The release was built and signed off once more, from a fresh clone of
commit 2de9f53 (release 1.2's sources; the commits after 8a7596f change
only records and documents) with ``build/`` linked to an empty folder, on a
new 15-core machine whose sign-off command is version 1.6d. The run started
at 12:57:03 and ended at 15:35:41, 159 minutes of wall time, with the same
jobs as above; the tops' DRC took most of it (5,724 and 5,786 s of the
tops' 5,731 and 5,793 s, against 3,529 and 3,514 s for the whole top runs
before). ``make signoff`` again ended with "21 passed, 2 failed".

Every level's ``6_final.def`` has the MD5 given above (walker ``149f332e``,
slice ``c5a2652b``, ECO walker ``415ded59``, both tops ``f26afec2``), and
every verdict and figure read from the five ``report.json`` files equals the
tables above: the partitions and the ECO walker SIGNOFF PASS, both tops
SIGNOFF OPEN on ``ir`` alone with 29 and 30 checks passed, the same slack at
every corner in both modes, cells, utilization and power. The IR item was
tried again with this version of the command and reads as before, 2.2759%
on VDD and 3.17% on VSS at (438.912, 195.297) (ECO top 2.2766% and
3.1709%), so the ``tool:`` rows stand unchanged. The own checks passed with
the same figures (IR spread model 0.55% and 0.77%, 308 hold buffers, 104 on
partition paths, 1.84% of the area).

The partitions' timing views are written one corner to a session
(``flow/lib/views.tcl``), so the fast view keeps the fast corner's
clock-to-output: the slice's ``cfg_ack`` rises 238 ps after the clock in
``mre_slice_fast.lib`` (first table entry), 294 ps in the typical view and
392 ps in the slow one.

::

   git clone <repository> release && cd release
   ln -s /var/cache/kasungu-mre/rel13-build build     # an empty folder
   make signoff
