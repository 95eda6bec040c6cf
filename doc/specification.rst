Kasungu-MRE specification
=========================

Kasungu-MRE replicates the multicast packets of one packet pipe of a routing
switch, and each of the switch's four pipes has one engine. You give it a
64-bit descriptor that names a multicast group. The walker reads the group's
list head, walks the group's linked list of L3 interfaces at one node a cycle,
and broadcasts each node to four port slices. Each slice looks up the
interface's bitmap of its 16 ports and its egress VLAN, removes the source port
and the disabled ports, and sends one 96-bit copy for each remaining port on
one of its two lanes. The walker adds up the four slices' copy counts and
returns them with the buffer handle as a 36-bit release.

The pins, formats, registers and tables are given in
`Interface <interface.rst>`__, which is the external contract and wins wherever
this document differs from it. The signals between the levels are given in
`Partition interfaces <partitions.rst>`__, and the chip team's part in
`Integration notes <integration.rst>`__.

Levels
------

The engine is built in three levels. The walker and the slice are hardened
partitions, and the slice is placed four times.

.. list-table::
   :header-rows: 1
   :widths: 12 44 8 12 24 10

   * - Level
     - Holds
     - Placed
     - Cells planned
     - Macros
     - Signal layers
   * - ``mre_walker``
     - descriptor intake, head lookup, node walk, broadcast source, credits,
       release, fence, walker registers
     - 1
     - 20,000
     - 4 ``fakeram_256x128``, 8 ``fakeram_256x64``
     - M1 to M6
   * - ``mre_slice``
     - node queue, interface lookup, pruning, copy expansion and editing, two
       lane queues, slice registers
     - 4
     - 22,000
     - 4 ``fakeram_256x128``, 1 ``fakeregfile_64x64``
     - M1 to M5
   * - ``mre_top``
     - pin registers, AHB-Lite slave and register bridge, top registers,
       broadcast and return pipelines, reset synchronizers
     - 1
     - 10,000 of its own
     - the five partitions
     - M1 to M7

The plan was about 118,000 placed cells and 32 macros. M8 and M9
carry the top's power grid. The walker is described in `Walker <walker.rst>`__,
the slice in `Slice <slice.rst>`__ and the top level in `Top <top.rst>`__.

Lane queue depth
~~~~~~~~~~~~~~~~

