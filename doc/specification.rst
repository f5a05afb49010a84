.. ============================================================================
.. specification.rst : design, floorplan, clocking and budgets of the bridge
.. ============================================================================

======================================
Sunrose IOTLB bridge: specification
======================================

1 Design
========

The bridge sits on the I/O die between the GPU fabric of one compute die and
four die-to-die links. It translates the 48-bit device virtual address of
each fabric request into a 40-bit physical address and sends the request to
one of the four links, chosen by a hash of the physical address. Responses
from the links return to the fabric port named in the response flit. The I/O
die carries two bridges. The kit is ASAP7 and the core clock ``clk`` runs at
888 ps (1.126 GHz).

Pages are 4 KB and page tables have four levels of 512 entries. Requests and
responses are single 256-bit flits. The ports, flit fields, registers and
everything else seen at the boundary are specified in *Sunrose IOTLB bridge:
interface*, called the interface page below. This page gives the design
behind that boundary.

1.1 Blocks
----------

The design has two levels. Four identical ``iotlb_slice`` partitions each
serve one fabric port, and ``iotlb_top`` holds what the slices share. The
blocks and their connections are listed in the following table.

=====================  =====  ===========================================  ==========================================
Block                  Level  Function                                     Connects to
=====================  =====  ===========================================  ==========================================
ingress                slice  2-entry skid buffer on the request port      fabric port K, L1 stage
TLB                    slice  256 sets of 4 ways, one macro per way        L1 to L3 stages, fills from the walker
miss tracker           slice  merges same-page misses, tracks walks        L3 stage, walker, fault queue
held-flit buffer       slice  128 flits in two macros                      L4 stage (write), sequencer (read)
sequencer              slice  replays held flits in order                  L4 stage, response egress
response egress        slice  responses and error responses to the fabric  response crossbar, fabric port K
page walker            top    16 walks over AXI4                           slices, walk cache, ``ptw_*``
walk cache             top    level 2 frames, two ways of 256 sets         walker
link hash              top    picks the link of each request               request crossbar
request crossbar       top    4x4, one queue per slice, credit flow        slices, ``lnkJ_tx_*``
response crossbar      top    4x4, routed by the flit's port field         ``lnkJ_rx_*``, slices
fault queue            top    16 fault records, raises ``csr_irq``         slices, register file
register file          top    AXI4-Lite slave on ``ctl_clk``               ``csr_*``, slices' commands and status
clocks and resets      top    control clock gate, reset synchronisers      every block
=====================  =====  ===========================================  ==========================================

A slice translates one hit a cycle and holds up to MISS_ENTRIES misses in
flight. MISS_ENTRIES is 8, the value within the accepted 8 to 24 that brings
the slice nearest its planned size (section 6).

2 Slice
=======

2.1 Pipeline
------------

A slice is a five-stage pipeline with the miss path beside it. Each stage
registers its result on the edge given in the following table, counted from
edge 0, the edge that accepts the flit at the fabric port.

====  ===========  ===========================================================
Edge  Stage        Result registered on the edge
====  ===========  ===========================================================
0     I0 ingress   flit taken into the 2-entry skid buffer
1     L1 read      set index (virtual page bits 7:0) taken by the four way
                   macros
2     L2 compare   four tag compares, then hit, way, physical page and permissions
3     L3 decide    tracker compare, the issue, merge or allocate decision and
                   the tracker entry update
4     L4 output    physical address composed in the slice output register
                   (``xb_req``), or the flit written to the held-flit buffer
====  ===========  ===========================================================

``fab_req_ready`` comes from a flip-flop. The skid buffer takes the flit that
is in flight when ready falls, so the fabric is never asked to withdraw a
flit. L4 has one skid entry of its own behind the output register, and
``xb_req_ready`` drives only these two registers. It arrives late in the cycle
from the top, and would not reach the L3 stall and the macro enables in time.
The skid entry is empty on an uncontended hit, so it adds no latency.

The pipeline stalls at L3. L3 holds its lookup, and the stages before it hold
theirs, in the following cases: the tracker or the buffer is nearly full
(section 2.3), the sequencer has L4 (section 2.5), the skid entry behind
L4 is full, for one cycle whenever the faulted-stream vector changes
(section 2.6), and for the cycle in which an invalidation arrives, because it
borrows the tracker's comparators (section 2.7). Each of these comes from a
register. While L3 holds, the lookup in L1 reads its set again on every
cycle, because the macro's read data is valid only in the cycle after an
enabled read.

2.2 TLB
-------

The TLB has 256 sets of four ways, one ``fakeram_256x64`` macro per way,
indexed by virtual page bits 7:0. An entry uses 63 of the macro's 64 bits, as
given in the following table.

=======  ==========  ==============================================
Bits     Field       Meaning
=======  ==========  ==============================================
0        valid       the entry holds a translation
1        read        reads allowed
2        write       writes allowed
6:3      stream      stream ID
34:7     tag         virtual page bits 35:8
62:35    page        physical page number (physical address 39:12)
63                   spare, written 0
=======  ==========  ==============================================

A lookup hits when a way holds a valid entry of its stream and virtual page
whose permission allows its access. A valid entry without the permission
counts as a miss, so the page is walked again and the request faults at replay
if the walk returns the same permission.

A fill writes the translation that a walk returned. It first checks whether
the page is already in the set and then rewrites that way. Otherwise it
takes the first invalid way, or the way named by a 2-bit victim counter that
advances with every fill. The way is chosen as the fill writes. Each miss
carries its set's valid ways and the way that holds its page, as its lookup
read them, and L2 and its tracker entry apply every later write to the set,
so that misses of one set in flight together fill different ways. Fills and invalidations use the macros' single port
and take one lookup slot each, ahead of the flit waiting in I0. They never
wait for L3.

A fill is compared with the lookups in L1, L2 and L3 on stream and virtual
page, and a matching lookup that missed becomes a hit with the fill's
translation. Without this compare, a lookup that read the set before the
fill, or that waits in L3 under a stall while the walk returns, would reach
the tracker after the entry has been freed, miss, and start a second walk for
the same page.

2.3 Miss tracker
----------------

The tracker holds MISS_ENTRIES entries. The fields of an entry are given in
the following table.

=============  =====  ===================================================
Field          Bits   Meaning
=============  =====  ===================================================
state          3      free, walk pending, walking, replaying, faulted
stream         4      stream of the page
page           36     virtual page number
translation    30     physical page number, read and write permission,
                      stored when the walk returns
head, tail     14     first and last held flit (buffer slots)
fault          1      set when the entry faults (section 2.6)
stale          1      set by an invalidation (section 2.7)
=============  =====  ===================================================

In L3 every lookup is compared with every live entry on stream and virtual
page. The outcome is given in the following table.

