Clocking
========

Every level builds its own clock trees after placement. The walker and the
slice each build one ``clk_core`` tree from their own ``clk_core`` pin, and
their memories hang on that register tree. The top builds one tree for
``clk_core`` and one for ``clk_fabric``. Its ``clk_core`` tree drives the
clock pins of the walker and the four slices and the top's own registers, and
it is balanced to the insertion delay that the partitions' timing views carry.
Each level's tree is set up in ``flow/LEVEL/clock.tcl``, and the shared steps
are in ``flow/lib/tree.tcl``.

Tree structure
--------------

All three levels build their trees from the same cells and limits.

=====================  ========================  =====================================
Setting                Value                     Reason
=====================  ========================  =====================================
Root buffer            ``BUFx16f_ASAP7_75t_L``   drives the trunk from the clock pin
Tree buffers           ``BUFx12f_ASAP7_75t_L``   few levels over the long trunks
Leaf buffers           ``BUFx4_ASAP7_75t_L``     clusters of about ten flip-flops
Threshold voltage      LVT                       the clock tree never uses SLVT
Skew limit             20 ps                     ``-max_skew`` of the tree builder
Wire estimate          M5                        see below
Clock routing layers   M4 to the level's top     M5, M6 and M7
=====================  ========================  =====================================

The tree builder sizes the tree with the wire resistance and capacitance of
M5 (``set_wire_rc -clock -layer M5``). The platform's default for clock wires
is about 51 ohm/um, while M5 has 19 ohm/um, and a tree sized for the default
wire is deeper and slower than it needs to be. The skew limit bounds the
tree's own skew. The builder keeps part of it back for legalization and
routing, so the registers of a routed partition lie up to 35 ps apart when
the derates are counted.

Memories on the register tree
-----------------------------

Left on the clock net, the memory clock pins would get a macro tree of their
own from the tree builder, which clocks the memories well ahead of the
flip-flops and makes hold at their inputs hard to mend. The clock stage therefore takes every memory clock pin
off the clock net before the tree is built. Once the tree stands, each
memory gets a ``BUFx8_ASAP7_75t_L`` of its own beside its clock pins. That
buffer is fed from the net that feeds the nearest leaf buffer that reaches
the root through buffers alone, so the memory is clocked one leaf level deep,
like the flip-flops around it. The two clock pins of the node queue
(``wclk`` and ``rclk``) share one buffer.

A memory clock pin loads 25 fF, about 60 times a flip-flop's clock pin. In the
first trial the pins were put on the nearest leaf nets themselves. Those
leaves slowed by over 100 ps, and the slice's register skew rose to 146 ps
with hold misses of 187 ps. With a buffer for each memory the skew was 28 ps.

The memories' read and write data, address and enable pins need about 50 ps
of hold at every corner. The hold repair pads these inputs after the tree,
and again on the global routes and on the extracted wires.

Figures
-------

The figures below are from the routed layouts, timed with extracted
parasitics at the slow and fast corners. Insertion delay is the mean arrival
at the flip-flops midway between early and late, skew is the spread of those
arrivals, and the port register spread is the largest distance of a register
on a port path from that mean. The figures move a little with each synthesis,
and ``make final-LEVEL`` prints them again in its ``clock:`` lines.

============  =========  ===========  ==========  ==========  ==================
Level         Corner     Registers    Insertion   Skew        Port registers
============  =========  ===========  ==========  ==========  ==================
mre_walker    slow       2,526        190 ps      20 ps       within 10 ps
mre_walker    fast       2,526        116 ps      12 ps       within 7 ps
mre_slice     slow       5,932        311 ps      25 ps       within 13 ps
mre_slice     fast       5,932        191 ps      17 ps       within 6 ps
mre_top       slow       1,983        538 ps      28 ps       within 17 ps
mre_top       fast       1,983        345 ps      21 ps       within 12 ps
============  =========  ===========  ==========  ==========  ==================

``clk_fabric`` in the top reaches its 108 registers at 107 ps (slow) and 64 ps
(fast) within 2 ps of each other. In the walker the clock pins of the eight
node banks lie within 10 ps of each other at both corners, and those of the
four head banks within 6 ps. In each level the memories are clocked 5 to
27 ps after the mean of the flip-flops, by their own leaf buffer.

Port budgets
------------

The port budgets count from the mean clock arrival at the registers, so the
clock insertion delay takes nothing from them. The constraints find that mean
only once the tree stands. The clock stage therefore sets
``::clock_tree_built`` to 1 and reads the level's constraints again, before
any repair that depends on port timing. The sign-off clocks check then wants
every register on a port path within 5% of the period or 30 ps of the mean
arrival at every corner (the ASAP7 limit), which all three levels meet with
at least 12 ps to spare.