The depth of each lane queue, the ``mre_slice`` parameter ``LANE_DEPTH``, is
the setting that moves the engine's size most. One step of it adds or removes a
96-bit entry in each of the eight lane queues, which is 768 flip-flops in the
engine with their write enables and read multiplexers. The RTL starts at 16.
After the first synthesis of all three levels, ``LANE_DEPTH`` is set to the
value from 8 to 20 that brings the total of placed cells (the walker, four
slices and the top's own logic) nearest 118,000. Throughput must hold at any
depth in that range, so the choice affects size alone.

The first synthesis at depth 16 gave 9,757 cells for the walker, 10,964 for
a slice and 4,722 for the top's own logic, about 58,000 in all, half the plan.
``LANE_DEPTH`` is therefore 20, the largest accepted value. At depth 20 a slice
synthesizes to 12,022 cells and the engine to about 62,700. After the clock
trees, repair and port buffers the first routed pass placed about 107,000
cells (walker 12,809, each slice 20,281, top 13,206). Most of the growth in
the slice was hold buffers on scan paths between clock leaves. Once the
chains were stitched again in clock-leaf order after the tree (see `Clocking
<clocking.rst>`__), the placed total fell to about 85,500 (walker 12,402,
each slice 15,285, top 11,976, as sign-off counts them on the routed layouts
of commit 1fae6e0). The planned sizes stand corrected by these figures. Nothing is added to reach a
size.

The sign-off limits give each level a cell ceiling of twice its estimate
(40,000 for the walker, 44,000 for the slice and 20,000 for the top's own
logic), and the sign-off size check allows synthesized cells up to 1.5 times
that ceiling. The estimates above are the sizing figures, and the ceilings
only bound them.

Units
-----

===================  ======  ===================================================
Unit                 Level   Function
===================  ======  ===================================================
intake               walker  two-entry register slice behind the top's pin slice
head lookup          walker  reads the group head, checks valid and parity,
                             fills the head queue (four entries)
node loop            walker  reads one node a cycle and chooses the next address
broadcast source     walker  drives the broadcast register and counts credits
release              walker  adds the slices' counts in packet order
fence                walker  holds ``STATUS.fence_pending``
node queue           slice   64 nodes in the two-port register file
context FIFO         slice   packet context of up to 16 packets, in flip-flops
interface lookup     slice   reads the entry, checks valid and parity, builds
                             the copy mask and its count
expander and editor  slice   two copy words a cycle in stream order
lane queues          slice   two FIFOs of ``LANE_DEPTH`` copies, with the swap
                             multiplexer and lane output registers
pin registers        top     register slices on ``desc_`` and ``rel_``, the
                             ready capture register and the lane registers
AHB-Lite slave       top     address and data phases on ``clk_fabric``
register bridge      top     crosses each access to ``clk_core`` and masters
                             the ``cfg_`` bus
reset synchronizers  top     one for each reset, and one for the core reset
                             on ``clk_fabric``
===================  ======  ===================================================

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 36 18

   * - Table
     - Macro
     - Count
     - Organization
     - Entry
   * - group head
     - ``fakeram_256x128``
     - 4 in the walker
     - 4,096 groups, bank ``group[11:10]``, row ``group[9:2]``, 32-bit entry
       ``group[1:0]``
     - head, valid, parity
   * - node
     - ``fakeram_256x64``
     - 8 in the walker
     - 2,048 nodes, bank ``node[10:8]``, row ``node[7:0]``, one node a row
     - last, next, hairpin, L3 interface, replication ID, parity
   * - node queue
     - ``fakeregfile_64x64``
     - 1 in each slice
     - 64 nodes, written from the broadcast and read by the lookup
     - node fields, first, last, drop
   * - interface
     - ``fakeram_256x128``
     - 4 in each slice
     - 4,096 interfaces, banked as the group head table
     - bitmap of the slice's 16 ports, VLAN, valid, parity

The field positions are those of `Interface <interface.rst>`__ (Tables) and of
the package ``mre_pkg``. Each macro is instantiated through its wrapper
(``mre_sram_256x128``, ``mre_sram_256x64``, ``mre_regfile_64x64``). The read
data of a fakeram is valid in the cycle after the read.

The fakerams have no write mask, so a write to one 32-bit entry of a group head
or interface row is a read-modify-write of the whole row in hardware, in two
bank cycles, and the other three entries keep their values. The node table
holds one entry a row and is written directly. The tables have no reset.
Software writes each entry that a list can reach through the index and data
registers before it sets ``CONTROL.enable``.

Parity is even parity, computed by software. A group head or node with wrong
parity is treated as invalid and sets its sticky bit in the walker's ``ERROR``
register. An interface entry with wrong parity sets ``if_parity`` in the
``ERROR`` register of the slice that read it, because a slice has no path to
the walker's registers.

The macros' Liberty views are typical only. Sign-off derates them by 10%, and
figures that rest on them are estimates.

Clocks, resets and modes
------------------------

==============  ===================  ==================  ======  =====================================
Clock           Period               Uncertainty         Levels  Use
                                     (setup, hold)
==============  ===================  ==================  ======  =====================================
``clk_core``    1.176 ns (850 MHz)   35 ps, 8 ps         all     all units but the AHB-Lite front end
``clk_fabric``  2.5 ns (400 MHz)     75 ps, 8 ps         top     AHB-Lite slave, fabric half of the
                                                                 register bridge
==============  ===================  ==================  ======  =====================================

The two clocks are asynchronous. The only crossing between them is the
register bridge in the top, a four-phase request and acknowledge handshake
through two-stage synchronizers, with the address and data held while they
cross. Synchronizers, clock gates and memories are instantiated through their
wrappers (``mre_sync``, ``mre_reset_sync``, ``mre_clock_gate`` and the memory
wrappers). Clock gates are ICG cells whose test enable is ``scan_en``.

Resets
~~~~~~

Each clock has an active-low reset (``rst_core_n``, ``rst_fabric_n``) that is
asserted asynchronously at its pin. In the top each reset passes a two-stage
synchronizer with no asynchronous clear, so its assertion is synchronized as
well as its release. All other flip-flops have a synchronous reset, because
the ASAP7 scan flip-flops have no asynchronous one.

Note that an asynchronous clear on the synchronizer would bring the assertion
to these flip-flops at any point in the cycle, with no setup or hold. The
release register slice could then be half cleared and a corrupt release
accepted, the register that drives the partitions' ``rst_n`` could go
metastable and fan out to all partitions, and a table write could see its
address reset before its enable and overwrite row 0 of a table that the reset
is meant to keep. Because the assertion is taken on a clock edge, the clock must
run while its reset is asserted.

The synchronized core reset drives the top's own core logic and, through one
register stage, the ``rst_n`` port of each partition. The synchronized fabric
reset drives the AHB-Lite slave and the fabric half of the bridge. The fabric
side also passes the core reset through a synchronizer on ``clk_fabric``, so
that it can end an access with ERROR while the core domain is in reset.

A core reset alone empties the pipelines, drops the packets not yet released,
returns the registers to their reset values and keeps the tables. A fabric
reset alone returns the AHB-Lite slave to idle and leaves traffic, registers
and tables as they are. The cycle-level outcomes are given in
`Interface <interface.rst>`__ (Resets).

The AHB-Lite slave resets ``ahb_hreadyout`` to 0 and raises it only after its
internal reset has ended, so that no transfer is accepted while the logic
behind the port is in reset. With a reset value of 1, a write issued in the
first cycle after ``rst_fabric_n`` rises would be acknowledged with OKAY and
lost. The system must start no transfer until then, as the integration notes
describe.

Modes
~~~~~

======  ===========  ===============================  ==============================
Mode    ``scan_en``  Clocks                           Use
======  ===========  ===============================  ==============================
func    0            850 MHz and 400 MHz              normal operation
shift   1            both at 100 MHz (10 ns)          scan shift through 23 chains
======  ===========  ===============================  ==============================

A scan chain holds flip-flops of one clock domain only, and no chain ends on a
synchronizer's first stage. The chains are stitched by location after global
placement and again in clock-leaf order once the clock tree stands, with the
lengths that the first stitching gives. In the base revision they are:

======  ======================  ==========  =============
Chains  Registers               Clock       Length
======  ======================  ==========  =============
0-3     walker                  clk_core    631 or 632
4-19    slice s, chains 0 to 3  clk_core    1,483
20-21   top                     clk_core    991 or 992
22      top                     clk_fabric  108
======  ======================  ==========  =============

The ECO revision adds two flip-flops to the walker's chain 3, which then
holds 634.

Pipeline
--------

Walker
~~~~~~

Each valid/ready boundary that is registered in both directions is a
two-entry register slice (``mre_reg_slice``), so that one transfer can pass
each cycle and none is lost or repeated. A descriptor passes the top's pin
slice and the walker's intake slice. The head lookup reads the group head bank,
checks valid and parity, and pushes the head pointer and the packet context
(handle, length, source port, ingress interface) into a head queue of four
entries.

The node loop reads one node bank each cycle. It chooses the next address from
the next pointer just read, the head at the front of the head queue once the
last node has been read, the held pointer of a stalled walk, and a pending
table access. A table access takes a cycle in which the walk is stalled or
idle, and forces one after 16 cycles of waiting. A node is issued only while
the walker holds a node credit of each slice, and a list starts only while it
holds a packet credit of each slice and the release path has room. The walker
starts with 64 node credits and 16 packet credits for each slice.

A walk stops after 2,048 nodes, which only a corrupt list reaches, and sets
``walk_limit``. A walk that ends on this limit or on a node parity error sends
one more node with drop and last set, so that the slices close the packet and
its release keeps its place. A group head that is invalid or fails parity
sends a single node with first, last and drop set for the same reason. A node
with drop set gives no copy in any slice.

The release unit keeps one count FIFO for each slice. When all four hold the
count of the oldest packet, it adds them and pushes the handle and the 17-bit
sum into a two-entry register slice, which feeds the top's release pin slice.
Seventeen bits hold the largest count, 2,048 nodes of 63 ports (129,024).

Slice
~~~~~

The node queue is written from the broadcast, and the packet context goes into
the context FIFO at the packet's first node. The lookup reads the interface
bank, selects the entry and checks valid and parity. The copy mask is the
bitmap AND ``PORT_ENABLE``, less the source port, and is empty for a node with
drop set or an interface entry that is not valid. Its population count is added
to the packet's count, which returns to the walker after the lookup of the
packet's last node.

The expander emits a node's copies in ascending port order, two a cycle, and
carries on into the next node in the same cycle when a node's copies run out.
A slice therefore sends two copies a cycle however a node's ports fall among its
16. The editor builds the 96-bit copy word from the node, the packet context
and the interface entry.

Copy k of a slice's stream is written into lane queue k mod 2, and each lane
queue is a FIFO of ``LANE_DEPTH`` entries. A head leaves when its port's bit in
the slice's ready register is high and all older copies of the slice have left,
in the same cycle or before. Two copies for one port never leave in the same
cycle.

A swap multiplexer ahead of the lane output registers puts the older of two
departing copies on lane 2s, and a lone copy on lane 2s as well. The queue a
copy sits in does not tell its age once a head has waited. If the head of
queue 1 waits one cycle while the head of queue 0 leaves, the next head of
queue 0 is younger than the head of queue 1, and lanes fixed to their queues
would carry the younger copy on lane 2s from then on.

Top
~~~

The top registers all pins except those of AHB-Lite. The AHB-Lite inputs go
straight to the slave's address-phase registers, and the slave's HREADYOUT,
HRESP and HRDATA flip-flops drive the outputs, because a pin register would
delay the first wait state by a cycle. The slave inserts wait states while the
bridge completes an access in the core domain.

The bridge's core side copies the address and data when it takes a request. A
busy flag from the core side is synchronized to ``clk_fabric``. After a fabric
reset the slave holds a new access in wait states until the core side shows
neither busy nor acknowledge, so that an acknowledge left from before the reset
cannot end the new access. The core side masters the ``cfg_`` bus to the top's
registers, the walker and each slice, one access at a time.

The broadcast passes one register for each slice, and each credit and count
return passes one register on its way back to the walker.

Copy order
~~~~~~~~~~

Copies leave each slice in the order in which it generates them, which is
descriptor arrival order, then list order, then port order. Within one cycle
the copy on lane 2s is the older one. Slices are not ordered against each
other. A copy waits at its lane head for its port's ready, so a port held not
ready stalls its slice and, through the node credits, the whole engine. The
hardware does not avoid this, because copies must leave in order and the
release has already counted the waiting copy. The queue manager must therefore
keep the ready of a port that is down high and discard its copies.

Fence and table reuse
~~~~~~~~~~~~~~~~~~~~~

Software must not rewrite a group head, a node or an interface entry that a
packet in flight may still read. A write to ``FENCE`` marks the packets in
flight and sets ``STATUS.fence_pending``. The bit clears only when all four
slices have returned the copy counts of all marked packets. A slice returns a
count after its last interface lookup for the packet, so once the bit reads 0
no marked packet reads any table again.

Note that clearing the bit when the marked packets' walks end is not enough. A
slice that is stalled behind a port that is not ready can still hold a node of
a marked packet, and would look up an interface entry that software has
meanwhile given to another customer. Interface entries therefore come under
the same reuse rule as group heads and nodes. The software sequence is given in
`Interface <interface.rst>`__ (Fence and table reuse).

Timing budgets
--------------

Node loop
~~~~~~~~~

The walk advances one node a cycle, and copies leave in arrival order, so lists
cannot be interleaved to hide the loop. In one cycle the next pointer read from
a node bank passes the end-of-list and slice-credit gating, then the
arbitration with a new group head and table accesses, then selects the next
bank and address. The path runs from a node bank's clock pin to the address
and enable pins of the next bank. The arbitration is arranged so that only the
last flag and the next pointer arrive late, and all other selects come from
registers.

=============================================================  ========
Slow corner                                                    ps
=============================================================  ========
``clk_core`` period                                            1,176
read access, 218 ps typical with the 10% derate                -240
address setup, 50 ps typical with the 10% derate               -55
setup uncertainty                                              -35
clock skew between the node banks                              -20
logic and wire, timed with the 5% derate                       826
slack kept for the ECO                                         -30
logic and wire for the base layout                             796
=============================================================  ========

The 796 ps are timed with the 5% late derate, so the underated logic and wire
at the slow corner may take about 758 ps. The 30 ps of slack are kept for the
ECO's extra load on the node read data. The bank pins also need about 55 ps of
hold. Hold buffers for them go on the short branches ahead of the address
multiplexer, never on its output, which is on the loop.

The loop is closed by placing its logic around the banks (see
`Floorplan <floorplan.rst>`__) and, where that is not enough, by restructuring
the RTL with each cycle's outputs unchanged, which the walker's testbench
checks against the reference model.

Ready round trip
~~~~~~~~~~~~~~~~

The queue manager samples the copy lanes and drives ``port_ready`` in the same
cycle, and its skid holds three copies for each port. The round trip from
``port_ready`` back to the lanes has four register stages.

======  ====================================  ====================================
Stage   Register                              Holds, in cycle t
======  ====================================  ====================================
1       ready capture register in the top     ``port_ready`` of cycle t-1
2       ready register in the slice           ``port_ready`` of cycle t-2, which
                                              decides the departures in cycle t
3       lane output register in the slice     copies that departed in cycle t-1
4       lane register at the pins in the top  copies that departed in cycle t-2
======  ====================================  ====================================

A copy at the pins in cycle t was therefore judged on ``port_ready`` of cycle
t-4. If the ready of a port falls in cycle c, copies for that port can still
appear in cycles c+1 to c+3, and the queue manager's three-deep skid takes
them. Both lane heads of a slice are judged on the slice's ready register
alone. A fifth stage would overflow the skid, so none may be added on this
path.

Ports
~~~~~

The budget of each port group, and its driver and load, are given in
`Integration notes <integration.rst>`__ (Port budgets). They count from the
mean clock arrival at the port registers, which must lie within 30 ps of their
mean, so clock insertion delay does not use them. The constraints themselves
are described in `Constraints <constraints.rst>`__.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the base flavour and gives the flip-flops and clock buffers. SLVT may
be used on at most 25% of the cells of each level. From release 1.5 the top
and the slice swap their SLVT cells back to LVT on the routed wires wherever
a cell keeps more than the repair's 20 ps of setup slack
(``vt_recover_margin`` in ``flow/LEVEL/setup.tcl``), and no level has more
SLVT cells than in release 1.4. The walker keeps the cells that its repair
chose, on which the hairpin ECO's trial mapping was judged.

Floorplan and clocking
----------------------

The outline is about two to one. The four slices sit in a row along the south
edge with their lanes and ready pins, slice 0 to the west. The walker sits
above them, and the top's own region takes the north-west corner beside it.
Descriptor and release pins are on the north edge, and AHB-Lite, clocks,
resets and scan on the west edge. Channels between partitions and from a
partition to the die edge are at most 12 um wide.

::

   north:   desc_*                          rel_*
   +-------------+--------------------------------------+
   | AHB slave,  | walker: head banks  | node banks and |
   | bridge,     | and intake          | loop           |
   | resets      |     broadcast source and release     |
   +-------------+--------------------------------------+
   | slice 0   | slice 1   | slice 2   | slice 3   |
   | lanes 0,1 | lanes 2,3 | lanes 4,5 | lanes 6,7 |
   +-----------------------------------------------+
   south:   lane_data, lane_valid and port_ready, by lane

Each partition is sized from its starting utilization (cells and macros over
the core area), 54% for a slice and 50% for the walker. The first estimate is
a slice of about 120 by 137 um, a walker of about 300 by 95 um and a die of
about 540 by 270 um. These are replaced by figures derived from the first
synthesis in `Floorplan <floorplan.rst>`__, which also places the macros.

In the walker the eight node banks stand in two rows of four. Each row forms
two pairs, one bank of each mirrored (MY) so that the pair's pin edges face a
vertical channel, and the north row is mirrored (MX) so that the address ends
of both rows meet at a central gap. The loop logic sits in the two channels and
the gap. The next pointer and last flag use read-data bits 63 to 52, whose
pins lie nearest the address pins, so no loop pin is more than about 60 um from
the loop logic. Macros keep R0 or a mirror and are never rotated, because the
fakeram pins lie on M4 along one edge.

Slices route signals up to M5 and the walker up to M6, and each has its supply
pins on its top layer. The top routes signals up to M7, over the partitions on
M6 and M7. M8 and M9 carry the top's power grid, which reaches the partitions'
supply pins through via stacks.

Each partition builds its own clock tree from its ``clk_core`` pin, and the
SRAM clock pins hang on the register tree. The top's ``clk_core`` tree drives
the partitions' clock pins and the top's registers, balanced to the
partitions' insertion delay. ``clk_fabric`` has a tree in the top alone.

Power and IR drop
-----------------

The macros are counted at 1.5 mW for each ``fakeram_256x128``, 1.0 mW for each
``fakeram_256x64`` and 0.4 mW for each ``fakeregfile_64x64``.

===========  ======================  ==============  ================
Level        Macros                  Macro power     IR-drop share
===========  ======================  ==============  ================
walker       4 256x128, 8 256x64     14.0 mW         1%
each slice   4 256x128, 1 64x64      6.4 mW          1%
top          the partitions          39.6 mW in all  2%
===========  ======================  ==============  ================

The static drop on each rail is at most 3% of the supply. It is shared as 2%
in the top and 1% in each partition, because a cell in a partition sees the
drop of the top's grid and of its partition's grid added. The top is fed at
bump positions on M9, not along all of its straps, and
`Floorplan <floorplan.rst>`__ gives those positions. The power of the standard
cells is taken from the workload run on the final netlist with its parasitics,
and is not yet known.

Verification
------------

The specification and a reference model come before the RTL. The model is
cycle-accurate at the walker's ports and transaction-accurate at the top's.

The walker has a separate testbench (``tb/walker/mre_walker_tb.sv``), which
compares each walker output in each cycle with the model and prints
``FIGURE walk_nodes_per_1000_cycles``. The walker must reach 1,000, one node a
cycle. Its runs are ``+test=sustain`` (the figure), ``+test=back_to_back``,
``+test=random``, ``+test=head_rows``, ``+test=errors``, ``+test=fence``,
``+test=reset``, ``+test=tables`` and ``+test=hairpin``, described in
`Walker <walker.rst>`__.

The top testbench is written from `Interface <interface.rst>`__, apart from
the RTL and by a different author. It checks the copies of each port in order,
each release, the registers and each reset, and it tests the slices where
they stand. In all runs, assertions check that no port gets two copies in one cycle
and that ``lane_valid[2s+1]`` is never high without ``lane_valid[2s]``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``+test=workload``
     - groups of eight interfaces with four ports in each slice, the four
       drawn from ports 0 to 7 and 8 to 15 of the slice as two and two, three
       and one, and four and none. It prints
       ``FIGURE copies_per_1000_cycles``, which must reach 8,000 for each
       split, and its activity gives the power.
   * - ``+test=ahb``
     - back-to-back NONSEQ transfers, zero-wait IDLE, wait states during core
       accesses, the two-cycle ERROR response, reset values and access types,
       and reads that end in every bridge state, with ``ahb_hrdata`` changing
       only at the end of a transfer
   * - ``+test=tables``
     - the four entries of one group head row and one interface row written
       one by one with traffic running and read back, with each lookup seeing
       a whole old or whole new entry, group heads in all four head banks,
       and an IF_DATA access to each slice under a walk that issues a node
       in every cycle, which must take 14 to 16 ``clk_core`` cycles longer
       than on an idle engine
   * - ``+test=flow``
     - ``desc_valid`` and ``rel_ready`` changing at random each cycle, each
       descriptor and release counted once, one-node groups back to back
       at one descriptor a cycle, and ``CONTROL.enable`` cleared under
       traffic at five offsets, with every descriptor accepted at the pins
       released while the engine stays disabled
   * - ``+test=errors``
     - invalid and corrupt group heads, a node parity error, a list with a
       cycle, invalid and corrupt interface entries, with release counts,
       sticky bits and the next packet checked, a corrupt node read while the
       walk waits for credits, and the hairpin cases (dropped and kept
       copies, a fully dropped packet, the sticky bit, a drop at the walk
       limit) in whichever revision ``+hairpin`` selects
   * - ``+test=fence``
     - a stalled walk and a slice stalled behind a port, unlink and fence,
       ``fence_pending`` held while a marked packet can still read, with two
       and three packets in flight in one slice, then reuse of nodes and
       interface entries with no old copy on the new list
   * - ``+test=stall``
     - one port's ready held low for 10,000 cycles in mid-traffic and then
       raised, with no copy lost, repeated or reordered and none later than
       c+3
   * - ``+test=core_reset``
     - a core reset in mid-traffic, the outputs, registers and tables after
       it, AHB-Lite ERROR during it, and an access in the first cycle after it
       ends
   * - ``+test=fabric_reset``
     - a fabric reset while a table write waits for its slot, in mid-traffic,
       and an access in the first cycle after ``ahb_hreadyout`` rises, which
       must be performed with its own address and data. The bench's master
       drives IDLE and other write data from the first edge of a fabric
       reset, and the reset's fall is swept across the second data-phase
       cycle of a SCRATCH write, an IF_DATA write and a NODE_DATA_LO read
       waiting behind a read, each of which must leave the old value or be
       made with its own data. A second sweep resets the master
       asynchronously, so that it drives IDLE and its write-data register's
       reset value (0 or another value) from the fall itself, and moves the
       fall in steps of 0.25 ns from 0.15 to 9.9 ns after the address phase
       of a SCRATCH write and of an IF_DATA write waiting behind a read,
       across the cycle before the write's request would rise and the cycle
       after it. Each cut write must leave the old value or be made with its
       own data, and once made at one fall it must be made at every later
       one
   * - ``+test=order``
     - copy order and lane order after one-cycle ready stalls on random ports
   * - ``+test=random``
     - random groups, tables, port enables, ready patterns and AHB-Lite
       accesses against the reference model

The project's scripts in ``scripts/`` cover what sign-off does not
measure. ``scripts/check_floorplan.tcl`` holds the placed design and the flow's
settings to the floorplan and scan targets (utilization, keep-outs, pin sides,
macro orientation, chains, routing layers), and ``scripts/loop_slack.tcl``
reports the node-loop slack of each run. ``scripts/layout_figures.tcl``
reports utilization, the SLVT share, skew and insertion delay, and the checks
in `Post-layout checks <checks.rst>`__ cover flat timing across the levels, a
scan shift simulation through every chain, and a four-state simulation in
which no control output is unknown after reset.

Each level is signed off with its configuration in ``signoff/``
(``mre_walker``, ``mre_slice`` and ``mre_top``) with the specification's
limits. The engine is done when the base and ECO revisions pass at every level,
with each run's loop slack and reference-model match recorded in ``runs/``. The
review of the architecture and the test or run that covers each finding are
listed in `Design review <design_review.rst>`__.

Registers without reset
-----------------------

Every control register takes the synchronous reset. The registers below have
none. Most are data registers that a reset valid bit or counter qualifies, so
their value after a reset is never used. A few are loaded in every cycle, and
a few are kept out of the reset on purpose. The memories (group head, node
and interface tables, node queues) have no reset either. Software writes
every table entry that a list can reach before it sets ``CONTROL.enable``, and
a node queue is read only where its pointers, which are reset, show a stored
node.

Walker
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Module
     - Why safe
   * - ``out_data``, ``skid_data``
     - ``mre_reg_slice`` (intake and release slices)
     - qualified by ``out_valid`` and ``skid_valid``, which are reset.
       ``rel_data`` may be nonzero with ``rel_valid`` low for one cycle after
       a reset, which the release protocol ignores.
   * - ``storage``
     - ``mre_walker_fifo`` (head queue, count and handle FIFOs)
     - an entry is read only while ``count``, which is reset, shows it as
       written
   * - ``lookup_context``
     - ``mre_walker_lookup``
     - loaded by each lookup and pushed into the head queue only with
       ``lookup_valid``, which is reset
   * - ``entry_select``
     - ``mre_walker_lookup``
     - loaded in every cycle, and its entry is used only with
       ``lookup_valid`` or ``head_done``, which are reset
   * - ``slot_first``, ``slot_context``
     - ``mre_walker_loop``
     - loaded in every cycle or at each list start, and reach the broadcast
       only through the node register with ``node_valid``, which is reset
   * - ``node_data``, ``node_context``, ``node_real``, ``node_first``,
       ``node_parity_bad``
     - ``mre_walker_loop``
     - loaded in every cycle, and the broadcast register and the error
       events use them only with ``node_valid``, which is reset
   * - ``walk_count``
     - ``mre_walker_loop``
     - set to 1 at every list start, and counted only by the reads of the
       walk that the start began. ``at_limit`` is reset.
   * - ``held_pointer``
     - ``mre_walker_loop``
     - loaded by every node read, and used only while ``held_valid``, which
       is reset, is set
   * - ``credit_ok``, ``start_credit_ok``
     - ``mre_walker_loop``
     - recomputed in every cycle from the reset credit counters. In the first
       cycle after a reset no slot can use them, because no walk, held
       pointer, head queue entry or table request is left.
   * - ``access_write``, ``request_address``, ``write_data``
     - ``mre_walker_regs``
     - loaded by every request, and used only while ``register_request``,
       ``head_request`` or ``node_request``, which are reset, is set
   * - ``wait_count``
     - ``mre_walker_regs``
     - cleared in every cycle without a waiting table request, and acts only
       together with ``head_request`` or ``node_request``. A reset clears both
       requests, so the count is 0 when the next request arrives.

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Module
     - Why safe
   * - ``node_word``
     - ``mre_slice``
     - loaded with each broadcast node, and stored only with ``node_valid``,
       which is reset
   * - ``row``
     - ``mre_slice_context``
     - written with the packet context on the packet's first node, before
       any lookup or copy of the packet reads it
   * - ``select_*``, ``check_*``, ``count_stage_last``,
       ``count_stage_copies``
     - ``mre_slice_lookup``
     - loaded in every cycle, and each stage is used only with its valid bit
       (``select_valid``, ``check_valid``, ``count_stage_valid``), which is
       reset. A table access uses them only in states that the reset leaves.
   * - ``slice_number``
     - ``mre_slice_lookup``
     - loaded in every cycle from the constant ``slice_id``, so it is right
       after the first clock edge of the reset, during which the clock runs
   * - ``info``, ``mask``, ``copies``
     - ``mre_slice_expander``
     - written when a node enters the buffer, and read only where the head
       pointer and ``count``, which are reset, show a stored node
   * - ``edit_port``, ``edit_second``, ``edit_first_fields``,
       ``edit_second_fields``
     - ``mre_slice_expander``
     - loaded with each copy, and used only with ``edit_valid``, which is
       reset
   * - ``row``
     - ``mre_slice_lane_queue``
     - written before it is read, and read only while ``count``, which is
       reset, shows a stored copy
   * - ``ready_register``
     - ``mre_slice_departure``
     - loaded in every cycle from the port ready, and decides a departure
       only with ``head_valid``, and the lane queues are empty after a reset
   * - ``lane_old``, ``lane_young``
     - ``mre_slice_departure``
     - loaded with each departure, and qualified by ``lane_valid``, which is
       reset
   * - ``request_write``, ``request_addr``, ``request_wdata``
     - ``mre_slice_registers``
     - loaded by every request, and used only with ``request`` or during a
       table access, whose state is reset
   * - ``reset_seen``
     - node queue, lookup, expander, lane queue and departure
     - read only by the assertions, which it holds off until a reset has
       acted. Synthesis removes it.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Module
     - Why safe
   * - ``first_stage``, ``sync_out``
     - ``mre_sync`` (reset synchronizers, and the request, acknowledge and
       busy synchronizers of the bridge)
     - a synchronizer has no reset. A reset synchronizer passes the reset
       itself, which takes two edges of its clock, and both resets are held
       for at least eight cycles of the slower clock with both clocks
       running. The bridge signals that they carry are reset or cleared at
       their source.
   * - ``walker_rst_n``, ``slice_rst_n``
     - ``mre_top``
     - the reset stage of each partition, which follows the synchronized
       core reset one cycle later
   * - ``bcast_data``, ``count_data``, ``lane_data``
     - ``mre_top``
     - qualified by ``bcast_valid``, ``count_valid`` and ``lane_valid``,
       which are reset
   * - ``ready_capture``
     - ``mre_top``
     - loaded in every cycle from ``port_ready``, and judged by a slice only
       for a copy at a lane head, and the lane queues are empty after a reset
   * - ``out_data``, ``skid_data``
     - ``mre_reg_slice`` (descriptor and release pin slices)
     - qualified by ``out_valid`` and ``skid_valid``, which are reset
   * - ``access_addr``, ``access_write``
     - ``mre_ahb_slave``
     - loaded on the way into ``PENDING``, and used only in ``PENDING`` and
       ``WAITING``, which the reset leaves
   * - ``bridge_addr``, ``bridge_write``, ``bridge_wdata``, ``bridge_live``
     - ``mre_ahb_slave``
     - loaded at each start and held while ``bridge_req`` is high, and the
       core side copies them only when it takes a request
   * - ``bridge_req``
     - ``mre_ahb_slave``
     - kept out of the fabric reset on purpose, so that a fabric reset lets a
       started handshake finish. The synchronized core reset clears it, and
       both resets are asserted together at power-up.
   * - ``access_addr``, ``access_write``, ``access_wdata``, ``access_live``
     - ``mre_cfg_master``
     - loaded when a request is taken, and used only from ``issue`` and
       ``waiting`` on, which are reset
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``mre_cfg_master``
     - loaded with each access issued, and taken by a partition only with
       its ``cfg_req``, which is reset
   * - ``rdata_in``
     - ``mre_cfg_master``
     - loaded in each cycle with a ``cfg_ack``, and used only with
       ``ack_in``, which is reset
   * - ``bridge_rdata``
     - ``mre_cfg_master``
     - kept out of the reset on purpose, so that it stays still while the
       fabric side samples it, even when a core reset drops ``bridge_ack``.
       The fabric side takes it only after the acknowledge, in ``WAITING``.

Speed grades
------------

The engine is sold in two speed grades of the same silicon. Each level has
one layout, in one outline with one set of pins, and that layout is signed off
at both core periods, so either grade drops into the same chip floorplan. The
1.0 GHz grade keeps every figure of this specification but the period of
``clk_core``.

==========  ==============  ================================  =========================
Grade       ``clk_core``    Sign-off configurations           Limits
==========  ==============  ================================  =========================
850 MHz     1.176 ns        ``mre_walker``, ``mre_slice``,    ``LEVEL.limits.toml``
                            ``mre_walker_eco``, ``mre_top``,
                            ``mre_top_eco``
1.0 GHz     1.0 ns          the same names with ``_1ghz``     ``LEVEL_1ghz.limits.toml``
==========  ==============  ================================  =========================

Both grades keep the slow corner (SS, 0.63 V, 100 C) and the fast corner, a
setup uncertainty of 35 ps and a hold uncertainty of 8 ps, the derates, and
the port budgets of the top in percent of the period (descriptor 45%,
``port_ready`` 65%, copy lanes 65%, release 40%). The AHB-Lite port keeps 50%
of the 400 MHz ``clk_fabric`` period, scan shift runs at 100 MHz, the lanes
stop three cycles after ``port_ready`` falls, 128 copies leave in 16 cycles
and the walk advances one node a cycle in both grades.

The memories' power scales with the clock. At 1.0 GHz each
``fakeram_256x128`` counts 1.765 mW, each ``fakeram_256x64`` 1.18 mW and each
``fakeregfile_64x64`` 0.471 mW, so the walker's macros draw 16.5 mW, each
slice's 7.5 mW and the top's partitions 46.6 mW in all. The IR-drop shares
stay as in `Power and IR drop`_.

At 1.0 GHz the node loop keeps the same read access, address setup,
uncertainty, skew and ECO slack as in `Node loop`_, so its logic and wire may
take 620 ps with the 5% derate, against 796 ps at 850 MHz.

The benches and the power workload of a grade run at that grade's clock, from
design files of their own. A top of either grade names the sign-off run of
each partition at the same grade and revision, because both grades judge the
same layout files.

RTL freeze
----------

The RTL is frozen at commit c7497de, after the first whole sign-off of every
level. The last changes before the freeze came from the sign-off runs: the
fence counters take registered handshakes (a setup miss at the descriptor
port), the head and interface rows are merged with constant part-selects (a
mismatch in the RTL as read for mutation), and the slice assertions wait for
a reset (gate-level runs from random starts). From now on an RTL change needs
a reason from a report, a review or a failing test, and continuous
integration checks coverage and mutants on every landing.

ECO provisions
--------------

After the netlist freeze one functional ECO is made on the walker. It adds the
hairpin rule, which drops an L3 copy whose interface equals the packet's
ingress interface unless the node's hairpin bit is set. The base revision ships
without the rule, and both revisions are delivered.

The rule acts at the input of the broadcast register's drop bit, which the
slices already honour, so the slices and the top do not change and the walk
still advances. The ingress interface is held in the walker's packet context
register next to the node read path. The walker's ``ERROR`` register stands
beside that path, on the same clock leaf and scan chain, and its free bit 3
(``hairpin_drop``) takes the new sticky flag. The ECO also needs a register
for the node's hairpin bit, which the base synthesis removed because nothing
in the base reads it.

Every level's base layout carries spare cells (`Spare cells <spares.rst>`__),
so that a change made after the base stepping needs new metal and via masks
only. The walker has a denser set along its node registers, where this change
sits. The ECO rewires spares of the base walker and adds, moves, removes or
resizes no cell. The base layout keeps the loop slack set in `Node loop`_ for
the added load.

The ECO adds or moves at most 200 cells and leaves the clock tree as it is. The
frozen RTL and scripts stay unchanged so that the base database can be rebuilt.
The RTL change is a patch in ``eco/`` that the build applies to a copy, and the
ECO itself is a script on the frozen database. It is signed off on separate
configurations, ``mre_walker_eco`` and ``mre_top_eco``, with the same limits
and a table of what must stay frozen.

Names
-----

==================================  ==========================================
What                                Names
==================================  ==========================================
levels and sign-off configurations  ``mre_top``, ``mre_walker``, ``mre_slice``,
                                    and ``mre_walker_eco``, ``mre_top_eco``
clocks                              ``clk_core``, ``clk_fabric``
resets                              ``rst_core_n``, ``rst_fabric_n``, and
                                    ``rst_n`` on each partition
modes                               ``func``, ``shift``
sizing parameter                    ``LANE_DEPTH``
shared package                      ``mre_pkg``
wrappers                            ``mre_sram_256x128``, ``mre_sram_256x64``,
                                    ``mre_regfile_64x64``, ``mre_sync``,
                                    ``mre_reset_sync``, ``mre_clock_gate``,
                                    ``mre_reg_slice``
internal interfaces                 ``bcast_`` from walker to slices,
                                    ``credit_`` and ``count_`` from slices to
                                    walker, ``cfg_`` for the register bus,
                                    ``rdy_`` and ``lane_`` between top and
                                    slice, ``scan_`` on all levels
==================================  ==========================================

The tools that run each step of the flow are listed in ``tools/README.rst``.
