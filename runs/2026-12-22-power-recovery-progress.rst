Power recovery at both speed grades: progress record
====================================================

This record gives the work toward release 1.5 (power recovery on the same
layouts) as far as it went before the release, from runs on this machine on
2026-12-22; `Release 1.5 <2026-12-22-release-1.5.rst>`__ gives what was
released and its figures. At the time of this record it was not a release: no ``make signoff`` run was made from a fresh checkout, the
power aim is not signed off, and release 1.4 (commit aea704d) stays the
released design. Every figure names the build and run that made it; the
builds themselves are not committed.

Runs
----

* Baseline: a clone of commit 62ea50e (release 1.4's sources) with the
  traffic windows of commit 9e54eaa in its configurations, ``make gds`` from
  an empty build folder, then ``signoff run ... --only slack,power`` of
  ``mre_walker``, ``mre_slice`` and ``mre_top`` at both grades and
  ``--only power,ir`` of the partitions. The rebuilt layouts repeat release
  1.4: walker setup +23.7 ps and hold +7.8 ps as released, 319 hold buffers
  on the top's partition paths as released.
* Development: ``make signoff`` on commit 2b3aef3 with an empty build folder
  (all ten configurations and the own checks, with the machine shared).
* Trials of the top and the slice on later sources, by ``make gds`` in
  clones and the flow's own reports, named where they are used.

Traffic windows
---------------

The slice and the top are judged from ``traffic_start_ns`` to
``traffic_end_ns`` of the top bench's ``workload`` run: 9,830 to 17,629 ns
at 850 MHz and 9,790 to 16,422 ns at 1.0 GHz, as the sign-off command's
power check prints. The walker is judged over the ``sustain`` run's walk,
17,016.132 to 26,424.132 ns at 850 MHz and 14,469.5 to 22,469.5 ns at
1.0 GHz, the 8,000 cycles from rising edge 14,470 to 22,469 in which the
node banks read; the derivation stands in ``signoff/mre_walker.toml`` and
``make walk-window`` simulates the run with a probe of the banks and
passes only if the window holds exactly those cycles (run on commit
2b10d29: passed at both grades).

Baseline
--------

Standard-cell power is each run's ``power/instances.tsv`` summed over every
instance but the memories and the partitions. The sign-off command's
``macro_power_mw`` counts the memories with their Liberty power (walker
29.02 mW, slice 14.55 mW at 850 MHz) plus the ``macro_mw`` of the
configuration (14.0 and 6.4 mW); the 39.6 mW and 46.6 mW that the power
plan gives for the memories are the ``macro_mw`` part alone, so its
108.9 mW and 126.6 mW of "standard cells" hold about 87 mW of memory
Liberty power. The aim is judged here on the standard cells as counted
below.

=====================  ==================  ==================
Level                  850 MHz             1.0 GHz
=====================  ==================  ==================
walker ``power_mw``    47.633 mW           55.772 mW
slice ``power_mw``     26.439 mW           31.011 mW
top's own cells        4.472 mW            5.234 mW
walker cells           4.611 mW            5.415 mW
slice cells (each)     5.487 mW            6.488 mW
top + walker + 4       31.031 mW           36.601 mW
slices, cells
aim (10% below)        27.928 mW           32.941 mW
=====================  ==================  ==================

Release 1.4's figures over the whole runs were walker 47.67 / 55.82 mW and
slice 24.09 / 28.04 mW. Leakage (typical): top 0.0260 mW, walker 0.0432 mW,
slice 0.0334 mW at both grades. The partitions' ``ir`` checks on the
windows passed at both grades.

Where the power goes
--------------------

``make power-breakdown`` on the baseline runs wrote
``runs/reports/power-1.4/`` (classes, register groups, nets, repaired
cells). Of the 31.03 mW at 850 MHz, the clock network takes 9.16 mW
(tree buffers 8.75, clock gates 0.41), the registers' clock pins 11.06 mW,
rebuffers from repair 5.25 mW, logic 3.39 mW, register outputs 0.66 mW,
port buffers 0.42 mW, hold buffers 0.21 mW and leakage 0.20 mW.

* Register groups that seldom load and had no gate: in the walker the
  release unit's count FIFOs (4 x 272 flops) and handle FIFO (304 flops),
  which load in under 0.03% of the walk's cycles and drew 1.47 mW, and the
  lookup queue (256 flops, 0.13%, 0.26 mW); in the top the register-bus
  master's fields (about 500 flops that never load in traffic) and the
  count words (68 flops, 0.02%). The top's lane words (768 flops) load in
  nearly every traffic cycle (``lane_valid`` toggles in 0.12% of its cycles,
  so it stays high) and the broadcast words (332 flops) about half. The
  slice's queues, context, expander and departure registers were already
  gated.
* Switching: the slice's lookup banks take their write data from the merge
  of the row read a cycle earlier, so the shared 128-bit write bus follows
  every lookup's row although the banks write only in table writes; its 348
  driving cells draw 0.91 mW per slice (3.6 mW over four slices, 12% of the
  standard cells). The walker's ``count_data`` inputs toggled at about
  425 M/s while the top's ungated count words followed the slices in every
  cycle.
* Cell choice: cells that repair upsized or made SLVT and that keep more
  than 10% of the period at SS at 1.0 GHz: top 1,627 cells (0.21 mW), walker
  1,486 (0.23 mW), slices 4 x 1,286 (7.74 mW, most of it the rebuffers of
  the write bus above).
* Hold buffers on the top's partition paths, 168 in release 1.3 and 319 in
  1.4 (156 on ``u_slice1/lane_data``, 125 on ``u_slice2/lane_data``, 24 and
  3 on slices 0 and 3, 10 on the walker's broadcast, 1 on a slice's read
  data; release 1.3 rebuilt from bc4026a gives 165 on
  ``u_slice2/lane_data``). Cause, measured on both rebuilt layouts at FF:
  the slice's own tree came out 39 ps shorter in the 1.0 GHz rebuild (mean
  insertion 203.1 to 163.7 ps), so its lane outputs leave 42 ps sooner
  (clock-to-output 235 to 193 ps at the fastest bit), while the top, which
  balances its registers to the partitions at SS, moved its lane registers
  only 32 ps earlier (366.7 to 334.6 ps) and slice 1's clock pin 12.7 ps
  earlier: the slice-to-lane hold paths lost 13 to 23 ps, most at slice 1.
