Spare cells
===========

Every level's base layout carries spare cells, so that a logic change after
the base stepping is made in the metal and via layers alone. The spares sit in
groups. Each group is a short row of gates and one scan flip-flop, held by a
tie cell of its own, and the walker has extra groups along its node registers,
where the hairpin rule and the next late change are most likely to go. The
groups are inserted by ``flow/lib/spares.tcl`` right after global placement,
and the hairpin ECO (`Hairpin ECO <eco.rst>`__) is built from them.

Mix
---

A late change in this design is a decode, a compare or a select added in
front of an existing register, and a few new registers. The regular group
holds one or two of each gate that such a change needs. The kit has no 2:1
mux cell, so the group carries an AO22, which becomes a mux with one of the
group's inverters on its select. The node group leans towards compares,
because a change on the node-read path matches fields of the node word
against the packet context.

============  =====================  ===================
Cell          Regular group          Node group
============  =====================  ===================
INVx1         2                      1
BUFx2         1                      0
NAND2x1       2                      3
NOR2x1        2                      1
NAND3x1       1                      1
NOR3x1        1                      2
AOI21x1       1                      0
OAI21x1       1                      1
AOI22x1       1                      2
OAI22x1       1                      0
XOR2x2        1                      4
XNOR2x2       1                      0
AO22x1        1                      0
SDFHx1        1 (or the level's      1
              commonest scan flop)
TIELOx1       1                      1
cells         18                     17
area          2.22 um2               2.33 um2
============  =====================  ===================

The flip-flop of each group takes the master and the clock of most of the
registers around it, which is SDFHx1 on ``clk_core`` in every group. A clock
that no group's flop takes gets one more flop in the group nearest the centre
of its registers: at the top, the 108 ``clk_fabric`` registers of the
register bridge share their squares with core registers, so one group there
carries a second flop on ``clk_fabric``. The larger scan flops (SDFHx2 to
SDFHx4, under 2% of each level's registers) are mostly SDFHx1 sized up by
repair for a wide fanout, which a spare SDFHx1 reaches through the group's
buffer. The design has synchronous
resets only, and the kit's scan flop has no reset pin, so a spare register
with reset is the spare flop behind one of the group's NAND or NOR gates, as
the hairpin ECO's ``ERROR`` bit shows. The gates are LVT, like most of the
synthesized logic they extend.

How a spare is held
-------------------

Every input of a group, the flop's D, SI and SE included, is tied low by the
group's TIELOx1, and every output is left open. A tied spare has no timing
path and draws leakage only, apart from the flop's clock pin.

The flop's clock pin is joined to its clock port's net before the tree is
built, so the tree takes it as an ordinary sink of a leaf. An ECO that uses
the flop then touches no clock wire, and the frozen clock tree of the ECO
provisions holds. The cost is the clock pin's load on one leaf for each
group, which the tree is balanced with. A spare flop is on no scan chain in
the base, because its captured value is a constant and it would lengthen a
chain with nothing to test. The ECO links a flop that it uses into the chain
of the nearest chained flop on the same leaf (see `Hairpin ECO <eco.rst>`__).

The gates and the tie nets are marked ``dont_touch``, so that repair neither
buffers, resizes nor removes them. The flops are left free, because the tree
builder will not connect a flop so marked. The scan stitching, the leaf-order
restitching and the sweep of buffers without loads pass over every instance
whose name begins with ``spare_``.

Count and places
----------------

A regular pattern covers the registers. The core is cut into squares of the
level's pitch, and a group goes to the mean position of the registers of each
square that holds at least eight of them. The placer's legalization then
sets the group's cells into free sites about that point. A square with fewer
registers is served by its neighbours, unless one of its registers lies
beyond the level's reach from every group, in which case it gets a group of
its own at the mean position of its registers. This happened first in the
walker placed for the 1.0 GHz grade, where two registers of a sparse square
lay 45.1 um from the nearest group. The stage measures every register's
distance to its nearest group and fails above the level's reach.

The pitch follows from the area. A group of about 2.2 um2 serves the
registers of one square, and about 1% of a partition's standard-cell area in
regular groups keeps a group within reach of every register. At the top,
whose own logic is only port registers, hold buffers and the register bus,
the same groups make about 2% over a much larger die. A 40 um wire on the
signal layers adds about 1.3 kohm and 7 fF (the kit's M3 values), a few tens
of picoseconds behind a x1 gate at the slow corner, which the paths that
a late change reaches can take.

The walker's node set is sized by the hairpin rule. Mapped onto the mix, the
rule first took 12 XOR2, 8 NAND2, 5 NOR3, 4 AOI22, 4 INV, 2 NAND3, 1 NOR2,
1 OAI21 and 2 flops (`Hairpin ECO <eco.rst>`__). Room for a second change of
the same size beside it needs 24 XOR2, and at four to a group that makes six
node groups. They hold every other type of the rule twice over but the
inverters, which the regular groups around them make up, two in each. The
rule as written against the base of the 1.0 GHz grade takes its bank selects
and ``node_valid`` from their registers' QN, so it uses 14 INV, 12 XOR2,
6 NAND2, 5 NOR3, 4 AOI22, 3 NAND3, 2 OAI21, 1 NOR2 and 2 flops, and its
inverters come mostly from the regular groups. The node groups' mix was
left as it was, because the rule's ends keep over 50 ps at 1.0 GHz with it. The six groups are
spread along the node registers (``u_loop.node_data``,
``u_loop.node_context`` and ``u_loop.read_bank``): the registers are sorted
along the longer side of their spread and cut into six runs, and a group goes
to the mean position of each run.

=========================  =============  =============  =============
Setting                    Walker         Slice          Top
=========================  =============  =============  =============
pitch                      36 um          30 um          80 um
reach                      40 um          34 um          90 um
node groups                6              none           none
=========================  =============  =============  =============

The settings are in each level's ``flow/LEVEL/setup.tcl``.

Results
-------

These figures are from the base layouts of release 1.4, as the placement
stage and ``scripts/layout_figures.tcl`` report them in the release run
(``runs/2026-12-22-release-1.4.rst``). The share is the spares' area over
the sign-off command's standard-cell area without them, and the leakage is
at the slow corner. Release 1.3's walker had 9 regular groups, 264 spares,
33.9 um2 (1.86%) and every register within 32.6 um; its slice and top had
the same groups as release 1.4's, with every register within 23.2 um and
52.5 um.

=============================  =============  =============  =============
Figure                         Walker         Slice          Top
=============================  =============  =============  =============
regular groups                 10             16             15
node groups                    6              none           none
spare cells                    282            288            271
spare area                     36.2 um2       35.5 um2       33.6 um2
share of standard-cell area    1.98%          1.09%          2.47%
spare leakage                  2.5 uW         2.4 uW         2.3 uW
farthest register              28.5 um        23.9 um        57.8 um
=============================  =============  =============  =============

The top's groups carry one more flop, on ``clk_fabric``. ``make spares-picture`` draws each level's
registers and spares: ``runs/mre_walker_spares.png`` shows the walker with
the ECO's spares marked, and ``runs/mre_top_spares.png`` the top, whose
groups follow its register channels along the partitions' edges.

Checks
------

The placement stage fails when a register lies beyond the level's reach from
every group. ``scripts/check_floorplan.tcl`` requires every scan flop but the
spares on a chain and counts the spare flops on and off the chains.
``scripts/layout_figures.tcl`` reports the spares' count, area and leakage on
their own lines and leaves them out of the cell count and the SLVT share, and
``scripts/hold_buffers.py`` leaves them out of the area that its shares
divide. The sign-off command counts spares as cells in its own figures.
