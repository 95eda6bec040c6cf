Post-layout checks
==================

Three checks of the routed design complement sign-off. The scan shift
simulation pushes a pattern through every chain of the final netlists, the
four-state simulation shows that no control output of the top is unknown once
a reset has acted, and the flat timing run times the top with the partitions'
own netlists and parasitics in place of their timing views. Each check reads
the results of the layout flow in ``build/<level>/`` and writes its own files
under ``build/post/``. It prints its progress as it runs, and exits non-zero on
a miss, on a missing input and on a run that ends without a verdict.

.. list-table::
   :header-rows: 1

   * - Target
     - Inputs
     - Fails when
   * - ``make scan-shift``
     - ``6_final.v`` and the latest stitching report of every level
     - a chain differs from its stitching, mixes clocks or shifts wrongly
   * - ``make four-state``
     - the RTL and ``tests/cases/reset/mre_reset_tb.sv``
     - a control output is unknown after a reset
   * - ``make four-state-netlist``
     - ``6_final.v`` of every level and the same bench
     - as above, on the final netlists
   * - ``make flat-timing``
     - ``6_final.v`` and ``6_final.spef`` of every level, the top's hand-off SDC
     - negative setup or hold slack, or a loaded net without parasitics
   * - ``make hold-buffers``
     - the top's ``6_final.v``, the cell and partition LEFs
     - over 500 hold buffers on the top's partition paths, or over 4% of
       its cell area in hold buffers
   * - ``make walk-window``
     - the walker's RTL, bench and model, with a probe of the node banks
     - the window in a walker configuration (``from_ns`` to ``to_ns``)
       does not hold exactly the ``sustain`` run's 8,000 node-reading
       cycles at its grade; ``make eco-walk-window`` does the same on the
       patched RTL
   * - ``make power-breakdown``
     - a top's sign-off run and its partitions' runs of the same grade
       (``POWER_RUN``), the layouts' synthesis netlists
     - a run, its power, activity or netlist is missing, an instance of
       the power table is not in the netlist, or the timer fails; it
       writes the power by class, register group, net and repaired cell to
       ``build/post/power/GRADE/``
   * - ``make path-agreement-LEVEL``
     - the level's final layout and its sign-off run of the grade
       (``AGREEMENT_SIGNOFF``)
     - the sign-off run or its timing table is missing; it writes the
       worst 20 endpoints of setup and hold as the flow and sign-off read
       them to ``build/post/agreement/``

``make post-checks`` runs the first, second and fourth. The flat timing run
times the grade that ``GRADE`` names, ``1ghz`` by default, and writes under
``build/post/flat/GRADE/``, and ``make signoff`` runs it at both grades. The targets do not
rebuild the layout, so you run the flow first. The simulator is called through
``SIM_BENCH`` and the timing engine through ``FLAT_STA``, both set in
``mk/scripts.mk``, and ``tools/README.rst`` names the tools behind them.

Scan shift
----------

``scripts/scan_shift.py`` reads the final netlist of a level, and for the top
also those of the walker and the slice, and walks each chain back from
``scan_out[i]``. It passes buffers and inverters, counts every scan flop
(``SDFH``, whose only output ``QN`` inverts) and follows a chain into a
partition and out again through its scan pins. Each chain must start at
``scan_in[i]``, hold exactly the flops, first flop and last flop that the
stitching reported in the level's latest stitching report
(``6_final_scan.rpt`` of an ECO, ``4_cts_scan.rpt`` of the clock stage or
``3_place_scan.rpt``), and have every flop clocked
from the clock port that the report names. The clock trace passes buffers,
inverters and clock gates. At the top, chains 0 to 19 are compared with the
partitions' reports in the order of the interface's scan table.

