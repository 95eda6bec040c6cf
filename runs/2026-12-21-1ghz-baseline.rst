Release 1.3 at 1.0 GHz
======================

Before any change for the 1.0 GHz grade, release 1.3's routed layouts (commit
bc4026a, the release build) were timed with a 1.0 ns core period. Two sets of
constraints were used. The first keeps every figure of the 850 MHz
constraints and only shortens the period, so the partitions' port budgets stay
25% inside. The second is the grade's constraints as committed in ce3be26,
where a partition keeps the 294 ps and 588 ps of the 850 MHz grade inside
(`Timing constraints <../doc/constraints.rst>`__, Partition ports).

The sign-off figures come from ``signoff run signoff/LEVEL_1ghz.toml --only
timing`` on that build, with each set of constraints in turn. The classes come
from ``scripts/grade_paths.tcl`` on the same DEF and the sign-off command's
``parasitics/SS.spef``, one worst path for each setup endpoint under zero, and
``scripts/path_classes.py``. The flat figures come from ``make flat-timing``
with ``GRADE=1ghz`` on the same build. The class report is in
``runs/reports/1ghz-baseline-classes.txt``.

Sign-off timing
---------------

==================  ==========================  ==========================  =============
Level               Setup, 850 MHz percentages  Setup, grade constraints    Hold (FF)
==================  ==========================  ==========================  =============
mre_walker          -105.6 ps, 659 of 6,196     -105.6 ps, 15 of 6,196      +10.9 ps
mre_slice           -40.7 ps, 56 of 12,536      -40.7 ps, 1 of 12,536       +7.7 ps
mre_walker_eco      -105.9 ps, 670 of 6,200     -105.9 ps, 15 of 6,200      +10.9 ps
mre_top             +4.4 ps (own paths)         not run                     +5.2 ps
flat, func          -105.6 ps                   not run                     +5.0 ps
==================  ==========================  ==========================  =============

The top's own paths pass, but its ``min_period`` check fails on the
partitions' views: the walker's internal paths need 1.106 ns and each slice's
1.041 ns. Shift mode has no endpoint under zero at any level. Flat timing
fails only inside the walker; its worst leg across a partition boundary, the
broadcast from the walker to the top's register for slice 0, keeps 88.4 ps,
and every other leg keeps over 200 ps. The class report lists one path for
each endpoint pin and finds 519 walker endpoints under zero where sign-off
counts 659; the difference was not traced.

Path classes
------------

With the 850 MHz percentages, at the slow corner:

==============================  ======  ========  =======  ======  ======  ======
Class (level)                   Ends    Worst     Cell     Wire    Skew    Derate
==============================  ======  ========  =======  ======  ======  ======
release count path (walker)     15      -105.6    99%      1%      -15.1   61.5
pin slices and partition ports  504     -24.1     98%      2%      -29.0   28.1
(walker)
pin slices and partition ports  42      -17.6     100%     0%      -56.3   39.7
(slice)
lookup parity check (slice)     1       -40.7     93%      7%      -18.9   63.7
top's port paths (top)          2       -3.8      71%      29%     -371.9  55.4
hairpin rule's ends (ECO)       1       -44.9     89%      11%     -20.2   41.6
==============================  ======  ========  =======  ======  ======  ======

Cell and wire are shares of the data path, and skew and derate are in ps
(skew as the capture clock's latency less the launch clock's, derate as the
slack the path gains without derates). The memory reads, the node loop, the
lane queues, the edit lanes, the register bus and the bridge have no
endpoint under zero. The node loop keeps 235 ps at 1.0 GHz (411 ps at
850 MHz). The walker's worst port path runs from ``credit_packet[1]`` to
``u_loop.start_credit_ok``, and the slice's from ``rdy_port[11]`` to
``u_departure.ready_register[11]``, both through buffers from the pin with the
capture register up to 56 ps ahead of the mean clock arrival.

The hairpin rule's four ends are worst from ``rst_n`` (``rst_n`` to
``u_regs.cfg_rdata[3]``), whose outside budget shrinks with the period under
the 850 MHz percentages. With the reset keeping its 588 ps inside, all four
ends keep at least 43.1 ps at 1.0 GHz, against 39.8 ps at 850 MHz. The
plan's estimate of about -136 ps scaled the whole period onto the rule's own
path, which is a reset path.

Where each class is fixed
-------------------------

==============================  ============================================
Class                           Fix
==============================  ============================================
release count path              RTL, the count heads of the release FIFOs
                                registered a cycle ahead
lookup parity check             RTL, the parity of every word of the row
                                taken before the select
pin slices and partition ports  constraints, the partition's inside time kept
                                in ps, since flat timing shows the top's
                                wire with at least 88.4 ps to spare
top's port paths                floorplan and scan stitching once the
                                slices are placed for 1.0 GHz (see below)
hairpin rule's ends             none needed on release 1.3's placement; each
                                new base is judged by a trial mapping of the
                                gate list at placement
==============================  ============================================

The flow alone, rerun at 1.0 GHz on the unchanged RTL, closed both
partitions' own paths (walker +28.4 ps, slice +0.1 ps at the slow corner
after routing) by upsizing and by SLVT cells, the walker at 23.6% SLVT against
the 25% bound. The RTL changes give that margin back. The top placed on those
slices missed 1.0 GHz by 67.2 ps on eight functional-mode paths from the
top's ``scan_in`` pins on its west edge to the scan inputs of the two eastern
slices, which lay at the east end of each slice's north edge with their
chains' first flops up to 140 um further inside. The slice's scan pins now
sit at the west end of its north edge, and each chain is cut open where its
ends lie nearest its scan pins.
