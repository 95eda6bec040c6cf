Hairpin ECO
===========

The hairpin ECO is the one functional change made to the walker after the
netlist freeze (Kasungu-MRE specification, ECO provisions). An L3 copy whose
``l3_if`` equals the packet's ingress interface is dropped unless the node's
hairpin bit is set. The walk still advances, and ``ERROR`` bit 3
(``hairpin_drop``) records the first drop and stays set until software clears
it. The rule acts on the drop bit of the broadcast register, which the slices
already honour, so the slices and the top keep their layouts. Both revisions
are delivered: the base revision without the rule and the ECO revision with
it.

The ECO revision of the walker is the base walker's routed layout with the
changed logic copied into it, so every cell of the base keeps its place. The
ECO revision of the top is the base top's layout with the ECO walker's views
and layout in place of the base walker's.

Building the revision
---------------------

You build the base levels first, with ``make gds`` and ``make handoff`` or the
stage targets of each level. The ECO then takes the base walker's final
layout as it stands and never rebuilds it. It copies
``build/mre_walker/6_final.odb``, its DEF and parasitics and the latest
stitching report into ``build/mre_walker_eco/base/``, and runs again when any
of them changes, so after a new base layout you run ``make eco-mre_walker``
again. The make rules are in ``mk/eco.mk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make eco-synth``
     - the patched copy of the RTL in ``build/eco/rtl`` and its synthesis in
       ``build/mre_walker_eco/1_synth.v``, with the base script and settings
   * - ``make eco-mre_walker``
     - the ECO on the base layout, with ``6_final.odb``, ``.def``, ``.v``,
       ``.spef``, ``.sdc``, the GDS and the views at three corners in
       ``build/mre_walker_eco/``
   * - ``make eco-mre_top``
     - ``build/mre_top_eco/6_final.gds``, merged from the base top's DEF, the
       ECO walker's layout and the base slice's layout
   * - ``make eco-checks``
     - ``eco-scan-shift``, ``eco-loop-slack`` and ``eco-flat-timing`` below
   * - ``make handoff``
     - adds ``build/handoff/eco/`` with the ECO walker and the top with the
       ECO walker's layout, beside ``build/handoff/base/``

The design files ``designs/mre_walker_eco.json`` and
``designs/mre_top_eco.json`` are written by ``designs/generate.py`` with the
base ones. They name the patched RTL in ``build/eco/rtl``, so you run
``make eco-synth`` before any sign-off of the ECO revision. Every bench run
keeps its base name and gets ``+hairpin``, which turns the rule on in the
testbench's reference model.

Selecting the revision
----------------------

The sign-off configurations select the revision. They include the same locked
limits as the base levels and differ from the base configurations only where
the ECO does.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - ``mre_walker_eco``
     - ``mre_top_eco``
   * - design
     - ``designs/mre_walker_eco.json``
     - ``designs/mre_top_eco.json``
   * - synthesized netlist
     - ``build/mre_walker_eco/1_synth.v`` (patched RTL)
     - ``build/mre_top/1_synth.v`` (base)
   * - layout
     - ``build/mre_walker_eco/6_final.def`` and ``.gds``
     - ``build/mre_top/6_final.def``, ``build/mre_top_eco/6_final.gds``
   * - walker views
     - none
     - ``build/mre_walker_eco/``, and the walker's whole run in
       ``build/signoff/mre_walker_eco`` for the levels check
   * - frozen start
     - ``build/mre_walker_eco/base/6_final.def``
     - ``build/mre_top/6_final.v``
   * - ECO goals
     - cells added plus moved at most 200, none moved, none resized
     - no cell added or removed

Run them as ``signoff run signoff/mre_walker_eco.toml`` and, once the walker
has passed, ``signoff run signoff/mre_top_eco.toml``. The equivalence check
compares the final walker with the patched synthesis, and the RTL check with
the patched RTL.

What changes
------------

The RTL change is ``eco/mre_walker_hairpin.patch``, which ``make eco-synth``
applies to a copy of ``rtl/``. The registers whose next state changes are
listed in ``eco/mre_walker_registers.txt``.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Register
     - Change
     - Gates in its cone
   * - ``u_loop.node_data[51]``
     - new, the node's hairpin bit from the read data
     - 12
   * - ``u_loop.bcast_data[30]``
     - the drop bit also takes the hairpin match
     - 46
   * - ``u_regs.error_bits[3]``
     - new, ``ERROR.hairpin_drop``, set by a drop and cleared by a write of 1
     - 12
   * - ``u_regs.cfg_rdata[3]``
     - bit 3 of the ``ERROR`` read value
     - 52

Note that ``u_loop.node_data[51]`` is new too. The base RTL stores bits 63:23
of the read data in the node register, but bit 51, the hairpin bit, is read
by nothing in the base, so synthesis drops that register. The ECO adds it
with its cone from the eight node banks' ``rd_out[51]`` and the registered
bank select.

A new register takes the scan twin of its synthesized flop, as the floorplan
stage swaps them. It is clocked from the leaf net of the neighbour named in
the register list, takes ``scan_en`` from the neighbour's scan enable net and
follows the neighbour in its scan chain.

======================  ======================  ===================  =======
New register            Neighbour               Clock leaf           Chain
======================  ======================  ===================  =======
``node_data[51]``       ``node_data[50]``       ``clknet_leaf_190``  3
``error_bits[3]``       ``error_bits[2]``       ``clknet_leaf_197``  3
======================  ======================  ===================  =======

How the ECO is made
-------------------