The script then writes a bench and a file list. Cell behaviour comes from the
kit's LVT and SLVT Liberty files through Yosys ``read_liberty``, because the
kit's Verilog models cover RVT only. Clock gates are wrapped around
``model/cells/ICGx1_ASAP7_75t_L.sv``, since their Liberty function is a
state table, and the memories use ``model/macros/``. The bench holds
``scan_en`` at 1, starts from unknown, and runs each clock at 10 ns. Every
``scan_in`` receives its own pseudo-random stream, one bit a cycle, for the
longest chain plus 64 cycles. Each ``scan_out`` must then give back its stream
exactly a chain length later, inverted when the chain holds an odd number of
flops and inverters. At the top, two further phases run one clock at a time.
A chain of the running clock must shift, and a chain of the stopped clock must
hold its output, so a chain that mixes domains fails in simulation as well as
in the trace.

You can run one level with ``make scan-shift-mre_slice``. ``SCAN_CUT=N`` ties
the scan input of the middle flop of chain ``N`` low in a copy of the netlist,
so you can see the check fail.

Four-state reset
----------------

The bench ``tests/cases/reset/mre_reset_tb.sv`` runs the top with idle inputs
(``ahb_hready`` and every ready high, no valid) from an unknown state. It
asserts both resets from time 0, then the core reset alone, the fabric reset
alone and both again. Each reset is asserted just after a falling edge of its
clock and held for 20 ns (17 ``clk_core`` or 8 ``clk_fabric`` cycles), the
minimum of the interface at the rated clocks.
From the third rising edge after a reset falls, the outputs of its domain are
sampled at every falling edge to the end of the run, which leaves 500
``clk_core`` cycles after each reset. ``desc_ready``, ``rel_valid`` and
``lane_valid`` are sampled on ``clk_core``, ``ahb_hreadyout`` and
``ahb_hresp`` on ``clk_fabric``. Any unknown bit fails the run, and so does a
run with fewer samples than planned. The bench's ``CORE_RESET_CYCLES`` and
``FABRIC_RESET_CYCLES`` set the hold times.

``scripts/four_state.py`` writes the file list. ``make four-state`` runs the
RTL, and ``make four-state-netlist`` runs the final top netlist with both
partitions' netlists and the cell models of the scan shift check.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in sta, one session for each mode and
corner. It reads the corner's LVT and SLVT libraries (SS for ``slow``, FF for
``fast``) and the memories' typical views, links ``mre_top`` with the
partitions' final netlists, and reads the top's SPEF and each partition's
SPEF with ``read_spef -path``. It then reads the top's hand-off SDC of the
mode and grade (``build/handoff/REVISION/mre_top/mre_top_MODE_GRADE.sdc``,
which ``make handoff`` writes), with the clocks propagated and the 5%
derates, and takes the memories' 10% derates from the partitions' SDC
files. The run fails on negative setup
or hold slack, and on any net with loads that lacks parasitics. Outputs that
drive no net are counted and pass. For every partition instance it lists the
worst register-to-register setup and hold paths that cross its pins.

You can run one session with, for example::

    FLAT_MODE=func FLAT_CORNER=slow sta -no_init -no_splash -exit scripts/flat_timing.tcl

``FLAT_SDC`` names another constraint file and ``FLAT_PATHS`` the number of
listed paths. The hand-off SDC gives each port budget the reference register
that the top's own layout gives it, as the sign-off command and the chip's
integration read it. It is written with the constraints read on the
extracted wires, as sign-off reads them. Written on the estimated wires, as
until release 1.6, it named ``u_cfg_master.access_addr[0]`` on a
development layout of release 1.7, where sign-off took
``u_rel_slice.out_data[22]``, and the run read that layout's ``scan_in[19]``
path into slice 3 at -6.3 ps at 1.0 GHz, which sign-off read at +21.6 ps;
written on the extracted wires, it named ``u_rel_slice.out_data[13]`` and
the run passed on the same layout (``runs/2026-12-23-release-1.7.rst``).
Until release 1.5 the run read the top's source SDC,
whose ``at_mean_arrival`` then found the mean clock arrival over every
register of the flat design, the partitions' included. That moved the top's
port budgets with the partitions' clocks: once each partition's clock pin
was delayed (Clocking, Partition clock pins), it took a slice register
638 ps late at SS as the reference of every ``clk_core`` port, and read the
top's ``scan_in[16]`` path into slice 3 at -23.1 ps at 1.0 GHz, against
+13.1 ps with the hand-off SDC on the same layout and +13.4 ps in the top's
own final report. With ``FLAT_SDC=constraints/mre_top_func.sdc`` the run
still reads the source SDC, and fails so on that layout
(``runs/2026-12-22-release-1.5.rst``). The run fails with a missing hand-off
SDC, so ``make handoff`` comes first.

