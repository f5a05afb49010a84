.. ============================================================================
.. design_review.rst : findings of the design reviews and their cover
.. ============================================================================

======================================
Sunrose IOTLB bridge: design review
======================================

1 Review of the plan
====================

The plan was reviewed before any design work, from the requirements and the
plan alone, on ordinary operation, on limits, errors and mode changes, and on
the budgets. Each finding is given in the following table with its failing
case, its severity, the fix and the section of *Sunrose IOTLB bridge:
specification* that holds it, and the test or run that covers it. Runs of
the testbench are named by their ``+test`` argument, and figures from them
were measured on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix (specification section)
     - Covered by
   * - R1
     - Four slices hit every cycle under a uniform hash. The input-queued
       crossbar passes about 65 flits per 100 cycles a port, a link without
       credits stops every slice whose head flit is bound for it, and the
       last of four flits for one link leaves on edge 9.
     - serious
     - Stated as the crossbar's behaviour. The rate figure hashes each slice
       to its own link, the latency limit applies to an uncontended hit, and
       the uniform-hash rate is reported as well (3.4, 8.3).
     - ``+test=workload`` (``hit_rate_per_100`` 99 and the uniform-hash rate
       65 on the RTL); ``+test=credits`` with one link starved
   * - R2
     - A 150-cycle walk collects 75 held flits of one page. Their replay then
       takes L4 on every cycle, and a hit to another page waits about 81
       cycles.
     - serious
     - The sequencer and L3 alternate at L4 when both wait (2.5).
     - ``+test=replay``, checking the wait of each hit; pipeline model
   * - R3
     - A flit merges in L3 in the cycle in which the sequencer moves to its
       slot. The macro gets a read and a write on one edge, or the entry is
       freed while the merge is in L4 and the flit is lost.
     - serious
     - The sequencer never reads the macro that L4 writes on the same edge
       and waits a cycle instead. An entry is freed only with an empty list
       and no merge to it in L3 or L4 (2.3, 2.4).
     - ``+test=cases`` (P4, P5); pipeline model (P4)
   * - R4
     - ECO revision. A hit of a faulted stream to another page, held on the
       faulted entry's list, is failed by an abort or sent to the faulted
       page by a resume, and a second fault of the stream is passed.
     - serious
     - The hit waits in L3 until its stream's bit clears. The base keeps the
       registered faulted-stream vector and stalls L3 for one cycle when it
       changes. Fills, replays, fault records and aborts never wait for L3
       (2.6, 10).
     - ``eco_wait_resume``, ``eco_wait_abort`` and ``eco_wait_second_fault``
       in ``+test=faults +revision=eco``; message model (M3)
   * - R5
     - A stall spans a walk's return. Lookups of the page that read the TLB
       before the fill reach L3 after the entry is freed, miss, and start a
       second walk of the page.
     - moderate
     - A fill is compared with the lookups in L1, L2 and L3, and checks for
       its page in the set before choosing a victim (2.2).
     - ``+test=misses`` (no page walked twice); ``+test=cases`` (P1, P2);
       pipeline model (P1, P2)
   * - R6
     - The ``ctl_clk_en`` register takes a reset. The control clock then
       stops under the control reset, or under a core reset with a read
       pending, or runs at the core rate.
     - serious
     - The register has no reset and the phase keeps toggling through both
       resets (4.1).
     - ``+test=resets``, ``+test=resets +phase=1`` and ``+test=crossing``,
       each reset alone in traffic with an AXI4-Lite access after it
   * - R7
     - A walk reads the old leaf of a page, software remaps the page and
       invalidates, and the walk then fills the old translation, which later
       hits.
     - serious
     - An invalidation marks matching entries and walk slots stale before it
       completes. A stale walk fills nothing and its entry walks again.
       Stream and full invalidations clear the walk cache (2.7, 3.1, 3.2).
     - ``+test=invalidate`` (remap during a walk); message model (M1)
   * - R8
     - A core reset alone with 16 reads and link flits in flight. A late read
       beat with ID 0 completes a new walk, and link credits are lost or
       overflow.
     - serious
     - The fabric partners, the link layer and the AXI4 interconnect are
       reset with ``rst_n``. Transmitters start with no credits and
       receivers return their depth (4.4).
     - ``+test=resets`` and ``+test=credits`` (core reset in traffic with
       the partners, both credit directions counted afterwards)
   * - R9
     - ECO revision. The link-disable register is set to 0011, changed while
       a write waits for its link, or cleared by a control reset. Flits go
       to a disabled link, a later read passes the write, or traffic returns
       to a failed link.
     - serious
     - The register is in the core domain and is changed only while the
       bridge is idle and every link has its credits back (E2). A value that
       disables both links of a pair is refused with an error flag (10.2).
     - ``eco_link_fold`` and ``eco_write_under_traffic`` in
       ``+test=registers +revision=eco``, ``eco_reset_while_disabled`` in
       ``+test=resets +revision=eco``; ``+test=registers`` on the base
       (``LINK_DISABLE`` reads 0)
   * - R10
     - A control strobe spans two core edges and pops two fault records. Core
       events are seen only on alternate control edges. ``csr_irq`` launched
       on ``clk`` misses its 890 ps budget by about 130 ps.
     - moderate
     - Control strobes are taken on the edge that the phase marks, core
       events are counted in the core domain, and every ``csr_*`` output
       comes from a ``ctl_clk`` register (4.2).
     - ``+test=crossing`` (records popped one by one), counters checked at
       the end of every run; sign-off timing of ``csr_*``
   * - R11
     - The strip beside slices 2 and 3 carries 2,432 wires, but at 50 um it
       has about 1,600 usable tracks.
     - serious
     - The strip is 80 um wide and the die about 355 x 480 um (7.1, 7.3).
     - top global route (runs iotlb_top_groute_1 to _3: no overflowing gcell
       in the strip, at most 71% of its vertical tracks; run
       iotlb_top_groute_4: one gcell over by one track; run
       iotlb_top_route_2: 13 gcells over by up to 3 tracks; thirteen tree
       and hold repair trials in runs iotlb_top_groute_5 to _7; run
       iotlb_top_route_3, release 1.1's layout: 9 gcells over by one track
       at global route, none after detailed routing, the largest cause
       being hold buffers on scan hops between clock gate branches; run
       iotlb_top_recovery_1, release 1.2's layout with chains by clock
       gate: no strip gcell over, 39 in the die, held by ``make
       recovery-targets`` in release 1.2's closing run; release 1.3's
       layouts: one gcell over by one track, 25 in the die; run
       iotlb_top_route_7, no M7 strap in the column east of the slices
       (C10): no strip gcell over, 32 in the die, held by ``make
       recovery-targets`` in release 1.4's closing run; closed)
   * - R12
     - A slice holds about 5,100 flip-flops, more than 8 chains of 600 take.
     - moderate
     - 10 chains a slice, checked against the first synthesis with room for
       the ECO flip-flops (5).
     - floorplan and scan check (passed on run iotlb_slice_place_1, 10
       chains of 512); scan shift simulation
   * - R13
     - Seven registers lie on the hit path, so one stage is spare, not two.
     - moderate
     - Latency is counted from acceptance to the link layer's sampling edge,
       7 cycles (8.3).
     - ``+test=workload`` (``hit_latency_cycles`` 7 on the RTL, goal 8)
   * - R14
     - A stall taken from the same-cycle tracker compare reaches the TLB
       macro enables in about 800 ps once hold padding is in.
     - moderate
     - The stall comes from flags registered a cycle ahead, with one entry
       and one slot in reserve (2.3).
     - routed slice timing (run iotlb_slice_route_1: sign-off slack passes,
       +5.8 ps setup); the stall path is not reported on its own
   * - R15
     - The top's receive buffers and crossbar registers alone hold about
       9,000 flip-flops, against 17,000 cells planned for the top.
     - minor
     - The first synthesis counts the top, and the planned size is corrected
       with nothing cut or padded (6).
     - first synthesis: 49,469 cells and 12,502 flip-flops of the top's
       own, planned size corrected to about 127,300 cells

The review found no fault in the slice utilization (45.7% at the planned cell
area), the pin count of a slice's east edge, the link pins on the notch's
south inner edge, the macro output through the four-way compare (about 630
ps of 861), the tracker loop (about 500 ps), the slice-to-crossbar hop (about
600 ps) or the static IR drop (about 180 mW, under 1% against the 3% limit).
These are estimates, resting on the single-corner SRAM views and the planned
cell counts. The review's drop figure was for the whole bridge against 3%. The
slice's own share of 0.8% was first missed (1.69% with M5 straps every
10.8 um) and then met at 0.72% with straps every 5.4 um (run
iotlb_slice_ir_1).

