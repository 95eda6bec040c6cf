Top level
=========

The top level connects the walker and the four slices to the pins. It holds
the reset synchronizers, the AHB-Lite slave, the bridge between
``clk_fabric`` and ``clk_core``, the master of the register bus, and one
register stage on every path between the pins and the partitions. Its only
registers that software can reach are ID and SCRATCH (see `Interface`, section
Top registers).

=====================  ============  ===========================================
Module                 Clock         Contents
=====================  ============  ===========================================
``mre_top``            both          reset synchronizers, pin stages, broadcast
                                     and return registers, the partitions
``mre_ahb_slave``      clk_fabric    AHB-Lite slave, fabric half of the bridge
``mre_cfg_master``     clk_core      core half of the bridge, register bus
                                     master, ID and SCRATCH
=====================  ============  ===========================================

The partitions are ``u_walker`` and ``u_slice0`` to ``u_slice3``, and slice s
gets ``slice_id`` = s.

Pin stages
----------

Every functional output pin is driven by a flip-flop, and every path between a pin and a
partition passes exactly one register stage in the top. The AHB-Lite pins are
the exception on the input side. They go straight to the slave's own
address-phase logic, so that the first wait state can be shown in the first
data-phase cycle.

================================  ===============================================  =======
Path                              Stage in the top                                 Cycles
================================  ===============================================  =======
``desc_*`` to walker              two-entry register slice, ``desc_ready`` from a  1
                                  flop of its own
walker to ``rel_*``               two-entry register slice                         1
``port_ready``                    one capture register of 64 bits, bits 16s+15     1
                                  to 16s to ``rdy_port`` of slice s
slice lanes                       one lane register at the pins                    1
broadcast                         one register for each slice (four copies)        1
credits and counts                one register                                     1
``cfg_*`` requests                one register set for each partition              1
``cfg_ack`` and ``cfg_rdata``     one register for each partition                  1
partition ``rst_n``               one flop for each partition                      1
================================  ===============================================  =======

With these stages the ready round trip of `Interface`, section Port ready, is
met. The capture register and the lane register are two of its four stages.

The four broadcast registers, the five request register sets and the five
reset flops hold equal values by design. Each copy is meant to be placed
beside its own partition, so synthesis must not merge them.

Descriptor ready
~~~~~~~~~~~~~~~~

``desc_ready`` is low while ``CONTROL.enable`` is 0, even though the pin slice
has room. The top keeps its own copy of the enable bit, taken from the writes
that it sends to the walker's CONTROL register. The copy clears when a
disabling write is sent and sets only when the walker has answered an enabling
write, so it is never 1 while the walker's own bit is 0. ``desc_ready``
therefore rises a few cycles before the AHB-Lite response of an enabling write
and falls no later than the walker's bit. Both copies are cleared by a core
reset. The walker's own ready does not follow the bit, so descriptors already
in the pin slice when the engine is disabled still enter the walker and are
released.

``desc_ready`` is a flop that predicts the slice's ``in_ready`` for the next
cycle and is gated with the enable copy. An assertion in ``mre_top`` checks
that it is never high while the slice has no room.

AHB-Lite slave
--------------

The slave samples an address phase at every rising edge of ``clk_fabric`` at
which ``ahb_hready`` and ``ahb_hreadyout`` are both high. A transfer is a
sampled phase with ``ahb_hsel`` high and ``ahb_htrans`` NONSEQ or SEQ. The
table gives the data phase that follows.

============================================  ======  ====================  ======
Address phase                                 Cycles  HREADYOUT             HRESP
============================================  ======  ====================  ======
IDLE, BUSY, or ``ahb_hsel`` low               1       1                     0
size not 2, unaligned, or 0x6000 and above    2       0, then 1             1, 1
transfer while the core is seen in reset      2       0, then 1             1, 1
mapped register                               w + 1   0 for w cycles,       0
                                                      then 1
============================================  ======  ====================  ======

``ahb_hrdata`` is valid in the last cycle of a read. It changes only at the
end of a transfer, when it takes the read data of a read or 0 after a write,
and it reads 0 after a fabric reset. Write data is
taken from ``ahb_hwdata`` at the end of the first data-phase cycle in which
the bridge is free, which is legal because the master holds it during wait
states. An ERROR response has no effect in the core domain.

Wait states
~~~~~~~~~~~

A mapped access passes these steps. N is the number of ``clk_core`` cycles
from ``cfg_req`` to ``cfg_ack`` at the partition.

