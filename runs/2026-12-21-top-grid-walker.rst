Top grid completed over the walker
==================================

Release 1.0 left the top without any M8 over the walker. The grid tool cuts
the core grid's M8 straps out over a partition grid whose via stacks pass
M8, so the walker's 68 mA on each rail reached the bumps only along the M9
straps above its pins. The project's IR check read 1.84% on VDD against the
top's 2%, and the sign-off command 7.16% (``runs/2026-12-20-top-ir-models.rst``).

Commit 5e19da4 adds ``flow/mre_top/grid.tcl``, which draws each cut strap
again across the walker, narrowed to keep 1.0 um from the stacks' M8 pads,
and joins it to every M9 strap of its rail. Floorplan, Grid over the walker
gives the structure, the design rules that bound it and the structures
rejected. The partitions, their LEF, GDS and sign-off runs are unchanged
(walker GDS SHA-256 ``86406905...``, slice ``cc849b65...``, as in their
passing runs).

All runs below read the top built from the flow of commit 5e19da4 with the
partitions of release 1.0, on this machine, with four threads a stage.

Grid stage
----------

The floorplan stage prints:

::

   grid: VDD over u_walker: 20 M8 straps drawn again, 940 V8 arrays to M9
   grid: VSS over u_walker: 19 M8 straps drawn again, 893 V8 arrays to M9
   check: M8 over u_walker keeps 1.0 um from every stack's pad
   check: supplies checked
   flow: floorplan passed its checks

The straps over the walker are 1.034 um wide on VDD and 0.746 um on VSS; the
northmost VDD strap keeps its 1.6 um. The placement stage's supply check,
which traces each rail's grid (``check_power_grid``), passed.

The clearance check was run once on a bad input: ``GRID_M8_CLEARANCE=0.3``
draws the straps 0.3 um from the pads, in a scratch build folder. The stage
failed:

::

   check: FAIL grid: M8 of VDD at (563.027, 243.779) stands 0.818 um from a pad over u_walker
   check: FAIL grid: M8 of VDD at (563.845, 243.945) stands 0.984 um from a pad over u_walker
   ...
   flow: floorplan failed 5 checks

``runs/mre_top_grid_walker_corner.png`` (``make grid-picture``) shows M6 to
M9 and their vias over the walker's south-west corner at the grid stage.
West of the walker's edge the full 1.6 um pairs; over it the narrowed
straps, the walker's pin pairs (green) and the stacks from M9 onto them.

The project's IR check (``scripts/ir_partitions.tcl``) was run on the placed
top, old and new, with the cell powers of the release 1.0 top's sign-off
run, taken by instance name. The placed top lacks the clock and repair
buffers of that run, so 584 of 17,622 cells had no power, and
``IR_UNMATCHED=5`` let the run go on (the default share of 2% failed it).

==============================  ======================  ======================
Placed top                      VDD                     VSS
==============================  ======================  ======================
release 1.0 grid                1.84%, walker pin       1.62%, walker pin
                                (511.81, 146.70)        (452.41, 151.71)
M8 over the walker              0.51%, walker pin       0.66%, top cell
                                (511.81, 184.50)        (423.17, 250.02)
==============================  ======================  ======================

The release 1.0 placement gives the release's routed figures, so the placed
top judges the grid well.

Routing, timing and DRC
-----------------------

The placement and the clock tree came out as in release 1.0 (the
components of the placed and clock-tree DEFs are the same). The route stage
differs a little, in its repairs: the sign-off run counts 11,998 placed cells
against release 1.0's 11,976. The release 1.1 run rebuilt this top from a
fresh checkout with the same cell count, wire length and slack, so the flow
repeats and the change follows from the grid. The route stage's global route had no
overflow and the router left 0 violations, before and after fill; the final
stage reports slow setup +72.8 ps, slow hold +29.4 ps, fast setup +216.4 ps
and fast hold +8.6 ps. The flow's logs of release 1.0 were not kept, so the
comparison below is with the sign-off run of release 1.0. The
sign-off command's whole run of the new top (``signoff run
signoff/mre_top.toml -j 4``, 51.5 minutes) gave, against release 1.0's:

==============================  ==============  ==============
Sign-off ``mre_top``            Release 1.0     M8 over walker
==============================  ==============  ==============
setup, func, SS / TT / FF (ps)  70.4 / 164.2 /  70.8 / 164.5 /
                                212.5           213.0
hold, func, SS / TT / FF (ps)   29.2 / 15.1 /   29.1 / 15.0 /
                                8.5             8.4
setup, shift, SS / TT / FF      942.6 / 1017.2  942.6 / 1017.2
(ps)                            / 1057.4        / 1057.4
hold, shift, SS / TT / FF (ps)  29.2 / 15.1 /   29.1 / 15.0 /
                                8.5             8.4
routing: violations, opens,     0, 0, 0         0, 0, 0
shorts
signal wire length (um), vias   167,688.5,      167,722.6,
                                112,007         112,116
drc: violations beyond stock    0               0
drc: stock markers              121,456         121,443
grid: cut-off pins and shapes   0               0
ir: drop VDD / VSS              7.16% / 6.55%   2.28% / 3.17%
verdict                         OPEN on ir      OPEN on ir
==============================  ==============  ==============