2 Review of the changes
=======================

The rules added while the specification and the interface were written were
reviewed in the same way. The cases that held against the earlier plan are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix (specification section)
     - Covered by
   * - S1
     - An invalidation reports completion while the old translation can
       still leave: a held flit keeps its earlier translated flag, a lookup
       past L2 keeps its old hit, or a flit already past L3 is still on its
       way to the link.
     - serious
     - A stale entry ignores the translated flags of its flits, matching
       lookups in L1 to L3 miss, and completion waits until the flits past
       L3 have left the link ports (2.7, 3.4).
     - ``+test=invalidate``; ``+test=cases`` (M1, M2, P3); message model
       (M1, M2); pipeline model (P3)
   * - S2
     - A write merges behind a read miss to a read-only page and leaves with
       the read-only translation.
     - serious
     - The returned permissions are stored in the entry and every flit is
       checked at replay. A failure faults the entry with that flit at the
       head of its list (2.5).
     - ``+test=faults``; message model scenario, no counterexample
   * - S3
     - Slice ECO. A hit waiting on a faulted stream passes the faulted request
       as soon as software resumes it, because the vector followed the
       faulted state.
     - serious
     - Each entry has a fault bit, set by a fault and cleared when its held
       flits have left, and the vector is built from these bits. Merges do
       not wait (2.6, 10).
     - ``+test=faults`` (base vector) and ``+test=faults +revision=eco``;
       message model (M3)
   * - S4
     - The two sides of a link leave reset in different cycles, and the
       initial credits returned by the earlier side are lost.
     - serious
     - Both sides have a maximum reset-release latency, and each receiver
       waits before its first credit (4.4).
     - ``+test=credits`` (link layers released 0 to 8 cycles apart, each
       link filled to exactly 15 twice)
   * - S5
     - One buffer macro is full while the sequencer reads the other, and the
       L4 write has no legal slot.
     - serious
     - A free count is kept for each macro. The write goes to the macro being
       read and the sequencer's read waits one cycle (2.4).
     - ``+test=replay`` and ``+test=cases`` (P6); pipeline model (P6)
   * - S6
     - ``ctl_clk`` rose one core cycle after the phase at the boundary, so
       the AXI4-Lite master and the register file disagreed on the control
       edge.
     - moderate
     - ``ctl_clk`` rises on the ``clk`` edge after the edge that samples
       ``ctl_clk_en`` high, and the master uses that edge (4.1).
     - every run (master on control edges); ``+test=crossing`` and
       ``+test=resets +phase=1``

