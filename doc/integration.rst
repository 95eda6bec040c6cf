Integration notes
=================

Kasungu-MRE sits in one packet pipe of the switch. On ``clk_core`` it takes
descriptors from the pipe, returns releases to the buffer manager and sends
copies to the queue manager's admission arbiter. On ``clk_fabric`` it is an
AHB-Lite slave of the configuration fabric. The pins and their rules are given
in `Interface <interface.rst>`__, and the design in
`Kasungu-MRE specification <specification.rst>`__. This page says what you must
provide around the engine when you place it in the chip.

Revisions and views
-------------------

The engine is delivered in two revisions with the same pins, outline, pin
placement and port timing. The base revision has no hairpin rule, and the
ECO revision adds it to the walker by a functional ECO on the base walker's
routed layout (`Hairpin ECO <eco.rst>`__). The slices and the top's own
layout are the same in both, and only the walker inside differs. You select a
revision by taking its folder of views. Software tells them apart by
``ERROR`` bit 3 of the walker, which only the ECO revision can set.

``make handoff`` writes the views of both revisions, one folder for each
revision and level.

======================================  =============================================
Folder                                  Contents
======================================  =============================================
``build/handoff/base/LEVEL/``           the base revision of ``mre_walker``,
                                        ``mre_slice`` and ``mre_top``
``build/handoff/eco/LEVEL/``            the ECO revision, with the ECO walker
======================================  =============================================

==================================  ==========================================================
File in each folder                 Contents
==================================  ==========================================================
``LEVEL.gds``                       the routed layout, with the partitions and the cells
                                    merged in (the SRAM macros stay empty)
``LEVEL.lef``                       the abstract, with the pins and the obstructions of
                                    every routing layer used
``LEVEL_slow.lib``,                 timing models at SS (0.63 V, 100 C), TT and FF,
``LEVEL_typical.lib``,              each written in a session of its own
``LEVEL_fast.lib``
``LEVEL.v``                         the final netlist, with scan stitched
``LEVEL.spef``                      parasitics extracted from the routed layout
``LEVEL_func_850mhz.sdc``,          the constraints of each mode at the 850 MHz bin, as the
``LEVEL_shift_850mhz.sdc``          timer resolved them on the routed level
``LEVEL_func_1ghz.sdc``,            the constraints of each mode at the 1.0 GHz bin, from
``LEVEL_shift_1ghz.sdc``            the same routed level
==================================  ==========================================================

The layouts are the same at both speed grades (Kasungu-MRE specification,
Speed grades), so the GDS, LEF, Liberty, netlist and SPEF serve both bins.
Only the SDC files differ, and ``make handoff`` writes all four from the one
build: parts binned at 850 MHz take ``LEVEL_func_850mhz.sdc`` and
``LEVEL_shift_850mhz.sdc`` (``clk_core`` at 1,176 ps), parts binned at
1.0 GHz take ``LEVEL_func_1ghz.sdc`` and ``LEVEL_shift_1ghz.sdc``
(``clk_core`` at 1,000 ps). Each is the constraint text
``constraints/LEVEL_MODE.sdc`` read with ``core_grade`` set to the bin, as
the sign-off configurations of that grade read it, and written back by the
timer on the routed level; only the core period and the budgets that follow
from it differ (`Timing constraints <constraints.rst>`__). The shift mode's
100 MHz scan clock is the same in both bins.

For the chip you need only ``mre_top``. The partitions' folders serve a flat
timing run, which reads each level's netlist and parasitics. The SRAM
macros' typical-only views make every timing and power figure that rests on
them an estimate.

Clocks
------

==============  =========  ==============================================  ===================================
Clock           Frequency  Source                                          Pins on it
==============  =========  ==============================================  ===================================
``clk_core``    850 MHz,   the packet pipe's core clock, which also        ``desc_*``, ``rel_*``, ``lane_*``,
                1.0 GHz    clocks the descriptor source, the buffer        ``port_ready``
                           manager and the queue manager's admission
                           arbiter
``clk_fabric``  400 MHz    the AHB-Lite bus clock (HCLK) of the            ``ahb_*``
                           configuration fabric
==============  =========  ==============================================  ===================================

