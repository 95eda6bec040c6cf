Release 1.5
===========

Release 1.5 is commit f5314d2, the power recovery at both speed grades on
the same outline, pins, partition places and constraints as release 1.4.
Its figures come from one ``make signoff`` run on a fresh clone of that
commit beside the project's parent folder, with ``build/`` linked to an
empty folder and nothing else running. The run started at 17:42:42 and took
5,221 s (87 minutes) on the 15-core machine, with four sign-off runs side by
side at four jobs each. It built both revisions from the RTL to GDS and
hand-off views (12 minutes), ran the sign-off command on the ten
configurations, five at 850 MHz and five at 1.0 GHz, and ran the project's
own checks on both revisions at both grades. ``make signoff`` ended with
"33 passed, 4 failed", the four being the tops' OPEN verdicts. The excerpt
of every configuration's sign-off report, the own checks' results, the
flat-timing, node-loop and IR scripts' figures, the hold-buffer count, the
layout figures, the scan shift and the partition runs that each top took
are in ``runs/reports/release-1.5-signoff.txt``, written by
``scripts/release_excerpt.py`` from the run's build folder. ``signoff lock``
passed on that clone (17 locked files unchanged, no pending row off the
locked list).

The MD5 of each level's ``6_final.def``: walker ``c7a1f2c9``, slice
``e49daf4a``, ECO walker ``d6859c3f``, both tops ``47407d55``.

Two earlier attempts are not the release. The first, on commit 1c05c40,
ran to the end (86 minutes) with the same verdicts of the ten
configurations, but flat timing at 1.0 GHz failed in both revisions
(-23.1 ps and -21.9 ps, Flat timing below), and its layout figures showed
425 SLVT cells in the slice against 382 in release 1.4; commits 8843006 and
f5314d2 answer them. The second, on commit cf6a0db, was stopped ten minutes
in, once the slice's SLVT count had been read.

Verdicts
--------

=======================  ============  =========================================  =========
Configuration            Verdict       Open or failed                             Wall time
=======================  ============  =========================================  =========
``mre_walker``           SIGNOFF PASS  none (28 passed)                           542 s
``mre_walker_1ghz``      SIGNOFF PASS  none (28 passed)                           538 s
``mre_slice``            SIGNOFF PASS  none (28 passed)                           851 s
``mre_slice_1ghz``       SIGNOFF PASS  none (28 passed)                           813 s
``mre_walker_eco``       SIGNOFF PASS  none (29 passed, ``frozen`` with           569 s
                                       ``base_layers``, goals of no cell added,
                                       removed, moved or resized)
``mre_walker_eco_1ghz``  SIGNOFF PASS  none (29 passed, as ``mre_walker_eco``)    585 s
``mre_top``              SIGNOFF OPEN  ir, on the pending row (``tool:``);        2,701 s
                                       28 passed
``mre_top_1ghz``         SIGNOFF OPEN  ir, on the pending row (``tool:``);        2,753 s
                                       28 passed
``mre_top_eco``          SIGNOFF OPEN  ir, on the pending row (``tool:``);        2,710 s
                                       29 passed
``mre_top_eco_1ghz``     SIGNOFF OPEN  ir, on the pending row (``tool:``);        2,663 s
                                       29 passed
=======================  ============  =========================================  =========

``runs/signoff.csv`` had been emptied for this run, so every configuration
wrote its figures with the record option and its ``record`` check is not
applicable; the rows that this run wrote are committed with this record.
Every other check of the four tops passed, DRC, LVS, slack, clocks and the
levels check among them. ``mre_top`` took ``mre_walker`` and ``mre_slice``,
``mre_top_1ghz`` took ``mre_walker_1ghz`` and ``mre_slice_1ghz``,
``mre_top_eco`` took ``mre_walker_eco`` and ``mre_slice``, and
``mre_top_eco_1ghz`` took ``mre_walker_eco_1ghz`` and ``mre_slice_1ghz``,
each with the verdict PASS.

The tops' IR items, on the pending rows:

