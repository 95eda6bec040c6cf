Top hold on the descriptor input: flow against sign-off
=======================================================

Release 1.2's top signs off with +2.75 ps of hold at the fast corner, on the
path from the port ``desc_data[0]`` into ``u_desc_slice.skid_data[0]``. The
endpoint is a flip-flop of the top's descriptor pin slice (``mre_reg_slice``),
so no partition lies on the path. The route stage repairs hold at the top to
5 ps, and its repair left this path alone. This record takes the two timers
apart on that path and tests a change to the flow.

All figures come from a clone of commit 973ac55 with an empty build folder,
built with ``make -j2 views-mre_walker views-mre_slice FLOW_THREADS=4`` and
``make final-mre_top FLOW_THREADS=4``. The top's ``6_final.def`` has the
release's MD5 (``f26afec2``). Sign-off figures are from
``signoff run signoff/mre_top.toml --only slack -j 4`` on that clone.

The path in both timers
-----------------------

The final stage reports +5.2 ps as the top's worst hold at the fast corner,
but that is a lane path (``u_slice1`` to ``lane_data[359]``). Timed as the
final stage times it, the descriptor path reads +7.83 ps in the router's
timer, and it was not among the 269 ends under the margin before the route
stage's last repair (``5_route_hold_ends_fast.rpt``). The gap to sign-off is
therefore 5.08 ps.

The sign-off command's report (``timing/func/FF/hold.rpt``, in ns):

