Scan chains in clock-leaf order
===============================

The slice grew from 12,022 cells after synthesis to 20,281 placed, and 5,746
of those were hold buffers. ``scripts/hold_buffers.py`` counts the hold
buffers of a routed netlist by the path that each serves, and it put 5,348 of
the slice's on scan hops, the shift paths from one flop's ``QN`` to the next
flop's ``SI``. The placement stage stitches the chains by location before the
clock tree exists, and a leaf of the tree then clocks about eight flops, so
nearly every hop joined two leaves. Each such hop needs hold padding against
the skew between the leaves, and the buffers sit on ``QN`` nets that switch
in functional mode too.

Fix
---

The clock stage now stitches every chain again once the tree stands
(commit af63b29). It walks the tree from the clock port, takes the leaf nets
in the tree's order with siblings together, orders the flops leaf by leaf and
cuts each domain into the chain lengths of the specification (walker
4 x 631/632, slice 4 x 1,483, top 991/992 and 108). The scan ports keep their
buffers, and buffers that drive nothing afterwards are removed. A slice chain
now changes leaf 171 to 222 times over 1,483 flops::

  scan: chain 0 on clk_core has 1483 flops over 222 leaf nets
  scan: clk_core has 5932 flops on 745 leaf nets
  scan: removed 5 buffers left without loads

The scan shift simulation (``make scan-shift``) passes through all 23 chains
of the new layouts, and it reads the clock stage's stitching report.

Results
-------

Hold buffers by class on the final layouts, before (the partitions' layouts
of commit c9fa1b7 and the top's of commit 019e861) and after (commit
af63b29). Area shares are of the level's standard cells without fill and
taps; power shares are of the level's power on the sign-off workload.

===========  =====================  =====================
Class        Slice before / after   Walker before / after
===========  =====================  =====================
scan hop     5,348 / 12             207 / 5
functional   396 / 579              604 / 421
port         2 / 93                 171 / 179
all          5,746 / 684            982 / 605
area share   10.0% / 1.5%           3.2% / 2.0%
power share  0.17% / 0.13%          0.14% / 0.10%
===========  =====================  =====================

At the top, 71 of 3,459 hold buffers were scan hops, and 3 of 2,599 are now.
Its remaining hold buffers are on the paths to and from the partitions'
pins (2,447 before, 2,216 after), whose cause the clocking document gives
under Balancing the top. They are unchanged by this fix.

=========================  =====================  =====================  =====================
Figure                     Walker before / after  Slice before / after   Top before / after
=========================  =====================  =====================  =====================
placed cells               12,809 / 12,402        20,281 / 15,285        12,772 / 11,976
cell area (um2)            1,842.3 / 1,834.2      3,573.6 / 3,267.8      1,559.0 / 1,495.2
power (mW, sign-off)       47.56 / 47.57          24.17 / 24.20          148.83 / 148.92
setup WNS (ps, sign-off)   +19.7 / +20.1          +23.2 / +21.8          +68.5 / +70.4
hold WNS func (ps)         +8.9 / +8.9            +4.8 / +8.4            +9.7 / +8.5
hold WNS shift (ps)        +8.9 / +8.9            +4.8 / +8.4            +9.7 / +8.5
=========================  =====================  =====================  =====================

The slice's wire length grew from 195,405 um to 213,485 um, because a chain
now follows the tree's leaves instead of a serpentine through its strip.
The hold figures are the worst of each mode at every corner of the whole
sign-off runs, which all end in the fast corner. Power barely moves, because
the hold buffers draw little: the workload's scan inputs switch only with
the data. The engine's placed total falls from about 106,700 to about 85,700
cells, and the specification's sizing section gives the new figures.

Given the slice's netlist without the SLVT cell LEF, the counting script
stops rather than leave cells out::

  hold_buffers: FAILED: no LEF size for BUFx6f_ASAP7_75t_SL

Not checked
-----------

The hold buffers at the top's partition pins were left as they are. With
the chains stitched again, the top's clock-stage repair removed the buffers
of two AHB-Lite inputs, which the sign-off electrical check found; the top's
clock script now holds every signal port's buffer through the repairs. The
before figures of power come from the earlier sign-off runs, with their own
bench runs, so they are not from one workload.