::

   mre_top           fail drop/VDD: 2.1706 % (at most 2), 15.2 mV at u_walker (438.912, 195.297)
                     fail drop/VSS: 3.0241 % (at most 2), 21.2 mV at u_walker (438.912, 194.913)
   mre_top_1ghz      fail drop/VDD: 2.5411 % (at most 2), 17.8 mV at u_walker (438.912, 195.297)
                     fail drop/VSS: 3.5404 % (at most 2), 24.8 mV at u_walker (438.912, 194.913)
   mre_top_eco       fail drop/VDD: 2.1717 % (at most 2), 15.2 mV at u_walker (438.912, 195.297)
                     fail drop/VSS: 3.0257 % (at most 2), 21.2 mV at u_walker (438.912, 194.913)
   mre_top_eco_1ghz  fail drop/VDD: 2.5424 % (at most 2), 17.8 mV at u_walker (438.912, 195.297)
                     fail drop/VSS: 3.5423 % (at most 2), 24.8 mV at u_walker (438.912, 194.913)

The project's spread model (``make ir-partitions`` and ``make
eco-ir-partitions``, a point every 5.4 um along each partition pin) with
each top's run and its partitions' runs of the same grade and revision:

====================  ==================================  ===============  ==========================
Top run               Partition runs                      Top alone (2%)   With worst partition (3%)
====================  ==================================  ===============  ==========================
``mre_top``           ``mre_walker`` (45.406 mW),         0.53% VDD,       1.24% VDD, 1.30% VSS
                      ``mre_slice`` (26.377 mW)           0.69% VSS        (``mre_slice``)
``mre_top_1ghz``      ``mre_walker_1ghz`` (53.156 mW),    0.62% VDD,       1.45% VDD, 1.53% VSS
                      ``mre_slice_1ghz`` (30.941 mW)      0.81% VSS        (``mre_slice_1ghz``)
``mre_top_eco``       ``mre_walker_eco`` (45.430 mW),     0.53% VDD,       1.24% VDD, 1.31% VSS
                      ``mre_slice`` (26.377 mW)           0.69% VSS        (``mre_slice``)
``mre_top_eco_1ghz``  ``mre_walker_eco_1ghz``             0.62% VDD,       1.45% VDD, 1.53% VSS
                      (53.184 mW), ``mre_slice_1ghz``     0.81% VSS        (``mre_slice_1ghz``)
                      (30.941 mW)
====================  ==================================  ===============  ==========================

The partitions' power is now that of their traffic windows (Power below),
so these figures judge the drop at sustained traffic.

Project's own checks
--------------------

All 27 own checks passed, as did the build of both revisions (``gds``):

=============================  =====================================  =====================================
Check                          850 MHz                                1.0 GHz
=============================  =====================================  =====================================
``make flat-timing``, func     setup +90.4 ps (SS), hold +5.5 ps      setup +6.1 ps (SS), hold +5.5 ps
                               (FF)                                   (FF)
``make flat-timing``, shift    setup +855.7 ps (SS), hold +8.7 ps     setup +679.7 ps (SS), hold +8.7 ps
                               (FF)                                   (FF)
``make eco-flat-timing``       as the base, func and shift            as the base, func and shift
node loop, base walker         +333.3 ps (30 ps required)             +157.3 ps
node loop, ECO walker          +331.8 ps                              +156.3 ps
``make ir-partitions``,        above                                  above
``make eco-ir-partitions``
=============================  =====================================  =====================================

Checks that do not depend on the grade, each run once: scan shift on all
23 chains of the base and on the ECO walker's, four-state reset on RTL and
netlist, the walk windows of the base and ECO walkers, the floorplan and
scan targets and the layout figures of every level and of the ECO walker,
and the top's hold buffers: 371 in all, 4 on partition paths (budget 500),
2.29% of the top's cell area (budget 4%).

Flat timing reads the top's hand-off SDC of each mode, grade and revision
from this release on (commit 8843006, Checks, Flat timing). On the first
attempt's layout, whose top has this release's clock structure, the source
SDC read in the flat netlist took a slice register 638 ps late at SS as the
reference of every ``clk_core`` port budget and read ``scan_in[16]`` into
slice 3 at -23.1 ps at 1.0 GHz; the hand-off SDC read the same layout at
+13.1 ps, and that layout's own sign-off at +14.2 ps.

The thinnest margins at 1.0 GHz are the top's output path from
``u_slice3/scan_out[3]`` to ``scan_out[19]`` (+2.4 ps of setup in the
``mre_top_1ghz`` sign-off) and its input path from ``desc_data[13]`` into
the descriptor pin slice (+4.2 ps of hold at FF, the same at both grades);
flat timing reads +6.1 ps of setup and +5.5 ps of hold. The flow's own final
report read the top at +1.6 ps of setup and +4.3 ps of hold.

Power
-----

