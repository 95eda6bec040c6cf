Release 1.4
===========

Release 1.4 is commit aea704d, the first release with the 1.0 GHz speed grade
(`Kasungu-MRE specification <../doc/specification.rst>`__, Speed grades). Its
figures come from one ``make signoff`` run on a fresh clone of that commit,
with ``build/`` linked to an empty folder. The run started at 02:59:40 and
ended at 04:30:51, 91 minutes of wall time on the 15-core machine, with four
sign-off runs side by side at four jobs each. It built both revisions from
the RTL to GDS and hand-off views (8 minutes), ran the sign-off command on
the ten configurations, five at 850 MHz and five at 1.0 GHz, and ran the
project's own checks on both revisions at both grades. ``make signoff`` ended
with "31 passed, 4 failed", the four being the tops' OPEN verdicts. The
excerpt of every configuration's sign-off report, the own checks' results,
the flat-timing, node-loop and IR scripts' figures, the hold-buffer count,
the layout figures and the partition runs that each top took are in
``runs/reports/release-1.4-signoff.txt``.

The MD5 of each level's ``6_final.def`` equals that of the working build on
which the 1.0 GHz closure was recorded: walker ``c2d9d2c3``, slice
``f4b09631``, ECO walker ``65016d15``, both tops ``6ea35e17``.

Two earlier attempts at the same commit were stopped and are not the
release. The first ran from a clone outside the project's parent folder,
where the sign-off command's ``lock`` check found no locked files to compare
and reported N/A. The second lost ``mre_top_eco`` to the machine's
out-of-memory killer 440 s into its run, while another build ran beside the
four tops; nothing else ran beside the release run.

Verdicts
--------

=======================  ============  =========================================  =========
Configuration            Verdict       Open or failed                             Wall time
=======================  ============  =========================================  =========
``mre_walker``           SIGNOFF PASS  none (28 passed)                           613 s
``mre_walker_1ghz``      SIGNOFF PASS  none (28 passed)                           607 s
``mre_slice``            SIGNOFF PASS  none (28 passed)                           876 s
``mre_slice_1ghz``       SIGNOFF PASS  none (28 passed)                           895 s
``mre_walker_eco``       SIGNOFF PASS  none (29 passed, ``frozen`` with           628 s
                                       ``base_layers``, goals of no cell added,
                                       removed, moved or resized)
``mre_walker_eco_1ghz``  SIGNOFF PASS  none (29 passed, as ``mre_walker_eco``)    624 s
``mre_top``              SIGNOFF OPEN  ir, on the pending row (``tool:``);        2,770 s
                                       28 passed
``mre_top_1ghz``         SIGNOFF OPEN  ir, on the pending row (``tool:``);        2,779 s
                                       28 passed
``mre_top_eco``          SIGNOFF OPEN  ir, on the pending row (``tool:``);        2,668 s
                                       29 passed
``mre_top_eco_1ghz``     SIGNOFF OPEN  ir, on the pending row (``tool:``);        2,705 s
                                       29 passed
=======================  ============  =========================================  =========

``runs/signoff.csv`` had been emptied for this run, so every configuration
wrote its figures with the record option and its ``record`` check is not
applicable; the rows that this run wrote are committed with the record.
Every other check of the four tops passed: DRC (0 violations beyond the
stock rules, on the deck's sampled windows), LVS, grid, routing, slack,
clocks, electrical, the frozen check of the ECO tops, and the levels check.
The levels check names the partition run that each top took: ``mre_top``
took ``mre_walker`` and ``mre_slice``, ``mre_top_1ghz`` took
``mre_walker_1ghz`` and ``mre_slice_1ghz``, ``mre_top_eco`` took
``mre_walker_eco`` and ``mre_slice``, and ``mre_top_eco_1ghz`` took
``mre_walker_eco_1ghz`` and ``mre_slice_1ghz``, each with the verdict PASS.

The tops' IR items, on the pending rows:

::

   mre_top           fail drop/VDD: 2.282 % (at most 2), 16 mV at u_walker (438.912, 195.297)
                     fail drop/VSS: 3.1783 % (at most 2), 22.2 mV at u_walker (438.912, 194.913)
   mre_top_1ghz      fail drop/VDD: 2.672 % (at most 2), 18.7 mV at u_walker (438.912, 195.297)
                     fail drop/VSS: 3.7213 % (at most 2), 26 mV at u_walker (438.912, 194.913)
   mre_top_eco       fail drop/VDD: 2.2824 % (at most 2), 16 mV at u_walker (438.912, 195.297)
                     fail drop/VSS: 3.1789 % (at most 2), 22.3 mV at u_walker (438.912, 194.913)
   mre_top_eco_1ghz  fail drop/VDD: 2.6726 % (at most 2), 18.7 mV at u_walker (438.912, 195.297)
                     fail drop/VSS: 3.7221 % (at most 2), 26.1 mV at u_walker (438.912, 194.913)

The project's spread model (``scripts/ir_partitions.tcl``, a point every
5.4 um along each partition pin), run by ``make ir-partitions`` and ``make
eco-ir-partitions`` at each grade with the top's sign-off run and its
partitions' runs of the same grade and revision:

