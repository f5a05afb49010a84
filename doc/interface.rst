.. ============================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ============================================================================

======================================
Sunrose IOTLB bridge: interface
======================================

1 Design
========

The bridge translates the 48-bit device virtual address of each fabric
request into a 40-bit physical address and sends the request to one of four
die-to-die links, chosen by a hash of the physical address. Responses from the
links return to the fabric port named in the response. Pages are 4 KB and page
tables have four levels of 512 entries. Everything on this page is seen at the
ports of ``iotlb_top``, the registers and, for integration, the ports of the
``iotlb_slice`` partition. Clock edges are rising edges of ``clk`` unless
stated.

2 Ports
=======

2.1 Port list
-------------

The top's ports are listed by interface in the following table. ``K`` is a
fabric port and ``J`` a link, each from 0 to 3. Direction is seen from the
bridge.

=========================  =====  =====  ========  =========================================
Port                       Dir    Width  Clock     Function
=========================  =====  =====  ========  =========================================
``clk``                    in     1                core clock, 888 ps
``ctl_clk_en``             in     1      clk       phase of the control clock
``rst_n``                  in     1      async     core reset, active low
``ctl_rst_n``              in     1      async     control reset, active low
``fabK_req_valid``         in     1      clk       request flit valid
``fabK_req_flit``          in     256    clk       request flit
``fabK_req_ready``         out    1      clk       request accepted when high with valid
``fabK_rsp_valid``         out    1      clk       response flit valid
``fabK_rsp_flit``          out    256    clk       response flit
``fabK_rsp_ready``         in     1      clk       fabric takes the response
``lnkJ_tx_valid``          out    1      clk       request flit to link J
``lnkJ_tx_flit``           out    256    clk       request flit
``lnkJ_tx_credit``         in     1      clk       one pulse returns one transmit credit
``lnkJ_rx_valid``          in     1      clk       response flit from link J
``lnkJ_rx_flit``           in     256    clk       response flit
``lnkJ_rx_credit``         out    1      clk       one pulse frees one receive slot
``ptw_arvalid``            out    1      clk       AXI4 read address valid
``ptw_arready``            in     1      clk       AXI4 read address ready
``ptw_araddr``             out    40     clk       byte address, 32-byte aligned
``ptw_arid``               out    4      clk       walk slot
``ptw_arlen``              out    8      clk       always 0
``ptw_arsize``             out    3      clk       always 5 (32 bytes)
``ptw_arburst``            out    2      clk       always 1 (INCR)
``ptw_rvalid``             in     1      clk       read data valid
``ptw_rready``             out    1      clk       high whenever the core domain is out of reset
``ptw_rdata``              in     256    clk       read data
``ptw_rid``                in     4      clk       walk slot
``ptw_rresp``              in     2      clk       OKAY, or an error that faults the walk
``ptw_rlast``              in     1      clk       expected high, otherwise ignored
``csr_awvalid``            in     1      ctl_clk   AXI4-Lite write address valid
``csr_awready``            out    1      ctl_clk
``csr_awaddr``             in     16     ctl_clk   byte address
``csr_wvalid``             in     1      ctl_clk
``csr_wready``             out    1      ctl_clk
``csr_wdata``              in     32     ctl_clk
``csr_wstrb``              in     4      ctl_clk   ignored, every write is a full word
``csr_bvalid``             out    1      ctl_clk
``csr_bready``             in     1      ctl_clk
``csr_bresp``              out    2      ctl_clk   always OKAY
``csr_arvalid``            in     1      ctl_clk
``csr_arready``            out    1      ctl_clk
``csr_araddr``             in     16     ctl_clk
``csr_rvalid``             out    1      ctl_clk
``csr_rready``             in     1      ctl_clk
``csr_rdata``              out    32     ctl_clk
``csr_rresp``              out    2      ctl_clk   always OKAY
``csr_irq``                out    1      ctl_clk   high while the fault queue holds a record
``scan_en``                in     1      clk       shift enable, low in functional mode
``scan_in``                in     64     clk       one bit a chain
``scan_out``               out    64     clk       one bit a chain
=========================  =====  =====  ========  =========================================

2.2 Port budgets
----------------