The power aim is judged on the standard cells of the top with its
partitions over the traffic windows (the walker over the ``sustain`` run's
walk, the slice and the top over the ``workload`` run's traffic window), as
``make power-breakdown`` counts them: every instance but the memories and
the partitions, from each run's ``power/instances.tsv``. The baseline is
release 1.4's layouts rebuilt and measured over the same windows
(`power record <2026-12-22-power-recovery-progress.rst>`__,
``runs/reports/power-1.4/``); this release's breakdown is in
``runs/reports/power-1.5/``.

=========================================  ====================  ====================
Figure                                     850 MHz               1.0 GHz
=========================================  ====================  ====================
top's own cells                            4.472 -> 3.358 mW     5.234 -> 3.938 mW
walker cells                               4.611 -> 2.384 mW     5.415 -> 2.798 mW
slice cells, each                          5.487 -> 5.425 mW     6.488 -> 6.418 mW
top with walker and four slices            31.031 -> 27.444 mW   36.601 -> 32.408 mW
change                                     -11.6%                -11.5%
aim (10% below the baseline)               27.928 mW, met        32.941 mW, met
clock buffers                              8.751 -> 8.000 mW     10.285 -> 9.404 mW
clock gates                                0.412 -> 0.457 mW     0.484 -> 0.538 mW
registers' clock pins                      11.059 -> 8.428 mW    12.997 -> 9.910 mW
register outputs                           0.657 -> 0.662 mW     0.765 -> 0.774 mW
logic                                      3.392 -> 3.213 mW     3.981 -> 3.784 mW
repair: rebuffers and slew buffers         5.747 -> 5.647 mW     6.939 -> 6.806 mW
hold buffers                               0.215 -> 0.282 mW     0.252 -> 0.331 mW
port buffers                               0.416 -> 0.377 mW     0.489 -> 0.443 mW
leakage (typical)                          0.203 -> 0.165 mW     0.203 -> 0.165 mW
=========================================  ====================  ====================

The walker's clock gates (91 gates over 1,880 of its 2,526 flops) take
nearly all of its saving: its tree buffers fell from 1.45 to 0.91 mW and
its registers' clock pins from 2.66 to 0.96 mW at 850 MHz. The top's gates
(15 gates over 1,090 of 2,091 flops) took its registers' clock pins from
2.25 to 1.33 mW. The slice changed only by its cells' threshold (all 425
SLVT cells back to LVT), which took its leakage from 0.0334 to 0.0294 mW.
The slice's bank write bus (0.91 mW per slice, C3 of the review) was not
changed.

Each level's leakage at the typical corner as the sign-off command reports
it, and its SLVT cells (spares left out):

============  ===================  ===================  ===================
Level         Leakage 1.4 -> 1.5   SLVT cells           SLVT share
============  ===================  ===================  ===================
walker        1.588 -> 1.580 mW    2,676 -> 1,801       22.6% -> 19.4%
slice         0.679 -> 0.674 mW    382 -> 0             2.5% -> 0.0%
top           0.026 -> 0.015 mW    759 -> 36            7.6% -> 0.4%
============  ===================  ===================  ===================

The 1.4 SLVT counts are those of the baseline breakdown's table of upsized
and SLVT cells (SLVT and "upsized and SLVT", clock cells and spares left
out); the 1.5 counts are the layout figures'.

Before and after
----------------

"Before" is release 1.4 (`Release 1.4 <2026-12-22-release-1.4.rst>`__),
"after" this run. Setup and hold are the sign-off command's, in ps; hold is
the same in both modes at every corner. Power is the sign-off command's
``power_mw`` over the traffic windows, with the 1.4 figures measured again
over the same windows.