=========================================  ============  ===================
Step                                       Clock         Cycles
=========================================  ============  ===================
wait for a free bridge and raise request   clk_fabric    1 or more
request synchronizer                       clk_core      2 to 3
copy the request and decode the region     clk_core      2
partition answers                          clk_core      N
register the answer and acknowledge        clk_core      2
acknowledge synchronizer                   clk_fabric    2 to 3
=========================================  ============  ===================

At 850 MHz and 400 MHz an access to the top registers takes about 7 wait
states, and an access to a partition takes about 7 + N/2. The bridge serves
one access at a time. A back-to-back access waits for the previous handshake
to return to idle, which adds about three cycles.

Bridge
------

The bridge is a four-phase handshake. The fabric half raises
``bridge_req`` with the word address (``ahb_haddr[15:2]``), the write flag,
the write data and ``bridge_live`` in held registers. ``bridge_live`` is
``rst_fabric_n`` as sampled at the edge that takes the write data. The core
half sees the request through a two-stage synchronizer, copies the held
registers, sets ``bridge_busy``, and serves the access. An access whose
``bridge_live`` is 0 goes to no partition and changes no register, and the
core half answers it at once. It then loads ``bridge_rdata`` and raises ``bridge_ack``.
The fabric half sees the acknowledge through its own synchronizer, takes
``bridge_rdata`` and ends the AHB-Lite data phase. It drops the request, and
the core half drops ``bridge_ack`` and ``bridge_busy`` once it sees the request
low.

======================================================  ============  ============  ==========================================
Signal                                                  From          To            Crossing
======================================================  ============  ============  ==========================================
``bridge_req``                                          clk_fabric    clk_core      two-stage synchronizer
``bridge_addr``, ``bridge_write``, ``bridge_wdata``     clk_fabric    clk_core      held while the request is high, taken on
                                                                                    the synchronized request
``bridge_live``                                         clk_fabric    clk_core      held while the request is high, taken on
                                                                                    the synchronized request
``bridge_ack``, ``bridge_busy``                         clk_core      clk_fabric    two-stage synchronizer
``bridge_rdata``                                        clk_core      clk_fabric    held while the acknowledge is high, taken
                                                                                    on the synchronized acknowledge
``rst_core_n``                                          pin           both          reset synchronizer in each domain
``rst_fabric_n``                                        pin           clk_fabric    reset synchronizer, and ``bridge_live``,
                                                                                    which the core half takes on the
                                                                                    synchronized request
======================================================  ============  ============  ==========================================

The fabric half raises a new request only when its own request is low and
both ``bridge_ack`` and ``bridge_busy`` are seen low. ``bridge_rdata`` has no
reset, so that a core reset cannot change it while the fabric half samples it.

Register bus
~~~~~~~~~~~~

The core half masters the ``cfg_`` bus. Region 0 (``ahb_haddr[15:12]``) is
served inside the top and answered in the cycle after the decode. Region 1
goes to the walker and regions 2 to 5 go to slices 0 to 3. For these, the
top sends one ``cfg_req`` pulse with ``cfg_write``, ``cfg_addr``
(``ahb_haddr[11:0]``) and ``cfg_wdata`` from the partition's own request
registers, and waits for ``cfg_ack`` from that partition. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stay valid until the next request. There is no
time-out, because every partition answers within 40 cycles.

Resets
------

Each reset pin passes a two-stage synchronizer without an asynchronous clear.
The synchronized core reset clears the top's core-domain logic directly and
reaches each partition through one more flop. ``rst_core_n`` also passes a
synchronizer of its own in ``clk_fabric``, which gives the slave its view of
the core reset.

The synchronized fabric reset stops the slave only at the third
``clk_fabric`` edge after the pin falls, while a master reset with the pin
may drive other write data from the fall itself. So the bridge samples
``rst_fabric_n`` in ``bridge_live`` at the edge that takes the write data,
and the core half performs no access whose sample reads the pin low. A write
is therefore dropped or made with the data that the master drove before the
fall. The sample settles for the request's two synchronizer stages before the
core half copies it. The sample must see a fall no later than the write-data
registers see data that changes with it. The constraints bound the pin's
path to 50 ps, and the write data's paths are held from below only by their
hold checks, so the order is measured on each layout: in release 1.7 the pin
reaches the sample in 17.8 ps and the write data reaches its registers in
28.9 ps at the least, both at SS (``runs/2026-12-23-release-1.7.rst``).

======================  ===================================================
Pin event               Effect, counted in edges after the pin changes
======================  ===================================================
``rst_core_n`` falls    top core logic cleared at the third ``clk_core``
                        edge, partitions at the fourth, and the slave sees
                        the core reset from the third ``clk_fabric`` edge