::

                       0.0119    0.0003    0.3360 ^ ready_capture[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.3360 v input external delay
        1    0.3100    0.0039    0.0004    0.3364 v desc_data[0] (in)
        1    2.1496    0.0178    0.0149    0.3514 v input2042/Y (HB1xp67_ASAP7_75t_L)
        2    3.2305    0.0255    0.0219    0.3732 v load_slew3513/Y (HB1xp67_ASAP7_75t_L)
        1    0.7280    0.0066    0.0167    0.3899 v _07128_/Y (AO32x1_ASAP7_75t_L)
       ...
                       0.0140    0.0003    0.3738 ^ u_desc_slice.skid_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.0027   slack (MET)

==============================  =======================  =======================
Path figure (ps)                Router's timer           Sign-off
==============================  =======================  =======================
reference register of the       ``u_cfg_master.``        ``ready_capture[27]``
input delay                     ``cfg_addr[11]``
reference clock, early          334.95                   336.01
port to ``D``                   59.62                    53.95
``input2042`` (with its wire)   17.32                    14.92
``load_slew3513``               24.42                    21.86
``_07128_``                     17.42                    16.69
capture clock, late             373.19                   373.76
uncertainty, library hold       8.00, 5.55               8.00, 5.45
slack                           +7.83                    +2.75
==============================  =======================  =======================

The two nets behind the port buffer carry 2.63 and 2.95 fF in the flow's
``6_final.spef`` and 1.87 and 2.35 fF in the sign-off command's
``parasitics/FF.spef``. Over the whole top the router's extraction gives
28,777.8 fF against 26,256.0 fF (9.6% more, 14% for the median net), with
resistance 1.6% lower. Both read the platform's one rules file. Without
the fill cells the router's figure is 8.8% high, its older extraction
engines give 8.3%, and OpenROAD's own values for coupling reach, context
depth and coupling threshold change nothing. A context of one layer brings
the two path nets within 3.5% of sign-off's and the total to 2.6% under, but
that setting has no ground in the rules and was not pursued.

Contributions
-------------

Each factor was changed alone, once in a rebuilt sign-off session and once
in the router's timer. The sign-off session runs OpenROAD as the command
does (Liberty, the layout, the SPEF, the constraints, the SPEF again) and
gives +2.75 ps. The router's session reads the stage's views, database,
constraints and ``6_final.spef`` for each corner and gives +7.83 ps.

==========================================  ==========  =======  ==========  =======
Factor                                      From sign-off        From the flow
------------------------------------------  -------------------  -------------------
                                            Slack       Change   Slack       Change
==========================================  ==========  =======  ==========  =======
none                                        +2.75                +7.83
parasitics (the other timer's SPEF)         +8.18       +5.43    +5.02       -2.81
constraints read in the other's order       +5.10       +2.35    +8.21       +0.38
both corners in one session, or the fast    +2.70       -0.05    +7.83       0.00
corner alone
the flow's Liberty list (LVT, SLVT) in      +2.75       0.00     not run
place of the command's (RVT, LVT, SLVT)
on-chip variation mode not set              +2.75       0.00     not run
parasitics, order and corners together      +7.90       +5.15    +2.73       -5.10
(from sign-off with the flow's Liberty
list too)
==========================================  ==========  =======  ==========  =======

With sign-off's parasitics and order but both corners loaded, the router
reads +2.60 ps. The timers themselves differ by 0.02 ps (+2.73 against
+2.75). The other factors add nothing on this path:

* Driver and load are the constraints' ``BUFx2_ASAP7_75t_L`` and 5 fF in
  both. The sign-off configuration's port driver and load are limits that
  its ``sdc`` item compares, and its session keeps the constraints' own
  (``effective.sdc``). The port reads a 3.92 and 3.90 ps slew, so the fast
  cell drives it in both, although the flow's written constraints name the
  slow library.
* The derates and uncertainties are the same lines of the constraints.
* The slice's fast view is not on the path, and both timers read the same
  file. In the rebuilt sign-off session the views written by the change below
  moved the released top's worst lane path by 0.1 ps (+5.05 to +4.95 ps).
* The clock latencies differ by the parasitics of the clock nets, counted
  above (capture 0.57 ps later in sign-off).

The two factors that count are not additive. The port budget counts from the
register nearest the mean clock arrival when the constraints are read. The
flow reads them before any parasitics and takes ``u_cfg_master.cfg_addr[11]``.
On sign-off's parasitics that register lies 1.9 ps after the mean of the
1,983 registers, which makes the input arrive 2.4 ps later than from
``ready_capture[27]``, the register sign-off takes. On the router's
parasitics it lies near the mean, and reading the constraints later changes
the flow's own figure by only 0.4 ps. Either difference alone keeps the flow
at +5.02 ps or more, over its 5 ps margin.

Cause and change
----------------

The cause is in the flow, not in the constraints. The route and final
stages time and repair on the router's own extraction, which gives more
capacitance than sign-off's, and they read the constraints before the
parasitics, so the port budgets take their reference register from
unextracted wires. The constraints, port budgets, margins, uncertainties
and derates are the same in both timers.

The change extracts each stage's DEF with OpenROAD, with the kit's via
resistances, as the sign-off command does, and reads the constraints again
on the extracted wires (``extract_corners`` in ``flow/lib/procs.tcl``, a new
``flow/lib/extract.tcl``, and that file added to ``FLOW_LIB`` in the
Makefile). It reaches every level, the ECO stage included.

It was tried twice. The top alone ran its route and final stage scripts again
from release 1.2's clock-tree database, with the partitions as released. A
second clone with the change and an empty build folder built all three
levels through ``make -j2 views-mre_walker views-mre_slice`` and
``make final-mre_top``, and each level then ran the sign-off command's slack
item.

=====================================  ==============  ==============  ==============
Top                                    Release 1.2     Top alone       All levels
=====================================  ==============  ==============  ==============
flow, worst hold at fast (ps)          +5.2            +5.1            +5.2
flow, ``desc_data[0]`` path (ps)       +7.83           +13.17          +15.25
sign-off, worst hold at FF (ps)        +2.75           +5.13           +5.20
sign-off, ``desc_data[0]`` path (ps)   +2.75           +13.49          +15.44
sign-off, worst setup at SS (ps)       +91.4           +96.3           +75.1
flow, worst setup at slow (ps)         +72.8           +49.3           +63.3
ends under 5 ps before the last        269             271             434
repair, fast
hold buffers (partition paths),        308 (104),      303 (103),      465 (233),
share of cell area                     1.84%           1.83%           2.64%
placed cells, cell area (um2)          9,685, 1,333.6  9,680, 1,333.4  9,749, 1,344.6
route and final stage time (s)         28 and 9        67 and 31       66 and 32
=====================================  ==============  ==============  ==============

The flow and sign-off then agree within 0.4 ps on the descriptor path and
on the worst end. In the full build the partitions' ``6_final.def`` files
keep the release's MD5 (walker ``149f332e``, slice ``c5a2652b``) and their
slack items give the release record's setup and hold (walker +20.1 and
+8.9 ps, slice +21.8 and +8.4 ps). Their timing views change with the new parasitics, so
the top's synthesis and everything after it changed too (worst slack after
synthesis +123.6 ps against +81.9 ps), and that layout needed 465 hold
buffers, within the budgets of 500 on partition paths and 4% of the area.

