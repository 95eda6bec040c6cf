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

FIGURES

Not checked
-----------

* The ECO stage's antenna check was not seen to fail: no input that breaks
  the antenna rule was made for it. The kit has no antenna rules in the
  sign-off command either (``antenna`` is not applicable).
* The spare cells were not simulated on their own: a tied spare has no
  function to test, and the ECO's spares are covered by the ECO walker's
  bench, equivalence and scan shift runs.
* No second change was mapped onto the spares that the ECO leaves.