Input and output delays are counted from the mean clock arrival at the
registers. Every port listed in the following table goes to or comes from a
flip-flop, with no logic between two ports.

================  ===============================  ===================
Interface         Ports                            Budget (ps)
================  ===============================  ===================
fabric            ``fab*``                         320
link              ``lnk*``                         355
walker AXI4       ``ptw_*``                        480
AXI4-Lite         ``csr_*``                        890, on ``ctl_clk``
clock phase       ``ctl_clk_en``                   480
scan              ``scan_in``, ``scan_out``        2,000 in shift mode
resets            ``rst_n``, ``ctl_rst_n``         asynchronous, into
                                                   their synchronisers
================  ===============================  ===================

``scan_en`` is constant in each mode.

3 Flits
=======

Requests and responses are single 256-bit flits with a 64-bit header. The
fields are given in the following table.

========  ===========  ======================================================
Bits      Field        Meaning
========  ===========  ======================================================
47:0      ``addr``     request at a fabric port: virtual address;
                       request at a link port: physical address in 39:0,
                       with 47:40 zero; response: as returned by the link
51:48     ``stream``   stream ID, selects the page table
52        ``write``    1 for a write, 0 for a read
54:53     ``port``     fabric port; ignored at a fabric request port, set
                       by the bridge at a link transmit port, and the
                       destination of a response
55        ``error``    response only: the request was aborted; cleared by
                       the bridge on a link transmit port
63:56     ``tag``      the requester's tag, carried unchanged
255:64    ``data``     payload, carried unchanged
========  ===========  ======================================================

The bridge changes only ``addr``, ``port`` and ``error`` of a request. A link
response is delivered to fabric port ``port`` unchanged. An error response
for an aborted request is the request flit as received at the fabric port with
``error`` set.

4 Fabric ports
==============

A fabric port transfers a flit on every edge at which valid and ready are both
high. The sender keeps valid and the flit steady until the transfer.
``fabK_req_ready`` comes from a flip-flop. It is low from the second ``clk``
edge after the assertion of ``rst_n`` until the TLB is cleared after the reset (section 11.1), and also
while the slice is stalled.

A slice accepts one request a cycle and translates one hit a cycle. A hit
that matches no live miss entry and meets no other flit for its link leaves on
``lnkJ_tx_valid`` so that the link layer samples it 7 edges after the edge
that accepted it at the fabric port. Each slice holds up to 8 misses in
flight (MISS_ENTRIES).

The fabric may hold ``fabK_rsp_ready`` low for any time. Responses then wait
in the bridge, and the receive credits of the links that hold them stop.

5 Link ports
============

5.1 Transmit
------------

A link transmit port sends a flit on each edge at which ``lnkJ_tx_valid`` is
high. The bridge sends only while it holds a credit. Its credit counter is 4
bits wide, is zero after a core reset, rises by one on each edge at which
``lnkJ_tx_credit`` is high and falls by one with each flit sent. The link
layer returns at most 15 credits in all, its receive buffer depth.

5.2 Receive
-----------

The link layer sends a response flit with ``lnkJ_rx_valid`` only while it
holds a credit of the bridge. The bridge's receive buffer holds 4 flits for
each link, which sustains one flit a cycle around the credit loop. The bridge
pulses ``lnkJ_rx_credit`` once for each flit that leaves the buffer. After a
core reset the bridge pulses it 4 times, on 4 consecutive edges, starting 16
cycles after its core logic leaves reset.

5.3 Reset release
-----------------

Both sides of a link are reset by ``rst_n``. The bridge's core logic leaves
reset at most 4 cycles after ``rst_n`` is sampled high, and the link layer must
leave reset within 8 cycles. Each receiver, the bridge's and the link
layer's, returns its first credit no earlier than 16 cycles after ``rst_n``
is sampled high. No initial credit is then lost, whichever side is released
first.

5.4 Link hash
-------------

The link of a request is the XOR of the 16 two-bit groups of physical address
bits 39:8, ``PA[9:8] ^ PA[11:10] ^ ... ^ PA[39:38]``. Each 256-byte block
therefore maps to one link. The request crossbar arbitrates round-robin
among the four slices for each link. It has one queue for each slice, so a
flit that waits for its link holds back the flits behind it from the same
slice. A link with no credits stops every slice whose head flit is bound for
it.