* Flow against sign-off at 1.0 GHz (``runs/reports/power-1.4/agreement_*``):
  the worst 20 setup endpoints agree within 4.9 ps in the walker and 0.5 ps
  in the slice; the top differed by 51.0 ps. The cause: an output delay
  given with ``-reference_pin`` is counted by sign-off from the reference
  register's late arrival in setup (early in hold) without reconvergence
  credit, and by the router from the other edge with credit, which read
  ``scan_out[19]`` 42.9 ps apart. With each port's delay moved by that gap
  (commit 2b3aef3) the top agrees within 0.4 ps on these paths.

Changes made and their results
------------------------------

Development run on commit 2b3aef3 (walker and top gated, flow agreement
fixed): ``mre_walker``, ``mre_walker_1ghz``, ``mre_slice``,
``mre_slice_1ghz``, ``mre_walker_eco`` and ``mre_walker_eco_1ghz`` SIGNOFF
PASS; the four tops failed.

=================================  ===================  ===================
Figure                             850 MHz              1.0 GHz
=================================  ===================  ===================
walker cells                       4.611 -> 2.384 mW    5.415 -> 2.798 mW
slice cells (each)                 5.487 -> 5.459 mW    6.488 -> 6.459 mW
top's own cells                    4.472 -> 3.600 mW    5.234 -> 4.219 mW
top + walker + 4 slices            31.03 -> 27.82 mW    36.60 -> 32.85 mW
                                   (-10.4%)             (-10.3%)
walker setup / hold (sign-off)     +23.7 / +7.8 ->      same layout
                                   +9.2 / +9.2 ps
slice setup / hold (sign-off)      +41.1 / +10.0 ->     same layout
                                   +28.6 / +9.0 ps
top setup at SS (sign-off)         +84.8 ps             -3.2 ps (fails)
=================================  ===================  ===================

Open on that commit: the 1.0 GHz tops miss setup by 3.2 ps from
``scan_in[17]`` into slice 3's first scan flop (the rebuilt slice's own
path from that pin grew from 74.9 to 100.7 ps); the top's leakage rose
from 0.0260 to 0.0334 mW and its SLVT cells from 760 to 970; the top has
519 hold buffers on partition paths and 4.80% of its area in hold buffers,
over the 500 and 4% budgets; flat timing in shift mode at FF misses hold
by 0.8 ps on ``desc_data[38]``. Scan shift, four-state reset (RTL and
netlist), node loop, ir-partitions and the floorplan checks passed.

Later commits, judged by flow builds and not by sign-off:

* Top lane words back on the free clock (commit f9e46e5), since they
  load in nearly every traffic cycle.
* SLVT cells of the top swapped back to LVT on the routed wires where they
  keep more than 20 ps (commit 97b4a8d): on a trial build 751 of 771 SLVT
  cells, with the flow's worst setup at 1.0 GHz SS +13.6 ps and hold at FF
  +5.1 ps. The same build put 940 hold buffers on the top's partition paths
  (7.96% of its area), and one with the repair priced for area (``set_opt_config
  -area_per_period 10 -close_reachable 1``, not kept) 627 (5.56%): both over
  the budgets. The hold buffers are the open item of the top.
* Holding the slice's bank write bus still outside table writes (about
  0.9 mW per slice) was tried in two forms, and neither is in the
  sources: zeroing the bus through a gate left one router violation and
  -0.2 ps of setup in the slice; making every entry take the written word
  outside table writes passed the slice's bench, coverage and mutants but
  left 3, on a second build 33, slew misses on nets that the router took
  up to 350 um round for a 23 um hop, which the final stage fails.

Not done
--------

The ECO walker was not made again on a base with the later commits, the
trial mapping was run on no stage of them, the before-and-after tables at
every corner and mode were not made from sign-off runs of a final layout,
and ``make signoff`` was not run from a fresh checkout. The review rows for
the power classes are not written.