===============  ==================  =====================================================
TLB result (L2)  Live entry matches  Outcome in L3
===============  ==================  =====================================================
hit              no                  issued to L4 as a hit
hit              yes                 merged behind the entry, held with its physical
                                     address and the translated flag set
miss             yes                 merged behind the entry, held untranslated
miss             no                  allocates an entry, held, walk requested
===============  ==================  =====================================================

A lookup that matches a live entry is merged even when the TLB hits, because
its page still has older held flits. The compare, the decision and the entry
update finish in the L3 cycle, so the next lookup sees them. Each lookup is
counted once, as a hit, a merge or a miss, as it leaves L3 (``ev_hit``,
``ev_merge``, ``ev_miss``).

An entry in the walk-pending state requests a walk on ``walk_req_*`` and
holds the request until ``walk_req_ready``. Entries waiting to request are
served in entry order. When the walk returns, the entry stores the
translation, the TLB is filled and the entry starts to replay. A walk that
returns a fault puts the entry in the faulted state (section 2.6). An entry
is freed only when its list of held flits is empty, no merge to it is in L3,
and its last flit has left the sequencer for L4. A replayed flit that loses
L4 to L3 stays at the head of the list and is read again. Until the entry is
freed, a lookup of its page merges behind it, so a later hit cannot pass the
last replayed flit.

The stall flags for a full tracker and a full buffer are registered a cycle
ahead. L3 stalls while at most one entry or one buffer slot is free, so the
one lookup that passes L3 before the stall takes effect always finds room.
With 8 entries, L3 therefore stalls once 7 entries are live, and an eighth is
allocated only by a miss that reaches L3 in the cycle after the seventh. A
stall taken from the same-cycle compare does not reach the macro enables in
time.

2.4 Held-flit buffer
--------------------

The buffer stores 128 flits in two ``fakeram7_64x256`` macros, slots 0 to 63
in the first and 64 to 127 in the second. The macro holds the flit. The
next-slot pointer and the translated flag of each slot are flip-flops beside
the macros. Each entry owns a linked list of its held flits in arrival order.

Each macro has one port, so a write and a read in one cycle must use
different macros. Free slots are kept in one free list and one free count for
each macro. The slot of a held flit is chosen in L3, a cycle before its L4
write, when the sequencer's read in that cycle is not yet known. It comes
from the macro that the sequencer did not read last, or, once the sequencer
has given way to a write, from the macro other than the one it waits for.
When the chosen macro has no free slot the other one is taken. A read
therefore waits at most two cycles behind writes while the other macro has
room. The sequencer never reads the
macro that L4 writes on the same edge. It waits one cycle instead, so a read
never meets a write on one macro and never reads a slot on the edge on which
it is written. No write data is bypassed to the sequencer.

2.5 Sequencer
-------------

The sequencer replays the held flits of an entry in list order once its walk
returns or software resumes it. It reads one slot a cycle. When several
entries are replaying they are served round-robin, a flit at a time. A
replayed flit goes to L4 in the cycle after its read. After the last flit of
a list has been read, the next read of that entry waits one cycle, so that a
slot linked in the meantime is found through the head. The handling of a
replayed flit is given in the following table.

==================================  ============================================
Flit                                Handling at replay
==================================  ============================================
translated flag set, entry not      sent unchanged
stale
untranslated, or entry stale        takes the entry's stored translation and is
                                    checked against its stored permission
fails the permission check          the entry faults with this flit at the head
                                    of its list, and the flits before it have left
==================================  ============================================

The permissions stored in the entry are checked for each flit, so a write
merged behind a read miss to a read-only page faults at replay instead of
leaving with a read-only translation.

When the sequencer and L3 both wait for L4 they alternate, so a hit to
another page waits at most one cycle and a long replay cannot starve the
port. A page that keeps receiving requests while it replays keeps its
backlog, because order within the page is kept.

The one-cycle wait of section 2.4, which replaced the plan's bypass of the L4
write data, costs no replay rate. A batch of 60 flits held on one walk leaves
at 100 flits per 100 cycles once the walk returns, alone and with the port
sending the same page on every cycle, as the bypass would (``+test=replay``,
seed 1, figures ``replay_flits_per_100`` and
``replay_flits_per_100_followed``, simulator on the RTL). Held flits are
written to the macro that the sequencer did not read last (section 2.4), so
its reads seldom meet a write. With one macro full, a batch of 30 flits
replaying from the other leaves at 74 flits per 100 cycles against a hit of
another page on every fourth cycle, because hits are not written to the
buffer (figure ``replay_flits_per_100_full_macro``).

2.6 Faults, resume and abort
----------------------------

A faulted entry sends one fault record on ``fault_*``, holds it until
``fault_ready`` and then waits for software. The record's write bit is that of
the flit at the head of the list. Software answers through ``ENTRY_CMD``,
which the top passes to the slice as a resume or abort command. A resume
walks the page again, and the entry replays as in section 2.5. An abort marks
the tail of the list when the slice takes it, and the sequencer then reads
the list in order up to the marked flit. Each untranslated flit, or every
flit if the entry is stale, goes to the response egress as an error response,
and each translated flit goes to L4. Flits merged after the abort was taken
are not aborted. Once the marked flit has left, the entry walks again for
them. A command for an entry that is not faulted is ignored.

Each entry has a fault bit. It is set when the entry faults, and it is not
cleared when software resumes the entry. It is cleared when the entry's last
held flit leaves its list, which frees the entry, or after an abort when the
marked flit has left. The faulted-stream vector holds one bit for each stream,
set while a live entry of that stream has its fault bit set. The vector is
registered beside the L3 decision, feeds ``stat_faulted`` and is the only
input that the slice ECO needs (section 10). L3 stalls for one cycle whenever
the vector changes, so that the registered vector is never a cycle late.

2.7 Invalidation
----------------

The top sends an invalidation to every slice as a command (page, stream or
all). A slice then does the following before it reports ``cmd_done``:

* marks every matching live tracker entry stale as the command arrives,
* drops a fill of a matching page that has not yet written the TLB,
* removes the matching TLB entries, reading, comparing and writing one set
  for a page or each of the 256 sets for a stream, and writing every set on
  every second cycle for all (on every cycle during the clear after a core
  reset),
* makes every matching lookup in L1 to L3 miss, from the command's arrival
  until its last TLB write,
* waits until no flit translated before the command is in the sequencer's
  read register, in L4 or in the ``xb_req`` output register.

A stale entry keeps its mark until it is freed, and ignores the translated
flags of its held flits, at replay and at abort. Its walk result is dropped,
fills nothing, and the entry walks again before it replays. An entry that is
replaying when it is marked stale stops after the flit that is already in
the sequencer's read register, which is sent and counted in the drain, and
walks again. The sequencer reads nothing in the cycle in which an
invalidation arrives.

