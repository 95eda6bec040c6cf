Closing the layouts at 1.0 GHz
==============================

This record follows `Release 1.3 at 1.0 GHz <2026-12-21-1ghz-baseline.rst>`__
from the first flow run at the 1.0 ns period to the layouts of release 1.4.
Every level was rebuilt from synthesis with ``GRADE=1ghz``, four threads,
in the working build folder. Figures marked "flow" are the stages' own
reports, with OpenROAD's extraction; sign-off figures are in the release
record.

Synthesis and repair at the grade's period
------------------------------------------

The walker's release count path (-105.6 ps) and the slice's parity check
(-40.7 ps) were timed on netlists mapped for 1.176 ns. Synthesized and
repaired at 1.0 ns with the RTL unchanged, both close: the walker's first
routed run kept +28.4 ps and the slice's +0.1 ps (flow, slow corner), with
the walker at 23.6% SLVT after the clock stage against the 25% bound. Two RTL
restructures were built and timed beside this and left out:

==============================  ===========================  ============================
Change                          Gain on its path             Why it was left out
==============================  ===========================  ============================
registered count heads in the   release path +55.8 to        68 more flops, and the
walker's count FIFOs, and a     +164.8 ps routed; walker     written-out adder leaves a
written-out four-way adder      WNS 29.1 to 24.5 ps          mutant (a generate bit stuck
                                                             at 0) that the locked bench
                                                             can't reach
a one-hot bank and word select  parity endpoint +111.1 to    531 more cells, and the
for the lookup row, decoded a   +150.9 ps routed; slice WNS  slice's routed WNS fell from
cycle early, the write merge    36.9 to 5.3 ps, on port      36.9 to 5.3 ps as the port
per bank, and the copy count    paths that moved with the    paths moved with the new
gated after the checks          placement                    placement
==============================  ===========================  ============================

Both passed the walker's or the slice's bench, coverage, mutants,
equivalence and the sign-off command's RTL check in their own build folders,
and were timed by the flow at 1.0 GHz (placement and route stages). The
layouts of release 1.4 keep the RTL of release 1.3.

Outlines
--------

Synthesis at 1.0 ns gave the walker another cell area, and its floorplan,
which sized the core at 50% utilization, came out 0.216 um narrower than
released. The walker's core is now held at the released 250.128 um and the
slice's at the released 120.15 um, so every level keeps its die area and
the top keeps its pins and partition places.

Spare cells
-----------

In the walker placed at 1.0 GHz, two registers of a square with fewer than
eight registers lay 45.1 um from the nearest group, over the 40 um reach, and
the placement stage failed. Such a square now gets a group of its own when
one of its registers is out of reach (``spare_r10`` in the walker, two
registers).

Ports
-----

The clock and route stages' repair at 1.0 GHz hung a majority gate on the
walker's ``count_valid[3]`` beside its buffer, and took the buffers off the
top's ``ahb_haddr[1]`` and ``rst_core_n``. The sign-off command's
``electrical`` check fails a port that meets logic. After each repair the
flow now moves such loads behind the port's buffer, or behind a new buffer
at the pin, and the route and final stages fail on a port that meets logic
(``keep_port_buffers``, ``check_port_buffers``).

Top scan paths
--------------

With the slices placed for 1.0 GHz, eight functional-mode paths from the
top's ``scan_in`` pins into the two eastern slices missed by up to 67.2 ps
(flow). The top's scan pins are on its west edge, and the slices' were at the
east end of their north edges, over 550 um away for the farthest slice, with
their chains' first flops up to 140 um inside. The slice's scan pins now sit
from 2 to 20 um along its north edge, and each chain in clock-leaf order is
cut open where its first flop lies nearest its scan input and its last
nearest its scan output. The ``mre_top_1ghz`` sign-off's slack check then
passed. In the release 1.4 run the worst of these paths, ``scan_in[16]`` to
slice 3's ``scan_in[0]``, keeps +1.0 ps in that sign-off and +3.5 ps in flat
timing (`Release 1.4 <2026-12-22-release-1.4.rst>`__). The flow's own final
report of the same layout reads the top at -3.9 ps, on the output path from
``u_slice3/scan_out[3]`` to ``scan_out[19]``, which the sign-off command
reads at +39.0 ps; the difference was not traced.

The one hop that closes a turned chain spans the chain. In the slice two
such hops reached 400 ps and 351 ps of slew against 320 after routing, which
the sign-off command's ``electrical`` check failed and the flow only
reported. The route stage now repairs slew and capacitance on the extracted
wires, and the final stage fails on any miss.

Hairpin ECO
-----------

Two rebuilds of the base renamed or inverted synthesized nets that the gate
list named: repair renamed ``rst_n & node_valid`` and replaced the inverter
on one bank select. Synthesis now names made-up nets by what they compute,
the rule takes the bank selects and ``node_valid`` from their registers' QN
through spare inverters, and the walker's flow keeps the three remaining
decode nets of the gate list from repair. On the rebuilt base the ECO uses
49 spares (47 gates, 2 flops), changes 114 nets and adds 2,737.7 um of wire,
adds, moves, removes and resizes no cell, and keeps 54.2 ps of setup and
16.1 ps of hold at its ends at 1.0 GHz (flow). The sign-off command's
``equiv``, ``rtl`` and ``frozen`` checks of ``mre_walker_eco`` pass on it.
The trial at placement (``make eco-trial``) reads +10.7 ps at the rule's ends
on the same base with ideal clocks and placement estimates.