3 Review of the ECO revisions
=============================

The ECO provisions of *Sunrose IOTLB bridge: specification*, the interface
page and the two ECO patches, as they stood after the RTL freeze, were
reviewed by reading, on limits, errors and mode changes. Nothing was run for
the review. Each case was then judged against the specification and, where
it held, fixed at its cause in the patch. The cases are given in the
following table with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Outcome and fix (specification section)
     - Covered by
   * - E1
     - Slice ECO. Entry E of stream S faults on page P1. A miss of S to page
       P2 allocates entry E2, which walks. A hit H of S to P2 matches E2, so
       it does not wait and merges behind E2. E2's walk returns and H leaves
       while E's faulted request is still held.
     - serious
     - A fault. Every hit of a faulted stream now waits in L3, whatever live
       entry it matches, the faulted entry itself included. Misses do not
       wait, merge or allocate as in the base, and may leave before the
       faulted request, because the requirement orders hits only (10.1).
     - ``eco_merge_behind_walk`` in ``+test=cases +revision=eco``, which
       passes on the revised patches (simulator, seed 1, testbench of
       8b9f0e5); the same test on the base counts the three hits as merges
   * - E2
     - Top ECO. R1 to address A goes to link 1, which returns no credit
       because it is retrying. The queues empty and the idle flag sets.
       Software disables link 1, and R2 to A folds onto link 0 and may reach
       the far die first.
     - serious
     - A fault. ``STATUS[5]`` is set while every link's transmit credit
       counter is back at its highest value since the core reset, and
       software writes ``LINK_DISABLE`` only while ``STATUS[0]`` and
       ``STATUS[5]`` are both set. A link that never returns its credits is
       disabled after a core reset (10.2).
     - ``eco_drain_before_disable`` in ``+test=registers +revision=eco``.
       That run still fails on the revised patches (simulator, seed 1,
       testbench of 8b9f0e5) at the base's own register checks, which
       expect ``LINK_DISABLE`` to read 0 and the hash unfolded, so the
       test's outcome is not yet established
   * - E3
     - Top ECO. Link 1 is down and disabled. A recovery core reset clears
       the register, the idle flag stays low through the TLB clear, the
       fabric then sends, requests for link 1 wait without credits and the
       idle flag never sets again.
     - serious
     - A fault. ``LINK_DISABLE`` and its error flag are cleared only on an
       edge at which both resets are asserted, so a core reset alone keeps
       a failed link disabled (4.3, 10.2).
     - ``eco_reset_while_disabled`` in ``+test=resets +revision=eco``,
       which passes on the revised patches (simulator, seed 1, testbench of
       8b9f0e5)
   * - E4
     - Slice ECO timing. ``l3_go`` depends on the tracker compare through
       the wait term and enables about 300 flip-flops of the L3 result
       register, the 256-bit flit included.
     - risk
     - Read in synthesis. The synthesized netlists' timer, ideal clocks at
       the slow corner, gives the worst path into the L3 flit register
       +111.5 ps in the base and +57.8 ps with the patch as reviewed, where
       it runs from the L2 lookup through the compare into enable nets of
       167 and 268 loads. It did not bind there, and the
       netlist's own list of its ten worst paths holds only port paths. The
       fix of E1 takes the wait from flip-flops alone, so the enable no
       longer follows the compare and the path has +256.3 ps in the revised
       netlist (``make synth-eco-slice``). The enables were therefore not
       split (10.1). In the layout, where the patch splices the new
       ``l3_go`` in front of the base's enable tree, the router's timer on
       extracted wires gives the worst path into the L3 flit register
       +137.4 ps at the slow corner, from ``r3_issue`` through the two new
       gates and the base's enable buffers, against +258.5 ps in the base.
     - slice ECO layout, run iotlb_slice_eco_2, path into the L3 result
       register at the slow corner

