First routed pass
=================

All three levels taken from placement to a routed database, GDS and views at
commit c9fa1b7, with ``LANE_DEPTH`` 20. Every level routed with no
global-route overflow and no router violation, and met setup and hold at the
slow and fast corners on extracted wires.

==========  ============  ===========  ==========  ==========  =========  ============
Level       Cells placed  Setup SS     Hold FF     Insertion   Skew       Port regs
                          WNS (ps)     WNS (ps)    SS (ps)     SS (ps)    from mean
==========  ============  ===========  ==========  ==========  =========  ============
mre_walker  12,809        +22.1        +9.1        190         20         10 ps
mre_slice   20,281        +19.4        +5.8        311         25         13 ps
mre_top     13,206 own    +79.8        +9.9        538         28         17 ps
==========  ============  ===========  ==========  ==========  =========  ============

The walker's node loop has +380 ps of slack after routing, and its eight
node-bank clocks lie within 10 ps of each other.

Causes and fixes on the way
---------------------------

- The SRAMs hung directly on tree leaves pushed the slice's skew to 146 ps.
  Each memory now has its own buffer on the register tree.
- The router found no access to any of the walker's 358 pins at the top
  until the partitions were placed on a 0.432 by 2.16 um grid.
- North and south top pins sat under M5 straps. The pins now avoid them,
  and the M8 and M9 straps are spaced 1.0 um apart as the layer rules need.
- Fill with filler cells alone gave 1.85 million instances at the top.
  Decap cells go first now (192,000 instances), and the router checks the
  filled layout again (0 violations).
- At the clock-tree stage the top missed setup by 44.5 ps and hold by
  71.2 ps, on the scan ports of the far slices and on registers balanced to
  the early end of the slices' trees. Repair on extracted wires after
  routing cleared both, so no scan pipeline registers were added.

Not run here: the top's DRC deck, IR drop with bump feed points, flat timing
across the levels, and the whole sign-off of the slice and the top.
