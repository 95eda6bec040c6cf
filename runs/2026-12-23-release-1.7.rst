Release 1.7
===========

Release 1.7 is commit 589371e. It mends one fault of release 1.6 that
corrupts a register or table entry at a fabric reset, and lays the top of
both revisions out again; the walker, the slice and the ECO walker keep
release 1.6's layouts. Its figures come from one ``make signoff`` run on a
fresh clone of that commit beside the project's parent folder, with
``build/`` linked to an empty folder and nothing else running. The run
started at 13:28:36 and took 9,681 s (161 minutes) on the 15-core machine, with four
sign-off runs side by side at four jobs each. It built both revisions from
the RTL to GDS and hand-off views, ran the sign-off command on the ten
configurations, five at 850 MHz and five at 1.0 GHz, and ran the project's
26 own checks on both revisions at both grades. ``make signoff`` ended with
"33 passed, 4 failed", the four being the tops' verdicts. Three of
them were OPEN on the IR item alone; ``mre_top_eco`` was FAIL, because the
out-of-memory killer stopped one OpenROAD tile of its ``routing`` check
(``rules: openroad exited with -9``; the kernel log: ``Out of memory: Killed
process 4562 (openroad.bin) ... anon-rss:6027372kB``) while the four tops
ran side by side. After ``make signoff`` had ended, that configuration was
run again alone on the same build folder with the same command and the
record option, after its rows written by the stopped run had been taken out
of ``runs/signoff.csv`` (see Verdicts). Starting it through ``make
signoff-mre_top_eco`` also started the ECO walker's run again, which was
stopped at once; as it had emptied that run's folder, the ECO walker was
also run again alone before the top. The excerpt of every configuration's report and of the own
checks is in ``runs/reports/release-1.7-signoff.txt``, written by
``scripts/release_excerpt.py`` from the run's build folder.