6 Page walker
=============

6.1 Page tables
---------------

A page table entry is 64 bits. Its fields are given in the following table.

========  ============  ================================================
Bits      Field         Meaning
========  ============  ================================================
0         present       the entry is valid
1         read          leaf only: reads allowed
2         write         leaf only: writes allowed
39:12     frame         next table's base (levels 4 to 2) or the page
                        frame (level 1)
others                  ignored
========  ============  ================================================

The walk for virtual page ``VA[47:12]`` of stream ``S`` starts from the
stream's table base ``B`` and reads one entry at each level, at the addresses
in the following table. ``F4`` to ``F1`` are the frame fields read.

=======  ==================================  =========
Level    Entry address                       Result
=======  ==================================  =========
4        ``B + VA[47:39] * 8``               ``F4``
3        ``F4 * 4096 + VA[38:30] * 8``       ``F3``
2        ``F3 * 4096 + VA[29:21] * 8``       ``F2``
1        ``F2 * 4096 + VA[20:12] * 8``       ``F1``
=======  ==================================  =========

The physical address is ``F1 * 4096 + VA[11:0]``. An entry with present clear
at any level ends the walk with a not-present fault. A stream whose enable bit
is clear faults every walk as disabled without a read. An AXI4 read response
other than OKAY ends the walk with a bus error.

6.2 Reads
---------

Each read is one 32-byte beat (``ptw_arlen`` 0, ``ptw_arsize`` 5), at the
entry's address with bits 4:0 cleared. The entry is bits
``[addr[4:3]*64 +: 64]`` of ``ptw_rdata``. ``ptw_arid`` is the walk slot, 0
to 15. The walker keeps up to 16 walks, at most one read outstanding for
each, so responses may return in any order. ``ptw_rready`` is high whenever
the core domain is out of reset.

6.3 Walk cache
--------------

The walker keeps the frame ``F2`` of recent walks, which stands for the level
4, 3 and 2 entries of the path, keyed by stream and ``VA[47:21]``. A walk that
finds its key reads only the level 1 entry. After software changes an entry at
level 4, 3 or 2 it must invalidate by stream or invalidate all. After changing
a level 1 entry an invalidation of the page is enough.

7 Registers
===========

7.1 Access
----------

Software reaches the registers over the AXI4-Lite port on ``ctl_clk``.
The port accepts a write when ``csr_awvalid`` and ``csr_wvalid`` are both
high and answers it with ``csr_bvalid`` on a later control edge. It accepts a
read with ``csr_arvalid`` and answers with ``csr_rvalid`` on a later control
edge. One transaction of each kind is open at a time. Address bits 1:0 are
ignored. An address that no register holds reads as 0 and ignores writes. Every response is OKAY. The
port accepts nothing while either reset holds the logic behind it
(section 11).

7.2 Register map
----------------

The registers are listed in the following table. ``s`` is a slice from 0 to
3 and ``i`` a stream from 0 to 15. Fields not named read as 0.

=================  =========  ======  ===========================================================
Register           Address    Access  Fields
=================  =========  ======  ===========================================================
``ID``             0x0000     RO      0x10B70001
``STATUS``         0x0004     RO      [0] bridge idle, [1] fault queue not empty,
                                      [2] invalidation busy, [3] entry command busy,
                                      [4] link-disable value refused (ECO revision),
                                      [5] links drained (ECO revision),
                                      [11:8] slice idle, one bit a slice
``LINK_DISABLE``   0x000C     RW      [3:0] one bit a link (ECO revision; reads 0 in the base)
``INV_CMD``        0x0010     RW      write: [1:0] operation (1 page, 2 stream, 3 all), [7:4]
                                      stream; read: [31] busy; a page invalidation removes
                                      that page of stream [7:4]; all ignores [7:4]
``INV_VPN_LO``     0x0014     RW      virtual page bits 31:0
``INV_VPN_HI``     0x0018     RW      [3:0] virtual page bits 35:32
``FAULT_INFO``     0x0020     RO      head record: [0] valid, [2:1] slice, [7:3] entry,
                                      [11:8] stream, [13:12] cause, [14] write