Every other check passed in both. The deck ran on 302 of the die's 1,508
windows of 10 um. The small shapes of each window file put 33 of those
windows over the walker, among them the joins of the new straps at both
ends (x = 306 to 320 um and 555 to 567 um) and the rows along the walker's
north and south edges. The run's markers hold no rule of M8, V8 or M9, stock
or not, as in release 1.0.

The signal routing moved a little (34 um and 109 vias more, 22 more cells),
and no slack moved by more than 0.5 ps.

IR drop on the complete grid
----------------------------

=================================================  ============  ============  ================================
Model                                              VDD           VSS           Worst place (um)
=================================================  ============  ============  ================================
sign-off command                                   2.28%         3.17%         ``u_walker`` node, (438.91,
                                                   (15.9 mV)     (22.2 mV)     195.30)
script, one point at each pin's centre             2.51%         3.49%         walker pins at x = 438.912
(``IR_TAP_PITCH=1000``)                            (17.55 mV)    (24.41 mV)
script, a point every 5.4 um                       0.55%         0.77%         top clock buffers at (142.94,
(``make ir-partitions``)                           (3.83 mV)     (5.39 mV)     78.57) and (424.76, 251.64)
=================================================  ============  ============  ================================

The script's 5.4 um model puts the worst point on the walker's pins at
3.61 mV on VDD and 4.58 mV on VSS, and on the slices' at 3.10 mV at most.
With the worst partition's own drop (the slice, 0.70% and 0.61%), the rails
reach 1.25% and 1.38% against the specification's 3%.

The command's figure differs from the project's for its model of a
partition's current, not for the grid. The command gives the walker one node
tied to the centre of each of its pin shapes, 19 a rail, all on the line
x = 438.912 um. The script, given the same points, reads 2.51% and 3.49%,
within 0.3 points of the command; the command's tie lets the 19 pins of a
rail share the current, so it reads a little lower. In the command's current
map, each pin's 3.6 mA runs along 1.1 to 1.5 um of 0.288 um M6 from the
centre point to the nearest stack of its rail (3.15 mA in the largest VSS
segment), and then along the M9 straps at x = 437.5 and 440.0 um and the M8
straps beside them. With the current drawn where the walker's M5 straps join
its M6 pins, every 5.4 um, the same grid reads 0.55% and 0.77%. The VSS
straps over the walker are narrower than the VDD ones (0.746 against
1.034 um), and in the centre-point models VSS reads higher.

The grid's part is the change from release 1.0 under each model: the
command from 7.16% to 2.28% on VDD and 6.55% to 3.17% on VSS, the script's
5.4 um model from 1.84% to 0.55% and 1.62% to 0.77%.

The two ``tool:`` rows in ``signoff/pending`` (``mre_top:ir``,
``mre_top_eco:ir``) were rewritten with these figures. The project's check
passes on the complete grid, so the rows stand.

Power in both: 148.9 mW at the top's run (walker 47.57 mW and each slice
24.20 mW from their own runs). ``ir/VDD.log`` gives a total power of
0.149 W, so the partitions' current was drawn.

ECO revision
------------

The ECO top (``make eco-mre_top``) takes the new base top's DEF with the ECO
walker's GDS, LEF and views. Its whole sign-off run on this machine passed
every check that finished (frozen, grid, lvs, routing, slack, gatesim,
mutants and the rest) and read 2.28% and 3.17% in ``ir``, the same as the
base top. Its drc was stopped before it finished, to free the cores for the
release run, which runs the whole check.

The ECO walker's floorplan check and layout figures, which release 1.0 did
not run, now run in ``make signoff`` (``make eco-floorplan eco-figures``):
the floorplan check passed, with chain 3 at 634 flops; 12,517 cells,
utilization 51.5%, SLVT 18.6% (the base walker 12,402 cells, 51.5%, 18.7%).

Commands
--------

::

   make floorplan-mre_top place-mre_top
   make grid-picture GRID_PICTURE=runs/mre_top_grid_walker_corner.png
   FLOW_PLATFORM=$FLOW_HOME/platforms/asap7 IR_UNMATCHED=5 \
   IR_LAYOUT=build/mre_top/3_place.def IR_RUN=build/signoff/mre_top IR_RAILS=VDD IR_OUT=... \
   openroad -no_init -no_splash -threads 1 -exit scripts/ir_partitions.tcl
   make cts-mre_top route-mre_top final-mre_top gds bump-sources build/mre_top/modes.done
   signoff run signoff/mre_top.toml -j 4
   make eco-mre_top build/mre_top_eco/views.done
   signoff run signoff/mre_walker_eco.toml -j 4
   signoff run signoff/mre_top_eco.toml -j 4
   make -j2 ir-partitions
   IR_TAP_PITCH=1000 ... scripts/ir_partitions.tcl   (each rail)
   make eco-floorplan eco-figures

The release 1.0 placement's IR runs used ``IR_LAYOUT`` on a copy of its
build folder. The bump feed points (``make bump-sources``) came out
unchanged, since M9 did not change. ``make ir-partitions`` took the cell
powers from the newest sign-off run of the same DEF, which was the ECO top's
(4.54 mW in the top's cells, 0 cells without a power).