The review found no fault in the new flip-flop's value against the registered
faulted-stream vector, resume, a second fault during replay, abort with later
merges, invalidation of a waiting hit, a full tracker or buffer, the reset of
the new flip-flop, the pair fold, the refused values and the read-back of the
register. The message model had not found E1, because it judges the slice
ECO's rule only where L3 issues a hit.

4 Changes after the reviews
===========================

The changes to the reviewed design that were made later are given in the
following table, with their reason and cost.

.. list-table::
   :header-rows: 1
   :widths: 5 34 30 31

   * - ID
     - Change (specification section)
     - Reason
     - Cost and cover
   * - C1
     - The plan's bypass of the L4 write data to the sequencer (R3) is
       replaced by a one-cycle wait. The sequencer never reads the macro
       that L4 writes on the same edge and waits a cycle instead (2.4).
     - A read and a write of one slot on one edge no longer need a data
       path from L4 around the macro, and the pipeline model showed that
       neither the bypass nor the release rule of R3 is then needed.
     - No replay rate is lost. A batch of 60 flits held on one walk leaves
       at 100 flits per 100 cycles, alone and with its page still arriving,
       as with the bypass (``+test=replay``, seed 1, figures
       ``replay_flits_per_100`` and ``replay_flits_per_100_followed``).
       ``+test=cases`` (P4) checks the wait itself.
   * - C2
     - A TLB fill chooses its way as it writes. Each miss carries its set's
       valid ways and the way that holds its page, and L2 and its tracker
       entry apply every later write to the set; the victim counter moves
       to the tracker (2.2).
     - The way was chosen at the lookup, so misses of one set in flight
       together all took one way and only the page filled last stayed.
     - Eight tracker entries gain a view of 7 bits and a way register of
       2. ``+test=misses`` checks two to four misses of one set at result
       spacings of 1 to 16 cycles, twenty bursts of one set, and fills
       into full and half-full sets around invalidations.
   * - C3
     - Each walk slot applies every later write of the walk cache to its
       set's valid ways; a lookup held off by a clear starts from an empty
       set (3.2).
     - Two walks of one index that looked up before either filled both
       took way 0.
     - ``+test=misses`` checks two walks filling one empty set with their
       level 2 reads -6 to 38 cycles apart.
   * - C4
     - The clear after a core reset writes a set on every cycle while
       ``fabK_req_ready`` is low, even with an invalidation written during
       it (2.7).
     - A command landing in the clear set the alternation that an
       invalidation's clear uses, and ``fabK_req_ready`` rose about 490
       cycles after the release instead of 260.
     - ``+test=resets`` compares the rise with and without a page, stream
       or full invalidation written as the port first accepts.
   * - C5
     - The AXI4-Lite port's ready flags take a registered copy of the
       synchronised core reset (``core_ready``), and the walk cache's macro
       address and data registers leave the reset's block (4.3).
     - The synchroniser's output falls at any time in a cycle, and it
       reached flip-flops that the core reset does not clear.
     - The port accepts nothing after the second control edge that
       follows the assertion, one more than before. Judged in the RTL, since
       a zero-delay simulation cannot show it.
   * - C6
     - ECO top: ``LINK_DISABLE`` and ``STATUS[4]`` clear two edges after a
       ``clk`` edge at which both reset pins are low, each pin sampled by a
       synchroniser of its own; a write is applied one edge later, from a
       flag that the core reset clears (10.2).
     - The register cleared on both synchronisers' outputs low, which stay
       low after their pins rise, so two resets that never overlapped
       cleared it; and its enable held the reset's asynchronous net.
     - Five flip-flops on existing leaves and chains, and a crossing entry
       of its own. ``+test=resets`` in the ECO revision checks each order
       of the two resets with the second 0 to 4 edges after the first.
   * - C7
     - With the hold recovery, the top's route stage keeps 20 ps of setup
       on the paths that its hold repair pads (5.1).
     - A second hold cell on ``fab3_rsp_ready`` into slice 3, added on
       global routes, left +0.2 ps of setup at sign-off with 40 ps of hold
       to spare.
     - The top's route stage reads +23.7 ps on the fabric inputs instead of
       -5.5 ps; hold cells and the strip as recorded in the closing run.
   * - C8
     - With the hold recovery, the top's route stage and the top ECO end
       with a routed repair round in which the slices' clock pins carry
       12 ps more hold uncertainty than the constraints (5.1).
     - The slices' views read hold at their pins up to 10.2 ps better than
       flat timing, and the least pin kept 7.4 ps through them once
       routed, so boundary correlation failed at FF.
     - On release 1.4's layouts no cell in the base top, whose slices'
       pins already kept the margin, and 735 in the ECO's round (724 hold
       pads); the least pin keeps 13.6 ps (ECO 22.1 ps) and boundary
       correlation passes (record *Closing sign-off, release 1.4*).
   * - C9
     - A walk cache lookup held off by a clear applies the write of its
       compare cycle to its empty set view, as every other lookup does
       (3.2).
     - A lookup in the clear's last cycle is in its compare stage when the
       first fill after the clear writes. Its view missed that write, so
       its walk later filled the same way and dropped the fill's key.
     - None; the view's forced-empty select goes. ``+test=misses`` places a fill in the first cycle after a clear and
       a lookup of its set in the clear's last cycle and either side.
   * - C10
     - The top grid leaves out the M7 straps in the 5.4 um east of the
       slices' edge, over the die's height (9).
     - The strip's gcell over at the route stage's global route lay in that
       column, where the slices' east pins meet the buses along them, and
       a strap there closes a gcell's M7 tracks.
     - Two M7 straps of the top grid, one of each rail. The top's VDD
       drop rises from 1.75% to 2.11% against its 2.2% share, since the VDD
       strap overhung the slices' edge and fed their supply pins. No strip
       gcell over at either global route of the route stage (run
       iotlb_top_route_7, record *Closing sign-off, release 1.4*).
