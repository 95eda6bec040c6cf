Design review
=============

The architecture was reviewed before any design work started. Concrete cases
were worked through it step by step: areas and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case
were kept, and the architecture was fixed for each of them without easing any
requirement. A second reading of the fixed architecture found R10 to R13, and the
four-state simulation of the routed design found R14, the study of the
top's IR drop found R15, the top's hold-buffer count found R16, and the
plan for shipping the base stepping ahead of the hairpin rule found R17 and
R18. The plan for a 1.0 GHz grade of the same layouts found G1 to G4, and
timing release 1.3's layouts at 1.0 GHz found R19 to R22. The plan for
recovering power at both grades found P1 to P3, and the power record of
release 1.4's layouts gives the rows C1 to C7, one for each class of power.
Testing release 1.5 against the interface's rules found F1 and F2, and the
floorplan check's utilization item, which could not fail, gives F3.
Later work that changes the architecture is reviewed in the same way.

A finding is high when it loses, repeats or corrupts a transfer or a table in
normal use. It is medium when it needs a long stall or a software or table
error to show, or when it misses a layout target. The runs are those of the
top testbench (``tb/top/mre_top_tb.sv``) unless the walker's testbench
(``tb/walker/mre_walker_tb.sv``) is named. Every run named here passes on the
RTL at the commit that the README gives. The outcomes that the tests check
are given in
`Interface <interface.rst>`__, and the design in
`Kasungu-MRE specification <specification.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Groups 0 and 1 share row 0 of head bank 0. Writing group 1 writes all
       128 bits, since the macro has no write mask, so group 0 reads back
       invalid and its packets get no copies. Interface rows fail in the same
       way.
     - high
     - A write to one entry of a group head or interface row is a
       read-modify-write of the whole row, in two bank cycles.
     - ``+test=tables``, walker ``+test=head_rows``
   * - R2
     - With plain registers on both sides of a pin, ``rel_ready`` low for one
       cycle during releases A to D reaches the walker a cycle late, so B is
       lost and D is sent twice. On the descriptor side, two descriptors that
       arrive after the intake is full are lost.
     - high
     - Every boundary registered in both directions, the ``desc_`` and
       ``rel_`` pin stages included, is a two-entry register slice.
     - ``+test=flow`` (one-node groups at one descriptor a cycle),
       ``+test=random``, walker ``+test=back_to_back`` and ``+test=random``
   * - R3
     - Eight interfaces, each on ports 16s to 16s+3 of each slice. With each
       lane serving a fixed half of the ports, all copies fall on one lane,
       and 128 copies take 32 cycles (24 with a three-and-one split).
     - high
     - Copy k of a slice's stream goes to lane queue k mod 2, the expander
       carries on into the next node in the same cycle, and the heads leave
       in stream order with at most one copy for a port in a cycle.
     - ``+test=workload``, 8,000 copies per 1,000 cycles for each split, and
       the one-copy-a-port assertion of ``tb/top/mre_port_checker.sv``
   * - R4
     - A relinking mistake makes the list A, X, B, X. The walk stops at 2,048
       nodes without a last node, no slice returns a count, the release unit
       waits for ever and the engine stops.
     - medium
     - A walk that ends on the node limit or on a node parity error sends one
       more node with drop and last set.
     - ``+test=errors``, walker ``+test=errors``
   * - R5
     - A table write waits for its core-side slot, a two-cycle fabric reset
       returns the slave to idle, and a read in the first cycle after the
       reset changes the held address and raises a request. The old
       acknowledge ends the read with the write's data, and the read is not
       performed.
     - high
     - The core side copies address and data when it takes a request. A busy
       flag is synchronized to ``clk_fabric``, and after a fabric reset a new
       access waits until the core side shows neither busy nor acknowledge.
     - ``+test=fabric_reset``
   * - R6
     - Group G is node 100 then node 101. The walker has issued node 100 and
       holds node 101 while credits stay at zero for 500 cycles. Software
       reuses node 101 for group H, and G's packet is replicated down H's
       list with no error.
     - medium
     - A ``FENCE`` register and ``STATUS.fence_pending``, with the software
       sequence unlink, fence, poll, reuse.
     - ``+test=fence``, walker ``+test=fence``
   * - R7
     - The link of port 3 fails and the queue manager holds
       ``port_ready[3]`` low. The copy at its lane head waits, the slice's
       queues fill, the node credits run out and the walk stops, so no port
       gets a copy while the ready stays low.
     - medium
     - None in hardware, because copies leave in order and the release has
       already counted the waiting copy. The queue manager must keep the
       ready of a port that is down high and discard its copies, as the
       interface and the integration notes state.
     - ``+test=stall``, one ready low for 10,000 cycles
   * - R8
     - Pin registers capture a NONSEQ read at the end of its address phase,
       so HREADYOUT can change only a cycle later. The first data-phase cycle
       shows the idle HREADYOUT, and the master takes stale HRDATA.
     - high
     - The AHB-Lite inputs go straight to the slave's address-phase
       registers within the 50% budget, and the slave's HREADYOUT, HRESP and
       HRDATA flip-flops drive the pins.
     - ``+test=ahb``
   * - R9
     - Every pin of ``fakeram_256x64`` is on one 42 um edge, on M4. In two rows
       of four, no pin edge can face a channel running east to west, and the
       farthest next-pointer pin is about 72 um from the loop logic.
     - medium
     - In each row, pairs are mirrored about two vertical channels, and the
       north row is mirrored so that the address ends meet at a central gap.
       The next pointer and last flag use read-data bits 63 to 52, nearest the
       address pins. The farthest loop pin is then about 58 um away.
     - ``scripts/check_floorplan.tcl`` (bank orientation and facing) and
       ``scripts/loop_slack.tcl`` (node-loop slack of the placed and routed
       walker)
   * - Not taken
     - The 65% output budget on the copy lanes was held to be out of reach
       once the top's lane registers are balanced to the partitions' clock
       insertion delay.
     - none
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion delay is not part of the 65%. What must hold is that the
       port registers lie within 30 ps of their mean arrival.
     - clock and constraint checks of the ``mre_top`` sign-off
   * - R10
     - ``rst_core_n`` falls just before a ``clk_core`` edge. With an
       asynchronous clear on the synchronizer, the reset reaches
       synchronous-reset flip-flops with no setup or hold. A half-cleared
       release word can be accepted, the partition reset register can go
       metastable and fan out everywhere, and a table write can see its
       address reset before its enable.
     - high
     - Each reset passes a two-stage synchronizer with no asynchronous clear,
       so both edges are synchronized. The clock must run during reset.
     - the sign-off crossings check of each reset (the raw reset reaches only
       its synchronizer), ``+test=core_reset`` and the four-state reset run
       (``make four-state``)
   * - R11
     - The fence clears when the marked packets' walks end, while a slice
       still holds one of their nodes behind a port that is not ready.
       Software gives an interface entry named only by the unlinked nodes to
       another customer, and the stalled node looks it up and sends copies to
       that customer's ports.
     - medium
     - ``fence_pending`` clears only when all four slices have returned the
       copy counts of all marked packets, and interface entries come under
       the reuse rule.
     - ``+test=fence``, walker ``+test=fence`` (the fence stays set while the
       counts of stalled packets are outstanding)
   * - R12
     - A master issues a NONSEQ write in the first cycle after
       ``rst_fabric_n`` rises, while the slave is still in its internal reset
       and HREADY is high. The slave ignores the address phase and then shows
       HREADYOUT high with OKAY, so the write is acknowledged and lost.
     - high
     - The slave resets HREADYOUT to 0 and raises it only after its internal
       reset has ended, and the system keeps ``ahb_hready`` low until then.
     - ``+test=fabric_reset`` (``ahb_hreadyout`` low through the reset)
   * - R13
     - Copies 0 and 1 of slice s head lane queues 0 and 1. The port of copy 1
       is not ready, so copy 0 leaves alone. Copy 2 then heads queue 0 beside
       copy 1, and with each queue fixed to its lane, the younger copy 2 goes
       out on lane 2s (or copy 1 alone on lane 2s+1).
     - high
     - A swap multiplexer ahead of the lane output registers puts the older
       of two departing copies on lane 2s, and a lone copy on lane 2s as well.
     - ``+test=order``, ``+test=stall``, and the lane-order check of the
       scoreboard
   * - R14
     - Found by the four-state run of the routed top. Both resets are held
       for four cycles of their own clocks at power-up. The fabric half of
       the register bridge is cleared by the core reset through a three-edge
       synchronizer, so the core domain leaves reset first and takes an
       unknown request, which becomes a register access with undefined
       address and data.
     - medium
     - Each reset must be held for at least 20 ns, which the interface now
       states, so the bridge is idle before the core domain leaves reset.
     - ``make four-state-netlist`` with 20 ns resets
   * - R15
     - Found in the top's IR study of release 1.0. The grid tool cut the
       top's M8 straps out over the walker, whose partition grid has via
       stacks through M8, so the walker's 68 mA on each rail reached the
       bumps only along the M9 straps above its pins, and an M9 strap that
       no bump covers was fed through the walker's own M6 pins. The
       project's drop check read 1.84% on VDD against the top's 2%, with
       1.1 mV to spare.
     - medium
     - The top's grid script draws each cut M8 strap again across the
       walker, narrowed to keep 1.0 um from the stacks' M8 pads, and joins
       it to every M9 strap of its rail (Floorplan, Grid over the walker).
       The partitions are unchanged.
     - the floorplan stage's clearance check, ``make ir-partitions``, and
       the ``ir``, ``grid`` and ``drc`` checks of the ``mre_top`` and
       ``mre_top_eco`` sign-off (``runs/2026-12-21-top-grid-walker.rst``)
   * - R16
     - Found in the top's hold-buffer count of release 1.1. The top carried
       2,621 hold buffers, 12.5% of its standard-cell area, and 2,240 of
       them sat on partition paths, 2,089 between a slice's lane pins and
       the lane registers, where the partitions need 1.5% (slice) and 2.0%
       (walker). Taken apart in the flat netlist, those lane paths would
       keep 3 to 44 ps of hold slack at the fast corner without any buffer:
       the router's hold repair padded ends that already met its margin.
     - medium
     - The route stage's repair pads only the ends under the top's 5 ps
       margin; margins, constraints, uncertainties and derates unchanged.
       A branch of the top's tree for each partition was judged and
       rejected (Clocking, Structures judged). Release 1.2's top has 308
       hold buffers, 1.8% of its area, 104 on partition paths.
     - ``make hold-paths``, ``make hold-ends``, ``make hold-buffers`` and
       ``make clock-trial``; the ``slack``, ``corners`` and ``clocks``
       checks of the ``mre_top`` and ``mre_top_eco`` sign-off and
       ``make flat-timing`` (``runs/2026-12-21-top-hold-recovery.rst``)
   * - R17
     - Found when the base stepping was to ship before the hairpin rule was
       approved. No level's base layout carried spare cells, so any logic
       change after the base tapeout needed new cells, and with them every
       mask, and the walker's node-read path, where the rule sits, is where
       the next late change is most likely too.
     - medium
     - Every level's base layout carries spare groups, inserted after
       global placement: a regular pattern that keeps every register within
       the level's reach of a group, and six denser groups along the
       walker's node registers, sized for the hairpin rule twice (Spare
       cells).
     - the placement stage's reach check, ``make spares-picture``, the
       spare lines of ``scripts/layout_figures.tcl``, and the ``mre_walker``,
       ``mre_slice`` and ``mre_top`` sign-off
       (``runs/2026-12-21-spares-metal-eco.rst``)
   * - R18
     - Found in the ECO of releases 1.0 to 1.2. It copied the fan-in cones
       of its four registers, 124 cells, into free sites of the base walker,
       so the ECO revision changed the base layers and needed every mask
       again, which a rule approved after the base tapeout can't take.
     - medium
     - The ECO is made of the base walker's spares, taken off their tie
       cells and wired to the base nets: 37 gates and 2 flops, no cell
       added, moved, removed or resized, and only metal and vias changed
       (Hairpin ECO).
     - the ECO stage's own count of changed cells, and the ``frozen``
       check (``base_layers``, ``placement``, ``clock_tree``) and goals of
       the ``mre_walker_eco`` sign-off
       (``runs/2026-12-21-spares-metal-eco.rst``)
   * - R19
     - Found by timing release 1.3's walker at 1.0 GHz. The release count
       path, from a count FIFO's read pointer through the 16-entry read, the
       four-way add and the release gating into the release pin slice,
       missed by 105.6 ps, with 99% of its delay in cells, because the
       netlist had been mapped for the 850 MHz period.
     - medium
     - The layout is synthesized and repaired at the 1.0 GHz period, since
       one layout serves both grades. A registered count head was also
       built and timed (+164.8 ps routed against +55.8 ps without it) and
       left out, because synthesis at 1.0 GHz already closes the path and
       the head costs 68 flops.
     - the ``slack`` check of the ``mre_walker_1ghz`` sign-off and
       ``scripts/path_classes.py`` (``runs/2026-12-21-1ghz-baseline.rst``,
       ``runs/2026-12-21-1ghz-closure.rst``)
   * - R20
     - Found by timing release 1.3's slice at 1.0 GHz. The interface
       lookup's parity check, from the registered row select through the
       bank and word select and the 32-bit parity into
       ``check_parity_bad``, missed by 40.7 ps.
     - medium
     - As R19, synthesis and repair at the 1.0 GHz period close it
       (+111.1 ps routed). A one-hot row select decoded a cycle early was
       built and timed (+150.9 ps on the path) and left out, because it
       added 531 cells and the slice's routed WNS fell to 5.3 ps.
     - the ``slack`` check of the ``mre_slice_1ghz`` sign-off
       (``runs/2026-12-21-1ghz-baseline.rst``,
       ``runs/2026-12-21-1ghz-closure.rst``)
   * - R21
     - Found by timing release 1.3's partitions at 1.0 GHz with the port
       budgets kept as percentages. 504 walker and 42 slice port paths
       missed by up to 24.1 ps, while flat timing left every partition leg
       at least 88.4 ps, because a quarter of the shorter period is less
       than the flop, buffers and clock tree inside take.
     - medium
     - A partition keeps the same time inside at both grades, 294 ps for a
       port and 588 ps for the reset, and the top's wire takes the rest
       (Timing constraints, Partition ports).
     - the ``sdc`` and ``slack`` checks of the partitions' ``_1ghz``
       sign-off and ``make flat-timing GRADE=1ghz``
   * - R22
     - Found by placing the top at 1.0 GHz on slices placed for that grade.
       Eight functional-mode paths from the top's ``scan_in`` pins on its
       west edge into the two eastern slices missed by up to 67.2 ps: the
       slices' scan pins lay at the east end of their north edges and their
       chains began up to 140 um inside.
     - medium
     - The slice's scan pins sit at the west end of its north edge, and
       each chain in clock-leaf order is cut open where its ends lie nearest
       its scan pins (Floorplan).
     - the ``slack`` check of the ``mre_top_1ghz`` sign-off and
       ``make scan-shift`` (``runs/2026-12-21-1ghz-closure.rst``)
   * - G1
     - Found in the plan for the 1.0 GHz grade. The hairpin rule's ends kept
       39.8 ps at 850 MHz, so about -136 ps at 1.0 GHz as placed, and a
       metal-only change can move, add or resize no cell. A restructured
       RTL could also remove the nets that the rule joins.
     - high
     - The rule's ends are a path class of their own. Synthesis names nets
       by what they compute, so the nets that the rule joins keep their
       names, and the gate list follows the new base netlist. A trial
       mapping of the gate list onto the placed base's spares is timed at
       1.0 GHz (Hairpin ECO).
     - ``make eco-trial``, the ECO stage's check of the rule's ends, and
       the ``mre_walker_eco`` and ``mre_walker_eco_1ghz`` sign-off
   * - G2
     - Found in the plan for the 1.0 GHz grade. Both grades' runs of a
       partition judge one GDS, so a top that found its partitions' runs by
       GDS took whichever ran last, and an 850 MHz top could report
       1.0 GHz power or turn open on a 1.0 GHz partition's miss.
     - high
     - Every top names each partition's run by its report, of its own
       grade and revision (``[[macro]] report``).
     - the ``levels`` and ``power`` checks of the four tops' sign-off
   * - G3
     - Found in the plan for the 1.0 GHz grade. ``scripts/ir_partitions.tcl``
       took the partitions' power from the 850 MHz runs by default, about
       15% low at 1.0 GHz.
     - medium
     - ``make ir-partitions`` and ``make eco-ir-partitions`` name the
       top's run and the partitions' runs of the grade and revision given
       by ``GRADE``, and ``make signoff`` runs them at both grades.
     - ``make ir-partitions`` for each top at each grade, quoted in the
       tops' pending rows
   * - G4
     - Found in the plan for the 1.0 GHz grade. The design files gave
       ``clk_core`` 1.176 ns, so a configuration that changed only its
       limits would measure 850 MHz activity against a 1.0 ns constraint.
     - medium
     - Design files of their own for the ``_1ghz`` configurations, written
       by ``designs/generate.py`` with the others, with ``clk_core`` at
       1.0 ns.
     - the ``power`` check of each ``_1ghz`` configuration
   * - P1
     - Found in the plan for recovering power. The partitions were judged
       over their whole bench runs and the top's own cells over the traffic
       window alone. The slice's run is the top bench's ``workload``, whose
       traffic fills 9,830 to 17,629 ns of it (44%); the walker's ``sustain``
       run builds eight lists of 200 nodes over the register bus before it
       walks. A gate on a register group that loads in every walk cycle
       would save its clock power over the list building only, and the
       partitions' IR checks read low by the same share.
     - high
     - Each partition is judged over its traffic: the slice over the
       window that the bench prints (``traffic_start_ns`` to
       ``traffic_end_ns``), the walker over the walk, from the bench's fixed
       edge counts at each grade, written with the derivation in its
       configuration. Release 1.4 was measured again over the same windows
       as the baseline, and no saving is counted outside them.
     - ``make walk-window`` and ``make eco-walk-window`` (the window holds
       exactly the walk's 8,000 node reads), the ``power`` and ``ir``
       checks of every partition configuration, and the power record's
       baseline
   * - P2
     - Found in the plan for recovering power. The flow kept only the three
       nets that the hairpin rule's gate list names. The rule also reads the
       node data, node context, bank select and ``node_valid`` registers and
       joins the drop bit's logic; in the base these drivers have no load of
       the rule and wide slack, so downsizing and threshold swaps pick them,
       and the metal-only ECO can resize nothing. Timing-driven placement
       had already taken the drop cause's driver down to ``INVxp33``, which
       the ECO then drove at 418 ps of slew.
     - high
     - The rule's source registers, the drivers of the nets that it joins
       and the drivers of the D pins that it takes over are held (dont-touch)
       through timing-driven placement and every repair, listed beside the
       kept nets (Hairpin ECO). The trial mapping runs on any stage at
       either grade.
     - ``make eco-trial`` after placement, clock tree, routing and the
       final stage at both grades; the ECO stage's check of the rule's ends;
       the ``mre_walker_eco`` and ``mre_walker_eco_1ghz`` sign-off
   * - P3
     - Found in the plan for recovering power. The SLVT share is counted
       over all cells, so removing LVT cells (hold buffers, enable logic)
       raises it with no SLVT cell added, and an aim of a share no higher
       than before could fail, or be met by adding cells.
     - medium
     - The aim counts SLVT cells, spares left out, at no more than release
       1.4's at every level, and keeps every level's share within 25%.
     - the layout figures of every level (``figures-*`` of
       ``make signoff``) at both grades, against release 1.4's in the
       power record
   * - C1
     - Power class: the clock network. In release 1.4's layouts, over the
       traffic windows at 850 MHz, the tree buffers drew 8.75 mW and the
       slice's clock gates 0.41 mW of the 31.03 mW of standard cells of the
       top with its partitions (28% and 1%); the walker and the top had no
       gate, so their trees ran to every register in every cycle.
     - medium
     - Clock gates in the walker and the top, placed among their registers
       and built into the trees (Clocking, Clock gates in the trees); each
       partition's clock pin in the top is delayed by buffers of its own
       (Clocking, Partition clock pins), which adds 13 buffers to the top's
       tree.
     - ``make power-breakdown`` on the release 1.5 runs at both grades
       (``runs/reports/power-1.5/``) against ``runs/reports/power-1.4/``;
       the ``power`` check of every configuration
   * - C2
     - Power class: the registers' clock pins, 11.06 mW (36%). The
       walker's count and handle FIFOs (1,392 flops) loaded in under 0.03%
       of the walk's cycles and the lookup queue (256 flops) in 0.13%; the
       top's register-bus master's fields (about 500 flops) never loaded in
       traffic, and its count words (68 flops) in 0.02% of its cycles.
     - medium
     - Each seldom-loading group takes its clock through the
       ``mre_clock_gate`` wrapper, with the enable that already decided its
       load (Walker and Top level, Clock gating); the top's lane words,
       which load in nearly every traffic cycle, stay on the free clock. No
       cycle's outputs change: the benches, coverage and mutants run as
       released, and ``equiv`` proves each gated netlist.
     - the same, with the register-group tables of the breakdown; the
       ``rtl``, ``equiv``, ``bench``, ``coverage`` and ``mutants`` checks
       of every configuration; ``make scan-shift``
   * - C3
     - Power class: the registers' data and outputs, 0.66 mW, and the data
       switching behind them. The slice's shared 128-bit bank write bus
       follows every lookup's row although the banks write only in table
       writes; its 348 driving cells drew 0.91 mW in each slice.
     - medium
     - None in this release. Holding the bus still outside table writes
       was made in two forms; both passed the slice's bench, coverage and
       mutants, but one left a router violation and 0.2 ps of setup and the
       other 3 and then 33 slew misses on detoured nets, so neither is in
       the sources (power record of release 1.5).
     - the development builds named in the power record; open
   * - C4
     - Power class: logic and the cells that repair added or upsized. The
       slices' rebuffers drew 5.04 mW and their logic 3.23 mW; in the top
       and the walker, 3,113 upsized or SLVT cells kept more than 10% of
       the period of setup slack at SS at 1.0 GHz.
     - medium
     - The flow counts output delays as the sign-off command does, so that
       repair works on the figures that sign-off judges, and the top swaps
       its SLVT cells back to LVT on the routed wires where they keep more
       than the repair's 20 ps setup margin. The hairpin rule's sources and
       the drop bit's logic keep their cells (Hairpin ECO). The slices'
       rebuffers serve the write bus of C3 and stay.
     - ``make path-agreement-LEVEL`` at both grades; the upsized and SLVT
       tables of the breakdown; ``make eco-trial`` after every resizing
       stage at both grades
   * - C5
     - Power class: hold buffers, 0.21 mW. They are a record and not a
       power item, but the top's rose from 168 on partition paths in release
       1.3 to 319 in 1.4, and to 940 on the development builds with the
       walker's gates.
     - medium
     - Each partition's clock pin in the top is delayed until its earliest
       flip-flops meet the top's registers (Clocking, Partition clock pins);
       the repair margins are unchanged. Release 1.5 has 4.
     - ``make hold-buffers`` in ``make signoff``, against the 500 and 4%
       budgets
   * - C6
     - Power class: port buffers (0.42 mW) and spare cells (0.10 mW, the
       spare flops' clock pins).
     - medium
     - None: every port keeps a buffer, which the sign-off command's
       ``electrical`` check needs, and the spares are the hairpin ECO's and
       stay on the free clock, since a spare flop that the ECO takes must
       load in every cycle.
     - the ``electrical`` check; the spare counts of the layout figures
   * - C7
     - Power class: leakage of the standard cells, 0.20 mW at the typical
       corner (top 0.026, walker 0.043 and each slice 0.033 mW); the top had
       760 SLVT cells and the walker 2,747.
     - medium
     - The top's and the slice's SLVT cells go back to LVT where the routed
       wires leave them the slack for it, and no level may have more SLVT
       cells than in release 1.4 (P3). Release 1.5 has 1,801 in the walker,
       none in the slice and 36 in the top, and 0.165 mW of leakage in the
       top with its partitions.
     - the ``power`` check's ``leakage_power_mw`` and the layout figures of
       every level at both grades, against release 1.4's in the power
       record
   * - F1
     - Descriptors offered in every cycle for two-node lists, and CONTROL
       written 0 six cycles later: 12 descriptors are accepted at the pins
       and 11 released. The 12th waits in the top's descriptor pin slice,
       because the walker gated its own ready with the enable, and comes
       out only when the engine is enabled again.
     - high
     - The walker's ``desc_ready`` no longer follows ``CONTROL.enable``.
       The top's pin already holds its ready low while the engine is
       disabled, so every descriptor taken at the pin goes on (Walker,
       Intake; Top, Descriptor ready).
     - ``+test=flow`` (the engine disabled under traffic at five offsets);
       the walker's ``+test=tables`` (the enable cleared with the intake
       backed up)
   * - F2
     - A write waits in its data phase behind a read, and ``rst_fabric_n``
       falls in its second data-phase cycle with the fabric's masters
       reset. The slave, stopped by the synchronized reset only at the
       third edge, still started the write at the second and took write
       data that no master drove (18 of 22 cut writes), and made a cut
       NODE_DATA_LO read.
     - high
     - The core half performs no access whose request the slave raised at
       an edge at which its sample of the pin reads low (F4; Top, Resets).
     - ``+test=fabric_reset`` (the fall swept across the data phase for a
       SCRATCH write, an IF_DATA write and a NODE_DATA_LO read)
   * - F3
     - The floorplan check compared the flow's utilization setting with
       itself, while the walker's held width gave a starting utilization of
       48.94% against 50%.
     - medium
     - The check measures the starting utilization from the synthesized
       netlist over the layout's core within half a point of the plan, and
       the walker's core is 244.944 um wide (Floorplan).
     - ``scripts/check_floorplan.tcl`` in ``make test`` and ``make
       signoff``
   * - F4
     - A write waits in its data phase behind a read, and ``rst_fabric_n``
       falls in the ``clk_fabric`` cycle before the edge at which the slave
       raises the write's request, with a master whose registers are reset
       asynchronously and so drive IDLE and their reset value on HWDATA from
       the fall itself. The slave's pin sample, taken one edge before the
       write data, read the pin high, and the write was made with the
       master's reset value (10 of the bench sweep's 40 cut writes at each
       grade).
     - high
     - The bridge samples the pin in ``bridge_live`` at the edge that takes
       the write data, and the core half performs no access whose sample
       reads the pin low. The pin's path to the sample is bounded to 50 ps
       (Top, Bridge and Resets; Constraints).
     - ``+test=fabric_reset`` (the master reset at the fall, swept in steps of
       0.25 ns over a SCRATCH write and an IF_DATA write)