Lookups continue during a stream or full invalidation in the slots that the
sweep leaves, but every lookup in its scope misses until the sweep's last
write, so no flit takes an old translation after the command. Flits that
left L3 before the command already carry the old translation, so completion
waits for them to leave. The top clears the busy flag only after every flit
translated before the command has left its link port (section 3.4). A link
without credits therefore holds an invalidation open.

2.8 Response egress
-------------------

Response flits from the top are registered at the slice's east edge and
again at the west edge in a 2-entry skid buffer that drives ``fab_rsp_*``.
Error responses of aborted requests join between the east register and the
skid buffer, and the two sources alternate when both wait. While an entry
aborts, the east register takes a response only when it is empty, so
responses pass at half rate during the abort. ``xb_rsp_ready`` comes from a
flip-flop, computed a cycle ahead from the next state of the east register
and the skid buffer.

2.9 Ordering
------------

Requests of one stream to one 4 KB page leave a slice in arrival order, and
requests to different pages are unordered, so hits pass held misses. The link
hash keeps every 256-byte block on one link, so order to one address holds up
to the link ports. The outcome wherever two requests meet on one address or
resource is given in section 10 of the interface page.

3 Top
=====

3.1 Page walker
---------------

The walker keeps 16 walks. Walk requests from the four slices are taken
round-robin into free walk slots, and ``walk_req_ready`` comes from a top
flip-flop. A walk of a stream whose enable bit is clear faults at once
without a read. Any other walk first looks up the walk cache and then reads
the remaining levels, one single-beat AXI4 read at a time, with the walk slot
as ``ptw_arid``. Walks therefore complete out of order. A not-present entry
or a read response other than OKAY ends the walk as a fault. The walker
returns the leaf's frame and its read and write bits. It does not check
permissions, which the slice checks for each flit at replay. Results go back
on the slice's ``walk_rsp_*``, at most one a cycle for each slice. The page
table format and read addresses are given in section 6 of the interface page.

An invalidation marks every matching walk slot stale before the slices
report completion. A stale walk fills nothing in the walk cache. Its result
still returns to the slice, whose entry is stale too and drops it.

The 16 slots are shared by the four slices, so the miss throughput of the
bridge is about 16 walks per walk time (four reads on a walk cache miss, one
on a hit). MISS_ENTRIES sets how many misses of one slice can wait, not how
many walk at once.

3.2 Walk cache
--------------

The walk cache holds the level 2 frame of recent walks, which stands for the
level 4, 3 and 2 entries of a path. It has two ways of 256 sets, one
``fakeram_256x64`` macro per way, indexed by virtual address bits 28:21 with
the stream XORed into bits 7:4, and tagged with the stream and bits 47:29. A walk that finds its key reads only
the level 1 entry. A walk that misses fills the cache after its level 2 read,
unless it is stale, into the first invalid way or else the way named by a
victim bit that toggles with every fill. Each walk slot keeps the set's
valid ways from its lookup and applies every later write to the set, so the
way is chosen from the set as the fill writes. A lookup during a clear reads
no macro and starts from an empty set, to which every later write is applied
as for any other lookup. Fills wait for the clear to end, so only a lookup in
the clear's last cycle meets one this way. Two walks of one key can fill both
ways with equal contents, and a lookup then takes either. Invalidations by
stream and of everything clear the whole cache, for every stream, one set a
cycle, and a walk that looks it up during those 256 cycles misses.

3.3 Link hash
-------------

The link of a request is the XOR of the 16 two-bit groups of physical address
bits 39:8, so every 256-byte block maps to one link (interface page, section
5.4). The hash is registered with the flit in the request crossbar's input
queue. In the ECO revision the link-disable register then folds a disabled
link onto its pair (section 10).

3.4 Request crossbar
--------------------

Each slice has a 2-entry input queue at the crossbar. The queue's ready
comes from a flip-flop and is high while at most one entry will be held after
the current edge, which sustains one flit a cycle. For each link a
round-robin arbiter chooses among the queue heads bound for that link, and
sends only while the link's credit counter is above zero. The winner is
registered in the link output register.

A flit that waits for its link holds back the flits behind it in the same
queue. With four busy slices and a uniform hash, each port then carries about
65 flits per 100 cycles, the saturation rate of a 4x4 input-queued crossbar,
and a link without credits stops every slice whose head flit is bound for
it. The throughput figure (section 8.3) is therefore defined with each
slice's traffic hashed to its own link.

For an invalidation the crossbar marks the flits in a slice's queue when that
slice reports ``cmd_done``, and reports the drain when no marked flit is left
in a queue or a link output register.

3.5 Response crossbar and receive buffers
-----------------------------------------

Each link has a receive buffer of 4 flits. The credit loop spans 4 edges:
the bridge's credit register, the link layer's credit input and flit output
registers, and the bridge's receive register. Four slots therefore sustain
one flit a cycle, against a link layer that registers once on each side. For
each slice a round-robin arbiter chooses among the buffer heads whose port
field names that slice. A fabric port that holds ``fabK_rsp_ready`` low
stops the heads bound for it, and the responses behind them in the same
buffers wait.

3.6 Fault queue
---------------

The fault queue holds 16 records. It takes the slices' ``fault_*`` records
round-robin, and ``fault_ready`` is low while the queue is full, so records
wait in their slices. ``csr_irq`` comes from a ``ctl_clk`` register and is
high while the queue is not empty. ``FAULT_POP`` removes one record for each
write (section 4.2).

3.7 Register file
-----------------

The register file is the AXI4-Lite slave on ``ctl_clk``. Its map and access
rules are given in section 7 of the interface page. The stream contexts,
``LINK_DISABLE``, the counters and the fault queue are kept in the core
domain, so that a control reset alone does not change them under traffic.
``INV_VPN_LO``, ``INV_VPN_HI`` and the AXI4-Lite state are kept in the control
domain. The top sends each slice one command at a time on ``cmd_*`` and waits
for ``cmd_done``. An invalidation is sent to all four slices, and its busy
flag clears after the crossbar's drain (section 3.4).

4 Clocks and resets
===================

4.1 Clocks
----------

The clocks are listed in the following table.

===========  ===========  ======  ===============================================
Clock        Period (ps)  Mode    Source
===========  ===========  ======  ===============================================
``clk``      888          func    port ``clk``
``ctl_clk``  1,776        func    ``clk`` through one clock gate
``clk``      5,000        shift   port ``clk``, 200 MHz
===========  ===========  ======  ===============================================

