Trial placement
===============

The first synthesis and placement of every level at 1.176 ns, with scan
flops swapped in after the floorplan and the chains stitched after global
placement, at ``LANE_DEPTH`` 16. The RTL was the first complete version,
before the walker's and slice's own benches had settled.

========== ======== ========== ============== ========= =========
Level      Cells    Registers  Outline (um)   Util.     WNS (ps)
========== ======== ========== ============== ========= =========
mre_walker 9,757    2,521      249.9 x 101.5  50 to 52% -19.5
mre_slice  10,964   5,100      128.3 x 115.8  54 to 58% +113.4
mre_top    4,722    2,091      575.9 x 254.1  61%       +47.4
========== ======== ========== ============== ========= =========

Cause
-----

Only the walker missed. Its worst path started at the descriptor port::

  Startpoint: desc_valid (input port clocked by clk_core)
  Endpoint: u_regs.fence_pending$_SDFF_PP0_
                        882.0  882.0 ^ input external delay

The partition keeps 25% of the period for its inputs, and the fence counters
took the intake handshake straight from the port through an adder and a
compare, nine cells deep. ``count_valid`` reached the same counters the same
way.

Fix
---

The fence counters now take the intake and count handshakes from registers,
a cycle later. A descriptor accepted in the cycle of a FENCE write has not
read its group head yet, so the fence need not cover it, and the reference
model was changed the same way. After the change the walker placed at
+36.0 ps with a node-loop slack of +362.8 ps (commit c9fa1b7).

The engine came out at about half the planned size: 58,000 synthesized
cells against 118,000. ``LANE_DEPTH`` was set to 20, the largest accepted
value, which brings the total nearest the plan (62,700 synthesized and about
107,000 placed cells with the tree, repair and port buffers). Nothing was
added to reach a size.

Not checked in this run: hold, congestion and the scan ports of the far
slices at the top, which missed by up to 97 ps at the clock-tree estimate.
