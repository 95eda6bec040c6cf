Release 1.3
===========

Release 1.3 is commit bc4026a. Its figures come from one ``make signoff`` run
on a fresh clone of that commit, with ``build/`` linked to an empty folder.
The run started at 19:20:48 and ended at 21:42:18, 141 minutes of wall
time on the 15-core machine, with the sign-off command's runs at four jobs
each and three make jobs side by side. It built both revisions from the RTL
to GDS and hand-off views, ran the sign-off command on the five
configurations, and ran the project's own checks on both revisions.
``make signoff`` ended with "21 passed, 2 failed", the two being the tops' OPEN verdicts. The excerpt of every level's
sign-off report, the own checks' results, the IR script's figures and the
hold-buffer count are in ``runs/reports/release-1.3-signoff.txt``.

Against release 1.2 (commit 8a7596f, ``runs/2026-12-21-release-1.2.rst``)
every level's base layout carries spare cells, the hairpin ECO is made of
the base walker's spares as a metal-only change, and the route, final and
ECO stages extract the wires as sign-off does
(``runs/2026-12-21-spares-metal-eco.rst``,
``runs/2026-12-21-top-hold-port-path.rst``). The MD5 of each level's
``6_final.def`` equals that of the working build the records were made on:
walker ``f1b84e9f``, slice ``8a995d43``, ECO walker ``db56fe16``, both tops
``f779f590``.

An earlier attempt at commit cb129fe was stopped 40 minutes in: the ECO
walker's sign-off failed on its design files, because ``make eco-mre_walker``
no longer built the patched RTL and its synthesis once the ECO stopped
reading them. Commit bc4026a builds them with the ECO walker.

Verdicts
--------

==================  ============  ==========================================  =========
Configuration       Verdict       Open or failed                              Wall time
==================  ============  ==========================================  =========
``mre_walker``      SIGNOFF PASS  none (29 passed)                            1,130 s
``mre_slice``       SIGNOFF PASS  none (29 passed)                            1,523 s
``mre_walker_eco``  SIGNOFF PASS  none (30 passed, ``frozen`` with            1,104 s
                                  ``base_layers``, goals of no cell added,
                                  removed, moved or resized)
``mre_top``         SIGNOFF OPEN  ir, on the pending row (``tool:``);         5,057 s
                                  29 passed
``mre_top_eco``     SIGNOFF OPEN  ir, on the pending row (``tool:``);         5,091 s
                                  29 passed, its record written by this run
==================  ============  ==========================================  =========

Every other check of both tops passed: DRC (0 violations beyond the stock
rules), LVS, grid, routing, slack, clocks, the levels check on the passing
partition runs, the frozen check of the ECO top, and the record check of the
base top against ``runs/signoff.csv``. The ECO top had no row in
``runs/signoff.csv`` (its partial record run had taken the ECO walker at
0 W), so this run wrote it with the record option, and its record check is
not applicable. The ECO walker's bench passed all its runs with the hairpin
rule on in the reference model, and its equivalence with the patched
synthesis and its RTL check passed.

The tops' IR items, on the pending rows:

::

   mre_top      fail drop/VDD: 2.2786 % (at most 2), 15.9 mV at u_walker (438.912, 195.297)
                fail drop/VSS: 3.1741 % (at most 2), 22.2 mV at u_walker (438.912, 194.913)
   mre_top_eco  fail drop/VDD: 2.279 % (at most 2), 16 mV at u_walker (438.912, 195.297)
                fail drop/VSS: 3.1747 % (at most 2), 22.2 mV at u_walker (438.912, 194.913)

Figures
-------

==============================  ================  ================  ================  ================
Figure                          Walker            Slice             Top               ECO walker
==============================  ================  ================  ================  ================
setup slack, worst              +16.8 ps          +24.8 ps          +92.4 ps          +16.8 ps
hold slack, worst (FF)          +10.9 ps          +7.7 ps           +5.2 ps           +10.9 ps
placed cells (spares)           12,590 (264)      15,901 (288)      9,984 (271)       12,590 (264, 39
                                                                                      used)
utilization (sign-off)          52.2%             60.2%             61.6%             52.2%
power on the workload           47.62 mW          24.10 mW          148.50 mW         47.63 mW
static IR drop (command)        0.25%             0.70%             2.28% VDD,        0.25%
                                                                    3.17% VSS
                                                                    (open)
die area (goal)                 26,157 (26,400)   15,957 (16,100)   148,795           26,157
                                                                    (150,000)
cells added, moved, removed,    not an ECO        not an ECO        not an ECO        0, 0, 0, 0
resized (ECO)
mutants, all and control        100%, 100%        100%, 100%        100%, 95%         100%, 100%
==============================  ================  ================  ================  ================

The ECO top has the same figures as the base top but for its power
(148.51 mW) and IR (2.28% and 3.17%). The levels' before and after tables
against release 1.2 are in ``runs/2026-12-21-spares-metal-eco.rst``.

Project's own checks
--------------------

All 18 passed:

=============================  ============================================  ==========================
Check                          Base revision                                 ECO revision
=============================  ============================================  ==========================
``make scan-shift``            23 chains pass                                walker chains pass (chain
                                                                             0 632 flops, chain 3 633)
node-loop slack                +411.0 ps (30 ps required)                    +410.3 ps
flat timing, func SS / FF      setup +70.4 ps, hold +5.0 ps (FF)             setup +70.1 ps, hold
                                                                             +5.0 ps (FF)
flat timing, shift SS / FF     setup +880.9 ps, hold +5.4 ps (FF)            setup +880.9 ps, hold
                                                                             +5.4 ps (FF)
four-state reset               no unknown control output, RTL and netlist    not run in make signoff
                               (2,066 core and 971 fabric samples)
floorplan and scan targets     pass at all three levels                      walker passes
SLVT share                     walker 17.7%, slice 3.5%, top 6.2%            walker 17.7%
spare cells (layout figures)   walker 264, slice 288, top 271                walker 264, 39 used
IR drop, spread model          0.51% VDD, 0.75% VSS (2% limit)               not run in make signoff
top plus worst partition       1.22% VDD, 1.36% VSS (3% limit)
hold buffers of the top        417, 168 on partition paths (500), 2.53%      the base top's
                               of the area (4%)
=============================  ============================================  ==========================

The IR script's worst points are a walker pin at (511.81, 184.50) um on VDD
and ``u_desc_slice.out_data[61]`` at (423.44, 251.64) um on VSS; the worst
partition on both rails is the slice (0.70% and 0.61% in its own run).

Commands
--------

::

   git clone <repository> release && cd release
   ln -s /var/cache/kasungu-mre/rel15-build build     # an empty folder
   make signoff

The excerpt was taken from ``build/signoff-all`` by printing each
``signoff-LEVEL.log``'s status lines, failed items and verdict, then the
``.result`` file of each own check, then the IR script's worst-drop and sum
lines and the hold-buffer count.
