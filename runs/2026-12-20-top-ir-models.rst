Top IR drop: how the partitions' current enters
===============================================

The top's static drop is judged at 148.8 mW: 4.6 mW in its own cells,
47.6 mW in the walker and 24.2 mW in each slice, the partitions' figures
taken from their own sign-off runs. The supply enters at the 648 VDD and 672
VSS feed points of the bump plan (Floorplan, Bumps), each a 1.6 um square on
an M9 strap. The sign-off command (1.6d) and ``scripts/ir_partitions.tcl``
read the same routed DEF, cell powers, feed points and layer resistances
(0.401 ohm per square on M7 to M9, 8.2 ohm per cut on V6 and V7, 6.3 on V8).
They differ only in where a partition's current enters the grid, and their
figures differed by a factor of 4.6. Cutting the partitions' pin shapes for
the command gave a third figure, 0.4%.

Cause and finding
-----------------

The command gives a hardened partition one node for each supply pin and
ties that node with 1 mOhm to the centre of every shape of the pin. With the
walker's 19 whole M6 pins, the 68 mA enter on one line down its middle and
the check reads 7.16% on VDD. Version 1.6d still does this. Its generated
``ir/VDD.tcl`` is the same as that of the earlier run, apart from paths.

With the pins cut into 5.4 um pieces, the same tie joins 893 piece centres of
each walker rail, and the node becomes a lossless bus across the partition.
The current then enters where the top's grid is cheapest, not where the
walker's cells draw it. Of the 893 stacks from M9 to the walker's VDD pins,
532 carry less than 1 uA, while 50 carry 46.3 mA. An even share would be
about 77 uA a stack. The cut adds no vias, because the pieces abut and the
solver merges them back into one wire, and each crossing keeps its one stack
of 24 V6, 24 V7 and 48 V8 cuts. The optimism comes wholly from the tie. It
also hides the part of the grid that sets the drop. Across the walker, the
top's M8 straps of both rails are cut out (VDD from x = 310.8 to 567.4 um,
VSS from 308.2 to 566.6 um), so the walker region has no M8 at all, and the
walker's own M6 pins are the only horizontal metal there. Floorplan, Power
grid describes M8 pairs between the walker's pin pairs, but the routed DEF
has none. With the tie in place, the bus stands in for the missing M8.

The script places a cell of its own every 5.4 um along each pin, with a
fixed share of the partition's current (77.73 uA on the walker, 63.46 uA on
a slice), so no tie forms. No fault was found in it. The rail draws
212.61 mA, which is 148.8 mW at 0.7 V, so no current is counted twice. The
layer resistances and feed points equal the command's. The points lie on the
pins' centre lines (y = 146.697 um for the walker's lowest VDD pin). With
``IR_TAP_PITCH=1000`` it puts one point at each pin's centre, as the command
does, and reads 8.33%. The command, whose tie lets the 19 centres share the
current unevenly, reads 7.16% there. The points stand up to 2.7 um from the
nearest stack, which is estimated at 0.3 mV at most (77 uA through 3.6 ohm
of pin). The script leaves out the
partitions' M5 straps and rails, which errs on the pessimistic side. It
assumes an even spread, although the walker's SRAMs and clock tree are not
even.

The script now reads the point pitch from ``IR_TAP_PITCH`` (5.4 um by
default), prints each rail's current, and states in a comment why the points
are separate cells.

A scratch configuration can hide the partitions altogether. The command
takes a hardened block's power only from a run that read the block's present
GDS. When the partitions' GDS had been rebuilt during the study, a run with
``--only ir`` drew no current for them and passed at 0.19% and 0.27%. The
check printed no note. Only ``ir/VDD.log`` showed it (total power 4.60e-03 W).
The figures below come from a rerun with copies of the GDS that the
partitions' sign-off runs had read.

Figures
-------

All figures are on the top layout that the last whole sign-off run read,
with the grid of commit 019e861.

=============================================  ===========  ===========  ==========================
Model                                          VDD          VSS          Worst point
=============================================  ===========  ===========  ==========================
command, whole pins, project configuration     7.16%        6.55%        u_walker node (438.9, 195.3)
command, whole pins, copied inputs             7.16%        6.55%        same
command, pins cut every 5.4 um                 0.41%        0.47%        top clock buffers above
                                                                         the walker
command, pins cut, partitions' GDS rebuilt     0.19%        0.27%        top cells (no partition
                                                                         current)
script, a point every 5.4 um                   1.84%        1.62%        walker's lowest pins
script, one point at each pin's centre         8.33%        not run      walker's lowest pin
script, 5.4 um, no bumps over the walker       9.49%        not run      walker's lowest pin
=============================================  ===========  ===========  ==========================

In the 5.4 um script model, the walker's pin points lie between 5.6 and
12.9 mV on VDD, those of the slices at 3.0 mV at most, and the top's own
cells at 7.1 mV at most.

========  ============  ===========  ==========  =====================  =============
Rail      Top, script   Walker own   Slice own   Top and worst          Specification
                                                 partition
========  ============  ===========  ==========  =====================  =============
VDD       1.84%         0.33%        0.70%       2.54%                  3%
VSS       1.62%         0.32%        0.61%       2.23%                  3%
========  ============  ===========  ==========  =====================  =============

Inputs
------

The inputs were copied before the runs, because the layouts were being
rebuilt.

