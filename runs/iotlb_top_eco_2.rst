.. ============================================================================
.. iotlb_top_eco_2.rst : link disable spliced into the routed top
.. ============================================================================

=====================================
Run iotlb_top_eco_2
=====================================

1 Run
=====

``make build-eco`` with four threads applied the top ECO to the routed base
top (final DEF SHA-1 eaa403ce, the layout of ``iotlb_top_route_3``), with the
ECO slice of ``iotlb_slice_eco_2`` in its four places. The generator and
stage are those of ``iotlb_slice_eco_2``. The run replaces
``iotlb_top_eco_1``.

2 Patch
=======

The generator's summary (``eco_patch.txt``) is given in the following
table.

================================  ========
Figure                            Count
================================  ========
sinks whose base value differs    14
splices kept (of 27 tried)        10
gates that join a splice          5
sinks left to a cone copy         1
gates added by the patch          229
flip-flops added                  22
load pins reconnected             15
sinks that differ, 2nd stimulus   0
================================  ========

The splices are the four queues' link bit 0 (the fold, 22 gates in all)
and six bits of the register file's read data. One read-data bit takes a
copy of 40 gates, because synthesis of the patched top built the read choice
anew and no base net in it kept its value; the other five join the base's
value by one or two gates. The new flip-flops' inputs, the credit marks'
compares and the register's write among them, take 86 gates. The top has no
gate bar.

The fold first came out 40 to 45 ps short of setup at the queue entries of
slice 3, from ``u_slice3/xb_req_flit`` through the base's hash. Four changes
took it to a pass, each judged on the routed ECO.

* The fold is written as a choice by the hash's later bit between two
  values that the earlier bit and the register give, with the hash and both
  values kept as nets of their own. Synthesis had built the fold from both
  bits through an inverter, an OA331 and an XOR.
* A buffer that only fanned the hash out to the two entries is passed, so
  the new gate drives the entries and the buffer is swept: -39.6 ps became
  -19.1 ps with the first form.
* The new gates of a splice start beside the root's driver, where the base's
  wire to the loads began, and are legalized from there; they had started at
  the mean of their pins, between the hash and the entries 70 to 127 um
  away, so that both wires were long.
* The repair keeps 40 ps of setup in hand and goes on past a worst end that
  it holds (a scan output on base logic). At 20 ps the routed fold missed
  by 11.0 ps; at 40 ps it meets with 18.3 ps.

3 Layout
========

The stage's figures against the base (``reports/eco_figures.rpt``) are
given in the following table.

==========================================  ==========  ==========
Figure                                      Base        ECO
==========================================  ==========  ==========
cells added (new flip-flops, repair)        \-          270 (22, 28)
cells removed (swept as dead)               \-          20
cells resized                               \-          0
existing cells moved                        \-          0
nets rerouted                               \-          472
router violations                           0           0
setup slack, router, slow                   +22.2 ps    +18.3 ps
hold slack, router, fast                    +7.6 ps     +7.7 ps
setup slack through new cells, slow         \-          +18.3 ps
==========================================  ==========  ==========

New flip-flops take the database's escaped form of their names
(``u_core_regs.link_disable\[0\]$_DFFE_PP_``), as the base's registers do.
With bare brackets, which the first ECO top had, the names read as bus
indexes in the DEF, so that the sign-off command's extraction left the clock
leaves and chain nets of the new flip-flops without parasitics and its power
run could not find their nets. A sign-off run of this layout's parasitics,
power, slack and frozen items (``--only``, own output folder) passed
parasitics, slack (setup +26.9 ps, hold +7.0 ps) and frozen, failing only on
the pending rows that these items no longer need.

4 Not run here
==============

The whole sign-off run of this layout is ``iotlb_top_eco_signoff_2``, in the
closing sign-off record.