``FAULT_VPN_LO``   0x0024     RO      head record: virtual page bits 31:0
``FAULT_VPN_HI``   0x0028     RO      head record: [3:0] virtual page bits 35:32
``FAULT_POP``      0x002C     WO      any write removes the head record; no effect while the
                                      queue is empty
``ENTRY_CMD``      0x0030     RW      write: [1:0] slice, [6:2] entry, [8] 0 resume or 1 abort;
                                      read: [31] busy
``HIT_COUNT``      0x0040+4s  RO      lookups of slice s issued as hits
``MISS_COUNT``     0x0050+4s  RO      lookups of slice s that allocated a miss entry
``MERGE_COUNT``    0x0060+4s  RO      lookups of slice s merged behind a live miss entry
``SLICE_STATUS``   0x0070+4s  RO      [15:0] faulted streams, [16] idle, [28:24] miss entries in use
``STREAM_LO``      0x0100+8i  RW      [0] enable, [31:12] table base bits 31:12
``STREAM_HI``      0x0104+8i  RW      [7:0] table base bits 39:32
=================  =========  ======  ===========================================================

The counters are 32 bits, wrap, and are kept in the core domain. Every
accepted request is counted exactly once, as a hit, a miss or a merge, when it
leaves the L3 stage of its slice. The stream registers and ``LINK_DISABLE``
are kept in the core domain. ``INV_VPN_LO`` and ``INV_VPN_HI`` are kept in the
control domain. The bridge idle flag (``STATUS[0]``) is set while every
slice is idle, the walker holds no walk, request or result, both crossbars are
empty and no command is busy. It is registered, so it follows one cycle late.
In the ECO revision the links-drained flag (``STATUS[5]``) is set while every
link's transmit credit counter equals its highest value since the core reset,
so that no link layer holds a request of the bridge. It is registered in the
same way.

7.3 Fault causes
----------------

The fault record's cause field takes the values in the following table.

=====  ==============  ===================================================
Code   Cause           Raised by
=====  ==============  ===================================================
0      not present     a walk that reads an entry with present clear
1      permission      a held request whose access the leaf does not allow
2      disabled        a walk of a stream whose enable bit is clear
3      bus error       a walk whose read returns a response other than OKAY
=====  ==============  ===================================================

8 Translation
=============

8.1 Hits and misses
-------------------

A lookup hits when the TLB holds a valid entry for its stream and virtual page
whose permission allows its access. A lookup with a valid entry but without
the permission counts as a miss, so the page is walked again. A lookup that
matches a live miss entry of its slice on stream and virtual page is merged
behind it, even if it hit, and leaves after the requests held before it. A
miss that matches no live entry allocates an entry and requests a walk.

8.2 Faults, resume and abort
----------------------------

When a walk returns, the entry replays its held requests in arrival order.
Each request is checked against the permission that the walk returned. A walk
that faults, or a request that fails its check, puts the entry in the faulted
state with that request at the head of its list. Requests before it have
left. The entry then sends one fault record to the fault queue and waits.

The fault queue holds 16 records. ``csr_irq`` is high while it holds one.
Software reads the head record and removes it with ``FAULT_POP``. While the
queue is full, further fault records wait in their slices.

Software answers a faulted entry with ``ENTRY_CMD``. Resume walks the page
again and replays as above. Abort turns every held request of the entry
that has no valid translation into an error response on its fabric port, in
arrival order, and sends on the others. In a stale entry (section 9) no held
request counts as translated, so an abort of a stale entry turns every held
request into an error response. An abort covers the requests held when the slice takes it. A
request that merges behind the entry after that is walked again, and the
entry's fault bit clears when the last aborted request has left. A command for an entry that is not
faulted is ignored. An abort leaves the entry not faulted, so a resume after
it is ignored. A command for an entry number of ``MISS_ENTRIES`` or more is
ignored. A record waiting in its slice is sent even if its entry has been
answered meanwhile. ``ENTRY_CMD`` reads busy until the slice has taken the
command, and software waits for that before the next command. An entry
command waits until a running invalidation has cleared its busy flag.