The gate's enable is ``ctl_clk_en`` registered once on ``clk``. The clock
controller outside drives ``ctl_clk_en`` high on every second cycle. ``ctl_clk``
rises on the ``clk`` edge after the edge that samples ``ctl_clk_en`` high, so
its rising edges coincide with rising edges of ``clk``. The AXI4-Lite master
must be clocked on those same edges, which it finds as ``ctl_clk_en`` delayed
by one cycle (interface page, section 12). The enable register has no reset,
because it samples its input on every cycle. A reset of it would stop the
control clock, or run it at the core rate. ``ctl_clk_en`` keeps toggling
through both resets. While ``scan_en`` is high the gate passes every ``clk``
edge.

The top also gates the clocks of its wide held registers, one kit clock gate
for each entry: 16 receive buffer entries, 8 request queue entries, the 4
response registers towards the slices and the 16 fault records, 44 gates in
all. They define no new clock, and the tree is built behind each of them.
Their scan enable is ``scan_en``, so every gate passes ``clk`` in the shift
mode.

4.2 Paths between the clocks
----------------------------

The two clocks are synchronous, and paths between them are timed at one core
period. A multicycle path between them is used only where a proof or a
testbench assertion covers it. A strobe from the control domain spans two
core edges, so the core side takes it only on the edge that the registered
phase marks, the edge that is also a ``ctl_clk`` edge. A ``FAULT_POP`` or a
command therefore acts once. Events of the core domain (hits, misses, merges
and faults) are counted in the core domain and read from there. Every
``csr_*`` output, ``csr_irq`` included, comes from a ``ctl_clk`` register.

4.3 Resets
----------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each
is asserted asynchronously and released through a synchroniser in its own
domain. The two synchronisers use the kit's flip-flop with an asynchronous
reset, and every other flip-flop takes a synchronous reset, because the kit
has no scan flip-flop with an asynchronous reset. The slices receive the
synchronised core reset as a registered input. The minimum length of each
reset is given in the following table.

=============  ===================================  =======================================
Reset          Minimum length                       Release
=============  ===================================  =======================================
``rst_n``      8 ``clk`` cycles                     core logic out of reset at most 4
                                                    cycles after ``rst_n`` is sampled high
``ctl_rst_n``  4 ``ctl_clk`` cycles (8 ``clk``)     control logic out of reset at most 2
                                                    ``ctl_clk`` edges after ``ctl_rst_n``
                                                    is sampled high
=============  ===================================  =======================================

The synchroniser's output falls as soon as ``rst_n`` is asserted. The
top's flip-flops take their synchronous reset on the next ``clk`` edge, and
the slices, which register the reset, one edge later, so two core edges
reach every flip-flop. The release passes the synchroniser's two stages and
the slices' register, within the 4 cycles above. The 8-cycle minimum covers
the assertion with room for more register stages in the reset tree at
layout. The control domain has no second register stage and needs two
``ctl_clk`` edges, and its 4-cycle minimum gives the same room.

A core reset alone clears every request in flight, the TLB, the trackers and
held buffers, the walker and walk cache, the crossbars and their queues, the
credit counters, the fault queue, the counters and the stream registers. In
the ECO revision it keeps ``LINK_DISABLE`` (section 10.2). A command in
flight in the core domain is dropped, and its busy flag reads 0 after the
reset. The control domain keeps its state. From the first
``clk`` edge after the assertion until the release, ``lnkJ_tx_valid``,
``lnkJ_rx_credit``, ``ptw_arvalid`` and ``ptw_rready`` are low. The slices
register their reset, so ``fabK_rsp_valid`` is low from the second edge until
the release, and ``fabK_req_ready`` from the second edge until the TLB and
walk cache have been cleared, 256 cycles after the release. The AXI4-Lite port accepts nothing after the second
control edge that follows the assertion (interface page, section 11.1),
because its ready flags, which the core reset does not clear, see that reset
through a register. An AXI4-Lite transaction accepted before the core reset
asserted is answered. A read then returns the register's value from before
the reset or its value in the reset. A write takes effect unless the reset's
first ``clk`` edge comes no later than the control edge on which it would
take effect.

A control reset alone clears the AXI4-Lite port, any transaction not yet
answered, ``INV_VPN_LO``, ``INV_VPN_HI`` and the ``csr_irq`` register, which
follows the fault queue again from the first control edge after the release.
Translation goes on. A command already passed to the core domain completes,
and the stream registers, ``LINK_DISABLE``, the fault queue and the counters
keep their values. The AXI4-Lite master is reset with ``ctl_rst_n``.

4.4 Link and walker partners
----------------------------

The fabric partners, the link layer and the AXI4 interconnect are reset with
``rst_n``, because the walk slot is the AXI4 ID and credits and flits in
flight would otherwise outlive the reset. After a core reset each link
transmitter holds no credits, and each receiver returns its buffer depth in
credit pulses.

The two sides of a link may leave reset in different cycles. The bridge's
core logic leaves reset at most 4 cycles after ``rst_n`` is sampled high, and
the link layer must leave reset within 8 cycles. Each receiver returns its
first credit no earlier than 16 cycles after ``rst_n`` is sampled high, so the
other side's counter is already out of reset and no initial credit is lost.
The bridge pulses ``lnkJ_rx_credit`` 4 times on consecutive edges, starting 16
cycles after its core logic leaves reset, which is 16 to 20 cycles after
``rst_n`` is sampled high (interface page, section 5.3).

5 Scan
======

In the shift mode every chain shifts on ``clk`` at 200 MHz with ``scan_en``
high, and the control clock gate passes every edge. A chain holds at most 600
flip-flops. The chains of each level are given in the following table.

=========  ======  ========  =======================================
Level      Chains  Capacity  Flip-flops (first synthesis)
=========  ======  ========  =======================================
slice      10      6,000     5,120 at MISS_ENTRIES = 8
top, own   24      14,400    12,502
=========  ======  ========  =======================================

Chains 10s to 10s+9 run through slice s and chains 40 to 63 through the
top's own flip-flops (interface page, section 13). Each tracker entry holds
about 105 flip-flops. The chain count is checked against the first synthesis,
with room for the ECO flip-flops, because the partition pins freeze with the
netlist. A slice of more than 6,000 flip-flops takes 12 chains, and the
interface page's chain numbering changes with it. The reset synchronisers
have no scan version and stay off the chains. Chains are stitched by location
after the first global placement. In the first top run (run
iotlb_top_groute_1) the top's 12,498 scan flip-flops form 22 chains of 536
and one of 527 on ``clk``, and the control-domain flip-flops one chain of 179
on ``ctl_clk``. With the top's hold recovery (section 5.1) a chain runs
through the flip-flops of one clock gate, ordered along bands, before it
passes to the nearest end of the next gate's, so that neighbours on a chain
share the tree below their gate. The top's 12,779 scan flip-flops then form
23 chains of 533 and one of 520, with 45 hops between gates (run
iotlb_top_recovery_1); a hop between gates takes a hold buffer, not a
lockup latch.