Latest results
--------------

The release 1.7 run (``make signoff`` on a fresh checkout of commit 589371e,
``runs/2026-12-23-release-1.7.rst``) ran every check on the final layouts of
both revisions, and the checks that time the design at both grades. Scan
shift passed on every chain, the four-state runs on RTL and netlist found no
unknown control output, the walk windows held the walk, the floorplan checks
and layout figures passed on every level and on the ECO walker, flat timing
passed in both revisions at both grades, and the top's hold buffers stayed
within their budgets (7 on partition paths, 1.84% of its area). Setup /
hold:

=====  ======  ===============  ===============
Mode   Corner  850 MHz          1.0 GHz
=====  ======  ===============  ===============
func   slow    8.0 / 20.6 ps    6.0 / 20.6 ps
func   fast    26.0 / 5.4 ps    26.0 / 5.4 ps
shift  slow    8.0 / 28.0 ps    8.0 / 28.0 ps
shift  fast    26.0 / 7.2 ps    26.0 / 7.2 ps
=====  ======  ===============  ===============

Each entry is setup / hold. Since release 1.7 the fabric reset pin is
bounded to 50 ps, and that path, from ``rst_fabric_n`` to the first stage of
its synchronizer, is the worst setup path of every entry but func slow at
1.0 GHz; the worst clocked path at the slow corner in the functional mode
reads 94.0 ps at 850 MHz and 6.0 ps at 1.0 GHz, from slice 3's context rows
to the top's scan outputs. The node loop (``scripts/loop_slack.tcl``) keeps
332.2 ps at 850 MHz and 156.2 ps at 1.0 GHz in the base walker, and 332.1 ps
and 156.1 ps in the ECO walker.

Release 1.6 (commit a0d2e2f) read func slow 94.3 / 25.7 ps, func fast
226.1 / 5.5 ps, shift slow 837.4 / 28.0 ps and shift fast 998.4 / 7.7 ps
at 850 MHz, and func slow 21.3 / 25.7 ps at 1.0 GHz.

Release 1.5 (commit f5314d2) read func slow 90.4 / 28.0 ps, func fast
226.6 / 5.5 ps, shift slow 855.7 / 28.0 ps and shift fast 1009.8 / 8.7 ps
at 850 MHz, and func slow 6.1 / 28.0 ps at 1.0 GHz.

Release 1.4 (commit aea704d) read func slow 91.5 / 23.9 ps, func fast
238.9 / 1.9 ps, shift slow 913.9 / 24.9 ps and shift fast 1036.3 / 1.5 ps
at 850 MHz, and func slow 3.5 / 23.9 ps at 1.0 GHz, with the top's source
SDC (Flat timing above). Release 1.3 (commit bc4026a) read func slow 70.4 / 23.3 ps, func
fast 216.4 / 5.0 ps, shift slow 880.9 / 23.3 ps and shift fast 1025.5 /
5.4 ps in the base revision at 850 MHz; timed at 1.0 GHz on the same build
it read func slow -105.6 / 23.3 ps, func fast 150.1 / 5.0 ps, shift slow
704.9 / 23.3 ps and shift fast 849.5 / 5.4 ps.