8.3 Faulted streams
-------------------

Each slice keeps a fault bit for each entry. It is set when the entry
faults and cleared when the entry's last held request has left. A stream is
faulted in a slice while one of its entries has the bit set. The vector of
faulted streams is registered beside the L3 decision and read in
``SLICE_STATUS``. The L3 stage stalls for one cycle whenever the vector
changes, so that the registered vector is never a cycle late.

9 Invalidation
==============

Software writes ``INV_VPN_LO`` and ``INV_VPN_HI`` for a page invalidation,
then ``INV_CMD``, and polls ``INV_CMD`` until busy reads 0. An invalidation
removes the matching TLB entries in every slice and marks every matching miss
entry and walk slot stale. A stale walk fills neither the TLB nor the walk
cache, and its entry walks again before it replays. A stale walk still
returns its result to the slice, which takes it and walks again. An entry
marked stale while it replays sends the request already read and then walks
again before it goes on. The stale mark stays until the entry is freed, and a
stale entry ignores the translations that its held requests already carry.
Lookups that match and are still in L1 to L3 are made to miss. Stream and full invalidations also
clear the whole walk cache, for every stream, and a walk that looks it up
during the 256 cycles of the clear misses. A write to ``INV_CMD`` while an
invalidation is busy, or with operation 0, is ignored and sets no busy. So is a
write to ``ENTRY_CMD`` while an entry command is busy. Busy clears only after every request translated before
the command has left its link port, so it stays set while a link that holds
such a request receives no credits. A request accepted after busy clears
never uses a translation that the invalidation removed. A request accepted
while the invalidation runs may use the old or the new translation.

10 Ordering and shared resources
================================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

==================================================  =================================================
Case                                                Outcome
==================================================  =================================================
two requests of one stream to one page, one port    leave the link ports in arrival order
                                                    (same link for each 256-byte block)
requests of one port to different pages             order is free, so hits pass held misses
requests of different ports, any address            order is free between ports
two misses of one slice on one page                 one walk; the second merges
misses of different slices on one page              one walk each, in any order
four slices with flits for one link                 round-robin, one flit a cycle
responses from several links for one port           round-robin among the links
walk requests of several slices                     round-robin into free walk slots
replay and hits of other pages at the output stage  alternate when both wait
fill and a lookup of its page in L1 to L3           the lookup hits with the fill's translation
two walk cache fills of one key                     either, with equal contents
request accepted during an invalidation             old or new translation
stream register write under traffic of the stream   walks that start after the write's response
                                                    use the new value; software invalidates
resume and abort of one entry                       in the order written; the second is ignored
                                                    if the first left the entry not faulted
responses in one link's receive buffer behind a     wait, whatever their port, until the
response for a port that holds its ready low        response ahead of them is taken
ECO: a hit of a stream faulted in its slice, and    the hit leaves after the faulted request has
the stream's faulted request                        left its entry, sent on or turned into an error
                                                    response; after an abort the hit may leave
                                                    before the error responses have been taken by
                                                    the fabric
ECO: a miss of a faulted stream, and the stream's   order is free
faulted request
ECO: requests to one address before and after a     arrival order when the change keeps the rule
``LINK_DISABLE`` change                             of section 15, otherwise free
==================================================  =================================================

11 Resets
=========

11.1 Core reset
---------------

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a synchroniser, and must be held low for at least 8 ``clk`` cycles.
A core reset alone clears every request in flight, the TLB, the miss
trackers, the held buffers, the walker and walk cache, the crossbars and their
queues, the link credit counters, the fault queue, the counters and the stream
registers. In the ECO revision ``LINK_DISABLE`` and ``STATUS[4]`` are kept
(section 15). The control domain keeps its state. While the
core domain is in reset, and until the TLB and walk cache are cleared (256
cycles after its release), ``fabK_req_ready`` is low. From the first ``clk`` edge
after the assertion until the release, ``lnkJ_tx_valid``,
``lnkJ_rx_credit`` and ``ptw_arvalid`` are low. Every flip-flop but the
synchronisers takes a synchronous reset, so no output can change before that
edge. ``fabK_req_ready`` and ``fabK_rsp_valid`` drop one edge later, because
the slice registers its reset. The AXI4-Lite port accepts nothing after the
second control edge that follows the assertion, and accepts again at most 6
``clk`` cycles after ``rst_n`` is sampled high. An AXI4-Lite transaction
already accepted when ``rst_n`` asserts is answered. A read then returns the
register's value from before the reset or its value in the reset. A write to
a core-domain register takes effect on the control edge after the one that
raises ``csr_bvalid``, and a core reset whose first ``clk`` edge is not later
discards it. A command already passed to the core domain is dropped, and its busy
bit reads 0. The fabric partners, the link layer and the AXI4 interconnect are
reset with ``rst_n``.