===================================  ================================
File                                 MD5
===================================  ================================
top DEF (``6_final.def``)            1ed52ec39eedb8ca6edf437b30e14fc8
walker LEF                           010a50ef689854b72cf954ac16d8eec5
slice LEF                            9f368675d1033aa166313eea5b7b6c4e
top cell powers (``instances.tsv``)  4d548e0e1b957f46879d8ae02efed770
walker sign-off ``report.json``      2e723ce55b388a5919c9cb6940f75b0e
slice sign-off ``report.json``       ad0629b6caac235a5eeb7cbc8aae91ac
bump plan                            4c796dd88742243ca3fd3eebd2e89ae1
walker GDS of its sign-off run       1408b871bd6158499ec6d612b9d842b2
slice GDS of its sign-off run        d5009ae00ae0fc5951999398ed951376
walker LEF, pins cut                 064c2cedf99b4fc73a24d1195cb525a0
slice LEF, pins cut                  aa443835e1c6854bc5133f77bd2f5a9f
===================================  ================================

The run with the project configuration read the top DEF above (its layout
export has the same MD5). The scratch configurations are copies of the top's
configuration whose ``[[macro]]`` entries name the copied LEF, GDS, Liberty
and report files, and the cut LEFs have each supply rectangle split into
pieces of 5.4 um (1,786 pieces in the walker, 1,138 in the slice).

Commands
--------

::

   signoff run signoff/mre_top.toml --only ir -j 2 --out build/ir-study/cmd
   signoff run build/ir-study/mre_top_whole.toml --only ir --out build/ir-study/whole-cmd
   signoff run build/ir-study/mre_top_cut.toml --only ir --out build/ir-study/cut-cmd

   FLOW_PLATFORM=$FLOW_HOME/platforms/asap7 \
   FLOW_BLOCKS="mre_walker build/ir-study/inputs/mre_walker.lef {} mre_slice build/ir-study/inputs/mre_slice.lef {}" \
   IR_LAYOUT=build/ir-study/inputs/6_final.def IR_RUN=build/ir-study/inputs/run-mre_top \
   IR_WALKER_RUN=build/ir-study/inputs/run-mre_walker IR_SLICE_RUN=build/ir-study/inputs/run-mre_slice \
   IR_BUMPS=build/ir-study/inputs/mre_top_power.toml IR_RAILS=VDD IR_OUT=build/ir-study/script-5.4-VDD \
   openroad -no_init -no_splash -threads 1 -exit scripts/ir_partitions.tcl

The other script runs change ``IR_RAILS``, ``IR_OUT``, ``IR_TAP_PITCH`` or
``IR_BUMPS``. The command's run with the project configuration, with the
pending reason cut from its items:

::

   OPEN  ir           0 of 2 items passed, 677 s
           fail drop/VDD: 7.1586 % (at most 2), 50.1 mV at u_walker (438.912, 195.297) [open: tool: ...]
           fail drop/VSS: 6.5494 % (at most 2), 45.8 mV at u_walker (438.912, 194.913) [open: tool: ...]

With the pins cut, its output and the items in its ``report.json``:

::

   PASS  ir           2 of 2 items passed, 755 s
   drop/VDD: 0.40514 % (at most 2), 2.84 mV at clkbuf_leaf_114_clk_core (439.911, 256.77)
   drop/VSS: 0.46871 % (at most 2), 3.28 mV at clkbuf_leaf_110_clk_core (430.515, 251.1)

The script, VDD:

::

   ir_partitions: u_walker VDD current over 874 points, 77.73 uA each
   ir_partitions: VDD draws 212.61 mA, 206.03 mA at the partitions' pins and 6.58 mA in top cells
   ir_partitions: VDD worst drop 12.86 mV (1.84%) at pin of u_walker, (511.8120, 146.6970) um, over 208174 terminals
   ir_partitions: VDD 1.84% of 0.7 V, within the limit of 2.00%
   ir_partitions: passed

The script with the pads over the walker (312.768 to 565.056 um by 144.72
to 248.4 um) taken out of a copy of the bump plan, given as
``IR_BUMPS=build/ir-study/bumps-no-walker.toml``:

::

   ir_partitions: VDD fed at 536 bump points from .../build/ir-study/bumps-no-walker.toml
   ir_partitions: VDD worst drop 66.40 mV (9.49%) at pin of u_walker, (452.4120, 146.6970) um, over 208174 terminals
   ir_partitions: VDD 9.49% of 0.7 V, over the limit of 2.00%
   ir_partitions: the drop exceeds 2.0% of the supply
   ir_partitions: FAILED

Each command run took 11 to 13 minutes, most of it in the workload
simulation, and each script run took 4 to 5 minutes a rail.

Judgement
---------

The script's model is the right one of the two. Its 1.84% on VDD and 1.62%
on VSS support a pass of the top's 2% share, with 1.1 mV to spare on VDD,
and with the partitions' own drops the rails stay within 3%. The margin
rests on the even spread of each partition's current, and the drop is set by
the walker region without M8.

Cutting the partitions' LEF pins every 5.4 um describes the same metal, but
not the partitions. In the command, it turns each partition into a lossless
plane joining all its pin pieces. That changes where the current enters, and
the figure drops by a factor of 4.5 against the script. It must not be used
to close the check.

Not run
-------

The grid with M8 and M9 pairs every 21.6 um was not rebuilt, because no
DEF of it remains and a top rebuild was not cheap. The bump plan without the
pads over the walker stands in as the failing input. VSS was not solved for
the centre-point and the no-walker runs. No run restored M8 over the walker.
``make ir-partitions`` was not run, because it writes to ``build/post/ir``
and reads the top's DEF, which was being rebuilt. The script was run directly
on the copies. The macros check was not run on the cut LEFs.