Release 1.2 (commit 8a7596f) read func slow 77.9 / 26.5 ps, func fast
216.0 / 5.1 ps and shift fast 1053.0 / 4.3 ps in the base revision. In
release 1.3, before the route stage extracted the wires as sign-off does,
the top with spares read -6.0 ps of hold at the fast corner on the
descriptor inputs, and the run failed
(``runs/2026-12-21-top-hold-port-path.rst``).
Release 1.1 (commit af2465a) read func slow 56.2 / 28.2 ps and func fast
206.4 / 8.6 ps in the base revision, and shift fast hold 8.6 ps; release 1.2
pads only the top's hold ends under its margin
(``runs/2026-12-21-top-hold-recovery.rst``). In both releases the worst
setup path at the slow corner is an input path from ``port_ready`` into the
port-ready capture registers (bit 19 in release 1.1, bit 30 in 1.2), each
behind three hold buffers. Release 1.0 (commit 5b2e373) read func slow
56.5 / 28.2 ps and func fast 204.7 / 8.7 ps.

The rest of this section gives the first runs in detail.

The figures below come from the final netlists whose MD5 sums begin with
``bca5008a`` (walker), ``e5b80a45`` (slice) and ``cc5eeceb`` (top), and for
flat timing also from the SPEF files ``86fe4c51``, ``dded7ff2`` and
``3b76f846``.

Scan chains, from ``make scan-shift`` (3 s, 3 s and 12 s for walker, slice
and top). Every chain passed, at its own level and through the top.

======  ==============  ==========  =====  =========  ==============
Chains  Registers       Clock       Flops  Inverters  Output
======  ==============  ==========  =====  =========  ==============
0       walker          clk_core    631    10         inverted
1       walker          clk_core    632    12         not inverted
2       walker          clk_core    631    0          inverted
3       walker          clk_core    632    2          not inverted
4-19    slice s, chain  clk_core    1483   4, 2, 2,   inverted
        0 to 3                             2
20      top             clk_core    991    0          inverted
21      top             clk_core    992    0          not inverted
22      top             clk_fabric  108    0          not inverted
======  ==============  ==========  =====  =========  ==============

Four-state reset, from ``make four-state`` and ``make four-state-netlist``:

=========  ============  ===============  ==============  ============
View       Reset hold    clk_core checks  clk_fabric      Unknown
                                          checks
=========  ============  ===============  ==============  ============
RTL        4 cycles      2030             954             none
netlist    4 cycles      2030             954             499
netlist    8 cycles      2057             966             none
netlist    12 cycles     2087             980             none
netlist    20 ns         2066             971             none
=========  ============  ===============  ==============  ============

The first runs held each reset for four cycles of its own clock, and the
netlist run failed. After the power-up reset, ``desc_ready`` was unknown from
15.3 ns on. The unknown starts in the fabric half of the bridge.
``bridge_req`` is cleared only by the core reset seen through the fabric
synchronizer, which takes three ``clk_fabric`` edges. With a core reset of
four ``clk_core`` cycles (4.7 ns), the core domain left reset while its
request synchronizer still held the uncleared value, so the register bus
master took an unknown request and drove ``cfg_req`` unknown for a cycle. In
silicon that is a register access with an undefined address and data right
after power-up. The RTL run showed the same unknown ``cfg_req``, but the
``if`` statements in front of the walker's registers treat it as false. The
interface requires each reset to be held for eight cycles of the slower
clock, 20 ns at the rated clocks, and the bench holds it for exactly that, so
the run named 20 ns is the check.

Flat timing, from ``make -j4 flat-timing`` (4.5 minutes with the four sessions
side by side, each 148 s to 273 s):

=====  ======  =========  =======  ========  ========
Mode   Corner  Setup WNS  Setup    Hold WNS  Hold TNS
                          TNS
=====  ======  =========  =======  ========  ========
func   slow    51.4 ps    0        22.5 ps   0
func   fast    214.7 ps   0        5.9 ps    0
shift  slow    925.4 ps   0        28.8 ps   0
shift  fast    1043.9 ps  0        1.8 ps    0
=====  ======  =========  =======  ========  ========