11.2 Control reset
------------------

``ctl_rst_n`` resets the control domain. It is asserted asynchronously,
released through a synchroniser on ``ctl_clk``, and must be held low for at
least 4 ``ctl_clk`` cycles (8 ``clk`` cycles). A control reset alone clears
the AXI4-Lite port, any transaction that has not been answered,
``INV_VPN_LO``, ``INV_VPN_HI`` and ``csr_irq``. Translation goes on. A command
already passed to the core domain completes, and its busy bit stays set until
it completes. The stream registers, ``LINK_DISABLE``, the fault queue and the
counters keep their values. The
AXI4-Lite master is reset with ``ctl_rst_n``. ``ctl_clk_en`` keeps toggling
through both resets.

12 Clocks
=========

``clk`` runs at 888 ps. ``ctl_clk`` is made inside the bridge from ``clk`` by
a clock gate whose enable is ``ctl_clk_en`` registered once. The clock
controller drives ``ctl_clk_en`` high on every second cycle. ``ctl_clk`` rises
on the ``clk`` edge that follows an edge at which ``ctl_clk_en`` is sampled
high, so it runs at 1,776 ps. The AXI4-Lite master must be clocked on those
same edges, which it finds as ``ctl_clk_en`` delayed by one cycle. While
``scan_en`` is high the gate passes every ``clk`` edge.

13 Scan
=======

In the shift mode every chain shifts on ``clk`` at 200 MHz with ``scan_en``
high. A chain holds at most 600 flip-flops and may invert between
flip-flops. Chains 10s to 10s+9 run through slice s, and chains 40 to 63
through the top's own flip-flops.

14 Slice partition
==================

14.1 Ports
----------

Each of the four ``iotlb_slice`` copies has the ports in the following table.
Every port goes to or comes from a flip-flop in the slice. Ready signals
come from flip-flops on both sides.

=========================  =====  =====  ==============================================
Port                       Dir    Width  Function
=========================  =====  =====  ==============================================
``clk``                    in     1      core clock
``rst_n``                  in     1      synchronised core reset, registered in the slice
``scan_en``                in     1      shift enable
``scan_in``                in     10     chain inputs
``scan_out``               out    10     chain outputs
``fab_req_valid``          in     1      fabric request, as ``fabK_req_*``
``fab_req_flit``           in     256
``fab_req_ready``          out    1
``fab_rsp_valid``          out    1      fabric response, as ``fabK_rsp_*``
``fab_rsp_flit``           out    256
``fab_rsp_ready``          in     1
``xb_req_valid``           out    1      translated request to the crossbar; valid
                                          and flit held until ``xb_req_ready``
``xb_req_flit``            out    256    physical address in 39:0; port and error zero
``xb_req_ready``           in     1      from a top flip-flop
``xb_rsp_valid``           in     1      response from the crossbar
``xb_rsp_flit``            in     256
``xb_rsp_ready``           out    1
``walk_req_valid``         out    1      walk request, held until ready
``walk_req_ready``         in     1      from a top flip-flop
``walk_req_entry``         out    5      miss entry
``walk_req_stream``        out    4
``walk_req_vpn``           out    36
``walk_rsp_valid``         in     1      walk result, always taken
``walk_rsp_entry``         in     5
``walk_rsp_fault``         in     1
``walk_rsp_cause``         in     2      fault cause when ``walk_rsp_fault``
``walk_rsp_ppn``           in     28     page frame
``walk_rsp_read``          in     1      leaf read permission
``walk_rsp_write``         in     1      leaf write permission
``fault_valid``            out    1      fault record, held until ready
``fault_ready``            in     1      from a top flip-flop
``fault_entry``            out    5
``fault_stream``           out    4
``fault_vpn``              out    36
``fault_cause``            out    2
``fault_write``            out    1      the head request is a write
``cmd_valid``              in     1      one-cycle command
``cmd_op``                 in     3      1 resume, 2 abort, 3 invalidate page,
                                         4 invalidate stream, 5 invalidate all
