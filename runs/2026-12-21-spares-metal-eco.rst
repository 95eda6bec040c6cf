Spare cells and the metal-only hairpin ECO
==========================================

Release 1.2's base layouts had no spare cells, and its hairpin ECO copied
the fan-in cones of four registers, 124 cells, into free sites of the base
walker, so the ECO revision changed the base layers. This record covers the
spare groups added to every level's base layout (`Spare cells
<../doc/spares.rst>`__) and the ECO made again from them as a metal-only
change (`Hairpin ECO <../doc/eco.rst>`__). The layouts were built in the
working checkout with ``FLOW_THREADS=4`` and the sign-off command's runs
used ``-j 3`` or ``-j 4``.

Placement
---------

The placement stage inserts the groups after global placement and reports
them (``3_place.log``):

::

   spares: 9 regular and 6 node groups, 264 cells, 33.9 um2
   spares: every register within 32.6 um of a group (at most 40.0), the farthest u_regs.request_address\[10\]$_DFFE_PP_
   spares: 16 regular and 0 node groups, 288 cells, 35.5 um2
   spares: every register within 23.2 um of a group (at most 34.0), the farthest u_lookup.slice_number\[0\]$_DFF_P_
   spares: clk_fabric has its spare flop in spare_r03
   spares: 15 regular and 0 node groups, 271 cells, 33.6 um2
   spares: every register within 52.5 um of a group (at most 90.0), the farthest u_cfg_master.cfg_addr\[1\]$_DFF_P_

The top's first pitch of 60 um gave 19 groups and 42.1 um2, 3.2% of its
standard-cell area, so the pitch went to 80 um. The top's first build at 80
um stopped with ODB-0373: the clk_fabric flop was joined to a tie net that
was already marked ``dont_touch``, and the step now clears the mark while it
connects the flop.

The reach check was run once with the walker's reach set to 20 um on a
scratch copy of the flow, and the placement stage failed as it should:

::

   check: FAIL register u_regs.request_address\[10\]$_DFFE_PP_ lies 32.6 um from the nearest spare group, over 20.0
   flow: place failed 1 checks

The floorplan check's chain trace was run on a copy of the placed walker
with ``desc_ready`` cut out of its chain, and failed (``1 of 2526 scan flops
other than spares are on no chain, such as desc_ready$_SDFF_PP0_``). A copy
with ``spare_r03_flop`` stitched into a chain passed, with ``spare flops: 1
on chains, 14 off chains``.

First sign-off runs
-------------------

The walker with spares passed every check of the sign-off command (setup
+16.8 ps, hold +10.9 ps). The slice passed every check but ``record``: its
wire length was 2.06% over the recorded figure (217,868 against 213,485 um),
and a run with the record option renewed its row. The equivalence and RTL
checks of the ECO walker passed with the spare flops' new names, as did the
frozen check with ``base_layers``.

The ECO walker's first run failed ``electrical``:

::

   fail slew/func/SS: 3 pins over; worst spare_r01_nand2x1_1/B 0.4318 ns (at most 0.32), rebuffer302/A 0.4313 ns (at most 0.32)

The ``ERROR`` clear gate took the true ``write_data[3]`` net at its
inverter, which also drives the banks' write data through ``rebuffer302``,
and a 58 um branch to the spare broke the slew limit on all three pins. The
gate list now inverts the flop's own QN in a spare inverter (37 gates in
place of 36), and the ECO stage now fails on any slew or capacitance miss in
its own timing. Run on the old gate list, that check failed:

::

   final: 3 pins over their slew or capacitance limit (6_final_limits.rpt)
   check: FAIL 3 pins are over their slew or capacitance limit, listed in 6_final_limits.rpt

The ECO walker then passed every check.

The stage's count of changed cells was seen to fail on a scratch run that
wrapped the ECO script so that one buffer was created before the final
route:

::

   eco: 1 cells added, 0 moved, 0 removed, 0 resized, 39 spares used
   check: FAIL the ECO has 1 cells added, and a metal-only change has none

The top
-------

With spares, the top's hold at the descriptor inputs failed in the sign-off
command (-8.2 ps at FF, 122 ends) and in ``make flat-timing`` (-6.0 ps),
while the flow read +6.1 ps on the same path. The flow's extraction and the
order in which it read the constraints were the cause, and the change that
followed is in ``runs/2026-12-21-top-hold-port-path.rst``. After it, the top
reads +5.2 ps at FF in sign-off and +5.0 ps in flat timing, with 417 hold
buffers (168 on partition paths, 2.53% of the area).

Figures before and after
------------------------

The tables below are ``scripts/compare_runs.py`` on the ``report.json`` of
release 1.2's run on this machine (commit 2de9f53, the release's sources)
and of release 1.3's run (commit bc4026a). Leakage and power are at the
sign-off command's power corner on the workload, and the placed cells and
area are the command's, spares included. The lines under each table are the
flow's own counts and the project's checks.

Walker
~~~~~~

================================  ===========================  ===========================
Figure                            Release 1.2                  Release 1.3
================================  ===========================  ===========================
placed cells                      12,402                       12,590
standard-cell area (um2)          1,834.2                      1,854.4
utilization (%)                   52.1                         52.2
setup func SS / TT / FF (ps)      +20.1 / +88.8 / +119.2       +16.8 / +84.7 / +118.3
hold func SS / TT / FF (ps)       +24.0 / +14.7 / +8.9         +31.3 / +18.2 / +10.9
setup shift SS / TT / FF (ps)     +4534.0 / +4653.9 / +4716.9  +4487.7 / +4623.3 / +4694.4
hold shift SS / TT / FF (ps)      +24.0 / +14.7 / +8.9         +31.3 / +18.2 / +10.9
leakage power (mW)                1.584                        1.580
total power on the workload (mW)  47.57                        47.62
wire length (um)                  168,859                      168,834
router violations                 0                            0
DRC beyond stock rules            0                            0
static IR drop (%)                0.33                         0.25
================================  ===========================  ===========================

In release 1.3 the walker has 12,326 functional cells (1,820.5 um2) and 264
spare cells (33.9 um2, 2.3 uW of leakage at the slow corner), against 12,402
cells (1,834.2 um2) before. Global route had no overflow in either. The node
loop keeps 411.0 ps (395.4 ps before).

Slice
~~~~~

================================  ===========================  ===========================
Figure                            Release 1.2                  Release 1.3
================================  ===========================  ===========================
placed cells                      15,285                       15,901
standard-cell area (um2)          3,267.8                      3,329.3
utilization (%)                   59.8                         60.2
setup func SS / TT / FF (ps)      +21.8 / +98.2 / +137.8       +24.8 / +99.9 / +138.0
hold func SS / TT / FF (ps)       +27.5 / +15.4 / +8.4         +19.9 / +11.4 / +7.7
setup shift SS / TT / FF (ps)     +4507.5 / +4637.7 / +4705.4  +4512.7 / +4625.2 / +4683.9
hold shift SS / TT / FF (ps)      +27.5 / +15.4 / +8.4         +19.9 / +11.4 / +7.7
leakage power (mW)                0.678                        0.682
total power on the workload (mW)  24.20                        24.10
wire length (um)                  213,485                      217,868
router violations                 0                            0
DRC beyond stock rules            0                            0
static IR drop (%)                0.70                         0.70
================================  ===========================  ===========================

In release 1.3 the slice has 15,613 functional cells (3,293.8 um2) and 288
spare cells (35.5 um2, 2.4 uW), against 15,285 cells (3,267.8 um2) before.
Global route had no overflow in either.

ECO walker
~~~~~~~~~~

================================  ===========================  ===========================
Figure                            Release 1.2                  Release 1.3
================================  ===========================  ===========================
placed cells                      12,517                       12,590
standard-cell area (um2)          1,844.5                      1,854.4
utilization (%)                   52.2                         52.2
setup func SS / TT / FF (ps)      +20.4 / +88.9 / +119.0       +16.8 / +84.7 / +118.3
hold func SS / TT / FF (ps)       +24.3 / +14.7 / +8.9         +31.6 / +18.2 / +10.9
setup shift SS / TT / FF (ps)     +4523.4 / +4646.2 / +4709.4  +4451.8 / +4592.9 / +4668.7
hold shift SS / TT / FF (ps)      +24.3 / +14.7 / +8.9         +31.6 / +18.2 / +10.9
leakage power (mW)                1.585                        1.580
total power on the workload (mW)  47.59                        47.63
wire length (um)                  172,400                      170,633
router violations                 0                            0
DRC beyond stock rules            0                            0
static IR drop (%)                0.33                         0.25
================================  ===========================  ===========================

Release 1.2's ECO added 124 cells; release 1.3's adds, moves, removes and
resizes none and uses 39 spares. Its node loop keeps 410.3 ps (390.5 ps
before).

Top
~~~

================================  ==========================  =========================
Figure                            Release 1.2                 Release 1.3
================================  ==========================  =========================
placed cells                      9,685                       9,984
standard-cell area (um2)          1,333.6                     1,378.2
utilization (%)                   61.6                        61.6
setup func SS / TT / FF (ps)      +91.4 / +178.6 / +223.3     +92.4 / +182.9 / +225.4
hold func SS / TT / FF (ps)       +26.7 / +12.2 / +2.8        +23.3 / +11.4 / +5.2
setup shift SS / TT / FF (ps)     +942.7 / +1017.3 / +1057.4  +880.9 / +973.2 / +1025.5
hold shift SS / TT / FF (ps)      +26.7 / +12.2 / +2.8        +23.3 / +11.4 / +5.2
leakage power (mW)                0.020                       0.024
total power on the workload (mW)  148.84                      148.50
wire length (um)                  166,061                     169,233
router violations                 0                           0
DRC beyond stock rules            0                           0
static IR drop (%)                3.17                        3.17
================================  ==========================  =========================

In release 1.3 the top has 9,713 functional cells (1,344.6 um2) and 271
spare cells (33.6 um2, 2.3 uW), against 9,685 cells (1,333.6 um2) before,
and 417 hold buffers (168 on partition paths, 2.53% of the area) against 308
(104, 1.84%). Global route had no overflow in either. Flat timing across the
levels reads +70.4 ps setup at the slow corner and +5.0 ps hold at the fast
one in the functional mode, and +5.4 ps hold in the shift mode (release 1.2:
+77.9, +5.1 and +4.3 ps). The IR figure in the table is the sign-off
command's worst rail, on the pending ``tool:`` row.

Not checked
-----------

* The ECO stage's antenna check was not seen to fail: no input that breaks
  the antenna rule was made for it. The kit has no antenna rules in the
  sign-off command either (``antenna`` is not applicable).
* The spare cells were not simulated on their own: a tied spare has no
  function to test, and the ECO's spares are covered by the ECO walker's
  bench, equivalence and scan shift runs.
* No second change was mapped onto the spares that the ECO leaves.