====================  ==================================  ===============  ==========================
Top run               Partition runs                      Top alone (2%)   With worst partition (3%)
====================  ==================================  ===============  ==========================
``mre_top``           ``mre_walker`` (47.673 mW),         0.54% VDD,       1.24% VDD, 1.43% VSS
                      ``mre_slice`` (24.094 mW)           0.82% VSS        (``mre_slice``)
``mre_top_1ghz``      ``mre_walker_1ghz`` (55.819 mW),    0.63% VDD,       1.46% VDD, 1.67% VSS
                      ``mre_slice_1ghz`` (28.043 mW)      0.96% VSS        (``mre_slice_1ghz``)
``mre_top_eco``       ``mre_walker_eco`` (47.683 mW),     0.54% VDD,       1.24% VDD, 1.43% VSS
                      ``mre_slice`` (24.094 mW)           0.82% VSS        (``mre_slice``)
``mre_top_eco_1ghz``  ``mre_walker_eco_1ghz``             0.63% VDD,       1.46% VDD, 1.67% VSS
                      (55.831 mW), ``mre_slice_1ghz``     0.96% VSS        (``mre_slice_1ghz``)
                      (28.043 mW)
====================  ==================================  ===============  ==========================

The script's worst points are top clock buffers: ``clkbuf_11_1_0_clk_core`` at
(142.94, 49.95) um on VDD and ``clkbuf_13_5_0_clk_core`` at (428.33, 251.10)
um on VSS. The worst partition on both rails is the slice (0.70% and 0.61%
at 850 MHz, 0.82% and 0.72% at 1.0 GHz in its own run).

Project's own checks
--------------------

All 24 own checks passed, as did the build of both revisions (``gds``):

=============================  =====================================  =====================================
Check                          850 MHz                                1.0 GHz
=============================  =====================================  =====================================
``make flat-timing``, func     setup +91.5 ps (SS), hold +1.9 ps      setup +3.5 ps (SS), hold +1.9 ps
                               (FF)                                   (FF)
``make flat-timing``, shift    setup +913.9 ps (SS), hold +1.5 ps     setup +737.9 ps (SS), hold +1.5 ps
                               (FF)                                   (FF)
``make eco-flat-timing``,      setup +94.3 ps, hold +1.9 ps           setup +6.3 ps, hold +2.1 ps
func
``make eco-flat-timing``,      setup +913.9 ps, hold +1.7 ps          setup +737.9 ps, hold +1.5 ps
shift
node loop, base walker         +464.3 ps (30 ps required)             +288.3 ps
node loop, ECO walker          +463.4 ps                              +287.4 ps
``make ir-partitions``         above                                  above
``make eco-ir-partitions``     above                                  above
=============================  =====================================  =====================================

Checks that do not depend on the grade, each run once:

============================  =============================================================
Check                         Result
============================  =============================================================
``make scan-shift``           23 chains pass: walker 631, 632, 631, 632 flops, each slice
                              4 chains of 1,483, top 991, 992 and 108 (``clk_fabric``)
``make eco-scan-shift``       the ECO walker's chains pass
four-state reset              no unknown control output, RTL and netlist
floorplan and scan targets    pass at all three levels and on the ECO walker
layout figures                pass at all three levels and on the ECO walker (below)
hold buffers of the top       528, 319 on partition paths (budget 500), 2.96% of the
                              top's cell area (budget 4%)
============================  =============================================================

The thinnest setup margins at 1.0 GHz are the top's functional-mode paths
from its ``scan_in`` pins into the first flops of slice 3's chains: +1.0 ps
in the ``mre_top_1ghz`` sign-off (``scan_in[16]`` to ``u_slice3/scan_in[0]``,
on the slice's timing view) and +3.5 ps in flat timing (``scan_in[16]`` to
``u_slice3/u_context.g_row[3].row[22]``). The flow's own final report read
that top at -3.9 ps, on the output path from ``u_slice3/scan_out[3]`` to
``scan_out[19]``, which the sign-off command reads at +39.0 ps; the
difference was not traced.
The worst flat hold path at the fast corner is the top's own input path from
``port_ready[41]`` to ``ready_capture[41]`` (+1.9 ps); the levels alone read
at least +5.1 ps.