The interfaces on ``clk_core`` have no synchronizer, so their partners must
run on the same clock. The two clocks may have any phase and frequency
relation, each clock at or below its rated frequency, because the engine crosses between them only in its register bridge. No pin
belongs to a divided or generated clock.

Keep each clock running while its reset is asserted, or the reset is not
taken. Do not stop ``clk_core`` while software can access the engine, because
an access to a mapped register waits in wait states until the core side has
completed it, and would hold the bus for as long as the clock is stopped.

In shift mode (``scan_en`` at 1) both clocks come from the tester at 100 MHz.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low. ``rst_fabric_n`` is the
configuration fabric's bus reset (HRESETn), asserted with its masters. You may
assert either of them at any time, without reference to its clock, and
release it at any time. Each passes a two-stage synchronizer in the engine, on
both edges. Hold a reset low for at least eight cycles of the slower of the
two clocks (20 ns at the rated clocks), with both clocks running, so that the synchronizer is sure to take it and the fabric half of
the register bridge is idle before the core domain leaves reset.

The resets have no required order. At power-up, follow these steps:

1. Start both clocks and assert both resets.
2. Release the resets. An AHB-Lite access ends with ERROR while the core domain
   is in reset and in the first two ``clk_fabric`` cycles after ``rst_core_n``
   rises. A later access waits in wait states until the core domain is ready.
3. Write every table entry that a list can reach, then ``PORT_ENABLE`` of each
   slice, then ``CONTROL.enable``. The tables have no reset.
4. The engine accepts descriptors from then on.

A core reset in operation drops the packets that have not been released.
Those packets get no release, although some of their copies may already have
gone to the queue manager. The reset also drops the copies still queued in the
engine, including those of packets already released. The buffer manager must
therefore recover every handle whose copies the queue manager has not all
received. ``CONTROL.enable`` and all ``PORT_ENABLE`` registers read 0 afterwards,
and software must set them again. The tables are kept.

A fabric reset in operation affects only the AHB-Lite slave. Traffic,
registers and tables are not disturbed. The fabric's masters may drive IDLE
and other write data from the fall itself: an access whose request the slave
raises at an edge at which it sees ``rst_fabric_n`` low is not performed. For
this, route the fall to ``rst_fabric_n`` so that it reaches the engine's pin no
later than the write data of a master reset by it reaches ``ahb_hwdata``.

AHB-Lite
--------

==================  ===================================================
Pin                 Connect to
==================  ===================================================
``ahb_hsel``        the fabric decoder's select for the engine's 64 KB
                    region
``ahb_haddr``       HADDR[15:0]
``ahb_htrans``      HTRANS
``ahb_hwrite``      HWRITE
``ahb_hsize``       HSIZE
``ahb_hwdata``      HWDATA
``ahb_hready``      the fabric's HREADY, as the slaves see it
``ahb_hrdata``      the read-data multiplexer
``ahb_hreadyout``   the HREADYOUT multiplexer
``ahb_hresp``       the HRESP multiplexer (1 is ERROR)
==================  ===================================================

HBURST, HPROT and HMASTLOCK are not used. A burst is taken as a series of
single transfers, so software may use any burst type of 32-bit words.

After a fabric reset the slave holds ``ahb_hreadyout`` low until its internal
reset has ended, about two ``clk_fabric`` cycles after ``rst_fabric_n``
rises. The fabric must start no transfer while ``ahb_hreadyout`` is low.
Otherwise a transfer that the fabric takes in that time is answered with OKAY
when the slave comes out of reset, and a write is lost. You can meet this in
either of two ways:

* AND ``ahb_hreadyout`` into the fabric's HREADY. This changes nothing else,
  because ``ahb_hreadyout`` is high whenever the engine is idle and is low
  otherwise only while the engine's own data phase is waiting.
* Hold the fabric's masters in reset until ``ahb_hreadyout`` has risen.

The AHB-Lite inputs go straight to the slave's address-phase registers, and
flip-flops drive its outputs, within the budget below. The number of wait
states depends on the core side. A table access waits for an idle table cycle
while traffic runs, so set any bus time-out with that in mind.

Queue manager
-------------