Balancing the top
-----------------

Each partition's timing view has a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc on its ``clk_core`` pin, which give the
partition's own insertion delay. The tree builder adds it to the arrival at
the partition's clock pin, so the top's registers are delayed to match the
partitions' flip-flops. The walker's tree is shorter than the slice's, so its
clock pin is reached about 80 ps later than the slices' pins.

===========================================  ===========  ===========
Arrival (ps)                                 Slow         Fast
===========================================  ===========  ===========
slice clock pins, in the top                 244 to 268   157 to 182
slice flip-flops, own insertion              311          191
walker clock pin, in the top                 342          220
walker flip-flops, own insertion             190          116
top flip-flops, mean                         538          345
===========================================  ===========  ===========

The mean of the top's registers matches the arrival at the slice pins plus
the early end of the slice's clock tree path (about 280 ps), not the slice's
mean insertion, so the top's registers are clocked 15 to 40 ps before the
slices' flip-flops at the slow corner. The 5% derates also count on every
stage of the clock paths that the top and a partition do not share. These
share only the first part of the trunk, and most of each path of over 500 ps
lies after the split, so a hold check between them can lose up to about
50 ps to the derates. The hold repair pads the lane registers, the broadcast
and return pipelines and the register bus for this, and those paths take
most of the top's hold buffers.

The partitions' views are written from the routed layouts, one corner in
each session, from constraints without ``set_driving_cell``. With several
corners loaded, every view would take the slow corner's clock to output,
which hides hold misses at the top.

Hold margins
------------

Setup and hold are repaired at the slow and the fast corner together. The
partitions repair hold to 8 ps, because flat timing across the levels reads
hold inside a partition 4 to 6 ps worse than the partition alone. The routing
stage extracts the routed wires and runs one more round of repair if setup
slack is negative or hold slack is under half the margin, and the router then
mends the touched nets.

The top repairs hold to 5 ps, and only on the extracted wires. Estimated
before routing, its long clock trunks put its registers about 20 ps later
against the partitions' flip-flops than the extracted wires do. With hold
repaired on the estimates, one lane path kept 82 ps of hold slack after
extraction behind three hold buffers that it did not need.

The scan flops' own hold checks on ``SI`` are timed in every mode, so a
chain hop between two leaves of the tree needs hold padding, while a hop
between two flops on one leaf net needs none. The placement stage stitches
the chains by location, before any tree exists, and in the slice nearly every
hop then crossed leaves. The clock stage therefore stitches every chain again
once the tree stands (``restitch_by_leaf`` in ``flow/lib/scan.tcl``). It
walks the tree from the clock port, takes the leaf nets in the tree's order
with siblings together, orders the flip-flops leaf by leaf and cuts the
domain into the same chain lengths as before. The scan ports keep their
buffers. A slice chain of 1,483 flops then changes leaf 170 to 220 times.

The table gives the hold buffers of each final layout by the path they
serve, as ``scripts/hold_buffers.py`` counts them. A scan hop is a buffer
whose loads are scan inputs only, a port path starts or ends at a port of
the level, and a partition path at the top starts or ends at a pin of a
partition. The share is of the level's standard-cell area without fill and
taps.

==========  ===========================  ===========================
Level       Stitched by location          Stitched again by leaf
            (scan hop, all, area share)   (scan hop, all, area share)
==========  ===========================  ===========================
walker      207 of 982, 3.2%              5 of 605, 2.0%
slice       5,348 of 5,746, 10.0%         12 of 684, 1.5%
top         71 of 3,459, 15.7%            3 of 2,599, 12.5%
==========  ===========================  ===========================

The top's remaining hold buffers are on partition paths (2,216), for the
reason given under `Balancing the top`_.

Scan enable
-----------

``scan_en`` is not a clock, and the tree builder leaves it alone. The design
repair after placement gives it a buffer tree from its port, which reaches
every scan flop through 69 buffers in the walker, 125 in the slice and 103 in
the top.

Running the clock stage
-----------------------

``make cts-LEVEL`` builds the trees, reads the constraints again, repairs
setup and hold, legalizes the placement and saves
``build/LEVEL/4_cts.odb``. The top needs the routed views of both partitions
first, which ``make gds`` builds in order. The clock stage stops with an
error when a constraint matches nothing, an endpoint is unconstrained, a
macro is misplaced or a supply pin is unconnected.