The worst setup path at the slow corner lies inside the walker, from
``u_release.g_count[1].u_count.read_pointer[2]`` to
``u_release.u_slice.out_data[16]``. The worst hold paths are inside a slice
lane queue (5.9 ps, func at the fast corner) and from ``desc_data[54]`` to
the descriptor pin slice (1.8 ps, shift at the fast corner). In the shift mode
the worst setup path is the fabric-to-core bridge crossing, which keeps its
functional bound of one ``clk_core`` period.

The worst register paths across each partition boundary in the functional
mode, with the slack at the slow corner for setup and at the fast corner for
hold. Names inside a partition are given without its instance name.

==========  =====  ======================================================  ========
Partition   Check  Path                                                    Slack
==========  =====  ======================================================  ========
u_walker    setup  ``u_loop.bcast_data[25]`` to the top's                  234.3 ps
                   ``bcast_data[25]``
u_walker    hold   ``u_release.u_slice.out_data[9]`` to                    27.2 ps
                   ``u_rel_slice.out_data[9]``
u_slice0    setup  ``u_lookup.count_data[5]`` to ``count_data[5]``         372.4 ps
u_slice0    hold   ``ready_capture[0]`` to                                 39.3 ps
                   ``u_departure.ready_register[0]``
u_slice1    setup  ``u_lookup.count_data[1]`` to ``count_data[18]``        575.0 ps
u_slice1    hold   ``u_departure.lane_old[94]`` to ``lane_data[286]``      47.0 ps
u_slice2    setup  ``slice_rst_n[2]`` to                                   630.9 ps
                   ``g_lane[0].u_queue.count[3]``
u_slice2    hold   ``u_departure.lane_old[82]`` to ``lane_data[466]``      46.8 ps
u_slice3    setup  ``u_cfg_master.cfg_wdata[153]`` to                      555.7 ps
                   ``u_registers.request_wdata[25]``
u_slice3    hold   ``ready_capture[48]`` to                                33.6 ps
                   ``u_departure.ready_register[0]``
==========  =====  ======================================================  ========

Seen to fail
------------

Each check was run once on a bad input:

* ``make scan-shift-mre_top SCAN_CUT=21`` cut chain 21 at
  ``bcast_data[287]``. The trace reported the cut and the simulation gave 582
  mismatches on chain 21, so the target failed. The walker's chain 1, cut the
  same way, gave 35 mismatches.
* A copy of the top netlist with ``u_ahb_slave.ahb_hrdata[5]`` clocked from a
  ``clk_core`` leaf failed both the clock trace of chain 22 and its
  simulation (34 mismatches).
* A copy of ``mre_ahb_slave.sv`` without the reset of ``ahb_hresp`` made the
  RTL reset run report ``ahb_hresp`` unknown and fail.
* ``FLAT_SDC`` with ``clk_core`` at 1000 ps gave a setup WNS of -124.6 ps and
  TNS of -1048.2 ps at the slow corner, and the run failed.
* ``make walk-window WALK_CONFIGS="signoff/mre_walker.toml=1.0"`` judged
  the 850 MHz window at the 1.0 GHz period: the reads fell outside the
  configured window and the check failed.
* ``make power-breakdown POWER_RUN=/tmp/none`` and
  ``make path-agreement-mre_walker AGREEMENT_SIGNOFF=/tmp/none`` named
  runs that do not exist, and both failed.

Not covered
-----------

The scan shift check compares chains with the stitching report, not with an
independent plan of which register belongs to which chain, and it does not
test capture. The four-state bench drives idle inputs only, so an unknown that
needs traffic to reach an output is not seen. The flat runs read the
memories' typical views at both corners, so their paths through the memories
are estimates, and crosstalk is not analyzed.

Static IR drop with distributed partition currents
--------------------------------------------------