``rst_core_n`` rises    top core logic runs from the third ``clk_core``
                        edge, partitions from the fourth, and the slave
                        sees the core domain out of reset from the third
                        ``clk_fabric`` edge
``rst_fabric_n`` falls  no access performed whose request is raised from
                        the first ``clk_fabric`` edge, slave cleared at the
                        third, ``ahb_hreadyout`` low after it
``rst_fabric_n`` rises  ``ahb_hreadyout`` high after the third
                        ``clk_fabric`` edge
======================  ===================================================

Because the core half of the bridge needs two cycles to take a request and one
more to send it, no partition gets a ``cfg_req`` before its own reset has
ended.

You must assert both resets together at power-up, because the fabric half of
the bridge is cleared only by the core reset. Hold ``rst_core_n`` low for at
least eight cycles of the slower of the two clocks (20 ns at the rated clocks),
as the interface requires. A shorter pulse can end the core reset before the
core half has seen the fabric half drop its request, and the access can then
be performed after its ERROR response.

A reset at any point of the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset clears the slave but not the fabric half of the bridge. The
bridge finishes the handshake it has started, and its answer is dropped. A
core reset clears both halves of the bridge, the fabric half from the moment
the slave sees the reset. The table follows one access through the handshake.
For a fabric reset, the point is where the access stands just before the
first ``clk_fabric`` edge after the pin falls, so an access whose request
that edge raises counts as not yet raised.

==========================================  ===============================  ===============================
Point of the handshake                      Fabric reset alone               Core reset alone
==========================================  ===============================  ===============================
access sampled, request not yet raised      the access is dropped and has    the access ends with ERROR and
                                            no effect                        has no effect
request raised, not yet taken               the core half takes it and       the request is cleared on both
                                            performs the access, and the     sides, the access ends with
                                            answer is dropped                ERROR and has no effect
taken, partition working                    the access completes, and the    the partition drops the request,
                                            answer is dropped                the access ends with ERROR and
                                                                             may or may not have taken effect
acknowledge raised, not yet seen            the request is dropped on the    if the slave sees the
                                            acknowledge, and the answer is   acknowledge first, the access
                                            dropped                          ends with OKAY and correct data,
                                                                             else with ERROR
request dropped, acknowledge still high     the handshake returns to idle    both sides are cleared
                                            on its own
==========================================  ===============================  ===============================

After a fabric reset the first access is held in wait states until the bridge
is idle, which is at most one partition access and two synchronizer delays
later. An access is therefore never ended by the answer to an older one, and
an access cut by a reset is never performed twice. An access that has ended
with OKAY has always taken effect.

Clock gating
------------

Registers that load in few cycles take their clock through a gate of their
own, the ``mre_clock_gate`` wrapper, whose enable is the condition that
already decided the load. No cycle's outputs change, idle cycles included.

==========================================  ============  =====  ==========================================
Register group                              Clock         Gates  Enable
==========================================  ============  =====  ==========================================
AHB-Lite read data (``HRDATA``)             clk_fabric    1      the answer's arrival, or reset
AHB-Lite address and write bit              clk_fabric    1      the step into PENDING
bridge address, write bit, data, live bit   clk_fabric    1      the bridge request's start
master's access and its live bit            clk_core      1      an access taken from the bridge
SCRATCH                                     clk_core      1      its write, or reset
partition request fields (5 partitions)     clk_core      1      an access issued
returned read data                          clk_core      1      any partition's ``cfg_ack``
answer to the bridge (``bridge_rdata``)     clk_core      1      a top register's access issued, or a
                                                                 partition's answer taken
broadcast words, one per slice              clk_core      1      the walker's ``bcast_valid``
count words, one per slice                  clk_core      4      the slice's ``count_valid``
descriptor and release register slices'     clk_core      2      the slice takes a word into its skid
skid registers
==========================================  ============  =====  ==========================================

The broadcast and count words are read only under their valid, so holding
them while the valid is low changes no output. The lane words stay on the
free clock: in the traffic of the ``workload`` run every lane departs in
nearly every cycle, so a gate would save nothing there, and it put the lane
registers behind an extra cell of delay on the slices' hold paths. Every gate
opens while ``scan_en`` is high, and each enable is timed against the gate's
own clock arrival at every corner of both grades, with no exception. The
walker's and the slices' gates are
described with their levels.

Scan
----

``scan_en`` goes to both partitions and opens every clock gate of the top
(Clock gating), so every chain shifts at 100 MHz. Chains 0 to 3
pass the walker and chains 4s+4 to 4s+7 pass slice s. The top's own chains
(20 to 22) are stitched in the layout, so the RTL drives ``scan_out[22:20]``
low and leaves ``scan_in[22:20]`` unconnected.
