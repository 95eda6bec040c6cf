Top hold buffers: cause, structures judged, recovery
=====================================================

Release 1.1 (commit af2465a) left 2,621 hold buffers in the top, 12.5% of its
standard-cell area, and 2,240 of them on partition paths. This record takes
the hold need of the top's partition paths apart on release 1.1's layout,
judges three ways to cut it, and records the chosen one from the clock stage
to sign-off. The partitions' layouts and views stay as released: the walker
and slice rebuilt by every run here are byte-identical to release 1.1's
(MD5 of ``6_final.def``, ``6_final.gds``, the LEF and every timing view).

Before: release 1.1
-------------------

``make hold-buffers`` on release 1.1's routed top (11,998 cells,
1,496.6 um2 without fill and taps):

============  =======  =========  ========
Class         Count    um2        Share
============  =======  =========  ========
scan hop      3        0.2        0.01%
functional    349      27.6       1.84%
partition     2,240    157.1      10.50%
port          29       2.7        0.18%
all           2,621    187.6      12.54%
============  =======  =========  ========

By partition pin: the lane pins of slices 0 to 3 took 577, 589, 576 and 347,
the walker's broadcast pins 45, the register-bus read data of the walker,
slice 1 and slice 2 38, 18 and 9, slice 2's count pins 25, and the walker's
release pins 16.

The cause, measured
-------------------