Lanes 2s and 2s+1 carry the copies of slice s, which serves ports 16s to
16s+15. Either lane of a slice can carry any of its 16 ports, and the port of a
copy is 16s plus the copy word's 4-bit port field. A port gets at most one copy
a cycle, so the copies of one port arrive in cycle order. The lanes have no
ready.

The admission arbiter samples the lanes and drives ``port_ready`` in the same
cycle. If the ready of a port falls in cycle c, copies for that port can still
arrive in cycles c+1 to c+3, so you need a skid of three copies for each port.
None arrives from cycle c+4 until the ready has been high again for four
cycles.

A copy waits at its lane head until its port is ready, and it holds back all
younger copies of its slice. A port whose ready stays low therefore stalls its
slice and, after the queues fill, all ports of the engine. The queue manager
must keep the ready of a port that is down high and discard that port's
copies. Clearing the port's bit in ``PORT_ENABLE`` stops new copies for it, but
copies already generated still wait for its ready, so the ready must stay high
until they have gone.

Descriptor source and buffer manager
------------------------------------

Both interfaces follow the valid/ready rule of `Interface <interface.rst>`__.
``desc_ready`` stays low while ``CONTROL.enable`` is 0 and during a core reset.

Releases come in descriptor order, one for each accepted descriptor. A
release can arrive before the last copies of its packet have left the lanes,
so the buffer manager must not take it as a sign that the queue manager holds
every copy. A release with a count of 0 means that the packet gave no copy.

Port budgets
------------

Each budget is the share of the clock period left to the logic outside the
engine, and the engine keeps the rest. Budgets count from the mean clock
arrival at the engine's port registers, so the engine's clock insertion delay
is not part of them.

==============  ================================  ==========  =====  ===================  ==========
Interface       Pins                              Clock       Side   Outside the engine   Inside
==============  ================================  ==========  =====  ===================  ==========
descriptor      ``desc_valid``, ``desc_data``,    clk_core    north  45% (529 ps), in     647 ps
                ``desc_ready``                                       and out
release         ``rel_valid``, ``rel_data``,      clk_core    north  40% (470 ps), in     706 ps
                ``rel_ready``                                        and out
copy lanes      ``lane_valid``, ``lane_data``     clk_core    south  65% (764 ps), out    412 ps
port ready      ``port_ready``                    clk_core    south  65% (764 ps), in     412 ps
AHB-Lite        ``ahb_*``                         clk_fabric  west   50% (1,250 ps), in   1,250 ps
                                                                     and out
scan            ``scan_en``, ``scan_in``,         the         west   50%, in and out      50%
                ``scan_out``                      chain's
                                                  clock
==============  ================================  ==========  =====  ===================  ==========

In shift mode each pin has 50% of the 10 ns period (5,000 ps). The resets are
asynchronous and have no budget. Each ``port_ready`` bit enters beside the
lanes of its slice. The engine is timed with a ``BUFx2_ASAP7_75t_L`` driving
each input and 5 fF on each output, so drive each input at least as strongly
and load each output no more than that.

Power and IR drop
-----------------

The static drop on each rail is limited to 3% of the supply inside the engine.
Because the drops of the levels add, the limit is shared out as follows.

==============  ======  =======================================================
Level           Share   Fed from
==============  ======  =======================================================
top             2%      bump positions on M9, given in
                        `Floorplan <floorplan.rst>`__
each partition  1%      its supply pins on its top layer (M6 in the walker, M5
                        in a slice), reached from the top's M8 and M9 grid
                        through via stacks
==============  ======  =======================================================

You must deliver the supply at those bump positions. The drop outside the
engine, up to the bumps, is not part of its 3%.

Scan
----

The engine has 23 scan chains, listed with their clocks and lengths in
`Interface <interface.rst>`__ (Scan) and in the specification (Modes): four
in the walker, four in each slice, two of the top's ``clk_core`` registers
and one of its ``clk_fabric`` registers. In the ECO revision the walker's
chain 3 has two more flip-flops (634). A chain holds flip-flops of one clock
domain only. Hold ``scan_en`` at 0 in functional mode. In shift mode both clocks run at 100 MHz and each chain shifts one bit
a cycle. The chains are stitched in the layout, so the RTL drives ``scan_out``
low, and the chain lengths are known only from the stitched netlist, which the
hand-off views include.