===============================  =====================  =====================  =====================  =====================
Figure                           1.4, 850 MHz           1.5, 850 MHz           1.4, 1.0 GHz           1.5, 1.0 GHz
===============================  =====================  =====================  =====================  =====================
walker setup, func, SS/TT/FF     23.7 / 91.6 / 121.6    9.2 / 80.3 / 111.6     23.7 / 91.6 / 121.6    9.2 / 80.3 / 111.6
walker hold, SS/TT/FF            23.3 / 14.0 / 7.8      17.4 / 12.9 / 9.2      23.3 / 14.0 / 7.8      17.4 / 12.9 / 9.2
walker node loop                 464.3                  333.3                  288.3                  157.3
walker power, window             47.633 mW              45.406 mW              55.772 mW              53.156 mW
walker cells, area               12,135, 1,862.6 um2    9,285, 1,660.2 um2     same                   same
walker spare cells               282                    264                    same                   same
walker IR drop (command)         0.49%                  0.47%                  0.58%                  0.55%
slice setup, func, SS/TT/FF      41.1 / 107.8 / 140.7   28.6 / 101.2 / 138.5   41.1 / 107.8 / 140.7   28.6 / 101.2 / 138.5
slice hold, SS/TT/FF             31.4 / 17.7 / 10.0     28.0 / 15.3 / 9.0      31.4 / 17.7 / 10.0     28.0 / 15.3 / 9.0
slice power, window              26.439 mW              26.377 mW              31.011 mW              30.941 mW
slice cells, area                15,440, 3,290.0 um2    15,421, 3,283.8 um2    same                   same
slice IR drop (command)          0.70%                  0.71%                  0.82%                  0.83%
top setup, func, SS/TT/FF        89.0 / 194.2 / 235.5   90.4 / 183.4 / 228.3   1.0 / 111.7 / 173.8    2.4 / 106.6 / 166.7
top setup, shift, SS/TT/FF       913.9 / 994.7 /        774.3 / 899.2 /        737.9 / 818.7 /        598.3 / 723.2 /
                                 1036.3                 966.3                  860.3                  790.3
top hold, SS/TT/FF               24.9 / 11.8 / 5.1      24.4 / 11.9 / 4.2      24.9 / 11.8 / 5.1      24.4 / 11.9 / 4.2
flat, func, setup SS / hold FF   91.5 / 1.9             90.4 / 5.5             3.5 / 1.9              6.1 / 5.5
flat, shift, setup SS / hold FF  913.9 / 1.5            855.7 / 8.7            737.9 / 1.5            679.7 / 8.7
top cells, area                  9,944, 1,396.6 um2     9,932, 1,388.7 um2     same                   same
top hold buffers (partition)     528 (319), 2.96%       371 (4), 2.29%         same                   same
top IR, command VDD / VSS        2.28% / 3.18%          2.17% / 3.02%          2.67% / 3.72%          2.54% / 3.54%
top IR, spread model (2%)        0.54% / 0.82%          0.53% / 0.69%          0.63% / 0.96%          0.62% / 0.81%
with the worst partition (3%)    1.24% / 1.43%          1.24% / 1.30%          1.46% / 1.67%          1.45% / 1.53%
overflow, router violations,     none, 0, 0             none, 0, 0             none, 0, 0             none, 0, 0
DRC
===============================  =====================  =====================  =====================  =====================

The ECO walker keeps +7.3 ps of setup and +9.2 ps of hold at both grades
(Hairpin ECO, Results) and the ECO top differs from the base top only in
power and in the command's IR figures above.

Clock trees, from the layout figures of this run (insertion is the mean
arrival at the flip-flops at SS, skew their spread):

============  ===========  ============  ==============  =========  =========
Level         Clock gates  Gated flops   Clock buffers   Insertion  Skew
============  ===========  ============  ==============  =========  =========
walker        91           1,880 of      169             252.1 ps   32.3 ps
                           2,526
slice         75           5,566 of      973             260.7 ps   33.4 ps
                           5,932
top           15           1,090 of      343             538.4 ps   43.5 ps
                           2,091
============  ===========  ============  ==============  =========  =========

Release 1.4's walker and top had no clock gates, and its slice the same 75.
Counted as the power breakdown counts clock cells (the memories' leaf
buffers and the top's delay buffers included), the clock buffers went from
252 to 185 in the walker, stayed at 1,006 in the slice and went from 307 to
378 in the top, whose gated subtrees and 12 delay buffers are new; the
top's clock buffers still drew less (1.73 to 1.54 mW at 850 MHz). Release
1.4's insertion and skew at SS were not measured again with the layout
figures' script, which came later, and are not given here.

Hand-off
--------

``make handoff`` wrote each mode's SDC for both grades
(``mre_top_func_850mhz.sdc``, ``mre_top_func_1ghz.sdc`` and the shift
files) in ``build/handoff/base`` and ``build/handoff/eco``, as
`Integration notes <../doc/integration.rst>`__ gives them.

Commands
--------

::

   git clone <repository> release && cd release     # where signoff lock finds the locked files
   ln -s /var/cache/kasungu-mre/rel15b build          # an empty folder
   make signoff
   python3 scripts/release_excerpt.py --build build --title "..."  > runs/reports/release-1.5-signoff.txt
   make power-breakdown GRADE=850mhz; make power-breakdown GRADE=1ghz