5.1 Hold recovery at the top
----------------------------

The hold recovery is a setting of the top's flow (``TOP_HOLD_RECOVERY``),
on by default since release 1.2 signed off its layouts. It stitches the
chains by clock gate, routes the clock nets on M5 to M7, and lets the route
stage pad hold with the kit's hold cells to 10 ps, keeping 20 ps of setup
on the paths that it pads. In release 1.2 it cut the top's hold buffers from
13,405 to 4,893 and its standard-cell area from 9,279.7 to 8,632.9 um2, and
left no strip gcell over at global route. ``TOP_HOLD_RECOVERY=0`` builds
the layouts of release 1.1.

With the hold recovery, the route stage and the top ECO end with a routed
repair round on the extracted wires in which the slices' clock pins carry
12 ps more hold uncertainty than the constraints
(``TOP_ROUTE_SLICE_HOLD_EXTRA``), so that each slice pin keeps more hold
through the slices' timing views than the views read above flat timing
(7.5 ps in release 1.4). It pads only ends below that margin and leaves
the clock tree and setup as they are.

6 Memories and size
===================

The design holds the 26 macros listed in the following table. Their views
are the kit's single-corner (typical, 0.7 V, 25 C) views. ``fakeram7_64x256``
ships no behavioural model, so the project keeps its own behind the wrapper.

=================  =================  =============  =========  ======  =====
Use                Macro              Size (um)      Per slice  At top  Total
=================  =================  =============  =========  ======  =====
TLB way            fakeram_256x64     16.72 x 42.0   4                  16
held-flit buffer   fakeram7_64x256    33.25 x 46.8   2                  8
walk cache way     fakeram_256x64     16.72 x 42.0              2       2
=================  =================  =============  =========  ======  =====

The planned size was 22,000 cells in each slice and 17,000 of the top's own,
105,000 in all, with MISS_ENTRIES to be set within 8 to 24 to bring the slice
nearest its plan. The first synthesis of the committed RTL gives the counts
in the following table. Its netlists are proved equivalent to the RTL.

========  ============  ======  ==========  ===============  ============
Level     MISS_ENTRIES  Cells   Flip-flops  Cell area (um2)  SLVT share
========  ============  ======  ==========  ===============  ============
slice     8             22,740  5,120       3,182            4.4%
slice     16            27,816  5,954       3,851            6.3%
slice     24            32,977  6,788       4,530            9.5%
top, own                49,469  12,502      7,277            4.1%
========  ============  ======  ==========  ===============  ============

Each tracker entry costs about 630 cells and 105 flip-flops, so MISS_ENTRIES
= 8 comes nearest the plan and is the design's value. The slice is then 3%
above its planned 22,000 cells. Miss throughput follows the depth, and with 8
entries a slice can keep at most 8 pages waiting for walks. In the first
synthesis the top's own count is nearly three times its planned 17,000. Its
receive buffers, crossbar queues and link registers alone hold about 9,000
flip-flops, and each held register had a hold multiplexer on every bit. The
count grew with the RTL to 50,137 in the netlist of run iotlb_top_groute_2,
about 900 cells below the sign-off size bar of 1.5 times its locked 34,000.
With clock gates on those registers (section 4.1) a synthesis of the top at
RTL 1ee6c55 counts 35,591 cells. The slice at RTL 1b76bcf counts 22,928.
The planned size is therefore corrected to about 127,300 cells
(4 x 22,928 + 35,591), with nothing cut or added to meet it. These later
counts come from synthesis runs during the RTL work and are replaced by
those of the committed RTL at its freeze.

The areas are given in the following table, the planned ones at 0.165 um2 a
cell and the synthesized ones from the first synthesis at MISS_ENTRIES = 8.
The macro area is taken from the macros' outlines.

=========  ===========  ======  ===============  ================  ==================
Level      Source       Cells   Cell area (um2)  Macro area (um2)  Core at 46% (um2)
=========  ===========  ======  ===============  ================  ==================
slice      plan         22,000  3,630            5,921             20,760
slice      synthesis    22,740  3,182            5,921             19,790
top, own   plan         17,000  2,805            1,404             set by the outline
top, own   synthesis    49,469  7,277            1,404             set by the outline
=========  ===========  ======  ===============  ================  ==================

Utilization is standard-cell and macro area over core area, as the placer
reports it. The project's own floorplan check measures it, because the
sign-off figure counts the bounding box.

7 Floorplan
===========

7.1 Outline
-----------

The die is an L whose northeast corner, 80 x 240 um, is taken by the link
layer's retry buffers. The outline follows from the slices. The die height is
two 5 um margins, four slices and three 10 um channels, and the width is the
5 um west margin, a slice, the 80 um strip and the 80 um notch. With the
plan's 190 x 110 um slice this gives 355 x 480 um and an L of 151,200 um2.
The floorplan computes the outline from the slice's abstract, and with the
first placed slice (187.056 x 109.080 um) it is 352.256 x 476.928 um, an L of
148,801 um2 (run iotlb_top_groute_4). The west margin is rounded up to the
routing grid, 5.184 um, so that the column of gcells beside the slices' east
pins lies mostly outside the slices. The regions of that outline are given
in the following table, with the origin at the southwest corner of the die.

===================  =================  ===================  =====================================
Region               x (um)             y (um)               Contents
===================  =================  ===================  =====================================
slice s              5.184 to 192.240   4.992 + 119.232s,    one slice, slice 0 at the south
                                        109.080 high
channels             5.184 to 192.240   between the slices,  10.152 um wide
strip                192.240 to         236.928 to 476.928   buses of slices 2 and 3 and links 2
                     272.256                                 and 3
crossbars            about 205 to 272   about 205 to 275     input queues, arbiters, receive
                                                             buffers, link registers, across
                                                             the strip and the south arm
south arm            192.240 to         0 to 236.928         walker, walk cache, fault queue,
                     352.256                                 register file, clock and reset
notch                272.256 to         236.928 to 476.928   link layer, outside the bridge
                     352.256
===================  =================  ===================  =====================================

The channels carry only the clock and reset feeds of the slices and the top
grid's strap ties, because top signals cross the slices on M7. They are kept
near 10 um, under the specification's 12 um limit.

The crossbars sit at the notch's inner corner, level with the channel between
slices 1 and 2. From the middle of any slice's east edge the nearest crossbar
register is about 155 um away and the farthest about 225 um, so every slice
reaches the crossbar in one register-to-register hop of under 250 um.

7.2 Slice
---------

