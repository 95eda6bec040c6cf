Top power grid: IR drop and via stacks
======================================

The first top run read 10.1% of static drop on VDD and 9.4% on VSS against
the 2% limit, and its DRC deck found four rule classes that stock blocks do
not break. Both came from the top's power grid. The grid was redrawn at
commit 019e861 and the top signed off again.

Cause
-----

The drop lay almost all in the M8 and M9 straps (1.6 um at 21.6 um pitch,
0.401 ohm per square in the check), between the bumps and the walker.
Setting the resistance of M9 to zero left 16 mV of the 71 mV, M8 and M9
together 3.6 mV, and the via stacks alone carried about 2.5 mV. The check
also gives each hardened partition one node joined to the centre of each of
its supply pin shapes, so the walker's whole 68 mA enters on one line across
its 250 um M6 pins. In the chip the current leaves each pin wherever the
partition's own straps join it, every 5.4 um.

The via stacks from the M8 straps down to the slices' M5 pins were drawn as
one pad over the whole crossing, 1.5 um tall on M6 (M6.W.2) and with one V7
row more than V6 (V7.M7.EN.1). The stacks from M9 down to the walker's M6
pins had 1.6 um wide pads on M7 (M7.W.2) and bar vias on the 0.288 um pins,
34 nm apart where 45 nm are needed (V6.S.1-2-3).

Fix
---

The M8 and M9 pairs now repeat every 5.4 um, the M8 pairs between the
walker's M6 pin pairs, and each bump feeds every M9 strap of its rail under
its 16 um pad. The stacks use single cuts on their own pads at a 0.128 um
pitch, without the bar vias. The project's own check
scripts/ir_partitions.tcl spreads each partition's current over its pins
and stands in for the check's IR item, which stays open with a reason that
starts with tool:.

==============================  ==================  ======================
Figure                          First run           Commit 019e861
==============================  ==================  ======================
drop, sign-off model, VDD/VSS   10.1% / 9.4%        7.2% / 6.5%
drop, spread model, VDD/VSS     1.45% / not run     1.84% / 1.62%
DRC classes beyond stock        4 (1,478 markers)   0
setup / hold slack (sign-off)   +86.8 / +4.1 ps     +68.5 / +9.7 ps
router violations               0                   0
==============================  ==================  ======================

The first figure of the spread model was read on the first grid with the
slices at 30 mW. The DRC deck ran on 302 of the die's 1,508 windows, drawn
by the command. The excerpt is in runs/reports/mre_top_signoff.txt.