``scripts/ir_partitions.tcl`` runs in openroad and computes the top's static
drop on each rail. It reads ``build/mre_top/6_final.def`` with the LEFs of
the layout flow, sets the layer resistances that the sign-off command's IR
check uses, and takes each cell's power from ``power/instances.tsv`` of the
top's sign-off run. By default that is the newest run under
``build/signoff`` that read the same DEF. A run of another layout serves only
when it names at least 98% of the cells, and the script says so. Each
partition draws the ``power_mw`` of its own run in ``build/signoff/mre_walker``
and ``build/signoff/mre_slice``. Each rail is fed at the bump points of
``signoff/mre_top_power.toml`` alone. The check fails when the drop on a rail
exceeds 2.0% of 0.7 V (``IR_LIMIT`` sets another limit), and also on a
missing input, an unparsed line or a solver error. It prints each rail's
worst drop with its place, and the worst point on each partition's pins.
It also reads each partition's own drop on the rail from the IR items of its
run, adds the worst of them to the top's drop, and fails when the sum
exceeds the specification's 3% (``IR_TOTAL_LIMIT`` sets another).

The sign-off command's solver joins all of a partition's current in one node,
which it ties to the centre of each supply pin shape. The walker's whole
current then enters the top's grid on one line across the middle of its
250 um M6 pins, and each slice's on one line across its M5 pins. That model
read 7.16% on ``VDD`` and 6.55% on ``VSS`` on release 1.0's top, whose M8
stopped short of the walker, and 2.28% and 3.17% on release 1.1's, with M8
completed over it (``runs/2026-12-21-release-1.1.rst``). In the chip, the
current leaves each pin at every via of the partition's own straps, which
cross it every 5.4 um. The script therefore keeps each pin shape as a wire of
the rail and takes the partition off the rail. It places a terminal cell every
5.4 um along each pin shape, and the partition's current is shared evenly
among them. No current passes between two pins inside a partition, so the
model errs on the high side.

``make -j2 ir-partitions`` runs one session for each rail and writes the logs
and voltage files under ``build/post/ir/GRADE/``. It takes the cell powers of
the top's sign-off run of the grade that ``GRADE`` names (``mre_top`` or
``mre_top_1ghz``) and each partition's power and own drop from its run of the
same grade, since both grades judge the same layout and the 850 MHz runs would
read about 15% low at 1.0 GHz. ``IR_RUN``, ``IR_WALKER_RUN`` and
``IR_SLICE_RUN`` name other runs. ``make -j2 eco-ir-partitions`` does the same
for the ECO top with the ECO runs. ``IR_TAP_PITCH`` sets the spacing of the points along a pin;
one longer than the pins leaves one point at each pin's centre, which is the
sign-off command's model. ``IR_UNMATCHED`` sets the share of the top's cells,
2% by default, that may lack a power, so that a placed layout can be judged
with a routed run's powers.

The latest runs, in the release 1.4 run, read the routed top of release 1.4
(DEF MD5 ``6ea35e17``) at each grade, with the cell powers of the top's
sign-off run of that grade (4.47 mW in the top's cells at 850 MHz, 5.23 mW
at 1.0 GHz), the walker at 47.67 mW and 55.82 mW and each slice at
24.09 mW and 28.04 mW, from the partitions' runs of the same grade. The
walker's current was spread over 874 points on each rail and each slice's
over 544.

=======  ====  ==========  =====  ==============================  =====================
Grade    Rail  Worst drop  Share  Worst place (um)                Partition pins, worst
=======  ====  ==========  =====  ==============================  =====================
850 MHz  VDD   3.78 mV     0.54%  ``clkbuf_11_1_0_clk_core``,     walker 3.62 mV
                                  (142.94, 49.95)
850 MHz  VSS   5.71 mV     0.82%  ``clkbuf_13_5_0_clk_core``,     walker 4.59 mV
                                  (428.33, 251.10)