``make hold-paths BUILD=<release 1.1 build>`` reads the top with both
partitions' routed netlists and parasitics at one corner and takes the two
worst hold paths of each partition interface apart
(``scripts/hold_paths.tcl``). Columns, in ps: the derated clock arrival at
the launch and capture registers, with the partition's own share of it
(from the top's last clock cell into the partition); the nominal skew,
capture minus launch; where the two clock paths part; the unshared launch and
capture clock paths; what the 5% derates take from the slack; the clock
uncertainty plus library hold time; the top's hold buffers on the path; the
data path without derates, and without the hold buffers ("bare"); and the
slack. Slack = data - skew - margin - derate. The worst path of each group at
the fast corner:

=====================================  ======  =====  ======  =====  =====  ============  =====  =====  ======  ======  =====  =====  =====  =====
Group                                  Launch  own    Capt.   own    Skew   Part after    Uns.L  Uns.C  Derate  Margin  Holds  Data   Bare   Slack
=====================================  ======  =====  ======  =====  =====  ============  =====  =====  ======  ======  =====  =====  =====  =====
slice 0 to lane registers              344.6   175.2  385.4   -      -0.6   clkbuf_5_0    217.6  217.1  25.4    13.8    0      73.2   73.2   34.5
port ready registers to slice 0        336.7   -      395.6   201.6  17.5   clkbuf_5_0    209.3  226.8  27.1    13.6    0      106.0  106.0  47.8
broadcast registers to slice 0         342.0   -      398.0   204.1  14.2   clkbuf_5_0    214.9  229.1  28.7    13.1    0      130.3  130.3  74.4
slice 0 to return registers            349.8   180.4  388.3   -      -2.3   clkbuf_3_0_0  265.9  263.7  36.2    11.4    0      195.3  195.3  149.9
slice 0 to register bus                351.0   181.5  387.9   -      -3.9   clkbuf_3_0_0  267.2  263.2  31.6    12.0    0      102.0  102.0  62.3
slice 2 to lane registers              329.5   173.9  381.4   -      11.1   clkbuf_5_1    202.8  213.9  26.4    13.5    3      111.8  54.3   60.7
slice 3 to lane registers              349.5   170.0  385.0   -      -6.6   clkbuf_5_1    223.9  217.3  25.2    13.0    0      63.1   63.1   31.5
broadcast registers to slice 3         328.5   -      409.0   204.1  38.4   clkbuf_5_1    201.8  240.1  27.7    13.0    0      111.2  111.2  32.2
walker to broadcast registers          322.6   102.8  378.6   -      14.7   clkbuf_8_1_0  160.0  174.7  20.4    12.3    0      73.5   73.5   26.1
walker to release pin slice            324.7   104.8  372.5   -      6.7    clkbuf_8_1_0  162.2  168.9  20.1    14.0    0      70.3   70.3   29.6
descriptor pin slice to walker         324.9   -      373.0   121.8  6.9    clkbuf_8_1_0  162.4  169.3  21.4    14.2    0      96.8   96.8   54.2
return registers to walker             330.6   -      366.6   115.4  -5.1   clkbuf_8_1_0  168.4  163.3  21.1    13.7    0      91.1   91.1   61.4
walker to register bus                 322.4   102.5  383.7   -      18.9   clkbuf_9_1    132.1  151.1  17.8    11.1    0      72.5   72.5   24.8
=====================================  ======  =====  ======  =====  =====  ============  =====  =====  ======  ======  =====  =====  =====  =====

Over all 50 sampled paths at the fast corner (at the slow corner in
brackets): the nominal skew is -26 to +38 ps (-27 to +50), on the lane
paths -7 to +11 (-10 to +9); the unshared clock paths are 132 to 267 ps
(219 to 422); the derates take 18 to 37 ps (29 to 60); uncertainty and
library hold 11 to 14 ps. The data paths without hold buffers take 51 to
212 ps (96 to 382). Without the top's hold buffers the sampled lane paths
would keep 3 to 44 ps of hold slack at the fast corner, the others 25 ps or
more, and all 45 ps or more at the slow corner.

So the balance target (skew) costs up to 38 ps on a few top-to-slice paths
and little on the lanes, the unshared clock path costs 18 to 37 ps at the
fast corner on every path, and the data paths cover both: in the flat
netlist no sampled path needs a hold buffer. In the top's own timing, where
each partition is its timing view, the route stage found 269 ends under the
5 ps margin at the fast corner and 108 at the slow one before its last
repair (``make hold-ends`` on the rebuilt layout, whose route up to that
repair is release 1.1's):

============================  ===========  ==========  ======  ===========  ==========  ======
Register group                Fast: under  missing     worst   Slow: under  missing     worst
============================  ===========  ==========  ======  ===========  ==========  ======
lane_data                     92           0           +1.5    0            0
ready_capture                 64           64          -52.1   64           64          -70.5
u_desc_slice.skid_data        60           48          -23.5   41           41          -20.8
u_desc_slice.out_data         41           41          -11.2   3            0           +2.0
u_rel_slice.out_data          9            2           -0.7    0            0
three single ends             3            3           -8.2    0            0
============================  ===========  ==========  ======  ===========  ==========  ======

The ends that miss are input port paths (``port_ready`` into the capture
register, ``desc_*`` into the descriptor pin slice), which their port
budgets decide. The lane ends met hold already. The router's repair still
added 2,604 buffers for these 269 ends (release 1.1's route log), because by
default it also pads ends that meet its margin. With the same margin, padding
only the ends under it (``hold_padding = margin_only``, through
``tools/hooks/hold_repair.tcl``) added 291 on the same layout.

Structures judged
-----------------

Three attempts, each to routing (``TOP_CLOCK_BRANCHES`` selects the first
two; Clocking, Structures judged, describes them):

1. A branch of ``clk_core`` for each partition, from a buffer beside its
   clock pin, feeding the pin and the top registers nearest its pins, each
   branch balanced to the partition's view and the trunk balancing the
   branches (``TOP_CLOCK_BRANCHES=data``).
2. The same with the registers that a partition's outputs reach asked for a
   clock 20 ps before the rest of their branch (``TOP_CLOCK_BRANCHES=early``).
3. The released single tree, with the repair padding only the ends under the
   margin.

================================  ==============  ==============  ===============
Figure                            1. Branches     2. Early        3. Single tree
================================  ==============  ==============  ===============
top registers' mean after a       288 to 298 /    271 to 290 /    275 to 303 /
slice pin, slow / fast (ps)       201 to 207      187 to 203      166 to 191
clock trial: hold buffers,        1,587 / 1,215   1,685 / 1,172   1,402 / 719
default padding / margin only
clock trial: on partition paths   839 / 721       466 / 202       672 / 359
ends under 5 ps after routing     719             722             269
hold buffers, routed              871             844             308
on partition paths                448             188             104
share of cell area                4.59%           4.22%           1.84%
setup / hold, routed (ps)         +60.7 / +5.2    +58.3 / +5.2    +72.8 / +5.2
port registers about their mean,  19.2 / 30.6     36.2 / 34.4     17.1 / 11.7
slow / fast (ps, limit 30)
================================  ==============  ==============  ===============

All three routed with the repair padding only the ends under the margin. The
clock trial (``make clock-trial``) times the clock stage on placement
estimates, which put the top's registers about 20 ps later against the
partitions than the extracted wires do, so its counts run high; it ranked the
three as routing did. The branches lose: the branch's tree from the slice's
north-edge clock pin to the lane registers on the die's south edge is mostly
wire, whose delay does not scale with the corner, so its registers come
17 to 27 ps before the slice's flip-flops at the slow corner and 7 to 13 ps
after them at the fast one, and about 400 lane ends fall under the margin at
the fast corner. The early registers cut the partition-path buffers to 188
but spread the port registers 34 to 36 ps about their mean, over the 30 ps of
the sign-off clocks check. Attempt 3 is kept.

``runs/mre_top_clock_tree.png`` (``make clock-picture``) draws the kept tree:
trunk nets in grey, the nets into the five partition clock pins in black with
a square on each pin, and leaf nets coloured by the register group that they
clock (lane registers red, port ready capture orange, broadcast green, return
purple, pin slices blue, register bus cyan).

Chosen: release tree, margin-only padding
-----------------------------------------

At the clock stage (``make clock-trial``, placement estimates, both modes):

=====  ======  ===============  ===============  =========================
Mode   Corner  Setup WNS (ps)   Hold WNS (ps)    Hold WNS after the trial
                                                 repair (ps)
=====  ======  ===============  ===============  =========================
func   slow    -45.8            -71.8            +30.1
func   fast    +160.0           -53.4            +5.4
shift  slow    +908.4           -71.8            not repaired in the trial
shift  fast    +1,039.7         -53.4            not repaired in the trial
=====  ======  ===============  ===============  =========================

The tree is release 1.1's, and these figures lie within 2 ps of its clock
stage's own report (-47.4 ps setup and -71.8 ps hold at the slow corner);
the setup miss at the slow corner on the estimates is repaired on the
global routes (+21.5 ps there in release 1.1, +72.8 ps after routing). The
trial repair added 719 hold buffers (359 on partition paths, 4.72% of the
area) padding only ends under the margin, against 1,402 (672, 7.77%) with
the router's default padding, so the clock stage showed the recovery before
routing. Its counts run high against the routed ones because the estimates
put the top's registers later against the partitions.

Routed (``make route-mre_top final-mre_top``): global route without
overflow, 0 router violations, 9,685 cells, 1,333.6 um2 without fill and taps.
``make hold-buffers``:

============  =======  =========  ========
Class         Count    um2        Share
============  =======  =========  ========
scan hop      1        0.1        0.01%
functional    192      17.2       1.29%
partition     104      6.2        0.47%
port          11       1.1        0.08%
all           308      24.6       1.84%
============  =======  =========  ========

The partition buffers are on slice 2's lane pins (91), slice 1's (12) and
slice 2's count pins (1). The functional class sits mostly before the
port-ready capture registers (129) and the descriptor pin slice (29), on the
input port paths behind their port buffers.

``make hold-paths`` on this layout: the sampled lane paths keep 5.1 to
22.1 ps of hold slack at the fast corner and 32.5 to 55.0 ps at the slow one
in the flat netlist, none of them behind a hold buffer; the skew and the
derates' cost are those of release 1.1 to within 1 ps, since the tree is
unchanged.

Targets: at most 500 hold buffers on partition paths (104) and at most 4%
of the top's standard-cell area (1.84%) are met.

Sign-off
--------

The kept layout is release 1.2's top (``6_final.def`` MD5 ``f26afec2``, the
same in the release run). Its sign-off, with the ECO top built on it, is in
``runs/2026-12-21-release-1.2.rst``, which also gives the top before and
after: 2,621 to 308 hold buffers (2,240 to 104 on partition paths, 12.54% to
1.84% of the cell area, 85.8 to 7.6 uW), 11,998 to 9,685 placed cells,
1,496.6 to 1,333.6 um2, the top's own cells 4.54 to 4.46 mW and the top with
its partitions 148.92 to 148.84 mW on the workload, setup at SS +70.8 to
+91.4 ps, hold at FF +8.4 to +2.7 ps (on the ``desc_data[0]`` input path),
flat timing func +56.2 to +77.9 ps setup and +8.6 to +5.1 ps hold, shift
hold +8.6 to +4.3 ps, the port registers 18.0 ps about their mean in both,
no routing overflow and no DRC violation beyond the stock rules. Both tops
passed every check but the IR item on its ``tool:`` row, whose figures did
not move (2.28% and 3.17%). Before the release, ``runs/signoff.csv`` was
renewed for the tops with the command's record option, because the cell
area had moved by more than its 2%.

Commands
--------

::

   make hold-buffers                         (release 1.1 build, then this one)
   make hold-paths BUILD=<release 1.1 build>
   make route-mre_top final-mre_top hold-ends hold-buffers hold-paths
   make clock-trial; make clock-trial TRIAL_PADDING=keep
   TOP_CLOCK_BRANCHES=data make final-mre_top hold-buffers clock-trial   (and early)
   make clock-picture
   make -j4 flat-timing
   signoff run signoff/mre_top.toml -j 4
   make eco-mre_top; signoff run signoff/mre_top_eco.toml -j 4

The branch structures were built in a second checkout of the same commit,
with their own build folder, so that the sign-off runs of the kept top read
an unchanged layout.