The MD5 of each level's ``6_final.def``: walker ``df229737``, slice ``e49daf4a`` and ECO walker ``8897d806``
(all three release 1.6's), top ``668f090f`` (the ECO top has the same DEF;
its walker is merged in from the ECO walker's GDS). The development build of
the same commits had given the same files.

The fault mended
----------------

A fabric reset let a waiting write take the reset value of an asynchronously reset master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 stopped the AHB-Lite slave from starting an access from the
second ``clk_fabric`` edge after ``rst_fabric_n`` falls, with a one-flop
sample of the pin (``pin_seen_n``) that gated the start. The slave loads
``bridge_wdata`` from ``ahb_hwdata`` at the edge at which it raises the
request, and the sample that gated that start was taken one edge earlier.
When the pin fell in the ``clk_fabric`` cycle before that edge, the sample
still read it high, while a master whose registers are reset asynchronously
already drove IDLE and its write-data register's reset value. The write was
made with that value, which no master meant to write.

The bridge now samples the pin in ``bridge_live``, a flop of the held
request, at the edge that takes the write data, and the core half performs
no access whose sample reads the pin low: the access goes to no partition,
changes neither SCRATCH nor the top's copy of the enable, and is answered
at once (commit c779248; Top level, Bridge and Resets). ``pin_seen_n`` is
gone, because ``bridge_live`` stops every access raised from the first edge
after the fall. The reset synchronizer's two edges, the wait states and the
handshake table are unchanged; the table's point for a fabric reset is
where the access stands just before the first edge after the fall.

The constraints bound ``rst_fabric_n`` to 50 ps (was one ``clk_fabric``
period), so that the sample sees a fall no later than the write-data flops
see data that changes with it. On the release layout the pin reaches the sample in 17.8 ps (SS, late
derate) and the write data's shortest input path, ``ahb_hwdata[13]`` to
``bridge_wdata[13]``, takes 28.9 ps (SS, early derate), both read with
OpenROAD on the routed DEF and SPEF. The constraints do not bound the
write data's paths from below, and the integration notes ask the chip to
route the fall to the pin no later than the master's data reaches
``ahb_hwdata``. The sign-off configurations list ``bridge_live`` with the
bridge's held data (scheme ``qualified``) and name it in the pin's entry of
scheme ``other``, which the command prints as not verified.

The top bench's ``fabric_reset`` run has a second sweep in which the master
is reset asynchronously: from the fall itself it drives IDLE and a reset
value on ``ahb_hwdata`` (0 in half the steps, 0x085FBB50 with the step
number in the others). The fall moves from 0.15 to 9.9 ns after the address
phase of a write waiting behind a read of ID, in steps of 0.25 ns,
alternately over a SCRATCH write and a write of slice 2's interface entry
0x345, and the pin stays low for nine ``clk_fabric`` cycles. The steps
start a whole common period of both clocks apart, so the write would start
at the same edge in each, and the sweep crosses the cycle before that edge
and the cycle after it. A cut write must leave the old value or write its
own data, and once made at one fall must be made at every later one. On the
RTL of release 1.6 (this bench in a checkout of 29b7efe, ``signoff run
CONFIG --only bench`` for each of the four top configurations):

::

   mre_top:           fail run/test=fabric_reset: BENCH FAIL, after: ERROR cycle 35951: SCRATCH reads 00000000, the master's reset value, after the cut write of 22220014 with the pin falling 5.15 ns into it
                      ERROR cycle 36584: slice 2 interface 0x345 reads 00000000, the master's reset value, after the cut write of 22220015 with the pin falling 5.40 ns into it
                      ERROR cycle 37201: SCRATCH reads 085fbb46, the master's reset value, after the cut write of 22220016 with the pin falling 5.65 ns into it
   mre_top_1ghz:      fail run/test=fabric_reset: BENCH FAIL, after: ERROR cycle 23905: SCRATCH reads 085fbb5a, the master's reset value, after the cut write of 2222000a with the pin falling 2.65 ns into it
   mre_top_eco:       as mre_top
   mre_top_eco_1ghz:  as mre_top_1ghz

Each configuration failed 10 of the 40 cut writes, every fall in one
``clk_fabric`` cycle: 5.15 to 7.40 ns at 850 MHz and 2.65 to 4.90 ns at
1.0 GHz. On this release the run prints, at 850 MHz, ``the cut SCRATCH
write was made in 5 of its 20 steps, from the fall 7.65 ns on`` (and from
7.90 ns for the interface entry), every earlier one dropped, and at 1.0 GHz
made from 5.15 and 5.40 ns on. The earlier sweep of the run, with the
master changing its data at the first edge after the fall, now drops all
33 of its cut accesses (``of 11 steps, 0 made every cut access and 11
dropped every one``); release 1.6 made them in 2 of its 11 steps. A trial
with ``access_live`` stuck at 1 in the core half failed the run
(``SCRATCH reads ddddffff after the cut access, neither the old value
11110000 nor the master's own 22220000``). The top's whole bench, coverage
and mutants were run again on development builds and in this release:
in each of the four top configurations the bench passed all 12 runs,
coverage reached 99.7% of lines (757 of 759) and 99.7% of branches (293 of
294; the slave's lines 87-88, as in release 1.6), and the mutants check
caught 30 of 30 drawn mutants and 19 of 20 control mutants (survivor 104,
as in release 1.6); gate-level simulation passed on the synthesized and
final netlists.

Layout
------

The top's RTL and constraints changed, so the top of each revision was laid
out again from synthesis; the partitions' layouts are release 1.6's (the
same ``6_final.def``). The development layouts that led to the release are
rows of the run table:

1. With the mend alone, the top closed at +0.2 ps of setup at 1.0 GHz in
   the flow (the slices' scan outputs) and +0.3 ps in sign-off, and at
   850 MHz sign-off's worst setup end became the pin's new bound, +8.0 ps.
   Flat timing failed at 1.0 GHz: ``flat_timing: FAIL setup slack -6.3 ps``
   on ``scan_in[19]`` into slice 3, which sign-off read at +21.6 ps. The
   hand-off SDC that flat timing reads had been written with the
   constraints read on the estimated wires, and its port budgets counted
   from ``u_cfg_master.access_addr[0]``, where sign-off, on the extracted
   wires, took ``u_rel_slice.out_data[22]``.
2. A repair margin of 15 ps in the route stage's round on the extracted
   wires, tried by a wrapper in a scratch copy, took the flow's worst end to
   +5.6 ps; flat timing with the old hand-off SDC still read -6.6 ps.
3. The hand-off SDC is now written with the constraints read again on the
   routed level's SPEF (commit 5f2393c). On the first layout it named
   ``u_rel_slice.out_data[13]``, and flat timing passed at +0.6 ps.
4. With both, the top gives the round 15 ps (commit 5f2393c; the walker and
   the slice give none and are unchanged): flow +5.6 ps, sign-off +5.7 ps
   at 1.0 GHz, flat +6.0 ps setup and +5.4 ps hold.

No ECO script or metal-change patch became unneeded: the hairpin ECO of the
walker is release 1.6's (the same DEF), and the ECO top is built on the new
base top as before.

Verdicts
--------

=======================  ============  =========================================  =========
Configuration            Verdict       Open or failed                             Wall time
=======================  ============  =========================================  =========
``mre_walker``           SIGNOFF PASS  none (28 passed)                           846 s
``mre_walker_1ghz``      SIGNOFF PASS  none (28 passed)                           828 s
``mre_slice``            SIGNOFF PASS  none (28 passed)                           1,595 s
``mre_slice_1ghz``       SIGNOFF PASS  none (28 passed)                           1,552 s
``mre_walker_eco``       SIGNOFF PASS  none (29 passed, ``frozen`` with           889 s
                                       ``base_layers``, goals of no cell added,
                                       removed, moved or resized); run again
                                       alone: 30 passed, ``record`` among them    748 s
``mre_walker_eco_1ghz``  SIGNOFF PASS  none (29 passed, as ``mre_walker_eco``)    943 s
``mre_top``              SIGNOFF OPEN  ir, on the pending row (``tool:``);        5,067 s
                                       28 passed
``mre_top_1ghz``         SIGNOFF OPEN  ir, on the pending row (``tool:``);        4,948 s
                                       28 passed
``mre_top_eco``          SIGNOFF FAIL  routing (a killed OpenROAD tile), ir;      4,765 s
                                       28 passed; run again alone:                2,304 s
                                       SIGNOFF OPEN on ir alone, 29 passed
``mre_top_eco_1ghz``     SIGNOFF OPEN  ir, on the pending row (``tool:``);        4,892 s
                                       29 passed
=======================  ============  =========================================  =========

``runs/signoff.csv`` had been emptied for this run, so every configuration
wrote its figures with the record option and its ``record`` check is not
applicable; the rows committed with this record are those of this run, with
``mre_top_eco``'s from its second run. Every other check of the tops passed,
crossings, DRC, LVS, slack, clocks and the levels check among them. The
crossings check printed ``listed with a reason, and not verified:
other/rst_fabric_n``. The four tops running side by side reached the
machine's 47 GB, where two tops had been measured at about 17 GB; the
comment in ``mk/checks.mk`` is release 1.6's and was not measured again.

The tops' IR items, on the pending rows:

::

   mre_top           fail drop/VDD: 2.4931 % (at most 2), 17.5 mV at u_walker (441.504, 195.297)
                     fail drop/VSS: 2.6897 % (at most 2), 18.8 mV at u_walker (441.504, 194.913)
   mre_top_1ghz      fail drop/VDD: 2.9187 % (at most 2), 20.4 mV at u_walker (441.504, 195.297)
                     fail drop/VSS: 3.1489 % (at most 2), 22 mV at u_walker (441.504, 194.913)
   mre_top_eco       fail drop/VDD: 2.4943 % (at most 2), 17.5 mV at u_walker (441.504, 195.297)
                     fail drop/VSS: 2.6909 % (at most 2), 18.8 mV at u_walker (441.504, 194.913)
   mre_top_eco_1ghz  fail drop/VDD: 2.92 % (at most 2), 20.4 mV at u_walker (441.504, 195.297)
                     fail drop/VSS: 3.1503 % (at most 2), 22.1 mV at u_walker (441.504, 194.913)

The project's spread model (``make ir-partitions``, ``make
eco-ir-partitions``) with each top's run and its partitions' runs of the
same grade: 0.50% on VDD and 0.67% on VSS at 850 MHz, and 1.21% and 1.29%
with the worst partition's own drop (``mre_slice``); 0.59% and 0.79% at
1.0 GHz, and 1.41% and 1.51% (``mre_slice_1ghz``). The ECO revision's runs
read the same figures. The ECO check at 850 MHz read the cell powers of the
first ``mre_top_eco`` run, whose ``power`` check had passed.

Own checks
----------

All 26 own checks passed, as did the build of both revisions (``gds``):

=============================  =====================================  =====================================
Check                          850 MHz                                1.0 GHz
=============================  =====================================  =====================================
``make flat-timing``, func     setup +8.0 ps (SS, the reset pin's     setup +6.0 ps (SS), hold +5.4 ps
                               bound; worst clocked path +94.0 ps),   (FF)
                               hold +5.4 ps (FF)
``make flat-timing``, shift    setup +8.0 ps (SS, the reset pin's     setup +8.0 ps (SS, the same path),
                               bound), hold +7.2 ps (FF)              hold +7.2 ps (FF)
``make eco-flat-timing``       passed, func and shift                 passed, func and shift
node loop, base walker         +332.2 ps (30 ps required)             +156.2 ps
node loop, ECO walker          +332.1 ps                              +156.1 ps
``make ir-partitions``,        above                                  above
``make eco-ir-partitions``
=============================  =====================================  =====================================

Checks that do not depend on the grade, each run once: scan shift on all
23 chains of the base and on the ECO walker's, four-state reset on RTL and
netlist, the walk windows of the base and ECO walkers, the floorplan and
scan targets and the layout figures of every level and of the ECO walker,
and the top's hold buffers: 303 in all, 7 on partition paths (budget 500),
1.84% of the top's cell area (budget 4%). The layout figures give SLVT
shares of 19.4% (1,806 cells) in the walker, 0% in the slice and 0.5% (51
cells) in the top.

Before and after
----------------

"Before" is release 1.6 (`Release 1.6 <2026-12-23-release-1.6.rst>`__),
"after" this run. Setup and hold are the sign-off command's, in ps; for the
top, setup is given for the worst clocked path, since the reset pin's new
50 ps bound is now the command's worst setup end at 850 MHz (+8.0 ps at SS,
+19.9 at TT, +26.0 at FF, in both modes). The walker, slice and ECO walker
layouts are release 1.6's (the same ``6_final.def``), and their figures are
unchanged: walker setup +11.2 / hold +10.1, node loop 332.2 / 156.2 ps,
power 45.418 / 53.169 mW; slice +28.6 / +9.0; ECO walker setup +10.6.

==================================  =====================  =====================  =====================  =====================
Figure                              1.6, 850 MHz           1.7, 850 MHz           1.6, 1.0 GHz           1.7, 1.0 GHz
==================================  =====================  =====================  =====================  =====================
top setup, func, SS/TT/FF           96.7 / 183.0 / 226.9   93.7 / 185.4 / 228.9   18.8 / 121.4 / 165.3   5.7 / 112.8 / 167.3
top setup, shift, SS                698.3                  705.1                  522.3                  529.1
top hold, SS/TT/FF                  23.9 / 14.2 / 5.6      20.6 / 11.4 / 5.3      23.9 / 14.2 / 5.6      20.6 / 11.4 / 5.3
flat, func, setup SS / hold FF      94.3 / 5.5             94.0 / 5.4             21.3 / 5.5             6.0 / 5.4
flat, shift, hold FF                7.7                    7.2                    7.7                    7.2
top power (with partitions)         154.362 mW             154.153 mW             180.958 mW             180.713 mW
top placed cells, area              10,516, 1,415.8 um2    10,246, 1,396.8 um2    same                   same
top SLVT cells                      23 (0.2%)              51 (0.5%)              same                   same
top hold buffers (partition)        381 (14), 2.25%        303 (7), 1.84%         same                   same
top IR, command VDD / VSS           2.49% / 2.69%          2.49% / 2.69%          2.92% / 3.15%          2.92% / 3.15%
top IR, spread model (2%)           0.59% / 0.70%          0.50% / 0.67%          0.69% / 0.83%          0.59% / 0.79%
with the worst partition (3%)       1.29% / 1.32%          1.21% / 1.29%          1.52% / 1.55%          1.41% / 1.51%
==================================  =====================  =====================  =====================  =====================

The top's 1.0 GHz setup margin fell from +18.8 to +5.7 ps on the slices'
scan outputs (``u_slice3/scan_out[0]`` to ``scan_out[16]``); the layout
around them moved with the new netlist, and the routed round's 15 ps margin
recovered it from +0.3 ps (Layout). The flat 1.0 GHz setup fell with it.

Not run or not checked
----------------------

- The power breakdown by class (``make power-breakdown``) was not run for
  this release; the power figures are the command's ``power_mw``.
- The sign-off command does not verify the crossing of ``bridge_live``
  from the pin (scheme ``other``). The bench's sweeps run in zero-delay
  simulation, so a fall within the sample's setup window is not simulated;
  the 50 ps bound on the pin and the write data's longer input paths
  (measured on the release layout, not bounded) are the only argument that
  the sample sees a fall no later than the write-data flops see data that
  changes with it.

Commands
--------

::

   git clone <repository> release && cd release     # where signoff lock finds the locked files
   ln -s /var/cache/kasungu-mre/rel17 build           # an empty folder
   make signoff
   python3 scripts/release_excerpt.py --build build --title "..."  > runs/reports/release-1.7-signoff.txt
