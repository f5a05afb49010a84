.. ============================================================================
.. iotlb_slice_eco_2.rst : faulted-stream wait spliced into the routed slice
.. ============================================================================

=====================================
Run iotlb_slice_eco_2
=====================================

1 Run
=====

``make build-eco`` with four threads applied the slice ECO to the routed base
slice, whose final DEF is that of the closing base run (layout of
``iotlb_slice_signoff_3``). The patch generator and the ECO stage are those
of the commit that adds this record. The run replaces ``iotlb_slice_eco_1``,
whose generator copied each changed register's whole fan-in cone.

2 Patch
=======

With its new flip-flop held at 0, the ECO netlist does what the base does,
so each function that the ECO changes has a base net that it replaces. The
generator now simulates the ECO netlist twice, with the new flip-flop free
and held at 0, and the routed base once. A new net whose value with the
flip-flop at 0 equals a base net's is a place where the new function can be
spliced in front of that base net's loads, which keeps every gate behind it
with its buffering and repair. Splices are tried from the new flip-flop
outwards and kept where they mend sinks of the ECO and spoil none. A plain
buffer that only fans the base net out is passed, so that the new gate
drives its loads and the buffer is swept; hold cells stay. Where the new
function is the base one joined with a small part of the ECO's cone by one
or two gates, that part and the join are copied instead of the whole cone.
Sinks left over take a copy of their cone, as before.

The generator then simulates the patched base against the ECO netlist with a
second, independent stimulus and fails on any sink that differs. Its
summary (``eco_patch.txt``) is given in the following table.

================================  ========
Figure                            Count
================================  ========
sinks whose base value differs    1,149
splices kept (of 42 tried)        4
sinks left to a cone copy         1
gates added by the patch          50
flip-flops added                  1
load pins reconnected             11
sinks that differ, 2nd stimulus   0
================================  ========

The RTL patch reads the faulted-stream vector as the status register loads
it, kept as a net of its own, and one read serves L1 and L2 through a choice
of the stream. The base netlist holds that vector (the data inputs of
``stat_faulted``), so the flag's cone is the read alone: 32 gates, against
137 for the first form, which synthesis built as a compare of each entry's
stream. The sink left to a cone copy is ``stat_idle``, whose value is too
rare under the stimulus to be matched by value.

3 Layout
========

The stage's figures against the base (``reports/eco_figures.rpt``) are
given in the following table.

==========================================  ==========  ==========
Figure                                      Base        ECO
==========================================  ==========  ==========
cells added (new flip-flop, repair)         \-          48 (1, 1)
cells removed (swept as dead)               \-          12
cells resized                               \-          0
existing cells moved                        \-          0
nets rerouted                               \-          104
router violations                           0           0
setup slack, router, SS                     +16.3 ps    +16.3 ps
hold slack, router, FF                      +4.4 ps     +4.4 ps
setup slack through new cells, SS           \-          +17.7 ps
L3 result register (r3_flit), setup, SS     +258.5 ps   +137.4 ps
==========================================  ==========  ==========

Of the 50 gates of the patch, 46 stay in the layout: an output whose function
the base already has is left open and the gate swept. The slice's worst
paths are those of the base. The path into the L3 result register runs from
``u_tracker.r3_issue`` through the two new gates of ``l3_go`` and the base's
enable buffers (design review E4). The new flip-flop follows
``u_tracker.state[22]`` in the chain of ``scan_in[0]``, on
``clknet_leaf_96_clk``.

4 Not run here
==============

The whole sign-off run of this layout is ``iotlb_slice_eco_signoff_2``, in
the closing sign-off record.