Before and after
----------------

"Before" is release 1.3 (commit bc4026a), rebuilt from a clone of that commit
with the layout flow to the same DEF files as its release (walker
``f1b84e9f``, slice ``8a995d43``, ECO walker ``db56fe16``, top ``f779f590``),
and judged with this release's configurations and constraints by ``signoff
run --only slack,power,ir`` and ``--only placement``, each with its own
``--out``; its flat timing at 1.0 GHz is ``make flat-timing`` with
``core_grade=1ghz`` on that build. Its 850 MHz flat timing, node loop and
SLVT shares are those of the release 1.3 record, and its 1.0 GHz node loop
that of `Release 1.3 at 1.0 GHz <2026-12-21-1ghz-baseline.rst>`__. "After"
is this release run. Setup and hold are the sign-off command's, in ps; hold
is the same in both modes at every corner: the worst hold path of each
corner is the same path in both modes.

Walker (``mre_walker``, ``mre_walker_1ghz``):

================================  ==============  ==============  ==============  ==============
Figure                            1.3, 850 MHz    1.4, 850 MHz    1.3, 1.0 GHz    1.4, 1.0 GHz
================================  ==============  ==============  ==============  ==============
setup, func, SS / TT / FF         16.8 / 84.7 /   23.7 / 91.6 /   -105.6 / 84.7   23.7 / 91.6 /
                                  118.3           121.6           / 118.3         121.6
setup, shift, SS / TT / FF        4487.7 /        4541.3 /        4487.7 /        4541.3 /
                                  4623.3 /        4652.5 /        4623.3 /        4652.5 /
                                  4694.4          4708.4          4694.4          4708.4
hold, both modes, SS / TT / FF    31.3 / 18.2 /   23.3 / 14.0 /   31.3 / 18.2 /   23.3 / 14.0 /
                                  10.9            7.8             10.9            7.8
node-loop slack                   411.0           464.3           235.0           288.3
SLVT share (spares left out)      17.7%           22.6%           17.7%           22.6%
placed cells                      12,326          12,135          12,326          12,135
spare cells                       264             282             264             282
standard-cell area                1,854.4 um2     1,862.6 um2     1,854.4 um2     1,862.6 um2
leakage (TT)                      1.580 mW        1.588 mW        1.580 mW        1.588 mW
total power, workload             47.62 mW        47.67 mW        55.76 mW        55.82 mW
IR drop (command, worst rail)     0.25%           0.49%           0.29%           0.58%
global-route overflow             none            none            none            none
DRC violations                    0               0               not run         0
================================  ==============  ==============  ==============  ==============

Slice (``mre_slice``, ``mre_slice_1ghz``):

================================  ==============  ==============  ==============  ==============
Figure                            1.3, 850 MHz    1.4, 850 MHz    1.3, 1.0 GHz    1.4, 1.0 GHz
================================  ==============  ==============  ==============  ==============
setup, func, SS / TT / FF         24.8 / 99.9 /   41.1 / 107.8 /  -40.7 / 99.9 /  41.1 / 107.8 /
                                  138.0           140.7           138.0           140.7
setup, shift, SS / TT / FF        4512.7 /        4497.7 /        4512.7 /        4497.7 /
                                  4625.2 /        4631.0 /        4625.2 /        4631.0 /
                                  4683.9          4702.4          4683.9          4702.4
hold, both modes, SS / TT / FF    19.9 / 11.4 /   31.4 / 17.7 /   19.9 / 11.4 /   31.4 / 17.7 /
                                  7.7             10.0            7.7             10.0
SLVT share (spares left out)      3.5%            2.5%            3.5%            2.5%
placed cells                      15,613          15,440          15,613          15,440
spare cells                       288             288             288             288
standard-cell area                3,329.3 um2     3,290.0 um2     3,329.3 um2     3,290.0 um2
leakage (TT)                      0.682 mW        0.679 mW        0.682 mW        0.679 mW
total power, workload             24.10 mW        24.09 mW        28.05 mW        28.04 mW
IR drop (command, worst rail)     0.70%           0.70%           0.82%           0.82%
global-route overflow             none            none            none            none
DRC violations                    0               0               not run         0
================================  ==============  ==============  ==============  ==============

Top (``mre_top``, ``mre_top_1ghz``); the top's power includes its
partitions' from their runs of the same grade, and its leakage is that of
its own cells:

================================  ==============  ==============  ==============  ==============
Figure                            1.3, 850 MHz    1.4, 850 MHz    1.3, 1.0 GHz    1.4, 1.0 GHz
================================  ==============  ==============  ==============  ==============
setup, func, SS / TT / FF         92.4 / 182.9 /  89.0 / 194.2 /  4.4 / 102.2 /   1.0 / 111.7 /
                                  225.4           235.5           157.4, min      173.8
                                                                  period -106.3
                                                                  on the walker
                                                                  view
setup, shift, SS / TT / FF        880.9 / 973.2   913.9 / 994.7   704.9 / 797.2   737.9 / 818.7
                                  / 1025.5        / 1036.3        / 849.5         / 860.3
hold, both modes, SS / TT / FF    23.3 / 11.4 /   24.9 / 11.8 /   23.3 / 11.4 /   24.9 / 11.8 /
                                  5.2             5.1             5.2             5.1
flat, func, setup SS / hold FF    70.4 / 5.0      91.5 / 1.9      -105.6 / 5.0    3.5 / 1.9
flat, shift, setup SS / hold FF   880.9 / 5.4     913.9 / 1.5     704.9 / 5.4     737.9 / 1.5
SLVT share (spares left out)      6.2%            7.6%            6.2%            7.6%
placed cells                      9,713           9,944           9,713           9,944
spare cells                       271             271             271             271
standard-cell area                1,378.2 um2     1,396.6 um2     1,378.2 um2     1,396.6 um2
leakage (TT, top cells)           0.024 mW        0.026 mW        0.024 mW        0.026 mW
total power, workload             148.50 mW       148.52 mW       not run         173.23 mW
IR drop, command                  2.28% / 3.17%   2.28% / 3.18%   not run         2.67% / 3.72%
IR drop, spread model (2%)        0.51% / 0.75%   0.54% / 0.82%   not run         0.63% / 0.96%
with the worst partition (3%)     1.22% / 1.36%   1.24% / 1.43%   not run         1.46% / 1.67%
hold buffers (partition paths)    417 (168)       528 (319)       417 (168)       528 (319)
global-route overflow             none            none            none            none
DRC violations                    0               0               not run         0
================================  ==============  ==============  ==============  ==============

ECO walker (``mre_walker_eco``, ``mre_walker_eco_1ghz``); the ECO top
differs from the base top only in power (148.53 and 173.24 mW) and in the
command's IR figures above:

================================  ==============  ==============  ==============  ==============
Figure                            1.3, 850 MHz    1.4, 850 MHz    1.3, 1.0 GHz    1.4, 1.0 GHz
================================  ==============  ==============  ==============  ==============
setup, func, SS / TT / FF         16.8 / 84.7 /   23.7 / 91.1 /   -105.9 / 84.7   23.7 / 91.1 /
                                  118.3           121.7           / 118.3         121.7
setup, shift, SS / TT / FF        4451.8 /        4466.1 /        4451.8 /        4466.1 /
                                  4592.9 /        4605.8 /        4592.9 /        4605.8 /
                                  4668.7          4685.6          4668.7          4685.6
hold, both modes, SS / TT / FF    31.6 / 18.2 /   23.4 / 13.4 /   31.6 / 18.2 /   23.4 / 13.4 /
                                  10.9            8.0             10.9            8.0
node-loop slack                   410.3           463.4           not run         287.4
spares used by the ECO            39 of 264       49 of 282       39 of 264       49 of 282
total power, workload             47.63 mW        47.68 mW        55.77 mW        55.83 mW
IR drop (command, worst rail)     0.25%           0.49%           0.29%           0.58%
================================  ==============  ==============  ==============  ==============

The 1.3 column at 1.0 GHz leaves power and IR of the top out: its partitions'
runs were partial (``--only``), so the top's power check counted its own
cells alone (5.23 mW). Release 1.3's DRC at 1.0 GHz was not run, since the
layout and the deck are the grade's alike. The walker's IR drop doubled
within its 1% bar: its worst point moved to a clock buffer of the rebuilt
tree at (102.44, 45.90) um. The top's hold buffers on partition paths rose
from 168 to 319, 281 of them on the second and third slices' lane outputs
(``u_slice1/lane_data`` 156, ``u_slice2/lane_data`` 125); their cause was
not traced, and they stay within the 500 and 4% budgets.

Commands
--------

::

   git clone <repository> release && cd release     # where signoff lock finds the locked files
   ln -s /var/cache/kasungu-mre/rel18-build build     # an empty folder
   make signoff

The excerpt was taken from ``build/signoff-all`` by printing each
``signoff-LEVEL.log``'s status lines, failed items and verdict, then the
``.result`` file of each own check, the flat-timing, node-loop and IR
scripts' result lines, the hold-buffer table, the layout figures and the
levels items of each top's ``report.json``.