``cmd_entry``              in     5
``cmd_stream``             in     4
``cmd_vpn``                in     36
``cmd_done``               out    1      one-cycle pulse when the command is complete
``stat_idle``              out    1      nothing held or in flight, no command running
``stat_faulted``           out    16     faulted-stream vector
``stat_entries``           out    5      miss entries in use
``ev_hit``                 out    1      one-cycle event pulses, counted at the top
``ev_miss``                out    1
``ev_merge``               out    1
=========================  =====  =====  ==============================================

14.2 Commands
-------------

The top sends a slice at most one command at a time and waits for
``cmd_done`` before the next. Resume and abort complete when the slice has
taken them. An invalidation completes when the slice has removed the matching
TLB entries, marked its matching miss entries stale, and holds no request
translated before the command in its sequencer's read register or at or ahead
of its ``xb_req`` output register.
The top then waits until every request translated before the command has
left its link ports before it clears busy.

15 ECO revisions
================

15.1 Slice: faulted-stream wait
-------------------------------

In the ECO revision of the slice, a lookup that hits in the TLB (section 8.1)
and whose stream is faulted in that slice (section 8.3) waits in the L3
stage, stalling the slice, until the stream is no longer faulted there. It
waits whatever live miss entry it matches, including an entry of the same
page. Because the fault bit clears only when the faulted entry's held requests
have left, the hit leaves after them, whether software resumes or aborts the
entry. After an abort the hit may leave before the error responses have been
taken by the fabric. A waiting hit that an invalidation covers becomes a miss and goes on.

Misses never wait. A miss of a faulted stream merges or allocates an entry as
in the base, is walked, and may leave before the stream's faulted request,
because only hits are held behind a fault. A hit that merges behind such a
miss's entry is itself a hit and waits.

15.2 Top: link disable
----------------------

The ECO revision of the top implements ``LINK_DISABLE``. A request whose hash
selects a disabled link goes to its pair link (0 with 1, 2 with 3). The
register's value when the request enters the crossbar decides its link. A
value that disables both links of a pair is not applied and sets
``STATUS[4]`` until a value that is applied is written.

Software changes the register only while ``STATUS[0]`` (bridge idle) and
``STATUS[5]`` (links drained) are both set, and keeps the fabric from sending
until the write has been answered. A request already sent to a link can wait
in the link layer after the bridge is idle, and a later request to the same
address on the pair link could then arrive first. The bridge does not check
the rule. A value written against it is applied, and requests to one address
are then unordered across the change.

``STATUS[5]`` compares each transmit credit counter with its highest value
since the core reset. Each link layer must therefore return its whole
receive depth in credits within 256 cycles of the release of the core reset,
before the first request can be sent (section 11.1). A link that stops
returning credits keeps ``STATUS[5]`` clear. To disable such a link, software
stops the fabric's traffic, takes a core reset, which also resets the link
layers, waits until both flags are set and then writes the register.

``LINK_DISABLE`` and ``STATUS[4]`` are kept in the core domain. They are
cleared only on a ``clk`` edge at which both ``rst_n`` and ``ctl_rst_n`` are
asserted, as at power-up. A core reset alone keeps them, so that a disabled
link stays disabled through a recovery reset and requests for it go to its
pair from the first one accepted. A control reset alone keeps them too. Each
pin is sampled on ``clk`` through a synchroniser, so the clear lands two
edges after such an edge. A write takes effect one ``clk`` edge after the
control edge of section 11.1, under the same rule for a core reset. The
register reads back its applied value.

The base revision reads ``LINK_DISABLE`` and ``STATUS[5:4]`` as 0 and ignores
writes to ``LINK_DISABLE``.