The plan's slice is 190 x 110 um. Its core at 46% utilization needs 20,760 um2
(section 6), and 190 x 110 um gives 20,900 um2, which is 45.7% at the
planned cell area. The height is set by the column of two buffer macros,
2 x 46.8 um plus halos, and the width by the area. The floorplan derives the
outline from the synthesized cell area in the same way. The first placed slice
(run iotlb_slice_place_1) has a core of 184.9 x 106.9 um inside a die of
187.1 x 109.1 um, at 46.05% starting utilization and 49.5% after placement.

The four TLB macros stand in two columns of two, with their pins facing a
central compare channel about 20 um wide (left column MY, right column R0).
The L2 compare registers sit in that channel. The two buffer macros stand in
one column between the tracker and the east edge. The fabric pins are on the
west edge and every other pin is on the east edge. Every slice port goes to or
comes from a flip-flop.

The west edge carries 516 fabric signals and the east edge about 750 (the
crossbar buses, walk, fault, command, status, event and scan signals). The
signal pins are on M4, about 21 tracks a micrometre, or about 2,300 tracks on
a 110 um edge, so the east edge uses about a third of them. The supply pins
are the M6 straps.

7.3 Strip width
---------------

The strip width follows from its wires. Just above the crossbars it carries
about 1,400 signals of slices 2 and 3 (crossbar, walk, fault, command and
status buses) and the 1,032 signals of links 2 and 3, whose pins face the
strip, 2,432 wires in all. The vertical layers M3, M5 and M7 have pitches of
36, 48 and 64 nm, about 64 tracks a micrometre together. Half of them are
taken as usable, so the wires need 76 um, and the strip is 80 um wide. The
first three global routes of the top (runs iotlb_top_groute_1 to _3) leave
no gcell of the strip overflowing. Just above the crossbars, where their own
nets add to the buses, the routes use 54% to 71% of the vertical tracks, and
from 40 um above the bottom of slice 2 the crossings fall to the estimate of
about 2,400 and below. The gcells in the 6 um east of the slices' edge
carry the densest vertical wiring, where the slices' east pins meet the
buses along them. The top grid leaves its M7 straps out of that column
(section 9), and the route stage's global route then leaves no gcell of the
strip over (run iotlb_top_route_7).

7.4 Pins
--------

The pin sides are given in the following table.

===========================================  ============================================
Pins                                         Edge
===========================================  ============================================
``fabK_*``                                   west edge, level with slice K
``lnk2_*``, ``lnk3_*``                       notch's west inner edge, next to the corner
``lnk0_*``, ``lnk1_*``                       notch's south inner edge
``ptw_*``, ``csr_*``, clock, resets, scan    south edge
===========================================  ============================================

The notch's south inner edge is 80 um long and carries the 1,032 signals of
links 0 and 1. On M5 and M7, about 36 tracks a micrometre, that is about 35%
of the tracks.

7.5 Routing layers
------------------

Slices route signals on M1 to M6 and the top on M1 to M7. Top signals cross
the slices only on M7, so a slice's obstructions stop at M6. M8 and M9 carry
power only.

8 Timing
========

8.1 Stage budget
----------------

Every stage has one 888 ps cycle. Less 27 ps of setup uncertainty, 861 ps
remain. Data paths are derated by 5% for on-chip variation, and the macros'
views by a further 10% because they exist at one typical corner only. A path
of cells and wires alone may therefore take about 820 ps at the slow corner.
Hold is checked with 8 ps of uncertainty at the fast corner. Figures in this
section that include a macro are estimates.

8.2 Tight paths
---------------

The tight paths are given in the following table.

=======================================  ===========  =========================================
Path                                     Estimate     Note
=======================================  ===========  =========================================
macro output through the four-way        630 ps       218 ps clock to output, 240 ps with the
compare into L2                                       10% derate, leaves 591 ps for the compare
tracker compare, decision and update     500 ps       one cycle, so the next lookup sees it
in L3
stall into I0, L1 and the macro enables  registered   from flags registered a cycle ahead
slice to crossbar                        600 ps       register to register, under 250 um of M7
slices 2 and 3 to the south arm          fits         about 400 um, and unbuffered 400 um of M7 at
                                                      the kit's layer RC is about 150 ps, well
                                                      inside the top's 600 ps share (section 8.4)
=======================================  ===========  =========================================

The first placed slice (run iotlb_slice_place_1, ideal clocks, estimated
wires) meets setup with +48.7 ps at its worst path, from ``xb_req_ready``
into the output skid's data registers. The TLB read through the four-way
compare keeps +187 ps, ``walk_req_ready`` into the walk port +53 ps and the
tracker state into the sequencer +52 ps. After the clock tree and routing
(run iotlb_slice_route_1) sign-off timing of the slice passes at +5.8 ps of
setup and +9.0 ps of hold slack. Its worst path runs from ``xb_rsp_valid``
into the east response register, which the tree clocks 30 ps before the
mean arrival that the port budget counts from. At the top's global route on
the gated-clock netlist (run iotlb_top_groute_4, ideal clocks, slices timed
by their placed view) every interface meets, with +51.4 ps at the worst
path. The least slack through the slice pins is on ``fault_*`` (+59.5 ps),
and the walk buses of slices 2 and 3 to the south arm keep +98.4 ps. The
project's flat timing of the top with each slice's netlist and parasitics
gives +78.1 ps of setup in the ``func`` mode at the slow corner, with the
top's wires estimated and its clocks ideal, and -7.8 ps of hold at the top's
own inputs before its clock tree. All these figures are estimates, because the macros' views have
one corner.

No ready signal crosses a partition edge combinationally. Stalls are taken
through skid buffers, and every slice port is registered in the slice.

8.3 Hit latency and throughput
------------------------------

A hit is registered in L4 on edge 4. The top registers it with its hash in
the crossbar's input queue on edge 5 and in the link output register on edge
6, and the link layer samples it on edge 7. Hit latency is counted from the
edge that accepts the flit at the fabric port to the edge on which the link
layer samples it, for a hit that matches no live entry and meets no other
flit for its link. The design gives 7 cycles against the specification's
limit of 8, which leaves one stage for wire pipelining. The workload run on
the RTL (``+test=workload``, seed 1) measures 7.

The throughput figure ``hit_rate_per_100`` is the lowest, over the four
slices, of hits translated per 100 cycles in the workload's all-hit phase,
with each slice's addresses hashed to its own link and credits returned at
full rate. Its goal is at least 99, and the workload run on the RTL measures 99. The
workload also reports the rate under a uniform hash, which it measures at 65
(section 3.4).

8.4 Port budgets
----------------

Input and output delays at the top are the specification's, given in section
2.2 of the interface page: 320 ps for the fabric ports, 355 ps for the link
ports, 480 ps for the walker port and 890 ps for the AXI4-Lite port. The remaining ports of the top take the budgets in the following table.

