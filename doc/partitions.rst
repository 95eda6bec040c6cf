Partition interfaces
====================

The walker and the slice are hardened partitions, and the slice is placed four
times. Each partition drives every output from a flip-flop and takes its reset
on ``rst_n``, which the top drives from one register stage behind its core
reset synchronizer. ``rst_n`` is synchronous and active low. Field positions
are those of ``mre_pkg``.

Broadcast
---------

``bcast_valid`` and ``bcast_data`` (83 bits) leave the walker's broadcast
register. The top passes them through one register for each slice. A slice
takes every word that arrives, because the walker sends a node only when it
holds a node credit of every slice.

==========  ==========  ================================================
Bits        Field       Meaning
==========  ==========  ================================================
11:0        l3_if       L3 interface of the node
27:12       rep_id      replication ID of the node
28          first       first node of the packet
29          last        last node of the packet
30          drop        the node gives no copy
49:31       handle      packet context, on every node
64:50       length
70:65       src_port
82:71       ingress
==========  ==========  ================================================

Credits and counts
------------------

============================  =====  ===================================================
Signal (slice, walker bit s)  Width  Meaning
============================  =====  ===================================================
``credit_node``               1      one-cycle pulse when a node leaves the node queue
``credit_packet``             1      one-cycle pulse when a packet's context entry frees
``count_valid``               1      one-cycle pulse with the packet's copy count
``count_data``                17     copies that this slice generates for the packet
============================  =====  ===================================================

The top pipelines each return through one register. The walker starts with
64 node credits (the node queue's depth) and 16 packet credits (the context
queue's depth) for each slice. A slice returns counts in packet order, once
for every packet, after its last interface lookup for that packet.

Register bus
------------

The top's bridge masters one access at a time. ``cfg_req`` is a one-cycle
pulse that comes with ``cfg_write``, ``cfg_addr`` (the byte offset within the
partition's 4 KB region, bits 1:0 zero) and ``cfg_wdata``. The partition answers
each request with one ``cfg_ack`` pulse, and ``cfg_rdata`` is valid with it
(0 for a write). A partition answers a table access within 40 cycles. A core
reset drops a request in progress without an answer.

Ready and lanes
---------------

``rdy_port[15:0]`` of slice s is bits 16s+15 to 16s of the top's ready capture
register. ``lane_valid[1:0]`` and ``lane_data[191:0]`` leave the slice's lane
output register and pass the top's lane register at the pins. ``slice_id``
is tied by the top to the slice's number.

Scan
----

Every level has ``scan_en``, ``scan_in`` and ``scan_out``. The RTL drives
``scan_out`` low; the chains are stitched in the layout.