Commands
--------

::

   git clone /work/main <clone>; mkdir <build>; ln -s <build> <clone>/build
   make -j2 views-mre_walker views-mre_slice FLOW_THREADS=4
   make final-mre_top FLOW_THREADS=4
   signoff run signoff/mre_top.toml --only slack -j 4 --out <out>
   make hold-buffers

The sessions that change one factor at a time, the extraction variants and
the SPEF comparison are scratch scripts in the clone's build folder, run in
OpenROAD and in the router. With the change applied in two more clones:

::

   (top alone) the route and final stage scripts of mre_top, run as the
   Makefile runs them, from the release's 4_cts database
   (all levels) make -j2 views-mre_walker views-mre_slice FLOW_THREADS=4
   make final-mre_top FLOW_THREADS=4
   signoff run signoff/LEVEL.toml --only slack -j 2 or -j 4 --out <out>
   make hold-buffers

Not checked
-----------

* Neither trial ran the sign-off command's other items (clocks, sdc,
  electrical, power, ir, drc, lvs and the rest), ``make test``, flat timing,
  ``make hold-paths`` or the ECO revision.
* Why the router's extraction gives more capacitance was not traced past the
  settings above.
* The typical corner and the slow corner's hold were not compared between
  the timers.
* The flow reads the scan outputs' setup in the functional mode 38 to 56 ps
  lower than sign-off (``scan_out[19]`` +72.8 ps against +111.0 ps in
  release 1.2). Its required time counts from a far earlier clock at the
  reference register. This errs on the safe side and was not traced
  further.

Applied to release 1.3
----------------------

The base layouts of release 1.3 carry spare cells, and the top's tree moved
with them. Built with the router's extraction (commit 786a864's sources
without the change), the top read +6.1 ps on ``desc_data[21]`` into
``u_desc_slice.out_data[21]`` in the router's timer, its worst hold at the
fast corner stayed at +5.3 ps, and the route stage repaired nothing on the
descriptor inputs. The sign-off command's slack item then failed:

::

   fail hold/func/FF: -0.008208 ns (at least 0), desc_data[21] to u_desc_slice.out_data[21]$_DFFE_PP_/D; 122 of 4967 endpoints miss, by 0.3202 ns in all
   fail hold/func/TT: -0.005976 ns (at least 0), desc_data[13] to u_desc_slice.out_data[13]$_DFFE_PP_/D; 5 of 4967 endpoints miss, by 0.01335 ns in all

and ``make flat-timing`` read -6.0 ps on the same path (func, fast). The
sign-off command took ``u_cfg_master.cfg_wdata[93]`` as the reference
register (early arrival 346.1 ps) and the router ``lane_data[494]`` (360.2 ps).

With the change applied (commit 5a24d9c, all levels built again with
``FLOW_THREADS=4``), the walker's and the slice's ``6_final.def`` keep their
MD5, and the top reads:

==========================================  ==============  ==============
Top of release 1.3                          Before          After
==========================================  ==============  ==============
flow, worst hold at fast (ps)               +5.3            +5.2
sign-off, worst hold at FF (ps)             -8.2            +5.2
sign-off, hold at TT (ps)                   -6.0            +11.4
flat timing, func, hold at fast (ps)        -6.0            +5.0
flat timing, func, setup at slow (ps)       +57.5           +70.4
hold buffers (partition paths), share       not counted     417 (168),
                                                            2.53%
==========================================  ==============  ==============

The figures after the change come from the sign-off command's run with
``--only placement,size,slack,exceptions,sdc,constrained,power,routing,
bench,goals,electrical,corners,clocks,parasitics --record``, from ``make
flat-timing`` and ``make hold-buffers`` on that build. The release run
repeats them (``runs/2026-12-21-release-1.3.rst``).