==================================  ===========  =====  ====================================
Port                                Budget (ps)  Mode   Note
==================================  ===========  =====  ====================================
``ctl_clk_en``                      480          func   south edge, as the walker port
``scan_in``, ``scan_out``           2,000        shift
``rst_n``, ``ctl_rst_n``            888          both   maximum delay to their synchronisers,
                                                        without hold, as they are
                                                        asynchronous
``scan_en``                                             constant in each mode
==================================  ===========  =====  ====================================

The slice's budgets are derived from the top's and are set in the slice
constraints as given in the following table.

===================================================  ===========  ============
Slice ports                                          Budget (ps)  Mode
===================================================  ===========  ============
``fab_*``                                            320          func, shift
``xb_*``, ``walk_*``, ``fault_*``, ``cmd_*``,        600          func, shift
``stat_*``, ``ev_*``, ``rst_n``
``scan_in``, ``scan_out``                            600          func
``scan_in``, ``scan_out``                            2,600        shift
===================================================  ===========  ============

The fabric pins face the die edge 5 um away, and that wire takes a few
picoseconds, so the slice keeps the top's 320 ps. The top's own check covers
the wire. Every east pin is one end of a register-to-register hop across the
boundary. Outside the slice the hop takes about 600 ps of clock to output,
wire and repeaters, so the slice keeps 888 - 27 - 600 = 261 ps between its
register and its pin. The slice's scan pins in the shift mode take the top's
2,000 ps plus the same 600 ps hop. The top's view of the slice carries these
figures.

Cell usage is limited to 28% SLVT cells at each level, and LVT is the base
library.

9 Power grid and IR drop
========================

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top grid has M7 straps that land on the slices' M6 pins, and M8
and M9 meshes fed at bumps on M9 at a 50 um pitch for each rail, about 65
bumps a rail over the L. No M7 strap lies in the 5.4 um east of the slices'
edge, whose gcells carry the strip's densest vertical wiring, so the top's
cells there are fed by M6 from the next M7 strap east. Each SRAM is taken at 3 mW.

The routed slice draws 53.3 mW with the workload's activity, of which the
macros take 37.0 mW, the clock 3.6 mW and leakage 0.8 mW (run
iotlb_slice_ir_1). The four slices therefore draw about 213 mW, about 305 mA
at 0.7 V. The top's own power has not been measured yet. These figures rest
on the macros' typical views and are estimates.

The drops of the two levels add, so the specification's 3% static limit is
shared as given in the following table, at the 0.7 V typical supply at which
the drop is checked.

=====================================  =====  =======
Level                                  Share  At 0.7 V
=====================================  =====  =======
top, bumps to the slices' M6 pins      2.2%   15.4 mV
slice, its M6 pins to the cells        0.8%   5.6 mV
=====================================  =====  =======

The slice's check feeds its grid at its M6 pins, and the top's check measures
the drop at those pins. With M5 straps of each net every 10.8 um the slice's
first check failed at 1.69% on VSS, because the 0.018 um rails ran up to
5.4 um to a strap beside the macros, where hold buffers crowd. The slice's M5
straps are now 5.4 um apart for each net, and its worst drop is 5.07 mV
(0.72%, run iotlb_slice_ir_1). The M6 straps, which are the slice's supply
pins, keep their 10.8 um pitch. The top's drop has not been checked yet.

10 ECO provisions
=================

Two functional ECOs follow the netlist freeze, as scripts on the routed
database. Both revisions ship. Macros, partition pins, the clock tree and the
power grid stay frozen. Each ECO may add cells and move up to 200 existing
ones, and new flip-flops take existing clock leaf nets and existing scan
chains. Both ECOs are written as RTL patches. They were synthesized before
the RTL freeze, to confirm that the base leaves them room, and revised after
the review of the ECO revisions (*Sunrose IOTLB bridge: design review*,
section 3).

10.1 Slice: faulted-stream wait
-------------------------------

In the slice ECO, a lookup that hits in the TLB and whose stream's bit is set
in the faulted-stream vector (section 2.6) waits in L3, stalling the slice,
until the bit clears. It waits whatever live entry it matches. A hit merged
behind another entry of its stream would leave with that entry's replay
while the faulted request is still held. A hit held on the faulted entry's
list would be failed by an abort, or sent with the faulted page's translation
by a resume. The vector's bit stays set until the faulted flits have left,
so a hit that waited cannot pass the faulted request after software resumes
it. Fills, replays, fault records and aborts never wait for L3, so a stalled
L3 cannot hold up the fault that it waits for.

Misses do not wait. A miss of a faulted stream merges or allocates as in the
base, walks, and can leave before the stream's faulted request, because the
requirement orders hits only. A waiting hit that an invalidation covers
becomes a miss (section 2.7) and goes on.

The wait is taken from flip-flops alone. One new flip-flop holds the
vector's bit for the lookup that will be in L2: the stream is L1's when L1
moves and L2's own otherwise, and the bit is read from the vector as the
status register ``stat_faulted`` loads it, cleared in a reset, which the
flag's own reset makes void. The wait is that bit with the registered L2 hit
flag. The L3 decision enables about 300 flip-flops of the L3 result
register, the 256-bit flit included, and the tracker compare stays off that
enable. The flip-flop also holds L1 and the macros while the lookup in L2
belongs to a faulted stream, so a miss of such a stream leaves a one-cycle
bubble behind it.

The patch must stay under 100 gates and two flip-flops. The base provides the
vector, the one-cycle stall when it changes, and free rows beside L3. The
flag is computed from the L1 and L2 lookups apart rather than from L2's next
contents, because synthesis otherwise folds the enable of the 256 L2 flit
registers into their data inputs and renames them. The vector that the flag
reads is kept as a net of its own (``keep``), and one read serves both
stages through the choice of the stream: the base netlist holds that vector,
so the layout patch adds the read alone. A synthesis of the patched slice
(``make synth-eco-slice``) counts the figures in the following table against
the base netlist, with every base register under its base name.

===============  ========  ========  ========
Figure           Base      ECO       Change
===============  ========  ========  ========
standard cells   22,935    22,917    -18
flip-flops       5,122     5,123     +1
cell area (um2)  3,182.6   3,193.7   +11.1
===============  ========  ========  ========

The ECO stage counts the gates that it adds on the routed database. It
splices the new functions in front of the base nets that they replace, so
that the base's logic behind them stays, and adds 46 gates and the
flip-flop, with one buffer of the repair (run ``iotlb_slice_eco_2``).

10.2 Top: link disable
----------------------