``scripts/eco_cones.py`` reads the patched netlist and traces the fan-in cone
of each listed register back to register outputs, macro outputs and ports. It
writes the gates, their connections and the boundary nets as Tcl data.
``flow/lib/eco.tcl`` then works on the base database in the router:

1. It reads the base layout and parasitics and removes the fill.
2. It adds the new registers beside their neighbours and links each into its
   chain. Where the neighbour's link to the next flop runs through hold
   buffers of its own, those buffers follow the new flop, so the hop keeps its
   padding.
3. It copies each cone's gates and joins their inputs to the nets at the pins
   of the same-named registers and macros. A register's net is taken at the
   flop's ``QN`` pin, ahead of any hold buffer on it, and a port's net behind
   its port buffer.
4. It rewires each register's ``D`` pin to its new cone and removes the old
   gates that drive nothing any more.
5. It places each new gate at the mean of the pins it joins and legalizes
   with every other cell locked.
6. It takes up the wires of every net whose pins changed and routes them
   again, incrementally.
7. It extracts the wires and times the ECO's registers at both corners. An
   end under the hold margin of ``flow/mre_walker/setup.tcl`` (8 ps) gets a
   hold buffer in front of it, and setup is repaired only where it fails,
   for up to three rounds.
8. It fills the rows, routes over the fill, checks the router's violations,
   writes the final files, extracts each corner and writes the stitching
   report ``6_final_scan.rpt``.
9. It counts the cells added, moved, removed and resized against the base,
   fails above 200 added or moved, and writes ``frozen.toml`` with the
   removed gates and the new registers.

The script uses OpenROAD commands and database calls only, and took 7 to 8 s
on the walker. The whole of ``make eco-mre_walker``, with synthesis, GDS and
views, takes under a minute.

Results
-------

These figures are from the ECO on the base walker whose scan chains are
stitched again in clock-leaf order after the clock tree is built.

=====================================  ==========
Cells                                  ECO
=====================================  ==========
added (122 gates, 2 flops)             124
moved                                  0
removed (old cone gates)               9
resized                                0
added plus moved (limit 200)           124
hold and setup repair cells            0
nets routed again (sign-off figure)    271
router violations                      0
=====================================  ==========

The sign-off command's slack is nearly unchanged, because the new paths run
from registers to registers beside the node read logic with wide margins.

==========================  ============  ============
Slack (ps), sign-off        Base          ECO
==========================  ============  ============
setup, func, SS             20.1          20.4
setup, func, TT             88.8          88.9
setup, func, FF             119.2         119.0
hold, SS                    24.0          24.3
hold, TT                    14.7          14.7
hold, FF                    8.9           8.9
==========================  ============  ============

At the ECO's own registers the flow's extraction gives setup slack of 249.8 ps
at the slow corner and 380.9 ps at the fast one, and hold slack of 47.0 ps
and 18.3 ps, so no repair was needed. The node loop
(``scripts/loop_slack.tcl``, bank clock to bank address and enable) has
395.4 ps in the base layout and 390.5 ps after the ECO, against 30 ps kept
for it. Chain 3 grows from 632 to 634 flops, and the scan shift simulation
passes on all four chains.

Flat timing of the base top with the ECO walker's netlist and parasitics
passes in both modes at both corners.

==========  ==========  ==========
Flat run    Setup (ps)  Hold (ps)
==========  ==========  ==========
func, SS    56.5        28.1
func, FF    205.3       8.7
shift, SS   932.5       28.1
shift, FF   1052.9      8.7
==========  ==========  ==========

The whole sign-off of ``mre_walker_eco`` (12 minutes) passes every check but
``record``, which needs a row for the revision in ``runs/signoff.csv``. The
bench passes all 12 runs with the rule on, and equivalence with the patched
synthesis and the RTL check are proved. The frozen check finds no change to
the ports, clock tree, pins, pin order, outline or the placement of any kept
cell, apart from the exceptions that the ECO lists.

Checks of the revision
----------------------

The project's post-layout checks run on the ECO revision through
``build/eco/levels``, a folder of links that holds the ECO walker with the
base slice and top, so the scripts read it as they read the base.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``make eco-scan-shift``
     - ``scripts/scan_shift.py`` on the ECO netlist and its stitching report,
       then the shift simulation, in ``build/eco/scan``
   * - ``make eco-loop-slack``
     - ``scripts/loop_slack.tcl`` on the ECO layout and parasitics, at least
       30 ps
   * - ``make eco-flat-timing``
     - ``scripts/flat_timing.tcl`` on the top with the ECO walker, both modes
       at both corners, in ``build/eco/flat``

Frozen check
------------

The ECO writes ``build/mre_walker_eco/frozen.toml``, which the walker's
configuration includes, with the names of the gates it removed and of the
registers it added. The sign-off command allows exactly these changes and
fails on a listed name that matches no change, so the list must come from the
same ECO run as the layout. The start of the comparison is the copy of the
base layout that the ECO read.

The top's layout is the base top's own DEF, which the sign-off command will
not compare with itself. Its frozen check therefore compares the final
netlist with the base top's netlist, and keeps the ports, every connection
and the clock tree.

Size limit
----------

The ECO stage counts the cells it adds and moves and stops with a failed
check above 200. To see it fail, a scratch run listed every bit of
``u_regs.cfg_rdata`` as changed, so that the whole read multiplexer was
copied. The stage then reported::

  eco: 716 cells added, 0 moved, 284 removed, 0 resized
  eco: 716 cells added or moved, of 200 allowed
  check: FAIL the ECO adds or moves 716 cells, over 200

and exited with status 1. The sign-off configuration holds the same bound as
a goal on ``cells_added + cells_moved``.