1.0 GHz  VDD   4.43 mV     0.63%  ``clkbuf_11_1_0_clk_core``      walker 4.24 mV
1.0 GHz  VSS   6.70 mV     0.96%  ``clkbuf_13_5_0_clk_core``      walker 5.38 mV
=======  ====  ==========  =====  ==============================  =====================

All rails pass at both grades. With the slice's own drop, the worst
partition on both rails (0.70% and 0.61% at 850 MHz, 0.82% and 0.72% at
1.0 GHz), the two levels reach 1.24% and 1.43% at 850 MHz and 1.46% and
1.67% at 1.0 GHz, against 3%. Each session took about 3 minutes. The ECO
top reads the same to within 0.01%. Release 1.3's top read 0.51% and 0.75%
at 850 MHz, worst at a walker pin and at ``u_desc_slice.out_data[61]``.

Release 1.3's top with the slice's own drop reached 1.22% and 1.36%.
Release 1.2's top read 0.55% and 0.77% (1.25% and 1.38%
together). Each session took about 3 minutes. Release 1.1's top, with
2,313 more hold buffers than release 1.2's, read the same as release 1.2's
to within 0.01 mV. On release 1.1's layout with
``IR_TAP_PITCH=1000`` the script reads 2.51% on VDD and 3.49% on VSS, both at
the walker's pins on their centre line (x = 438.912 um), against the sign-off
command's 2.28% and 3.17% there. Release 1.0's layout, without M8 over the
walker, read 1.84% and 1.62%, both at walker pins.

The check was seen to fail three ways. With ``IR_LIMIT=1.0`` the ``VDD``
session reported 1.74% over the limit and failed. A copy of the bump file
without the ``VSS`` points failed before reading the layout, because ``VSS``
had no feed point. The first sign-off run of the top, from an older DEF, left
25539 of 205698 cells without a power, and the run failed. The placed top
of release 1.1, read with the routed run's powers, left 584 of 17,622 cells
without a power and failed; ``IR_UNMATCHED=5`` let it be judged. With
``IR_TOTAL_LIMIT=1.0`` the VDD session reported 1.25% together, over the
limit, and failed.

Hold buffers of the top
-----------------------

``scripts/hold_buffers.py`` counts the hold buffers of the top's routed
netlist (instances named ``holdN``) by the path that each serves: a scan hop
feeds scan inputs only, a port path starts or ends at a port, a partition
path at a pin of a partition, and the rest are functional. It lists the
partition class by partition pin, sums the area (and, given the sign-off
run's ``power/instances.tsv``, the power) of each class, and fails above the
top's budgets of release 1.2: 500 buffers on partition paths and 4% of the
top's standard-cell area without fill, taps and spare cells. It also fails on a netlist
without the top module, a cell without a LEF size, or a hold buffer without
a power in the given file. ``make signoff`` runs it with the top's sign-off
run (``hold-buffers`` in ``build/signoff-all``).

On release 1.4's layout it counts 528 hold buffers, 2.96% of 1,363.0 um2,
319 of them on partition paths (156 on ``u_slice1/lane_data`` and 125 on
``u_slice2/lane_data``); release 1.3's counted 417, 2.53% of 1,344.6 um2,
168 on partition paths; release 1.2's counted 308, 1.84% of
1,333.6 um2, 104 on partition paths (``runs/2026-12-21-top-hold-recovery.rst``).
With ``HOLD_PARTITION_BUDGET=100 HOLD_SHARE_BUDGET=1.0`` the same layout was
reported over both budgets and the target failed.

Two reports go with it. ``make hold-ends`` groups the ends that the route
stage found under the hold margin before its last repair
(``5_route_hold_ends_CORNER.rpt``) by register, and fails on a line that it
can't read; a file with one stray line failed. ``make hold-paths`` takes the
two worst hold paths of each partition interface apart in the flat netlist
(``scripts/hold_paths.tcl``): clock arrivals, the partition's own insertion,
where the clock paths part, skew, the derates' cost and the data path with
and without the top's hold buffers. It fails when a group has no path or a
report can't be read.