In the top ECO, the four-bit ``LINK_DISABLE`` register folds a disabled
link's share of the hash onto its pair link (0 with 1, 2 with 3). The fold is
applied where the hash is registered in the crossbar's input queue (section
3.3), so each flit takes the value that the register holds when the flit
enters the queue. A value that disables both links of a pair is not applied
and sets an error flag.

Software changes the register only while the bridge idle flag and the
links-drained flag are both set, because a change under traffic would let a
later request to one address pass an earlier one on the other link. The idle
flag shows that the bridge holds no request. A request that has been sent can
still wait in the link layer, for example while a failing link retries, so
the idle flag alone does not show that the link to be disabled has drained.
The links-drained flag is set while every link's transmit credit counter
equals its highest value since the core reset. No flit is sent before the TLB
clear ends, 256 cycles after the release, and the link layer returns its
whole depth before then, so that mark is the link layer's depth. A counter
back at its mark means that the link layer has freed every slot that a flit
of the bridge took. The two flags are not checked in hardware. A value
written against the rule is applied, and requests to one address are then
unordered across the change.

A link that fails while it holds flits never returns their credits, and the
links-drained flag stays clear. Software then stops the fabric's traffic and
takes a core reset, which also resets the link layers and drops those flits.
After the TLB clear both flags set and the register can be written.

The register and its error flag are cleared only on a ``clk`` edge at which
both resets are asserted, as at power-up. A core reset alone keeps them, so
that after a recovery reset a disabled link stays disabled and its traffic
folds onto the pair link from the first request. If the core reset cleared
the register, the idle flag would stay low through the TLB clear, the fabric
would then send, and requests for the failed link would wait at their queue
heads without credits, so the idle flag would never set again. A control
reset alone keeps them too, as it keeps every core-domain register. Each
reset pin is sampled as data on ``clk`` by a two-stage synchroniser of its
own, and the clear lands two edges after an edge at which both pins were
low. The synchronisers' outputs are not used, because they stay low two
edges after their pins rise, and two resets that never overlap would then
clear the register. A write is applied one edge after the core registers'
writes, from a flag that the core reset clears, so the register sees that
reset only through a flip-flop, and a write taken while the core reset is
asserted has no effect.

The ECO adds 27 flip-flops to the top's own logic: the register (4), its
error flag (1), the write flag (1), the two pin synchronisers (4), the
credit high-water marks (16) and the registered links-drained flag (1). They
take existing clock leaf nets and scan chains, and no pin changes. The hash's
bits arrive late, so the fold is written as a choice by the later bit
between two values that the earlier bit and the register give, and the hash
and both values are kept as nets of their own: the layout patch then adds
the fold behind the base's hash, and the later bit passes one gate. A
synthesis of the patched top (``make synth-eco-top``) counts 36,476 cells
against the base's 35,711 and 12,827 flip-flops against 12,800, with 52.4
um2 more cell area; the difference is spread over the top's logic, which
synthesis builds anew around the kept nets. The layout keeps the base's
logic, adds 275 cells, the 27 flip-flops and 35 buffers of the repair among
them, and removes 3 that the patch leaves without loads. A repair round on
the routed wires then sizes 18 of the base's cells and adds 735 (11 buffers
for slew and load limits, 724 hold pads on ends that meet hold too narrowly
by the router's rule for coupling and variation), and flat timing of the
ECO revision reads +13.8 ps of setup at the slow corner (closing run of
release 1.4). The base reserves the register's address, reads it as 0, and
leaves free rows beside the hash and the register file.

11 Protocol models
==================

The tracker, sequencer and invalidation rules were checked in two Murphi
models before their RTL was written. One holds the messages between a slice,
the walker and software, and the other the L1 to L4 pipeline cycle by cycle.
Both check ownership, data, order and deadlock, and the first also the
faulted-stream rule of the slice ECO. Their sizes, runs and what they leave
out are given in *Miss-tracker protocol models*. Each counterexample, and
the rule of this specification that it led to, is given in the following
table.

====  ===================================================  =========
ID    Failing case found                                   Rule here
====  ===================================================  =========
M1    an entry marked stale while it replays sends its     2.7
      remaining flits with the removed translation
M2    an abort after an invalidation sends a merged hit    2.6, 2.7
      with the removed translation, because its flag
      still counts
M3    without the ECO wait, a hit of a faulted stream      10
      leaves while the stream's request is held
P1    a lookup that read the TLB before the fill starts    2.2
      a second walk of the page
P2    a miss that waits in L3 through the fill starts a    2.2
      second walk, so the fill compare covers L3 as well
P3    without stale lookups, a hit in L2 leaves with the   2.7
      removed translation after completion
P4    L4 writes a slot while the sequencer reads it        2.4
P5    an entry freed while its last flit waits for L4      2.3
      lets a later hit of its page pass that flit
P6    the macro chosen in L3 meets the sequencer's read    2.4
      of the same macro in the next cycle
====  ===================================================  =========

The models also settled the following choices, which the plan left open. A
merge is appended to the list in L3 and its flit written in L4. The stall
flag is set when fewer than two entries or two buffer slots were free at the
start of the previous cycle. At L4 a side that waits alone takes it, and the
other side has the next turn. A write merged behind a read miss to a
read-only page was reached as a scenario in the message model and faulted at
replay, with no counterexample.

The runs of ``make -C model`` (run model-1) reached the states given in the
following table with no error, and every run with one rule turned off found
its counterexample.

================  ==========  ========  ========
Run               States      Time (s)  Result
================  ==========  ========  ========
messages (ECO)    11,159,912  86        no error
messages, base    11,159,912  86        no error
pipeline          347,776     70        no error
pipeline, design  356,029     72        no error
================  ==========  ========  ========

The pipeline model was also run with this specification's sequencer
(``pipeline, design``). A flit leaves its list only as it enters L4 and is
read again when it loses L4, and the sequencer never reads the macro that L4
writes in the same cycle, so neither the bypass of P4 nor the release rule of
P5 is needed. That run models the stale replay as it was before the design
took rule D1 as written (section 2.7), and leaves out the one-cycle wait
after the last read of a list, which concerns list pointers that the model
does not hold. Neither model bounds how long the sequencer can wait behind
writes to the macro of its next read. The two-cycle bound of section 2.4
rests on reasoning about the choice of macro. The models' tracker, buffer and request counts
are far below the design's, so the reserve of one entry and one slot is
checked only at their size.

The message model checks the slice ECO's rule only where L3 issues a hit,
and lets every lookup that matches a live entry merge. A hit that merged
behind another entry of its stream and left with that entry's replay was
therefore never judged, which is the case that the review of the ECO
revisions found (*Sunrose IOTLB bridge: design review*, E1). The model has
not been run with the revised rule of section 10.1, in which such a hit
waits.
